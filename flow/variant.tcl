# a derivative's stage: the released script, with every settings file that it sources followed by
# the overlay of the same name in the variant's folder beside it, a script that the variant
# patches replaced by its patched copy, and the variant's top linked
rename source released_source
proc source {args} {
  set file [lindex $args end]
  set patched [file join $::env(VARIANT_PATCHED) $file]
  # a patched copy counts only while its patch is in the variant's folder, so that a copy left
  # in the build folder by a patch since removed is never run
  set patch [file join [file dirname $file] $::env(VARIANT) [file rootname [file tail $file]].patch]
  if {[file exists $patched] && [file exists $patch]} {
    lset args end $patched
  }
  uplevel 1 [list released_source {*}$args]
  set overlay [file join [file dirname $file] $::env(VARIANT) [file tail $file]]
  if {[file exists $overlay]} {
    uplevel 1 [list released_source $overlay]
  }
}

rename link_design released_link_design
proc link_design {args} {
  uplevel 1 [list released_link_design {*}[lreplace $args end end $::env(TOP)]]
}

source $::env(VARIANT_STAGE)
