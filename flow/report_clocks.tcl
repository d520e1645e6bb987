source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND MODE
# The stage's own SDC is read unless CLOCK_MODE and CLOCK_SDC name the constraints of a sign-off mode.
set stage [file rootname $::env(STAGE_DB)]
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set mode $::env(CLOCK_MODE)
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
  # The port references of the constraints count from the built tree only when this is set.
  set clock_tree_built 1
  read_sdc $::env(CLOCK_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set report_name ${stage}_clocks_$mode.rpt
} else {
  set mode flow
  load_design $::env(STAGE_DB) $stage.sdc
  set report_name ${stage}_clocks.rpt
}
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is timed on its SPEF where the flow wrote one, any other stage on placement estimates.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set report [open $::env(REPORTS_DIR)/$report_name w]
puts $report "stage $stage mode $mode"
set corners [lmap corner [sta::corners] {$corner name}]
set block [ord::get_db_block]

# CLOCK NETWORK
# Walk from each clock port through combinational cells to the clock pins of registers and macros.
array set cell_kind {}
proc cell_kind {master} {
  global cell_kind
  set name [$master getName]
  if {![info exists cell_kind($name)]} {
    set library_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master getType] eq "BLOCK"} {
      set kind sink
    } elseif {$library_cell eq ""} {
      set kind gate
    } elseif {[get_property $library_cell is_clock_gate]} {
      set kind clock_gate
    } elseif {[get_property $library_cell is_sequential]} {
      set kind sink
    } elseif {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    } else {
      set kind gate
    }
    set cell_kind($name) $kind
  }
  return $cell_kind($name)
}

set clock_pins {}
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set counts [dict create sink 0 buffer 0 inverter 0 clock_gate 0 gate 0 port_sinks 0 levels 0]
  set pins {}
  foreach source [get_property [get_clocks $clock] sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [list [$bterm getNet] 0]]
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
      lassign [lindex $queue $index] net level
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        set kind [cell_kind [$inst getMaster]]
        dict incr counts $kind
        if {$kind eq "sink"} {
          if {$level == 0} {
            dict incr counts port_sinks
          }
          if {$level > [dict get $counts levels]} {
            dict set counts levels $level
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins "[$inst getName]/[[$output getMTerm] getName]"
            lappend queue [list [$output getNet] [expr {$level + 1}]]
          }
        }
      }
    }
  }
  puts $report [format "tree %s sinks %d buffers %d inverters %d clock_gates %d gates %d levels %d port_sinks %d" \
    $clock [dict get $counts sink] [dict get $counts buffer] [dict get $counts inverter] [dict get $counts clock_gate] \
    [dict get $counts gate] [dict get $counts levels] [dict get $counts port_sinks]]
  dict set clock_pins $clock $pins
}

# SKEW AND INSERTION DELAY
foreach clock [dict keys $clock_pins] {
  foreach corner $corners {
    puts $report "== skew $clock $corner"
    sta::with_output_to_variable text { report_clock_skew -setup -clock $clock -corner $corner -digits 1 }
    puts $report $text
    puts $report "== latency $clock $corner"
    sta::with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 1 }
    puts $report $text
  }
}

# CLOCK-PATH SLEW
# Worst slew over every pin of each tree, read pin by pin because the pin properties merge the corners.
foreach clock [dict keys $clock_pins] {
  foreach corner $corners {
    set worst -1
    set worst_pin none
    set missing 0
    foreach name [dict get $clock_pins $clock] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        incr missing
        continue
      }
      sta::with_output_to_variable line { report_slews -corner $corner -digits 1 $pin }
      foreach value [regexp -all -inline {[-\d.]+} [regsub {^\S+} [string trim $line] ""]] {
        if {$value > $worst} {
          set worst $value
          set worst_pin $name
        }
      }
    }
    puts $report [format "slew %s %s %.1f pins %d missing %d worst %s" $clock $corner $worst \
      [llength [dict get $clock_pins $clock]] $missing $worst_pin]
  }
}
close $report
puts "clock report: $::env(REPORTS_DIR)/$report_name"
