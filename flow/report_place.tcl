source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}

# CELLS AND AREA
set counts [dict create cells 0 flops 0 taps 0 macros 0 slvt 0]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set kind macros
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
    if {[string match SDF* $name]} {
      dict incr counts flops
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
note [format "cells %d (flops %d, SLVT %.1f%%), taps %d, macros %d" [dict get $counts cells] \
  [dict get $counts flops] [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] \
  [dict get $counts taps] [dict get $counts macros]]
note [format "area: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" [dict get $areas cells] \
  [dict get $areas taps] [dict get $areas macros] $core_area]
note [format "utilization (cells and macros over core) %.2f%%, with taps %.2f%%" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]

# TIMING AT THE SLOW CORNER
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set worst [find_timing_paths -path_group $clock -group_path_count 1 -corner slow]
  if {![llength $worst]} {
    note "$clock: no constrained path"
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0 -corner slow] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  note [format "%s slow corner: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $wns $tns $failing]
}
close $report
