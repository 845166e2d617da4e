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
read_def $place_dir/$level.def

# The supply straps from M5 up would hide the cells
set options {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
  lappend options -display_option [list "Layers/$layer" false]
}

# About 1,600 pixels across, whatever the level
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 1600.0}] {*}$options $place_dir/$level.png
