foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE_DEF)
set block [ord::get_db_block]

# UNITS
# Highlight group, legend colour and name of each unit, by the prefix of its top-level instance.
set units {
  u_video_*    0 #00ff00 "video planes"
  u_fetch_*    1 #ffff00 "fetch channels"
  u_graphics_* 2 #00ffff "graphics planes"
  u_crossbar*  3 #ff00ff "crossbar and blend tree"
  u_blend*     3 #ff00ff "crossbar and blend tree"
  u_output*    4 #ff0000 "output"
  u_timing*    5 #008000 "timing and windows"
  u_window_*   5 #008000 "timing and windows"
  u_registers* 6 #800080 "registers and resets"
  u_reset_*    6 #800080 "registers and resets"
  u_pass*      7 #0000ff "pass-through"
}
set neutral {spare_* hold* clkbuf* clkload* sram_clock* scan_en_*}
set cell_types {CORE CORE_TIEHIGH CORE_TIELOW}

proc unit_of {name} {
  foreach {pattern group colour title} $::units {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return ""
}

# NAMED CELLS
# Flops, clock gates and some logic keep the name of their unit. Fill, taps, the clock tree,
# hold and scan enable buffers and the spares stay neutral.
set group [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni $cell_types} {
    continue
  }
  set name [$inst getName]
  set neutral_cell 0
  foreach pattern $neutral {
    if {[string match $pattern $name]} {
      set neutral_cell 1
    }
  }
  if {$neutral_cell} {
    dict set group $inst neutral
    continue
  }
  set unit [unit_of $name]
  if {$unit ne ""} {
    dict set group $inst $unit
    lappend queue $inst
  }
}
set named [llength $queue]
if {!$named} {
  error "no cell carries the name of a unit"
}

# CELLS WITHOUT A UNIT NAME
# Synthesis names most logic by number only. Such a cell takes the unit of the nearest named cell
# that it feeds, found breadth first against the signal flow, and failing that the unit of the
# nearest named cell that feeds it. Clock, scan-in and scan enable pins are not followed, so the
# scan chain and the trees do not carry one unit into another.
set skipped_pins {CLK SE SI}
set drivers [dict create]

proc driver_of {net} {
  if {![dict exists $::drivers $net]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    dict set ::drivers $net $driver
  }
  return [dict get $::drivers $net]
}

for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $group $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![dict exists $group $driver] && [[$driver getMaster] getType] in $cell_types} {
      dict set group $driver $unit
      lappend queue $driver
    }
  }
}
set upstream [expr {[llength $queue] - $named}]

for {set index 0} {$index < [llength $queue]} {incr index} {
  set inst [lindex $queue $index]
  set unit [dict get $group $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if {[$sink isInputSignal] && ![dict exists $group $cell] && [[$cell getMaster] getType] in $cell_types} {
        dict set group $cell $unit
        lappend queue $cell
      }
    }
  }
}
set downstream [expr {[llength $queue] - $named - $upstream}]

# COLOURS
set counts [dict create]
set left_over 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni $cell_types} {
    continue
  }
  if {![dict exists $group $inst]} {
    incr left_over
    continue
  }
  set unit [dict get $group $inst]
  dict incr counts $unit
  if {$unit ne "neutral"} {
    gui::highlight_inst [$inst getName] $unit
  }
}
puts "cells by name: $named, against the flow: $upstream, with the flow: $downstream, unreached: $left_over"
foreach {pattern unit colour title} $units {
  if {![dict exists $counts $unit]} {
    error "no cell of $title ($pattern)"
  }
}
foreach unit [lsort [dict keys $counts]] {
  puts "group $unit: [dict get $counts $unit]"
}

# DISPLAY
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true

# LEGEND
# The legend is three rows of labels under the die, so the picture reaches a little below it.
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
set step [expr {($right - $left) / 3}]
set entries {}
foreach {pattern unit colour title} $units {
  if {[lsearch -exact $entries $title] < 0} {
    lappend entries $title $colour
  }
}
lappend entries "no unit (clock tree, hold, spares)" #808080
set index 0
foreach {title colour} $entries {
  set x [expr {$left + 2 + ($index % 3) * $step}]
  set y [expr {-4 - ($index / 3) * 5}]
  gui::add_label $x $y "\u25a0" "left center" $colour 16
  gui::add_label [expr {$x + 4}] $y $title "left center" #d0d0d0 13
  incr index
}
save_image -area [list [expr {$left - 2}] -18 [expr {$right + 2}] [expr {$top + 2}]] -resolution 0.2 $::env(IMAGE)
