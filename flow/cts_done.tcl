set block [ord::get_db_block]

# UNGATED CLOCK NETS
# The nets that the clock ports reach through tree buffers and inverters alone, each with its count of
# inversions. A gated branch is never a candidate for an SRAM clock.
proc tree_nets {root} {
  set found [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $found $next]} {
          dict set found $next [expr {([dict get $found $net] + [string match *INV* $master]) % 2}]
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Registers that drive an SRAM input, directly or through buffers and inverters.
proc launching_flops {inst} {
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS)} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver [driver_pin $net]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set clock [$source findITerm CLK]
      if {$clock ne "NULL" && [regexp {^(SDF|DFF)} [[$source getMaster] getName]]} {
        dict set flops [$source getName] $clock
        break
      }
      if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return [dict values $flops]
}

# SRAM CLOCK PINS BACK ON
# Each SRAM gets a clock buffer of its own, fed from the tree SRAM_CLOCK_LEVELS levels above the leaf net
# that clocks most of the flops driving its inputs, and placed at the driver one level down, so that the
# tree net takes one buffer input and little wire. How far the SRAM leads those flops is reported.
estimate_parasitics -placement
set trees [dict create]
set hookups [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend hookups $inst_name $pin_name
  if {![dict exists $trees $root_name]} {
    dict set trees $root_name [tree_nets [$block findNet $root_name]]
  }
  dict set roots $inst_name $root_name
}

set buffer [lindex [get_lib_cells */$::env(SRAM_CLOCK_BUFFER)] 0]
set report [open $::env(REPORTS_DIR)/4_sram_clocks.txt w]
puts $report "instance  tap net  flops  flop_mean_ps  sram_arrival_ps  lead_ps"
dict for {inst_name pins} $hookups {
  set inst [$block findInst $inst_name]
  set flops [launching_flops $inst]
  if {![llength $flops]} {
    utl::error FLW 972 "$inst_name: no register drives its inputs"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $flops {arrival $pin}]] / [llength $flops]}]
  set ungated [dict get $trees [dict get $roots $inst_name]]

  # The leaf net of most launching flops, then up the tree.
  set counts [dict create]
  foreach pin $flops {
    dict incr counts [$pin getNet]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set below $leaf
  set tap [input_net $leaf]
  for {set level 1} {$level < $::env(SRAM_CLOCK_LEVELS) && $tap ne "NULL"} {incr level} {
    set below $tap
    set tap [input_net $tap]
  }
  if {$tap eq "NULL" || ![dict exists $ungated $tap] || [dict get $ungated $tap]} {
    utl::error FLW 973 "$inst_name: the tree above its flops has no ungated net $::env(SRAM_CLOCK_LEVELS) levels up"
  }

  foreach pin $pins {
    [$inst findITerm $pin] connect $tap
  }
  lassign [[[driver_pin $below] getInst] getLocation] x y
  set new [insert_buffer -buffer_cell $buffer -load_pins [lmap pin $pins {get_pins $inst_name/$pin}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name sram_clock -net_name sram_clock]
  set_dont_touch $new
  estimate_parasitics -placement
  set time [get_property [get_pins $inst_name/[lindex $pins 0]] arrival_max_rise]
  puts $report [format "%s  %s  %d  %.1f  %.1f  %.1f" $inst_name [$tap getName] [llength $flops] $mean $time \
    [expr {$mean - $time}]]
}
close $report
utl::info FLW 974 "[dict size $hookups] SRAMs hung on the register tree, see 4_sram_clocks.txt"

# CONSTRAINTS AFTER THE TREE
# The port budgets are read again so that they count from the mean arrival of the built tree. The old port
# delays go first, since those that the SDC sets with -add_delay would otherwise stay beside the new ones.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
