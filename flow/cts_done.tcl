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

# CLOCK BRANCHES
# Branches are timed at the fast corner, where hold is decided. A branch leaves the tree at the ungated net
# of the sinks' parity, arriving between CLOCK_BRANCH_REACH and one stage ahead of the target, whose driver
# stands near the sinks, through a buffer beside that driver, so that the tree net carries no more than a
# stub. Of the nearest such nets in each 10 ps of arrival, the one that brings the sinks closest to the
# target is taken. The branch takes more buffers in series near the sinks while it arrives early, and
# the last one is sized to come closest to the target. The first buffer never moves to the sinks: the
# tree net would then carry the branch's wire and arrive late at its own registers.
proc net_arrival {net} {
  set driver [driver_pin $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [get_pins [pin_name $driver]] arrival_min_rise]
}

proc fast_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 985 "no rising clock arrival at [get_full_name $pin], fast corner"
  }
  return [list $early $late]
}

# The hold check at a macro input takes the macro's clock late and the launching flop's early, less the
# pessimism of the path that both share up to the tap. The lead is counted the same way: a branch from the
# clock port shares nothing, and its own path of about 120 ps is 17 ps later at FF than it is early.
proc sink_arrival {pins tap} {
  estimate_parasitics -placement
  set shared 0.0
  set driver [driver_pin $tap]
  if {$driver ne "NULL"} {
    lassign [fast_arrival [get_pins [pin_name $driver]]] early late
    set shared [expr {$late - $early}]
  }
  return [expr {[tcl::mathfunc::max {*}[lmap pin $pins {lindex [fast_arrival [get_pins $pin]] 1}]] - $shared}]
}

proc place_at {inst location} {
  set odb_inst [[ord::get_db_block] findInst [get_full_name $inst]]
  $odb_inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $odb_inst setPlacementStatus PLACED
}

# A tap is a tree net, or the clock port's own net, whose source is the port.
proc source_location {net} {
  set driver [driver_pin $net]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return {}
}

proc driver_location {net} {
  return [lmap value [source_location $net] {ord::dbu_to_microns $value}]
}

# REPEATERS
# Evenly spaced from the tap to the sinks, each taking the sinks from the one before, and the last beside the
# sinks. A macro's clock pin loads 25 fF, and the last repeater one span away from it took 36 ps to the pin on
# the estimate against 13 ps for the stages before it.
proc repeater_count {net near} {
  lassign [driver_location $net] x y
  set length [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
  return [expr {int($length / $::env(CLOCK_BRANCH_SPAN))}]
}

proc add_repeaters {pins from to count name} {
  set cell [lindex [get_lib_cells */$::env(CLOCK_BRANCH_REPEATER)] 0]
  set repeaters {}
  for {set step 1} {$step <= $count} {incr step} {
    set share [expr {double($step) / $count}]
    set location [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
      [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    lappend repeaters [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
      -buffer_name ${name}_repeater -net_name ${name}_repeater]
  }
  return $repeaters
}

# Last first: the sinks go back to the net that feeds each repeater, and the repeater and its net go.
proc remove_repeaters {repeaters} {
  set block [ord::get_db_block]
  foreach repeater [lreverse $repeaters] {
    set inst [$block findInst [get_full_name $repeater]]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

# Lateness counts three times, since an early branch can take more stages and a late one cannot be mended.
proc branch_miss {time target} {
  return [expr {$time > $target ? 3 * ($time - $target) : $target - $time}]
}

proc size_last {last cells pins tap target} {
  set best ""
  foreach cell $cells {
    replace_cell $last $cell
    set miss [branch_miss [sink_arrival $pins $tap] $target]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $cell]
    }
  }
  replace_cell $last [lindex $best 1]
  return [lindex $best 0]
}

proc build_branch {iterms parity ungated target name} {
  set block [ord::get_db_block]
  set tolerance $::env(CLOCK_BRANCH_TOLERANCE)

  set pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lappend pins [pin_name $iterm]
    set box [$iterm getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
  }
  set sink_x [expr {$sum_x / [llength $iterms]}]
  set sink_y [expr {$sum_y / [llength $iterms]}]
  set near [list [ord::dbu_to_microns $sink_x] [ord::dbu_to_microns $sink_y]]

  # Candidate taps, nearest first
  set candidates {}
  dict for {net net_parity} $ungated {
    set source [source_location $net]
    if {$net_parity != $parity || ![llength $source]} {
      continue
    }
    set time [net_arrival $net]
    if {$time > $target - $::env(CLOCK_BRANCH_STAGE) || $time < $target - $::env(CLOCK_BRANCH_REACH)} {
      continue
    }
    lassign $source x y
    lappend candidates [list [expr {abs($x - $sink_x) + abs($y - $sink_y)}] $time $net]
  }
  if {![llength $candidates]} {
    utl::error FLW 976 "$name: no tree net arrives $::env(CLOCK_BRANCH_STAGE) to $::env(CLOCK_BRANCH_REACH) ps ahead of [format %.1f $target] ps"
  }
  set candidates [lsort -integer -index 0 $candidates]
  lassign [lindex $candidates 0] distance tap_time tap

  # The nearest nets of each 10 ps of arrival are tried, so that a macro among many late leaves, as the
  # FIFOs on the north edge are, also tries the earlier nets further away.
  set trials {}
  set per_band [expr {max(1, $::env(CLOCK_BRANCH_TRIALS) / 10)}]
  set bands [dict create]
  foreach candidate $candidates {
    set band [expr {int([lindex $candidate 1] / 10.0)}]
    dict incr bands $band
    if {[dict get $bands $band] <= $per_band} {
      lappend trials $candidate
    }
  }

  foreach iterm $iterms {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $tap
  }
  set cells [lmap cell $::env(CLOCK_BRANCH_BUFFERS) {lindex [get_lib_cells */$cell] 0}]
  set first [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pins] \
    -location [driver_location $tap] -buffer_name ${name} -net_name ${name}]
  set buffers [list $first]
  set first_input [[$block findInst [get_full_name $first]] findITerm A]

  # A tap further than CLOCK_BRANCH_SPAN from the sinks gets repeaters along the way, and one more is tried.
  # Without them a single buffer drove 117 um to a line buffer's clock pin, and the route came out 12 ps
  # slower than the estimate.
  set best ""
  foreach candidate $trials {
    lassign $candidate distance time net
    $first_input disconnect
    $first_input connect $net
    place_at $first [driver_location $net]
    set count [repeater_count $net $near]
    foreach count [list $count [expr {$count + 1}]] {
      set repeaters [add_repeaters $pins [driver_location $net] $near $count $name]
      set arrival [sink_arrival $pins $net]
      remove_repeaters $repeaters
      set miss [branch_miss $arrival $target]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $candidate $count]
      }
    }
  }
  lassign [lindex $best 1] distance tap_time tap
  $first_input disconnect
  $first_input connect $tap
  place_at $first [driver_location $tap]
  set repeaters [add_repeaters $pins [driver_location $tap] $near [lindex $best 2] $name]

  # MORE STAGES AND LAST STAGE SIZE
  # A stage adds 10 to 15 ps, so one more is kept only if, with its best size, it comes closer to the target
  # than the branch without it. Added while the branch was early by more than the tolerance, one stage left a
  # line buffer's branch 5 ps late.
  set buffers [concat $buffers $repeaters]
  set miss [size_last [lindex $buffers end] $cells $pins $tap $target]
  for {set step 0} {$step < 8} {incr step} {
    if {[sink_arrival $pins $tap] >= $target - $tolerance} {
      break
    }
    set buffer [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $pins] -location $near \
      -buffer_name ${name} -net_name ${name}]
    set more_miss [size_last $buffer $cells $pins $tap $target]
    if {$more_miss >= $miss} {
      remove_repeaters [list $buffer]
      size_last [lindex $buffers end] $cells $pins $tap $target
      break
    }
    lappend buffers $buffer
    set miss $more_miss
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  return [list $tap [llength $buffers] [lindex $buffers end]]
}

proc mean_arrival {pins kind} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin $kind}]] / [llength $pins]}]
}

# SRAM CLOCK PINS BACK ON
# Each SRAM leads the flops that drive its inputs at the fast corner, on a branch of its own, so that its
# input hold times are met by the lead rather than by buffers, and the register tree keeps its balance. The
# lead aimed at depends on the macro's kind (SRAM_CLOCK_LEADS, master and lead in ps).
# The branches are priced by the extraction rules. The tree's own estimate (the platform's wire values, clock
# wire on M5) read the long FIFO branches 13 to 26 ps later than they were routed; priced by the rules, the
# same netlist read every lead within 3 ps of the extracted route. ESTIMATE_RULES_COMMAND is the layout
# tool's own command for that.
$::env(ESTIMATE_RULES_COMMAND) $::env(RCX_RULES)
estimate_parasitics -placement
# REGISTER LEAVES
# The tree builder leaves some leaves of a clock late against the rest: a gate kept beside its enable logic
# drives its registers through a buffer of its own, a stage below the others, or a small buffer drives a
# long leaf. Timed on the extraction rules at SS, a leaf whose latest register lies more than
# CLOCK_LEAF_BOUND ps after the mean of its clock's registers loses such a buffer, the gate then driving
# the registers itself at CLOCK_LEAF_GATE_ALONE or more, or else is sized up one step; one whose earliest
# register lies that far before the mean is sized down. Held cells are left alone.
proc leaf_step {master steps} {
  foreach list $steps {
    set at [lsearch -exact $list $master]
    if {$at >= 0} {
      return [list $list $at]
    }
  }
  return {}
}

proc leaf_collapse {buffer} {
  set block [ord::get_db_block]
  set in_net [[$buffer findITerm A] getNet]
  set gate [driver_pin $in_net]
  if {$gate eq "NULL" || ![string match ICG* [[[$gate getInst] getMaster] getName]] ||
      [llength [$in_net getITerms]] != 2 || [$buffer isDoNotTouch] || [[$gate getInst] isDoNotTouch]} {
    return NULL
  }
  set out_net [[$buffer findITerm Y] getNet]
  set sinks [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  return [$gate getInst]
}

if {[info exists ::env(CLOCK_LEAF_CLOCKS)] && [llength $::env(CLOCK_LEAF_CLOCKS)]} {
  set leaf_steps [list $::env(CTS_BUF_LIST) $::env(CLOCK_LEAF_GATES)]
  set leaf_report [open $::env(REPORTS_DIR)/4_clock_leaves.txt w]
  puts $leaf_report "round  clock  leaf  change  registers  latest_ps  earliest_ps  mean_ps"
  foreach clock_name $::env(CLOCK_LEAF_CLOCKS) {
    for {set round 1} {$round <= $::env(CLOCK_LEAF_ROUNDS)} {incr round} {
      estimate_parasitics -placement
      set groups [dict create]
      set total 0.0
      set count 0
      foreach pin [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] getType] eq "BLOCK"} {
          continue
        }
        set time [get_property $pin arrival_max_rise]
        set driver [driver_pin [[$inst findITerm CLK] getNet]]
        if {$driver eq "NULL"} {
          continue
        }
        dict lappend groups [[$driver getInst] getName] $time
        set total [expr {$total + $time}]
        incr count
      }
      set mean [expr {$total / $count}]
      set changes 0
      set furthest 0.0
      dict for {leaf times} $groups {
        set latest [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        set furthest [expr {max($furthest, $latest - $mean, $mean - $earliest)}]
        set late [expr {$latest - $mean > $::env(CLOCK_LEAF_BOUND)}]
        set early [expr {$mean - $earliest > $::env(CLOCK_LEAF_BOUND)}]
        if {$late == $early} {
          continue
        }
        set inst [$block findInst $leaf]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
          continue
        }
        set master [[$inst getMaster] getName]
        set change ""
        if {$late && [string match BUF* $master]} {
          set gate [leaf_collapse $inst]
          if {$gate ne "NULL"} {
            set gate_master [[$gate getMaster] getName]
            set gates $::env(CLOCK_LEAF_GATES)
            if {[lsearch -exact $gates $gate_master] < [lsearch -exact $gates $::env(CLOCK_LEAF_GATE_ALONE)]} {
              replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells */$::env(CLOCK_LEAF_GATE_ALONE)] 0]
            }
            set change "buffer $master taken out under [$gate getName], now [[$gate getMaster] getName]"
          }
        }
        if {$change eq ""} {
          set step [leaf_step $master $leaf_steps]
          if {![llength $step]} {
            continue
          }
          lassign $step list at
          set to [lindex $list [expr {$late ? $at + 1 : $at - 1}]]
          if {$to eq "" || $at == 0 && $early} {
            continue
          }
          replace_cell [get_cells $leaf] [lindex [get_lib_cells */$to] 0]
          set change "$master to $to"
        }
        incr changes
        puts $leaf_report [format "%d  %s  %s  %s  %d  %.1f  %.1f  %.1f" $round $clock_name $leaf $change \
          [llength $times] $latest $earliest $mean]
      }
      utl::info FLW 986 [format "%s leaves, round %d: registers within %.1f ps of their mean at SS, %d leaves changed" \
        $clock_name $round $furthest $changes]
      if {!$changes} {
        break
      }
    }
  }
  close $leaf_report
  detailed_placement
  estimate_parasitics -placement
}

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

set branches [dict create]
set report [open $::env(REPORTS_DIR)/4_sram_clocks.txt w]
puts $report "instance  master  tap net  buffers  flops  flop_mean_ps  sram_arrival_ps  lead_ps  fast: flop_mean_ps  aim_ps  target_ps  sram_arrival_ps  lead_ps"
dict for {inst_name pins} $hookups {
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if {![dict exists $::env(SRAM_CLOCK_LEADS) $master]} {
    utl::error FLW 973 "$inst_name: no lead for $master in SRAM_CLOCK_LEADS"
  }
  set lead [dict get $::env(SRAM_CLOCK_LEADS) $master]
  set flops [launching_flops $inst]
  if {![llength $flops]} {
    utl::error FLW 972 "$inst_name: no register drives its inputs"
  }
  set mean [mean_arrival [lmap pin $flops {get_pins [pin_name $pin]}] arrival_max_rise]
  set mean_fast [mean_arrival [lmap pin $flops {get_pins [pin_name $pin]}] arrival_min_rise]
  set target [expr {$mean_fast - $lead}]
  lassign [build_branch [lmap pin $pins {$inst findITerm $pin}] 0 [dict get $trees [dict get $roots $inst_name]] $target \
    sram_clock] tap stages last
  dict set branches $inst_name [list $master $lead $target $tap $stages $last $flops]
}

# LAST STAGES AGAIN
# Once placed legally, with every branch's stub on the tree, each branch's last stage is sized again. The last
# repeater stands at the macro's clock pin until it is placed legally, and that move and the later branches had
# made a line buffer's branch 3 ps later at the end of the stage than when it was built.
set cells [lmap cell $::env(CLOCK_BRANCH_BUFFERS) {lindex [get_lib_cells */$cell] 0}]
detailed_placement
estimate_parasitics -placement
dict for {inst_name branch} $branches {
  lassign $branch master lead target tap stages last flops
  set target [expr {[mean_arrival [lmap pin $flops {get_pins [pin_name $pin]}] arrival_min_rise] - $lead}]
  unset_dont_touch $last
  size_last $last $cells [lmap pin [dict get $hookups $inst_name] {string cat $inst_name / $pin}] $tap $target
  set_dont_touch $last
  dict set branches $inst_name [list $master $lead $target $tap $stages $last $flops]
}
detailed_placement

dict for {inst_name branch} $branches {
  lassign $branch master lead target tap stages last flops
  set pins [lmap pin [dict get $hookups $inst_name] {string cat $inst_name / $pin}]
  set time_fast [sink_arrival $pins $tap]
  set mean [mean_arrival [lmap pin $flops {get_pins [pin_name $pin]}] arrival_max_rise]
  set mean_fast [mean_arrival [lmap pin $flops {get_pins [pin_name $pin]}] arrival_min_rise]
  set time [tcl::mathfunc::max {*}[lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  puts $report [format "%s  %s  %s  %d  %d  %.1f  %.1f  %.1f  %.1f  %.1f  %.1f  %.1f  %.1f" $inst_name $master \
    [$tap getName] $stages [llength $flops] $mean $time [expr {$mean - $time}] $mean_fast $lead $target $time_fast \
    [expr {$mean_fast - $time_fast}]]
}
close $report

# The rest of the stage keeps the tree's own estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
utl::info FLW 974 "[dict size $hookups] SRAMs on clock branches of their own, see 4_sram_clocks.txt"

# SCAN ORDER BY CLOCK LEAF
# Within each chain, the flops of one leaf net follow each other, in their placement order, so that most
# shift paths launch and capture on one clock buffer. The last flop stays last, since it was chosen as one
# that is not a synchronizer's first stage.
set chains [dict create]
# The order comes from the copy that the stitch of global placement wrote (scan_chains_place.txt), never
# from scan_chains.txt, which an earlier run of this stage rewrote in the order of its own tree's leaves:
# started from that, a restart on another tree gave another order (1,134 leaf changes against 1,135).
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set place_file $::env(RESULTS_DIR)/scan_chains_place.txt
if {![file exists $place_file]} {
  utl::error FLW 977 "no placement scan order $place_file: run global placement again"
}
set input [open $place_file]
while {[gets $input line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line chain position name clock
  dict lappend chains $chain [list [$block findInst $name] $clock]
}
close $input

set output [open $chain_file w]
puts $output "# chain position instance clock; every stage inverts, since the scan flops have QN only"
set hops 0
dict for {chain members} $chains {
  set last [lindex $members end]
  set by_leaf [dict create]
  foreach member [lrange $members 0 end-1] {
    dict lappend by_leaf [[[lindex $member 0] findITerm CLK] getNet] $member
  }
  set ordered [concat {*}[dict values $by_leaf] [list $last]]

  set first_net [[[lindex $members 0 0] findITerm SI] getNet]
  set old_tail [[[lindex $last 0] findITerm QN] getNet]
  foreach member $members {
    [[lindex $member 0] findITerm SI] disconnect
  }
  set previous $first_net
  set position 0
  set leaf NULL
  foreach member $ordered {
    lassign $member inst clock
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
    if {[[$inst findITerm CLK] getNet] ne $leaf} {
      incr hops
      set leaf [[$inst findITerm CLK] getNet]
    }
    puts $output "$chain $position [$inst getName] $clock"
    incr position
  }
  if {$previous ne $old_tail} {
    utl::error FLW 978 "chain $chain: its last flop moved"
  }
}
close $output
utl::info FLW 979 "scan chains ordered by clock leaf: $hops leaf changes along [dict size $chains] chains"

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

# HOLD BEFORE REPAIR
source $::env(FLOW_SCRIPT_DIR)/hold_classes.tcl
set report [open $::env(REPORTS_DIR)/4_hold_before_repair.txt w]
foreach corner {fast slow} {
  write_hold_violations $report "corner $corner, flow constraints, hold slack under $::env(HOLD_SLACK_MARGIN) ps" \
    [hold_violations $::env(HOLD_SLACK_MARGIN) $corner]
}
close $report

# REPAIR
# Setup only. Hold is first repaired on the global route, whose figures the detailed route keeps, since
# on placement estimates the SRAM branches lag the routed ones by up to 17 ps and their inputs took hold
# buffers that the routed design did not need (release 1.1, 315 at the FIFO inputs).
source $::env(FLOW_SCRIPT_DIR)/hold_repair.tcl
set ::sram_hold_after_route 1
set ::setup_repair_only 1
repair_timing_helper
set ::setup_repair_only 0
detailed_placement
check_placement -verbose
