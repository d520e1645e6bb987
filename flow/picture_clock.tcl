foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE_DEF)
set block [ord::get_db_block]

# CLOCK NETWORK
# Walked from the clk_core port through buffers, inverters and clock gates. A cell reached on another
# pin, or of another kind, ends the walk there and counts as a sink.
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
  error "no clk_core port"
}
set clock_nets [list [$port getNet]]
set clock_cells {}
set through [dict create]
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set passes [expr {([regexp {^(BUF|INV|CKINV|HB)} $master] && $pin eq "A")
      || ([string match ICG* $master] && $pin eq "CLK")}]
    if {!$passes || [dict exists $through $inst]} {
      continue
    }
    dict set through $inst 1
    lappend clock_cells $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend clock_nets [$out getNet]
      }
    }
  }
}

if {![llength $clock_cells]} {
  error "clk_core reaches no clock buffer or gate"
}

# SINKS OF EACH CELL
# What the output net of a cell reaches directly, and what its whole cone reaches, filled from the
# leaves up.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set direct [dict create]
set cone [dict create]
foreach inst [lreverse $clock_cells] {
  set kinds {}
  set reached {}
  set net [output_net $inst]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[dict exists $cone $sink]} {
        lappend reached {*}[dict get $cone $sink]
      } elseif {[[$sink getMaster] getType] eq "BLOCK"} {
        if {[[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS)} {
          lappend kinds sram
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend kinds register
      } else {
        lappend kinds other
      }
    }
  }
  dict set direct $inst [lsort -unique $kinds]
  dict set cone $inst [lsort -unique [concat $kinds $reached]]
}

# CLASSES
# GATE: EVERY ICG CELL
# SRAM BRANCH: A BUFFER WHOSE CONE ENDS AT SRAM CLOCK PINS ONLY
# LEAF: A BUFFER THAT DRIVES A REGISTER CLOCK PIN ITSELF
# TRUNK: EVERY OTHER BUFFER OR INVERTER, ABOVE THE GATES OR ABOVE THE LEAVES
# A cell is a fraction of a pixel at the size of the picture, so each one also gets a dot (a label)
# of its class colour over it.
set classes {trunk gate branch leaf}
set colours {trunk #ff3030 gate #ffff00 branch #00ffff leaf #00ff00}
set titles {trunk "trunk and upper tree" gate "clock gates (ICG)" branch "SRAM clock branches" leaf "leaf tree buffers"}
set counts [dict create]
set members [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set members $class {}
}
foreach inst $clock_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set class gate
  } elseif {[dict get $cone $inst] eq "sram"} {
    set class branch
  } elseif {"register" in [dict get $direct $inst]} {
    set class leaf
  } else {
    set class trunk
  }
  dict incr counts $class
  dict lappend members $class $inst
}
foreach class $classes {
  puts "clk_core [dict get $titles $class]: [dict get $counts $class]"
}
puts "clk_core nets: [llength $clock_nets]"

# The leaves are the most, so their dots go under those of the other classes.
foreach class {leaf gate trunk branch} {
  foreach inst [dict get $members $class] {
    set box [$inst getBBox]
    gui::add_label [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] "\u25cf" center [dict get $colours $class] 9
  }
}

# WIRES
# The nets of the leaf buffers are drawn in blue, every net above them in magenta.
set leaf_nets [lmap inst [dict get $members leaf] {output_net $inst}]
foreach net $clock_nets {
  gui::highlight_net [$net getName] [expr {$net in $leaf_nets ? 7 : 3}]
}

# DISPLAY
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true

# LEGEND
# The legend is two rows of labels under the die, so the picture reaches a little below it.
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
set step [expr {($right - $left) / 3}]
set entries {}
foreach class $classes {
  lappend entries "\u25cf [dict get $titles $class] ([dict get $counts $class])" [dict get $colours $class]
}
lappend entries "\u2014 upper tree wires" #ff00ff "\u2014 leaf wires" #4060ff
set index 0
foreach {text colour} $entries {
  gui::add_label [expr {$left + 2 + ($index % 3) * $step}] [expr {-4 - ($index / 3) * 5}] $text "left center" $colour 13
  incr index
}
save_image -area [list [expr {$left - 2}] -14 [expr {$right + 2}] [expr {$top + 2}]] -resolution 0.2 $::env(IMAGE)
