source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
foreach {corner spef} $::env(STAGE_SPEF) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$spef
}
set block [ord::get_db_block]
set clock $::env(TREE_CLOCK)

# ARRIVAL MIDWAY BETWEEN EARLY AND LATE
proc arrival {pin corner} {
  global clock
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 991 "no arrival of $clock at $pin, $corner corner"
  }
  return [expr {($early + $late) / 2}]
}

# LEVELS FROM THE PORT
# A level is a buffer, inverter or clock gate; registers and macros count at the level of their driver.
set levels [dict create]
set sinks [dict create]
set net [[$block findBTerm $clock] getNet]
set queue [list [list $net 0 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net depth gated
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set pin "[$inst getName]/[[$output getMTerm] getName]"
      set kind [expr {[string match ICG* $master] ? "gate" : [string match sram_clock* [$inst getName]] ? "sram branch" : "buffer"}]
      dict lappend levels [expr {$depth + 1}] [list $kind [string map {_ASAP7_75t {}} $master] \
        [arrival $pin slow] [arrival $pin fast]]
      lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$gated || $kind eq "gate"}]]
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      # An SRAM behind a clock gate would be clocked only while an unrelated enable is high.
      if {$gated} {
        utl::error FLW 992 "[$inst getName]/[[$iterm getMTerm] getName] is clocked through a clock gate"
      }
      dict incr sinks "$depth macro"
    } else {
      dict incr sinks "$depth register"
    }
  }
}

set report [open $::env(REPORTS_DIR)/${stage}_tree_$clock.txt w]
puts $report "$clock tree of $stage by level from the port; arrivals in ps at the cell outputs, midway between early and late"
puts $report [format "%-6s %6s %6s %8s %-17s %-17s %s" level buffers gates branches "slow arrival" "fast arrival" cells]
foreach depth [lsort -integer [dict keys $levels]] {
  set cells [dict get $levels $depth]
  set counts [dict create buffer 0 gate 0 "sram branch" 0]
  set masters [dict create]
  foreach cell $cells {
    dict incr counts [lindex $cell 0]
    dict incr masters [lindex $cell 1]
  }
  set slow [lmap cell $cells {lindex $cell 2}]
  set fast [lmap cell $cells {lindex $cell 3}]
  set mix [join [lmap {master count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {format "%s %d" $master $count}] ", "]
  puts $report [format "%-6d %6d %6d %8d %7.1f to %6.1f %7.1f to %6.1f %s" $depth [dict get $counts buffer] \
    [dict get $counts gate] [dict get $counts "sram branch"] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] $mix]
}
puts $report "sinks by the level of their driver:"
foreach key [lsort -dictionary [dict keys $sinks]] {
  puts $report "  level [lindex $key 0]: [dict get $sinks $key] [lindex $key 1]s"
}
close $report
