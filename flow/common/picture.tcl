# ============================================================================
# picture.tcl
# Picture of a placed level
# ============================================================================

set level $::env(FLOW_LEVEL)
set place_dir $::env(FLOW_BUILD)/$level/place
source $place_dir/settings.tcl

read_lef $setting(TECH_LEF)
read_lef $setting(SC_LEF)
foreach lef $setting(ADDITIONAL_LEFS) {
  read_lef $lef
}
# The placed layout unless another DEF is named
set def $place_dir/$level.def
set png $place_dir/$level.png
if {[info exists ::env(PICTURE_DEF)]} {
  set def $::env(PICTURE_DEF)
  set png $::env(PICTURE_PNG)
}
read_def $def

# The supply straps from M5 up would hide the cells
# Placed pictures leave out the supply straps above M4, routed ones the
# signal layers up to M5 too, which hide the cells at this size
set hidden {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
if {[info exists ::env(PICTURE_DEF)]} {
  set hidden {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V7 V8}
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list "Layers/$layer" false]
}

# About 1,600 pixels across, whatever the level
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
set resolution [expr {$width / 1600.0}]
if {[info exists ::env(PICTURE_DEF)]} {
  set resolution [expr {max($width, $height) / 1200.0}]
}
save_image -resolution $resolution {*}$options $png
