source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(STAGE_SPEF)]} {
  foreach {corner spef} $::env(STAGE_SPEF) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  set parasitics "extracted, [join [dict keys $::env(STAGE_SPEF)] { and }] read apart"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
  set parasitics "global routes"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
note "$stage, parasitics from the $parasitics"

# CELLS AND AREA
set counts [dict create cells 0 flops 0 slvt 0 hold 0 clock 0 taps 0 fill 0 macros 0]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$master getName]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macros
  } elseif {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
    set kind fill
  } else {
    set kind cells
    if {[string match SDF* $name]} {
      dict incr counts flops
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match hold* [$inst getName]]} {
      dict incr counts hold
    }
    if {[string match clkbuf* [$inst getName]]} {
      dict incr counts clock
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
note [format "cells %d (flops %d, clock buffers %d, hold buffers %d, SLVT %.1f%%), taps %d, fill %d, macros %d" \
  [dict get $counts cells] [dict get $counts flops] [dict get $counts clock] [dict get $counts hold] \
  [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}] [dict get $counts taps] \
  [dict get $counts fill] [dict get $counts macros]]
note [format "utilization (cells and macros over core) %.2f%%, with taps %.2f%%" \
  [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
  [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]

# HOLD BUFFERS AT SRAM INPUTS
# Counted back from each SRAM input through the chain of hold buffers in front of it.
set sram_hold {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    while {1} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
        break
      }
      dict set sram_hold [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
}
note "hold buffers in front of SRAM inputs: [dict size $sram_hold]"

# TIMING BY CLOCK AND CORNER
proc path_totals {clock corner delay} {
  set worst [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1 -corner $corner]
  if {![llength $worst]} {
    return {}
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max 0 -corner $corner] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list [get_property [lindex $worst 0] slack] $total $failing]
}

foreach corner {slow fast} {
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set line [format "%-10s %-4s" $clock $corner]
    foreach {delay label} {max setup min hold} {
      set totals [path_totals $clock $corner $delay]
      if {![llength $totals]} {
        append line "  $label: no path"
        continue
      }
      lassign $totals wns tns failing
      append line [format "  %s WNS %7.1f ps TNS %9.1f ps %5d failing" $label $wns $tns $failing]
    }
    note $line
  }
}

# CLOCK ARRIVAL AT REGISTERS
# Midway between early and late, as the port budgets count it.
set register_spread [dict create]
foreach corner {slow fast} {
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set head "($clock ^) r "
    set times {}
    set names {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      # SRAM clock pins lead their flops by design and are left out.
      set odb_inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
      if {[get_property [$pin instance] is_macro] || [[$odb_inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        lappend times [expr {($early + $late) / 2}]
        lappend names [get_full_name $pin]
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    note [format "%-10s %-4s registers %5d  insertion %.1f to %.1f ps, mean %.1f ps, furthest from mean %.1f ps" \
      $clock $corner [llength $times] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
    set earliest [lindex $names [lsearch -exact $times $low]]
    set latest [lindex $names [lsearch -exact $times $high]]
    note [format "%-10s %-4s earliest %s, latest %s" $clock $corner $earliest $latest]
    dict set register_spread "$clock $corner" [format "registers %s %s %d low %.1f high %.1f earliest %s latest %s" \
      $clock $corner [llength $times] $low $high $earliest $latest]
  }
}
with_output_to_variable text {report_clock_skew -digits 1}
note $text
close $report

# CLOCK TREES
# For each clock: the cells of its network behind the port, the register and macro clock pins that it
# reaches, and the skew and latency reports of each corner.
set clocks_report [open $::env(REPORTS_DIR)/${stage}_clocks.rpt w]
puts $clocks_report "stage $stage"
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set counts [dict create sinks 0 buffers 0 inverters 0 gates 0 port_sinks 0]
  set port_net [[$block findBTerm $clock] getNet]
  set queue [list $port_net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[regexp {^(BUF|HB)} $master]} {
        set kind buffers
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set kind inverters
      } elseif {[string match ICG* $master]} {
        set kind gates
      } else {
        dict incr counts sinks
        if {$net eq $port_net} {
          dict incr counts port_sinks
        }
        continue
      }
      dict incr counts $kind
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  puts $clocks_report "tree $clock $counts"
}
dict for {key line} $register_spread {
  puts $clocks_report $line
}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  foreach corner {slow fast} {
    puts $clocks_report "== skew $clock $corner"
    with_output_to_variable text [list report_clock_skew -clock $clock -corner $corner -digits 1]
    puts $clocks_report $text
    puts $clocks_report "== latency $clock $corner"
    with_output_to_variable text [list report_clock_latency -clock $clock -corner $corner -digits 1]
    puts $clocks_report $text
  }
}
close $clocks_report
