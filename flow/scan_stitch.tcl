set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# The clock of a flop is the port that its clock pin reaches back through buffers and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {none {}}
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 941 "no clock port found for [$inst getName]"
  }
  dict set domain $inst $clock
  lappend flops $inst
}

# SYNCHRONIZER FIRST STAGES
# A first stage reads an asynchronous input or a flop of another clock, directly or through one cell.
proc from_other_domain {inst net async_inputs domain} {
  lassign [driver_of $net] kind source
  if {$kind eq "port"} {
    return [expr {$source in $async_inputs}]
  }
  if {$kind eq "inst" && [dict exists $domain $source]} {
    return [expr {[dict get $domain $source] ne [dict get $domain $inst]}]
  }
  return 0
}

set first_stages {}
foreach inst $flops {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set hit [from_other_domain $inst $net $::env(SCAN_ASYNC_INPUTS) $domain]
  lassign [driver_of $net] kind source
  if {!$hit && $kind eq "inst" && ![dict exists $domain $source]} {
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set hit [expr {$hit || [from_other_domain $inst [$iterm getNet] $::env(SCAN_ASYNC_INPUTS) $domain]}]
      }
    }
  }
  if {$hit} {
    dict set first_stages $inst 1
  }
}
utl::info FLW 942 "[dict size $first_stages] flops read another clock domain and may not end a chain"

# CHAIN ORDER
# Flops of one domain are cut into chains of equal length by x, and each chain runs a serpentine over
# bands of BAND_UM from north to south.
set band [ord::microns_to_dbu $::env(SCAN_BAND_UM)]

proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $row $x $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item row x inst
    dict lappend rows $row [list $x $inst]
  }
  set flip 0
  foreach row [lsort -integer [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    foreach member $members {
      lappend ordered [lindex $member 1]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

proc split_by_x {insts count} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] 0] $inst]
  }
  set sorted [lsort -integer -index 0 $keyed]
  set total [llength $sorted]
  set groups {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set group {}
    foreach item [lrange $sorted $start [expr {$start + $size - 1}]] {
      lappend group [lindex $item 1]
    }
    lappend groups $group
    incr start $size
  }
  return $groups
}

set by_clock [dict create]
foreach inst $flops {
  dict lappend by_clock [dict get $domain $inst] $inst
}
set plan {}
foreach {clock count} [list $::env(SCAN_CORE_CLOCK) $::env(SCAN_CORE_CHAINS) \
                            $::env(SCAN_FABRIC_CLOCK) 1 $::env(SCAN_APB_CLOCK) 1] {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 943 "no scan flops on $clock"
  }
  foreach group [split_by_x [dict get $by_clock $clock] $count] {
    lappend plan $clock [serpentine $group $band]
  }
  dict unset by_clock $clock
}
if {[dict size $by_clock]} {
  utl::error FLW 944 "scan flops on clocks without chains: [dict keys $by_clock]"
}
if {[llength $plan] != 2 * $::env(SCAN_CHAINS)} {
  utl::error FLW 945 "[expr {[llength $plan] / 2}] chains planned, $::env(SCAN_CHAINS) expected"
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 946 "no port $name"
  }
  return $bterm
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc remove_unread {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return
    }
  }
  set inputs {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        remove_unread [$pin getInst]
      }
    }
  }
}

proc distance_to {inst bterm} {
  lassign [$inst getLocation] x y
  set box [$bterm getBBox]
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain position instance clock; every stage inverts, since the scan flops have QN only"
set index 0
foreach {clock chain} $plan {
  # The chain runs towards the end of the serpentine that lies nearer its scan output pin.
  set scan_out [port_net $block "scan_out\[$index\]"]
  if {[distance_to [lindex $chain 0] $scan_out] < [distance_to [lindex $chain end] $scan_out]} {
    set chain [lreverse $chain]
  }

  # A first stage may not end a chain: the last flop that is none goes to the end.
  for {set keep [expr {[llength $chain] - 1}]} {$keep >= 0} {incr keep -1} {
    if {![dict exists $first_stages [lindex $chain $keep]]} {
      break
    }
  }
  if {$keep < 0} {
    utl::error FLW 947 "chain $index holds only synchronizer first stages"
  }
  set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]

  set scan_in [port_net $block "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
    puts $chain_file "$index $position [$inst getName] $clock"
    incr position
  }

  # The port was tied low in the RTL. Its drivers go, with a tie cell that then drives nothing.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads} {
      foreach driver $drivers {
        remove_unread $driver
      }
      odb::dbNet_destroy $old
    } else {
      # The net keeps other loads and, often, the port's name, which would tie it to the port again in a
      # netlist that is written out.
      $old rename "scan_tie_$index"
    }
  }
  $scan_out connect $previous
  utl::info FLW 948 "chain $index on $clock: [llength $chain] flops"
  incr index
}
close $chain_file
# The tree stage orders each chain by clock leaf and writes scan_chains.txt again. It reads this copy of the
# placement order, so that a restart of that stage starts from what placement made, not from what an earlier
# run of the stage left in the folder.
file copy -force $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/scan_chains_place.txt

# SCAN ENABLE TREE
# Leaves take SCAN_ENABLE_FANOUT neighbouring SE pins in chain order; a second level joins the leaves.
set scan_en [[port_net $block scan_en] getNet]
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set pins {}
foreach {clock chain} $plan {
  foreach inst $chain {
    lappend pins [$inst findITerm SE]
  }
}

# The clock gates' test enables join the tree too, in rows of 20 um from south to north, west to east
# within a row, since a gate's test enable is timed against its early clock.
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend gate_pins [list [expr {$y / [ord::microns_to_dbu 20]}] $x [$inst findITerm SE]]
  }
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $gate_pins]] {
  lappend pins [lindex $entry 2]
}

proc build_level {block buffer pins fanout level} {
  set drivers {}
  for {set start 0} {$start < [llength $pins]} {incr start $fanout} {
    set group [lrange $pins $start [expr {$start + $fanout - 1}]]
    set name "scan_en_${level}_[llength $drivers]"
    set net [odb::dbNet_create $block $name]
    set inst [odb::dbInst_create $block $buffer "${name}_buf"]
    [$inst findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      if {[$pin getNet] ne "NULL"} {
        $pin disconnect
      }
      $pin connect $net
      lassign [[$pin getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    lappend drivers [$inst findITerm A]
  }
  return $drivers
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
while {[llength $pins] > $fanout} {
  set pins [build_level $block $buffer $pins $fanout [incr level]]
}
foreach pin $pins {
  $pin connect $scan_en
}
utl::info FLW 949 "scan enable tree: $level levels of $::env(SCAN_ENABLE_BUFFER)"

global_connect
