source $::env(OBJECTS_DIR)/floorplan_plan.tcl

set tech [ord::get_db_tech]
foreach pin $::floorplan_pins {
  lassign $pin name layer x y side
  set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
  if {$side in {N S}} {
    set size [list $width 0.192]
  } else {
    set size [list 0.192 $width]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}
