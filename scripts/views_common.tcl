source flow/settings.tcl

# the typical corner is not one of the flow's corners
set cell_views(typical) typ_1p20V_25C
set sram_views(typical) typ_1p20V_25C

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "views: FAIL input $path is missing or empty"
    exit 1
  }
}

proc written {path {content ""}} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "views: FAIL $path was not written or is empty"
    exit 1
  }
  if {$content ne "" && [catch {exec grep -q -F -- $content $path}]} {
    puts "views: FAIL $path holds no '$content'"
    exit 1
  }
  puts "views: wrote $path, [file size $path] bytes"
}

# liberty and parasitics, given as pairs of corner and SPEF
proc read_corners {parasitics} {
  global cell_views sram_views delay_master coef_masters plan_master
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  define_corners {*}[dict keys $parasitics]
  dict for {corner spef} $parasitics {
    set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib]
    foreach master [list $delay_master {*}$coef_masters $plan_master] {
      lappend libraries $kit/sg13g2_sram/lib/${master}_$sram_views($corner).lib
    }
    foreach library $libraries {
      require $library
      read_liberty -corner $corner $library
    }
  }
  dict for {corner spef} $parasitics {
    require $spef
    read_spef -corner $corner $spef
  }
}

# the func constraints hold the scan controls off, as sign-off reads them, whatever the
# caller's environment says
set ::env(FLOW_SCAN_FREE) 0
