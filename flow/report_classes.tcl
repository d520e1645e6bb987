source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)


# PARASITICS
# Before the tree the clocks are ideal, as the placement stage times them.
if {[info exists ::env(STAGE_SPEF)]} {
  set_propagated_clock [all_clocks]
  foreach {corner spef} $::env(STAGE_SPEF) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  set parasitics "extracted"
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  set parasitics "global routes"
} elseif {[string match 4_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set parasitics "placement estimate, propagated clocks"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# The flow's constraints leave scan_en and test_mode free; a mode's file on top holds them as sign-off does.
# Its port budgets count from the clock arrivals, so it comes after the parasitics, and its clocks are
# propagated again once the tree is built.
if {[info exists ::env(CLASS_MODE_SDC)]} {
  set ::clock_tree_built [expr {![string match "*ideal*" $parasitics]}]
  source $::env(CLASS_MODE_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

set limit [expr {[info exists ::env(CLASS_SLACK)] ? $::env(CLASS_SLACK) : 200}]
set clock [expr {[info exists ::env(CLASS_CLOCK)] ? $::env(CLASS_CLOCK) : "clk_core"}]
set block [ord::get_db_block]

# PATH CLASSES
# Register to register, from and to ports, into clock-gate enables, into and out of the SRAMs.
proc pin_master {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ""
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  return [[$inst getMaster] getName]
}

# A plane's scalers and line buffers are units of their own; inferred clock gates stand at the top.
proc unit_of {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return ports
  }
  set parts [split [string range $name 0 [expr {$slash - 1}]] .]
  if {[llength $parts] == 1} {
    return [expr {[string match clockgate* $name] ? "inferred clock gates" : "top"}]
  }
  if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

proc is_sram {master} {
  return [expr {[string match fakeram* $master] || [string match fakeregfile* $master]}]
}

set classes [dict create]
set units [dict create]
set worst_paths [dict create]
set paths [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $limit -corner slow]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_master [pin_master $start]
  set end_master [pin_master $end]
  if {$end_master ne "" && [string match ICG* $end_master]} {
    set class "into clock-gate enables"
  } elseif {[is_sram $end_master]} {
    set class "into SRAMs"
  } elseif {[is_sram $start_master]} {
    set class "out of SRAMs"
  } elseif {$start_master eq ""} {
    set class "from ports"
  } elseif {$end_master eq ""} {
    set class "to ports"
  } else {
    set class "register to register"
  }
  set unit [unit_of $end]
  foreach {table key} [list classes $class units $unit] {
    set entry [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0 0 1e9}}]
    lassign $entry below0 below100 below200 worst
    if {$slack < 0} { incr below0 }
    if {$slack < 100} { incr below100 }
    incr below200
    if {$slack < $worst} {
      set worst $slack
      if {$table eq "classes"} {
        dict set worst_paths $class [list $start $end]
      }
    }
    dict set $table $key [list $below0 $below100 $below200 $worst]
  }
}

# REPORT
set report [open $::env(REPORTS_DIR)/${stage}_classes.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
note "$stage, $clock setup at SS, parasitics from the $parasitics, endpoints under $limit ps"
foreach {title table} {class classes unit units} {
  note [format "%-26s %8s %8s %8s %10s" $title "<0" "<100" "<$limit" "worst ps"]
  foreach key [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $key] below0 below100 below200 worst
    note [format "%-26s %8d %8d %8d %10.1f" $key $below0 $below100 $below200 $worst]
  }
  note ""
}
foreach class [lsort [dict keys $worst_paths]] {
  lassign [dict get $worst_paths $class] start end
  note "worst $class: $start -> $end"
}
close $report
