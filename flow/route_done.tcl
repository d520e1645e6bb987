# TIMING ON THE EXTRACTED ROUTE
# Port delays are read again first, as before the earlier hold repairs. ROUTE_REPAIR_COMMAND is the
# layout tool's own repair of a routed design, which extracts, repairs, routes the changed nets and
# extracts again.
proc read_port_delays {} {
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
  }
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}
read_port_delays

# CLOCK TREE ON THE EXTRACTED ROUTE
# Evening out the tree moves the mean clock arrival that the port delays count from. Where
# ROUTE_PORTS_AFTER_TREE is 1 they are read once more, so that the repair below sees the final budgets.
if {$::env(ROUTE_CLOCK_SKEW) > 0} {
  set words [list SKEW $::env(ROUTE_CLOCK_SKEW) EXTRACT_ARGS [list [list -ext_model_file $::env(RCX_RULES)]]]
  {*}[string map $words $::env(CLOCK_REPAIR_COMMAND)]
  if {$::env(ROUTE_PORTS_AFTER_TREE)} {
    read_port_delays
  }
}

proc route_repair {} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  set words [list HOLD_MARGIN $::env(ROUTE_HOLD_MARGIN) SETUP_MARGIN $::env(ROUTE_SETUP_MARGIN) \
    EXTRACT_ARGS [list [list -ext_model_file $::env(RCX_RULES)]]]
  {*}[string map $words $::env(ROUTE_REPAIR_COMMAND)]
  set_dont_use $delay_cells
}
route_repair

# REGISTER LEAVES ON THE EXTRACTED ROUTE
# The tree stage bounds its leaves on placement estimates, which the route and its repair move by a few ps,
# so the registers are bounded once more here, after the repair, on the extraction that the final report
# makes, at SS and FF and midway between early and late as the stage reports count. A leaf cell (gate or
# buffer) whose latest register lies more than ROUTE_LEAF_BOUND ps after its clock's mean takes its clock
# from the net ahead of the buffer that feeds it, one stage earlier, where its earliest register then lands
# no further than the bound before the mean at either corner by that buffer's own delay. Only buffers are
# passed over, never a gate. Each net ahead takes one more leaf a round, the latest, since every leaf moved
# loads it and makes the leaves still under it later. The changed nets are routed again, for up to
# ROUTE_LEAF_ROUNDS rounds, and where a leaf moved the repair runs once more for the registers whose clock
# came earlier.
proc leaf_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Each leaf cell with its registers' earliest and latest arrival at each corner, and the clock's means.
proc leaf_times {clock} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set sums [dict create slow 0.0 fast 0.0]
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    set driver [leaf_driver [[$inst findITerm CLK] getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set leaf [[$driver getInst] getName]
    foreach corner {slow fast} {
      set time [leaf_arrival $pin $corner $clock]
      if {$time eq ""} {
        utl::error FLW 993 "no rising $clock arrival at [get_full_name $pin], $corner corner"
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
      if {![dict exists $leaves $leaf $corner]} {
        dict set leaves $leaf $corner [list $time $time]
      }
      lassign [dict get $leaves $leaf $corner] low high
      dict set leaves $leaf $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
    }
    incr count
  }
  set means [dict create]
  foreach corner {slow fast} {
    dict set means $corner [expr {[dict get $sums $corner] / $count}]
  }
  return [list $leaves $means $count]
}

if {[info exists ::env(ROUTE_LEAF_CLOCKS)] && [llength $::env(ROUTE_LEAF_CLOCKS)]} {
  set block [ord::get_db_block]
  set bound $::env(ROUTE_LEAF_BOUND)
  set leaf_report [open $::env(REPORTS_DIR)/5_route_leaves.txt w]
  puts $leaf_report "round  clock  leaf  latest_from_mean_ps_slow/fast  action"
  set moved_leaves [dict create]
  foreach clock $::env(ROUTE_LEAF_CLOCKS) {
    for {set round 1} {$round <= $::env(ROUTE_LEAF_ROUNDS) + 1} {incr round} {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(RCX_RULES)
      lassign [leaf_times $clock] leaves means count
      set furthest 0.0
      set late_leaves {}
      dict for {leaf corners} $leaves {
        set lateness -1e9
        foreach corner {slow fast} {
          lassign [dict get $corners $corner] low high
          set mean [dict get $means $corner]
          set furthest [expr {max($furthest, $high - $mean, $mean - $low)}]
          set lateness [expr {max($lateness, $high - $mean - $bound)}]
        }
        if {$lateness > 0} {
          lappend late_leaves [list $lateness $leaf]
        }
      }
      set moves {}
      set feeds_taken [dict create]
      foreach entry [lsort -real -decreasing -index 0 $late_leaves] {
        if {$round > $::env(ROUTE_LEAF_ROUNDS)} {
          break
        }
        set leaf [lindex $entry 1]
        set corners [dict get $leaves $leaf]
        set text [join [lmap corner {slow fast} {
          format %+.1f [expr {[lindex [dict get $corners $corner] 1] - [dict get $means $corner]}]}] { / }]
        set inst [$block findInst $leaf]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set feed [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [leaf_driver [$input getNet]]}]
        set buffer [expr {$feed eq "NULL" ? "NULL" : [$feed getInst]}]
        if {[dict exists $moved_leaves $leaf]} {
          set action "moved before, left"
        } elseif {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
          set action "fed by no buffer, left"
        } elseif {[dict exists $feeds_taken [$buffer getName]]} {
          set action "[$buffer getName] gave a leaf this round, left"
        } else {
          set fits 1
          set gains {}
          set buffer_name [$buffer getName]
          foreach corner {slow fast} {
            set gain [expr {[leaf_arrival [get_pins $buffer_name/Y] $corner $clock] -
              [leaf_arrival [get_pins $buffer_name/A] $corner $clock]}]
            lappend gains [format %.1f $gain]
            if {[lindex [dict get $corners $corner] 0] - $gain < [dict get $means $corner] - $bound} {
              set fits 0
            }
          }
          set up [[$buffer findITerm A] getNet]
          if {$fits} {
            lappend moves [list $input $up [$input getNet]]
            dict set moved_leaves $leaf 1
            dict set feeds_taken $buffer_name 1
            set action "clock from [$up getName] ahead of $buffer_name ([[$buffer getMaster] getName], [join $gains { / }] ps)"
          } else {
            set action "$buffer_name ([join $gains { / }] ps) would make it early, left"
          }
        }
        puts $leaf_report "$round  $clock  $leaf  $text  $action"
      }
      utl::info FLW 994 [format "%s after the repair, round %d: registers within %.1f ps of their mean at SS and FF, %d leaves moved" \
        $clock $round $furthest [llength $moves]]
      if {![llength $moves]} {
        break
      }
      global_route -start_incremental
      set touched [dict create]
      foreach move $moves {
        lassign $move input up old
        $input disconnect
        $input connect $up
        dict set touched [$up getName] $up
        dict set touched [$old getName] $old
      }
      dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      set drc $::env(REPORTS_DIR)/5_route_leaves_drc.rpt
      detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
      set channel [open $drc]
      set violations [llength [regexp -all -inline {violation type} [read $channel]]]
      close $channel
      if {$violations} {
        utl::error FLW 995 "$violations routing violations after the leaves were moved, see $drc"
      }
    }
  }
  close $leaf_report
  if {[dict size $moved_leaves]} {
    route_repair
  }
}
