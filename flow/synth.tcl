yosys -import

set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/synth"}]
file mkdir $build_dir
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_{1P_256x64,1P_256x32,1P_256x48,2P_256x32}_c2_bm_bist_slow_1p08V_125C.lib]]

# kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# filter length
set defines {}
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
  set package [open rtl/bhs_pkg.sv]
  set package_text [read $package]
  close $package
  if {![string match {*`BHS_TAPS*} $package_text]} {
    error "TAPS=$::env(TAPS) was asked for, but rtl/bhs_pkg.sv does not read the BHS_TAPS define"
  }
  lappend defines -D BHS_TAPS=$::env(TAPS)
}

# a derivative's cell name
set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "bhs_slice"}]
if {$top eq "bhs_slice_t5"} {
  lappend defines -D BHS_T5
} elseif {$top ne "bhs_slice"} {
  error "synth: the RTL has no top named $top"
}

# elaboration
set sources [lsort [glob rtl/bhs_*.sv]]
set sources [concat rtl/bhs_pkg.sv [lsearch -all -inline -not -exact $sources rtl/bhs_pkg.sv]]
read_slang {*}$defines --ignore-assertions --top $top {*}$sources
hierarchy -check -top $top
check -assert

# generic synthesis
synth -flatten -top $top -noabc -booth -extra-map +/choices/kogge-stone.v
splitnets
renames -wire t:*DFF*

# plain reset flip-flops, which the flow swaps for their scan twins
dfflibmap -liberty $cell_lib -dont_use sg13g2_sdf* -dont_use sg13g2_dl* -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_dfrbpq_2
opt

# logic
set delay_target [expr {round(1000 * ([info exists ::env(SAMPLE_PERIOD)] ? $::env(SAMPLE_PERIOD) : 7.8125))}]
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
# no buffering in ABC, because repair after placement buffers against real wires
set dont_use {sg13g2_*lgcp* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_tie*}
abc -liberty $cell_lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] -constr $build_dir/abc.constr -D $delay_target \
  -script "+strash;dch;map {D} -B 0.9;topo;upsize {D};dnsize {D};stime -p"
opt_clean -purge

# tie cells, one for each value, which the flow splits by placement
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean

# checks and reports
check -assert -mapped
tee -q -o $build_dir/stat_full.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]

proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}

proc area {selection} {
  set libs [concat {*}[lmap lib [list $::cell_lib {*}$::macro_libs] {list -liberty $lib}]]
  regexp {"area":\s*([0-9.eE+-]+)} [tee -q -s result.string stat -json {*}$libs {*}$selection] -> value
  return [format %.1f $value]
}

set logic {t:sg13g2_* t:sg13g2_buf_* %d t:sg13g2_tie* %d}
set stat [open $build_dir/stat.txt w]
if {[info exists ::env(TAPS)] && $::env(TAPS) ne ""} {
  puts $stat "taps $::env(TAPS)"
}
puts $stat "logic_cells [count $logic]"
puts $stat "logic_area_um2 [area $logic]"
puts $stat "flip_flops [count t:sg13g2_dfrbp*]"
puts $stat "flip_flop_area_um2 [area t:sg13g2_dfrbp*]"
puts $stat "clock_gates [count t:sg13g2_slgcp_1]"
puts $stat "buffers [count t:sg13g2_buf_*]"
puts $stat "tie_cells [count t:sg13g2_tie*]"
puts $stat "macros [count t:RM_IHPSG13_*]"
puts $stat "macro_area_um2 [area t:RM_IHPSG13_*]"
close $stat

write_verilog -noattr -noexpr -nohex -nodec $build_dir/$top.v
