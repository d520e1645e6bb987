source $::env(SCRIPTS_DIR)/load.tcl

# BASE DATABASE
# The routed base is read from its own folder and written to this variant's folder only. No cell is
# added, removed, moved or resized: the patch takes free spare cells of the base, and only the nets whose
# pins change are routed again, with every other wire held.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set figures [open $::env(REPORTS_DIR)/eco_figures.txt w]
proc figure {name value} {
  global figures
  puts $figures "$name\t$value"
  flush $figures
  puts "ECO $name: $value"
}

# TIMING FIGURES
proc worst_slack {corner delay {to {}}} {
  set options [list -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $to]} {
    lappend options -to $to
  }
  set worst {}
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

proc timing_figures {stage endpoints} {
  foreach corner {slow fast} {
    figure "${stage}_setup_${corner}_ps" [worst_slack $corner max]
    figure "${stage}_hold_${corner}_ps" [worst_slack $corner min]
    figure "${stage}_eco_setup_${corner}_ps" [worst_slack $corner max $endpoints]
    figure "${stage}_eco_hold_${corner}_ps" [worst_slack $corner min $endpoints]
  }
  figure "${stage}_slew_violations" [sta::max_slew_violation_count]
  figure "${stage}_capacitance_violations" [sta::max_capacitance_violation_count]
}

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/$name.spef
  read_spef -corner slow $::env(OBJECTS_DIR)/$name.spef
  read_spef -corner fast $::env(OBJECTS_DIR)/$name.spef
}

# PATCH
set registers {}
set cells {}
set connections [dict create]
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 3] }
    cell { lappend cells [lrange $fields 1 2] }
    connect { dict lappend connections [lindex $fields 1] [lrange $fields 2 3] }
    default { error "eco patch: cannot read '$line'" }
  }
}
close $patch

set endpoints {}
foreach entry $registers {
  lassign $entry name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: register $name is not in the base database"
  }
  lappend endpoints [get_pins "[$inst getName]/$pin"]
}
figure registers_changed [llength $registers]
read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef
timing_figures before $endpoints

# SPARES
# A spare is free while every pin it has is on a tie net of its island. Its function is the cell name up
# to the drive strength, so a spare of another size can stand in.
proc function_of {master} {
  if {[regexp {^([A-Z0-9]+?)x[0-9]} $master -> function]} {
    return $function
  }
  return $master
}

proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_.+_lo_[0-9]+$} [$net getName]]}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free [dict create]
set tie_nets {}
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [is_tie_net [$iterm getNet]]} {
        lappend tie_nets [list [$iterm getNet] {*}[centre [$inst getBBox]]]
      }
    }
    continue
  }
  incr spare_count
  set taken 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && ![is_tie_net [$iterm getNet]]} {
      set taken 1
    }
  }
  if {!$taken} {
    dict lappend free [function_of $master] [list $inst $master {*}[centre [$inst getBBox]]]
  }
}
figure spares_in_base $spare_count
figure spares_free_in_base [tcl::mathop::+ 0 {*}[lmap {function list} $free {llength $list}]]

# NETS OF THE PATCH
# A reference is new:NET, port:NAME or pin:INSTANCE|PIN, the net on an existing output pin.
set new_nets [dict create]
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

proc ref_net {ref} {
  global block new_nets prefix
  set colon [string first : $ref]
  set kind [string range $ref 0 [expr {$colon - 1}]]
  set name [string range $ref [expr {$colon + 1}] end]
  switch $kind {
    new {
      if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block $name]
        if {$net eq "NULL"} {
          error "eco patch: net $name exists already"
        }
        $net setSigType SIGNAL
        dict set new_nets $name $net
      }
      return [dict get $new_nets $name]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco patch: no net on port $name"
      }
      return [$bterm getNet]
    }
    pin {
      set bar [string last | $name]
      set inst [$block findInst [string range $name 0 [expr {$bar - 1}]]]
      if {$inst eq "NULL"} {
        error "eco patch: no instance for $ref"
      }
      set iterm [$inst findITerm [string range $name [expr {$bar + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco patch: no pin for $ref"
      }
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_net[dict size $new_nets]]
        dict set new_nets [$net getName] $net
        $iterm connect $net
      }
      return [$iterm getNet]
    }
  }
  error "eco patch: cannot read reference $ref"
}

# Place of an existing net: its driver, or its first pin
proc net_place {net} {
  foreach bterm [$net getBTerms] {
    return [centre [$bterm getBBox]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getBBox]]
    }
  }
  foreach iterm [$net getITerms] {
    return [centre [$iterm getBBox]]
  }
  return {}
}

# READ POINTS
# The patch names each existing net by the value that it carries, and takes the net of that value with the
# fewest loads: often the end of a chain of repair buffers and inverters, a stage or three after the value,
# or its complement, is there. Each net that a patch gate reads is taken from the earliest point of its
# chain at SS whose base paths keep ECO_READ_SLACK ps of setup slack for the load that the patch adds, up
# through buffers, delay cells and inverters. Where the complement is there more than ECO_INVERT_GAIN ps
# before the value, a free spare inverter within ECO_BUFFER_REACH um of the complement's driver makes the
# value from it. The proof of the routed netlist against the patched RTL covers the choice.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc chain_input {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return NULL
  }
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    return NULL
  }
  return [$input getNet]
}

# The nets up the chain, each with 0 where it carries the value and 1 where it carries the complement
proc chain_nets {net} {
  set found {}
  set current $net
  set parity 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set up [chain_input $driver]
    } elseif {[regexp {^INV} $master]} {
      set up [chain_input $driver]
      set parity [expr {1 - $parity}]
    } else {
      break
    }
    if {$up eq "NULL" || [$up isSpecial] || [$up getSigType] ne "SIGNAL" || [$up isDoNotTouch]
        || [driver_of $up] eq "NULL"} {
      break
    }
    lappend found [list $up $parity]
    set current $up
  }
  return $found
}

proc net_arrival {net} {
  set driver [driver_of $net]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc net_slack {net} {
  set driver [driver_of $net]
  set slack [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

# The choice for a reference: the net to read and 1 where a spare inverter stands between.
set read_points [dict create]
proc read_choice {ref} {
  global read_points
  if {[dict exists $read_points $ref]} {
    return [dict get $read_points $ref]
  }
  set net [ref_net $ref]
  set choice [list $net 0]
  if {[string match pin:* $ref] && [driver_of $net] ne "NULL"} {
    set original [net_arrival $net]
    set best [list $net $original]
    set complement {}
    foreach entry [chain_nets $net] {
      lassign $entry candidate parity
      if {[net_slack $candidate] < $::env(ECO_READ_SLACK)} {
        continue
      }
      set time [net_arrival $candidate]
      if {!$parity && $time < [lindex $best 1]} {
        set best [list $candidate $time]
      }
      if {$parity && ($complement eq "" || $time < [lindex $complement 1])} {
        set complement [list $candidate $time]
      }
    }
    set choice [list [lindex $best 0] 0]
    set gain [expr {$original - [lindex $best 1]}]
    if {$complement ne "" && [lindex $best 1] - [lindex $complement 1] > $::env(ECO_INVERT_GAIN)} {
      set choice [list [lindex $complement 0] 1]
      set gain [expr {$original - [lindex $complement 1]}]
    }
    if {[lindex $choice 0] ne $net} {
      puts [format "ECO read point: %s from %s%s, %.1f ps earlier" [$net getName] [[lindex $choice 0] getName] \
        [expr {[lindex $choice 1] ? " through a spare inverter" : ""}] $gain]
    }
  }
  dict set read_points $ref $choice
  return $choice
}

# The net that a patch gate reads for a reference, made once the edit has begun.
set read_nets [dict create]
set read_inverters {}
set reads_moved 0
set reads_inverted 0
proc read_net {ref} {
  global read_nets read_inverters reads_moved reads_inverted free chosen block prefix new_nets
  if {[dict exists $read_nets $ref]} {
    return [dict get $read_nets $ref]
  }
  lassign [read_choice $ref] net inverted
  if {$inverted} {
    set taken [dict create]
    dict for {name inst} $chosen {
      dict set taken $inst 1
    }
    lassign [centre [[driver_of $net] getBBox]] x y
    set reach [ord::microns_to_dbu $::env(ECO_BUFFER_REACH)]
    set best ""
    foreach spare [expr {[dict exists $free INV] ? [dict get $free INV] : {}}] {
      lassign $spare inst master sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$cost <= $reach && ![dict exists $taken $inst] && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $spare]
      }
    }
    if {$best eq ""} {
      puts "ECO read point: no free spare inverter near [$net getName], the value is read where the patch names it"
      set net [ref_net $ref]
    } else {
      set spare [lindex $best 1]
      dict set free INV [lsearch -all -inline -not -exact [dict get $free INV] $spare]
      set inverter [lindex $spare 0]
      $inverter setDoNotTouch 0
      set output [odb::dbNet_create $block ${prefix}_read[llength $read_inverters]]
      $output setSigType SIGNAL
      dict set new_nets [$output getName] $output
      foreach iterm [$inverter getITerms] {
        if {[$iterm isInputSignal]} {
          set tie [$iterm getNet]
          $tie setDoNotTouch 0
          $iterm disconnect
          touch $tie
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $output
        }
      }
      touch $net
      touch $output
      lappend read_inverters $inverter
      incr reads_inverted
      set net $output
    }
  }
  if {$net ne [ref_net $ref]} {
    incr reads_moved
  }
  dict set read_nets $ref $net
  return $net
}

# ASSIGNMENT
# Each patch gate wants to sit at the mean of the pins that it joins: the drivers of the existing nets
# that it reads, the registers that it feeds, and the other patch gates where they are placed. Gates go
# to free spares of their function, the nearest pair first over all gates of a function, with a spare of
# another size costing ECO_SIZE_PENALTY more; the places are then found again from the spares taken,
# over a few rounds.
set anchors [dict create]
set links [dict create]
foreach entry $cells {
  lassign $entry name master
  dict set anchors $name {}
  dict set links $name {}
}
# Patch gates by the new nets that they drive and read
set reads [dict create]
set drives [dict create]
foreach entry $cells {
  lassign $entry name master
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco patch: no cell $master"
  }
  foreach connection [dict get $connections $name] {
    lassign $connection pin ref
    set mterm [$lib_master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "eco patch: $master has no pin $pin"
    }
    set output [expr {[$mterm getIoType] eq "OUTPUT"}]
    if {[string match new:* $ref]} {
      dict lappend [expr {$output ? "drives" : "reads"}] $ref $name
    } elseif {!$output} {
      set net [lindex [read_choice $ref] 0]
      set place [net_place $net]
      if {[llength $place]} {
        dict lappend anchors $name $place
      }
    }
  }
}
foreach entry $registers {
  lassign $entry name pin ref
  if {[dict exists $drives $ref]} {
    set place [centre [[[$block findInst $name] findITerm $pin] getBBox]]
    foreach gate [dict get $drives $ref] {
      dict lappend anchors $gate $place
    }
  }
}
dict for {ref gates} $drives {
  if {[dict exists $reads $ref]} {
    foreach gate $gates {
      foreach reader [dict get $reads $ref] {
        dict lappend links $gate $reader
        dict lappend links $reader $gate
      }
    }
  }
}

set core [$block getCoreArea]
set places [dict create]
foreach entry $cells {
  dict set places [lindex $entry 0] [centre $core]
}
proc mean_places {rounds} {
  global cells anchors links places
  for {set round 0} {$round < $rounds} {incr round} {
    foreach entry $cells {
      set name [lindex $entry 0]
      set points [concat [dict get $anchors $name] [lmap other [dict get $links $name] {dict get $places $other}]]
      if {[llength $points]} {
        set sum_x 0
        set sum_y 0
        foreach point $points {
          incr sum_x [lindex $point 0]
          incr sum_y [lindex $point 1]
        }
        dict set places $name [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
      }
    }
  }
}

set penalty [ord::microns_to_dbu $::env(ECO_SIZE_PENALTY)]
proc assign {} {
  global cells free places penalty
  set by_function [dict create]
  foreach entry $cells {
    lassign $entry name master
    dict lappend by_function [function_of $master] [list $name $master]
  }
  set chosen [dict create]
  dict for {function gates} $by_function {
    if {![dict exists $free $function] || [llength [dict get $free $function]] < [llength $gates]} {
      set have [expr {[dict exists $free $function] ? [llength [dict get $free $function]] : 0}]
      error "eco patch: [llength $gates] gates of function $function, $have free spares"
    }
    set pairs {}
    foreach gate $gates {
      lassign $gate name master
      lassign [dict get $places $name] x y
      foreach spare [dict get $free $function] {
        lassign $spare inst spare_master sx sy
        set cost [expr {abs($sx - $x) + abs($sy - $y) + ($spare_master eq $master ? 0 : $penalty)}]
        lappend pairs [list $cost $name $inst]
      }
    }
    set taken [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
      lassign $pair cost name inst
      if {[dict exists $chosen $name] || [dict exists $taken $inst]} {
        continue
      }
      dict set chosen $name $inst
      dict set taken $inst 1
    }
  }
  return $chosen
}

mean_places 30
set wanted $places
for {set round 0} {$round < $::env(ECO_ASSIGN_ROUNDS)} {incr round} {
  set chosen [assign]
  foreach entry $cells {
    set name [lindex $entry 0]
    dict set places $name [centre [[dict get $chosen $name] getBBox]]
  }
  mean_places 1
}
set chosen [assign]

set distance_sum 0
set distance_most 0
set other_size 0
foreach entry $cells {
  lassign $entry name master
  set inst [dict get $chosen $name]
  lassign [dict get $places $name] x y
  lassign [centre [$inst getBBox]] sx sy
  set distance [expr {abs($sx - $x) + abs($sy - $y)}]
  incr distance_sum $distance
  set distance_most [expr {max($distance_most, $distance)}]
  if {[[$inst getMaster] getName] ne $master} {
    incr other_size
  }
}
figure patch_gates [llength $cells]
figure spares_of_another_size $other_size
figure spare_from_wanted_place_mean_um [format %.2f [ord::dbu_to_microns [expr {$distance_sum / max(1, [llength $cells])}]]]
figure spare_from_wanted_place_most_um [format %.2f [ord::dbu_to_microns $distance_most]]

# EDIT
# Routes of the nets that change are updated when the session of edits ends.
global_route -start_incremental

set used [open $::env(REPORTS_DIR)/eco_spares_used.txt w]
foreach entry $cells {
  lassign $entry name master
  set inst [dict get $chosen $name]
  lassign [dict get $wanted $name] want_x want_y
  lassign [centre [$inst getBBox]] spare_x spare_y
  puts $used [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $name $master [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $want_x] [ord::dbu_to_microns $want_y] [ord::dbu_to_microns $spare_x] [ord::dbu_to_microns $spare_y]]
  $inst setDoNotTouch 0
  foreach connection [dict get $connections $name] {
    lassign $connection pin ref
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      touch $old
    }
    set net [expr {[$iterm isInputSignal] ? [read_net $ref] : [ref_net $ref]}]
    $iterm connect $net
    touch $net
  }
}
close $used
figure reads_taken_earlier $reads_moved
figure reads_through_spare_inverters $reads_inverted

# Changed registers take the new data nets
set old_nets {}
foreach entry $registers {
  lassign $entry name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [ref_net $ref]
  $iterm connect $net
  touch $net
  touch $old
  lappend old_nets $old
}

# UNUSED GATES
# Gates that nothing reads any more stay in place. Their inputs go to the nearest tie net and their
# outputs are left free, from the old data nets back to registers, ports and macros.
proc net_readers {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  return $count
}

proc nearest_tie {inst} {
  global tie_nets
  lassign [centre [$inst getBBox]] x y
  set best {}
  set best_distance {}
  foreach entry $tie_nets {
    lassign $entry net tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set unused [open $::env(REPORTS_DIR)/eco_unused.txt w]
set unused_count 0
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [net_readers $net]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  foreach inst $drivers {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set outputs_read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_readers [$iterm getNet]]} {
        set outputs_read 1
      }
    }
    if {$outputs_read} {
      continue
    }
    set tie [nearest_tie $inst]
    $tie setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$pin_net getSigType] ne "SIGNAL"} {
        continue
      }
      $iterm disconnect
      touch $pin_net
      if {[$iterm isInputSignal]} {
        lappend queue $pin_net
        $iterm connect $tie
        touch $tie
      }
    }
    puts $unused "[$inst getName]\t[$master getName]\t[$tie getName]"
    incr unused_count
  }
}
close $unused
figure gates_left_unused $unused_count

# Nets left with no pin go.
set emptied {}
dict for {name net} $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict unset touched $name
    odb::dbNet_destroy $net
    lappend emptied $name
  }
}
figure nets_emptied [llength $emptied]

# Tie nets stay out of optimization, as in the base.
foreach entry $tie_nets {
  [lindex $entry 0] setDoNotTouch 1
}

# ROUTING
# The wires of every net with a new or lost pin go, and the global router routes them again. While the
# detailed router runs, every other net's wire is detached and its shapes stand in as special wiring of
# the net, which the router takes as fixed. A dont_touch net is not enough: the router moves such wires
# to make way. The wires are attached again afterwards, as they were.
set all_touched [dict create]
proc hold_wires {touched} {
  set block [ord::get_db_block]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    odb::dbWire_attach $wire $net
  }
}

# A violation that the router leaves against a held wire cannot be mended while that wire stays. The
# signal nets of the base that stand in a violation against a routed net are then routed again too, from
# their guides, and so are those with a wire within ECO_ROUTE_FREE_REACH um of a violation between routed
# nets, so that the router has room there; up to ECO_ROUTE_RETRIES times. Clock nets stay held.
proc violation_nets {report routed} {
  set block [ord::get_db_block]
  set freed [dict create]
  set windows {}
  set reach [ord::microns_to_dbu $::env(ECO_ROUTE_FREE_REACH)]
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {match names x0 y0 x1 y1 layer} [regexp -all -inline \
      {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
      lappend nets $name
    }
    set base [lmap name $nets {expr {[dict exists $routed $name] ? [continue] : $name}}]
    if {[llength $base] == [llength $nets]} {
      continue
    }
    if {![llength $base]} {
      lappend windows [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
        [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
    }
    foreach name $base {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set freed $name $net
      }
    }
  }
  if {[llength $windows]} {
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $routed [$net getName]]} {
        continue
      }
      $shapes begin $wire
      set near 0
      while {!$near && [$shapes next $shape]} {
        set box [$shape getBox]
        foreach window $windows {
          lassign $window wx0 wy0 wx1 wy1
          if {[$box xMax] >= $wx0 && [$box xMin] <= $wx1 && [$box yMax] >= $wy0 && [$box yMin] <= $wy1} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        dict set freed [$net getName] $net
      }
    }
  }
  return $freed
}

proc route_touched {round} {
  global block touched all_touched
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set all_touched [dict merge $all_touched $touched]
  global_route -end_incremental

  set routed $touched
  for {set try 0} {1} {incr try} {
    set held [hold_wires $routed]
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    release_wires $held
    set freed [violation_nets $::env(REPORTS_DIR)/eco_route_drc.rpt $routed]
    if {![dict size $freed] || $try >= $::env(ECO_ROUTE_RETRIES)} {
      break
    }
    puts "ECO route, round $round: [dict size $freed] more nets routed again for the violations left"
    dict for {name net} $freed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set routed [dict merge $routed $freed]
    set all_touched [dict merge $all_touched $freed]
  }
  figure "round${round}_nets_routed" [dict size $routed]
  figure "round${round}_nets_held" [llength $held]
  figure "round${round}_route_retries" $try
}

route_touched 0
extract eco
timing_figures routed $endpoints

# REPAIR WITH SPARE BUFFERS
# A net of the patch whose loads see a slow edge gets a free spare buffer near its driver, which then
# drives those loads. On a net of the base, only the patch's loads move to the buffer. The buffer is the
# strongest free spare buffer within ECO_BUFFER_REACH of the driver, the nearest of those. A net that such a
# buffer drives gets no second one: the second would take all its loads, add a stage and be no stronger.
proc load_slew {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin slew_max]
}

proc patch_loads {net} {
  global chosen_insts
  set driver ""
  set loads {}
  set base_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      if {[dict exists $chosen_insts [[$iterm getInst] getName]] || [$net getName] in $::eco_nets} {
        lappend loads $iterm
      } else {
        incr base_loads
      }
    }
  }
  return [list $driver $loads $base_loads]
}

proc take_buffer {x y} {
  global free
  set reach [ord::microns_to_dbu $::env(ECO_BUFFER_REACH)]
  set best ""
  foreach spare [dict get $free BUF] {
    lassign $spare inst master sx sy
    set cost [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$cost > $reach} {
      continue
    }
    set strength [string range [regexp -inline {x[0-9]+} $master] 1 end]
    set rank [list [expr {-$strength}] $cost]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0 0]
        || ([lindex $rank 0] == [lindex $best 0 0] && [lindex $rank 1] < [lindex $best 0 1])} {
      set best [list $rank $spare]
    }
  }
  if {$best eq ""} {
    return ""
  }
  set spare [lindex $best 1]
  dict set free BUF [lsearch -all -inline -not -exact [dict get $free BUF] $spare]
  return [lindex $spare 0]
}

set chosen_insts [dict create]
dict for {name inst} $chosen {
  dict set chosen_insts [$inst getName] 1
}
foreach inst $read_inverters {
  dict set chosen_insts [$inst getName] 1
}
set eco_nets [dict keys $new_nets]
set buffers_used 0
set buffer_insts [dict create]
set buffer_log [open $::env(REPORTS_DIR)/eco_buffers.txt w]
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  if {[worst_slack slow max $endpoints] >= $::env(ECO_SETUP_MARGIN)} {
    break
  }
  set candidates {}
  dict for {name net} $all_touched {
    if {[catch {$net getName}]} {
      continue
    }
    lassign [patch_loads $net] driver loads base_loads
    if {$driver eq "" || ![llength $loads]
        || ([llength $loads] == 1 && [dict exists $buffer_insts [[[lindex $loads 0] getInst] getName]])
        || [dict exists $buffer_insts [[$driver getInst] getName]]} {
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap iterm $loads {load_slew $iterm}]]
    if {$worst > $::env(ECO_BUFFER_SLEW)} {
      lappend candidates [list $worst $net $driver $loads]
    }
  }
  if {![llength $candidates]} {
    break
  }
  global_route -start_incremental
  set touched [dict create]
  set inserted 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate worst net driver loads
    lassign [centre [$driver getBBox]] x y
    set buffer [take_buffer $x $y]
    if {$buffer eq ""} {
      continue
    }
    $buffer setDoNotTouch 0
    set output [odb::dbNet_create $block ${prefix}_buffer[incr buffers_used]]
    $output setSigType SIGNAL
    lappend eco_nets [$output getName]
    dict set chosen_insts [$buffer getName] 1
    dict set buffer_insts [$buffer getName] 1
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        touch $tie
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    touch $net
    touch $output
    puts $buffer_log "$round\t[$net getName]\t[format %.1f $worst]\t[llength $loads]\t[$buffer getName]\t[[$buffer getMaster] getName]"
    incr inserted
  }
  foreach entry $tie_nets {
    [lindex $entry 0] setDoNotTouch 1
  }
  figure "round${round}_buffers" $inserted
  if {!$inserted} {
    global_route -end_incremental
    break
  }
  route_touched $round
  extract eco
  timing_figures "round${round}" $endpoints
}

# HOLD WITH SPARES
# A changed register whose hold slack at either corner is under ECO_SPARE_HOLD_MARGIN gets the nearest free
# spare delay cell, or else spare buffer, within ECO_BUFFER_REACH of its data pin, one a round.
proc take_spare {functions x y} {
  global free
  set reach [ord::microns_to_dbu $::env(ECO_BUFFER_REACH)]
  foreach function $functions {
    if {![dict exists $free $function]} {
      continue
    }
    set best ""
    foreach spare [dict get $free $function] {
      lassign $spare inst master sx sy
      set cost [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $spare]
      }
    }
    if {$best ne ""} {
      set spare [lindex $best 1]
      dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $spare]
      return [lindex $spare 0]
    }
  }
  return ""
}

set hold_spares 0
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set short {}
  foreach pin $endpoints {
    if {[worst_slack fast min $pin] < $::env(ECO_SPARE_HOLD_MARGIN)
        || [worst_slack slow min $pin] < $::env(ECO_SPARE_HOLD_MARGIN)} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  set touched [dict create]
  set inserted 0
  foreach pin $short {
    set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
    lassign [centre [$iterm getBBox]] x y
    set cell [take_spare [list HB1xp67_ASAP7_75t_R BUF] $x $y]
    if {$cell eq ""} {
      continue
    }
    set net [$iterm getNet]
    $cell setDoNotTouch 0
    set output [odb::dbNet_create $block ${prefix}_hold[incr hold_spares]]
    $output setSigType SIGNAL
    foreach cell_pin [$cell getITerms] {
      if {[$cell_pin isInputSignal]} {
        set tie [$cell_pin getNet]
        $tie setDoNotTouch 0
        $cell_pin disconnect
        touch $tie
        $cell_pin connect $net
      } elseif {[$cell_pin isOutputSignal]} {
        $cell_pin connect $output
      }
    }
    $iterm disconnect
    $iterm connect $output
    touch $net
    touch $output
    puts $buffer_log "hold$round\t[$net getName]\t\t1\t[$cell getName]\t[[$cell getMaster] getName]"
    incr inserted
  }
  foreach entry $tie_nets {
    [lindex $entry 0] setDoNotTouch 1
  }
  figure "hold_round${round}_spares" $inserted
  if {!$inserted} {
    global_route -end_incremental
    break
  }
  route_touched "hold$round"
  extract eco
  timing_figures "hold_round${round}" $endpoints
}
close $buffer_log
figure spare_buffers_used $buffers_used
figure spare_hold_cells_used $hold_spares

# Every net that the edit routed again, for the check that all others kept their wires
set listing [open $::env(REPORTS_DIR)/eco_nets_touched.txt w]
foreach name [lsort [concat [dict keys $all_touched] $emptied]] {
  puts $listing $name
}
close $listing
figure nets_touched [dict size $all_touched]
figure antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]

# TIMING AFTER THE EDIT
timing_figures after $endpoints
close $figures

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
