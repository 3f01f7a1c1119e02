foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and regions; wires only where asked, and then without the power straps above M7
set options {}
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_WIRES)]} {
  set hidden {M8 M9 V7 V8}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$options $::env(PICTURE)
