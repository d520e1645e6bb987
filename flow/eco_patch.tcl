source $::env(SCRIPTS_DIR)/load.tcl

# BASE DATABASE
# The routed base is read from its own folder and written to this variant's folder only.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
# Estimates on global routes follow the extraction rules where the layout tool can, by its own command
# that ECO_RULES_COMMAND names.
if {[env_var_exists_and_non_empty ECO_RULES_COMMAND]} {
  $::env(ECO_RULES_COMMAND) $::env(RCX_RULES)
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set figures [open $::env(REPORTS_DIR)/eco_figures.txt w]
set timing [dict create]
proc figure {name value} {
  global figures timing
  dict set timing $name $value
  puts $figures "$name\t$value"
  flush $figures
  puts "ECO $name: $value"
}

# TIMING FIGURES
# Worst slack of each corner over all paths, and over the paths into the changed registers.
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

# PATCH
set registers {}
set cells {}
set connections {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    register { lappend registers [lrange $fields 1 3] }
    cell { lappend cells [lrange $fields 1 2] }
    connect { lappend connections [lrange $fields 1 3] }
    default { error "eco patch: cannot read '$line'" }
  }
}
close $patch

set endpoints {}
foreach entry $registers {
  lassign $entry name pin
  if {[$block findInst $name] eq "NULL"} {
    error "eco patch: register $name is not in the base database"
  }
  lappend endpoints [get_pins "[[$block findInst $name] getName]/$pin"]
}
figure registers_changed [llength $registers]

read_spef -corner slow $::env(ECO_BASE)/6_final.spef
read_spef -corner fast $::env(ECO_BASE)/6_final.spef
timing_figures before $endpoints

# Routes of the nets that the edit touches are updated when the session of edits ends.
global_route -start_incremental
estimate_parasitics -global_routing
timing_figures base_global_route $endpoints

# A reference is new:NET, port:NAME or pin:INSTANCE|PIN, the net on an existing output pin.
set new_nets [dict create]
set touched [dict create]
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
      # An output that nothing read in the base has no net yet.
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

# New cells
set new_insts {}
set patch_cells [dict create]
foreach entry $cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco patch: instance $name exists already"
  }
  lappend new_insts $inst
  dict set patch_cells $inst 1
}
foreach entry $connections {
  lassign $entry name pin ref
  set net [ref_net $ref]
  [[$block findInst $name] findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# Changed registers take the new data nets
set old_nets {}
foreach entry $registers {
  lassign $entry name pin ref
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [ref_net $ref]
  $iterm connect $net
  dict set touched [$net getName] $net
  dict set touched [$old getName] $old
  lappend old_nets $old
}

# DEAD LOGIC
# Gates that nothing reads any more go, from the old data nets back to registers, ports and macros.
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

set removed {}
# The queue holds net names, since a net read on two pins of a removed gate comes in twice and may be gone
# by its second turn.
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [net_readers $net]} {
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
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} {
        lappend queue [$input getName]
        dict set touched [$input getName] $input
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
figure cells_new [llength $new_insts]
figure cells_swept [llength $removed]
set swept [open $::env(REPORTS_DIR)/eco_swept.txt w]
foreach entry $removed {
  puts $swept [join $entry \t]
}
close $swept

# PLACEMENT
# Each new cell starts at the mean of the pins that it joins: the driver of an existing net it reads,
# the register it feeds, and the other new cells, found over a few rounds.
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set anchors [dict create]
set links [dict create]
foreach inst $new_insts {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[lsearch -exact $new_insts $other_inst] >= 0} {
        lappend others $other_inst
      } elseif {[$iterm isInputSignal] && [$other isOutputSignal]} {
        lappend points [pin_xy $other]
      } elseif {[$iterm isOutputSignal]} {
        lappend points [pin_xy $other]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set anchors $inst $points
  dict set links $inst $others
}

set core [$block getCoreArea]
set places [dict create]
foreach inst $new_insts {
  dict set places $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach point [dict get $anchors $inst] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
      incr count
    }
    foreach other [dict get $links $inst] {
      lassign [dict get $places $other] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count} {
      dict set places $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

# Fill goes, and comes back once the route is done. Every cell of the base is locked while the new ones
# are legalized.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill_removed
  }
}
remove_fillers
figure fill_removed $fill_removed

proc legalize {free} {
  global block
  set movable [dict create]
  foreach inst $free {
    dict set movable $inst 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Places on a macro
# The connections of a read-path cell often lie on both sides of a line buffer, so their centre falls on the
# macro or its halo and the legalizer takes the cell to the nearest free row.
set halo [ord::microns_to_dbu $::env(FP_MACRO_HALO)]
set on_macros 0
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$other getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      incr on_macros
      break
    }
  }
}
figure places_on_macros $on_macros

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - $row_height / 2}]
  $inst setPlacementStatus PLACED
}
legalize $new_insts

# How far each new cell lands from the place its connections gave it
set moved_most 0
set moved_far 0
set distances {}
set landing [open $::env(REPORTS_DIR)/eco_landing.txt w]
puts $landing "# cell master place_x place_y x y distance_um (Manhattan, cell centres)"
foreach inst $new_insts {
  lassign [dict get $places $inst] x y
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  set moved_most [expr {max($moved_most, $distance)}]
  if {$distance > 12 * $row_height} {
    incr moved_far
  }
  lappend distances [ord::dbu_to_microns $distance]
  puts $landing [format "%s %s %.3f %.3f %.3f %.3f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [ord::dbu_to_microns $distance]]
}
close $landing
set distances [lsort -real $distances]
figure legalize_most_um [format %.2f [ord::dbu_to_microns $moved_most]]
figure legalize_median_um [format %.2f [lindex $distances [expr {[llength $distances] / 2}]]]
figure legalize_over_12_rows $moved_far

# Near the macros
set reach [ord::microns_to_dbu 5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [$inst getBBox]
  }
}
set near 0
foreach inst $new_insts {
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $reach && [$box xMin] < [$macro xMax] + $reach
        && [$box yMax] > [$macro yMin] - $reach && [$box yMin] < [$macro yMax] + $reach} {
      incr near
      break
    }
  }
}
figure cells_within_5um_of_macros $near

global_connect

# ROUTING
# The wires of every net with a new or removed pin go; the global router then routes them again.
proc clear_wires {nets} {
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
clear_wires $touched
figure nets_touched [dict size $touched]
set macro_nets 0
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      incr macro_nets
      break
    }
  }
}
figure nets_touched_on_macro_pins $macro_nets
global_route -end_incremental
estimate_parasitics -global_routing
timing_figures global_route $endpoints

# REPAIR
# Setup is repaired with the cells that the flow allows, by the moves and on the paths that
# ECO_REPAIR_ARGS gives: sizes, threshold voltages and buffers on the failing paths alone. A hold margin
# just under 0 and the flow's own hold options keep that repair from padding ends of the base that meet
# hold narrowly; the base's repair left their margin.
# The delay cell for hold is one that the platform bars from every other use. A changed register that misses hold gets delay cells in front of
# its data pin, one a round. Cells that changed are legalized with the rest locked, and their nets routed
# again. A path of the base that the new loads slowed counts too, once it falls below both the margin and
# its own slack before the edit.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
proc short_of {delay margin endpoints} {
  foreach corner {slow fast} {
    if {[worst_slack $corner $delay $endpoints] < $margin} {
      return 1
    }
  }
  return 0
}

proc setup_short {floor} {
  global setup_margin endpoints
  foreach corner {slow fast} {
    if {[worst_slack $corner max] < min($setup_margin, [dict get $floor $corner])} {
      return 1
    }
  }
  return [short_of max $setup_margin $endpoints]
}

proc limits_broken {floor} {
  return [expr {[sta::max_slew_violation_count] > [dict get $floor slew]
    || [sta::max_capacitance_violation_count] > [dict get $floor capacitance]}]
}

# Slew and load are repaired on the nets of the edit alone; the others are untouchable meanwhile.
proc repair {floor} {
  global block endpoints setup_margin hold_margin prefix new_insts eco_nets
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters $inst [$inst getMaster]
  }
  global_route -start_incremental
  if {[limits_broken $floor]} {
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $eco_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  if {[setup_short $floor] && [env_var_equals ECO_REPAIR_PATCH_ONLY 1]} {
    # Only the patch's cells and nets may change, so the repair can take its full set of steps on them
    # without resizing the base around them (the derivative's patch spans 127 um of the die, and the
    # repair of few cells at a time set its one failing end apart).
    set held {}
    foreach inst [$block getInsts] {
      if {![dict exists $::patch_cells $inst] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $eco_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    # Each pass takes more kinds of steps than the one before, and runs only while setup is still short,
    # so that buffers go in only where sizing did not reach.
    foreach pass $::env(ECO_PATCH_REPAIR_PASSES) {
      if {![setup_short $floor]} {
        break
      }
      repair_timing -setup -setup_margin $setup_margin -hold_margin -0.01 {*}$pass {*}[env_var_or_empty HOLD_REPAIR_ARGS]
    }
    foreach object $held {
      $object setDoNotTouch 0
    }
  } elseif {[setup_short $floor]} {
    repair_timing -setup -setup_margin $setup_margin -hold_margin -0.01 {*}[env_var_or_empty ECO_REPAIR_ARGS] \
      {*}[env_var_or_empty HOLD_REPAIR_ARGS]
  }

  set hold_cells 0
  set delay_cell [get_lib_cells $::env(ECO_HOLD_CELL)]
  unset_dont_use $delay_cell
  for {set round 0} {$round < 4 && [short_of min $hold_margin $endpoints]} {incr round} {
    foreach pin $endpoints {
      if {[worst_slack fast min $pin] >= $hold_margin && [worst_slack slow min $pin] >= $hold_margin} {
        continue
      }
      set name ${prefix}_hold[incr ::hold_names]
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin -buffer_name $name -net_name ${name}_net
      incr hold_cells
    }
  }
  set_dont_use $delay_cell

  set changed {}
  set changed_nets [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $masters $inst] || [dict get $masters $inst] ne [$inst getMaster]} {
      lappend changed $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set changed_nets [$net getName] $net
          dict set eco_nets [$net getName] $net
        }
      }
    }
  }
  foreach inst $changed {
    dict set ::patch_cells $inst 1
  }
  legalize [concat $new_insts $changed]
  clear_wires $changed_nets
  global_route -end_incremental
  return [list [llength $changed] $hold_cells]
}

# Where the router finds a pin without access (DRT-1231), on nets that the edit did not touch, every
# signal wire goes and the route starts again from the guides.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
set route_retries 0
proc route {} {
  global block route_args route_retries
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  incr route_retries
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$route_args
}

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/eco.spef
  read_spef -corner slow $::env(OBJECTS_DIR)/eco.spef
  read_spef -corner fast $::env(OBJECTS_DIR)/eco.spef
}

# First round on global routes, against the base's slack and limits on its own global routes
set eco_nets $touched
proc floor_of {stage} {
  global timing
  set floor [dict create]
  foreach corner {slow fast} {
    dict set floor $corner [dict get $timing ${stage}_setup_${corner}_ps]
  }
  dict set floor slew [dict get $timing ${stage}_slew_violations]
  dict set floor capacitance [dict get $timing ${stage}_capacitance_violations]
  return $floor
}
set floor [floor_of base_global_route]
set changed_cells 0
set hold_cells 0
set hold_names 0
if {[setup_short $floor] || [limits_broken $floor] || [short_of min $hold_margin $endpoints]} {
  lassign [repair $floor] changed held
  incr changed_cells $changed
  incr hold_cells $held
  estimate_parasitics -global_routing
  timing_figures repaired $endpoints
}
route
extract
timing_figures routed $endpoints

# Second round on the extracted wires, against the base's extracted slack and limits, where the route
# lost more than the estimate showed
set rounds 1
set floor [floor_of before]
if {[setup_short $floor] || [limits_broken $floor] || [short_of min $hold_margin $endpoints]} {
  lassign [repair $floor] changed held
  incr changed_cells $changed
  incr hold_cells $held
  incr rounds
  route
  extract
}
figure repair_rounds $rounds
figure cells_changed_by_repair $changed_cells
figure hold_cells $hold_cells
figure route_retries $route_retries

# ANTENNAS
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
figure antenna_violations $antennas
if {$antennas} {
  repair_antennas
  route
  figure antenna_violations_repaired [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
}

# FILL
filler_placement -prefix ${prefix}_FILLER_ $::env(FILL_CELLS)
global_connect

# TIMING AFTER THE EDIT
extract
timing_figures after $endpoints
close $figures

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
