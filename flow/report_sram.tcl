source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGE_SPEF)]} {
  foreach {corner spef} $::env(STAGE_SPEF) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
} elseif {[string match 5_* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# SRAM CLOCK LEAD AND PATHS
# The lead is the mean clock arrival of the flops that launch into the macro's inputs less the arrival at
# its clock pin, at each corner. Write paths end at the macro's inputs, read paths start at its clock.
proc hold_buffers_before {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
      break
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

set report [open $::env(REPORTS_DIR)/${stage}_sram.txt w]
puts $report [format "%-38s %9s %9s %6s %11s %11s" instance lead_ss lead_ff hold write_ss_ps read_ss_ps]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set clock_pins {}
  set inputs {}
  set hold 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {$pin_name in $::env(SRAM_CLOCK_PINS)} {
      lappend clock_pins [get_pins $name/$pin_name]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [get_pins $name/$pin_name]
      incr hold [hold_buffers_before $iterm]
    }
  }
  set launch [dict create]
  foreach path [find_timing_paths -to $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      set cell [get_full_name [get_cells -of_objects $start]]
      dict set launch $cell [get_pins $cell/CLK]
    }
  }
  set launch [dict values $launch]
  set leads {}
  foreach {kind pick} {arrival_max_rise max arrival_min_rise min} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $launch {get_property $pin $kind}]] / [llength $launch]}]
    set sram [tcl::mathfunc::$pick {*}[lmap pin $clock_pins {get_property $pin $kind}]]
    lappend leads [expr {$mean - $sram}]
  }
  set write [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner slow] 0] slack]
  set read [get_property [lindex [find_timing_paths -from $clock_pins -path_delay max -corner slow] 0] slack]
  puts $report [format "%-38s %9.1f %9.1f %6d %11.1f %11.1f" $name {*}$leads $hold $write $read]
}
close $report
