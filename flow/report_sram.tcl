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
# its clock pin, at each corner. The leads that the checks see take the macro's clock late and the flops
# early at FF (hold), the flops late and the macro early at SS (setup), less the pessimism of the path that
# both share up to the branch's tap. Write paths end at the macro's inputs, read paths start at its clock.
proc split_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 986 "no rising clock arrival at [get_full_name $pin], $corner corner"
  }
  return [list $early $late]
}

proc tap_pin {iterm} {
  while 1 {
    set driver NULL
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![string match sram_clock* [[$driver getInst] getName]]} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

# The flops that drive an input directly or through buffers and inverters, as the tree stage counts them.
proc launching_flops {inst} {
  set flops [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $::env(SRAM_CLOCK_PINS)} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
      set driver NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        dict set flops [$driver getName] [get_pins "[$driver getName]/CLK"]
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {![dict size $flops]} {
    utl::error FLW 987 "[$inst getName]: no register drives its inputs"
  }
  return [dict values $flops]
}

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
puts $report [format "%-38s %-20s %9s %9s %6s %11s %11s %12s %12s %11s" instance master lead_ss lead_ff hold write_ss_ps \
  read_ss_ps hold_lead_ff setup_lead_ss hold_ff_ps]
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
      set clock_iterm $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [get_pins $name/$pin_name]
      incr hold [hold_buffers_before $iterm]
    }
  }
  set launch [launching_flops $inst]
  set leads {}
  foreach {kind pick} {arrival_max_rise max arrival_min_rise min} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $launch {get_property $pin $kind}]] / [llength $launch]}]
    set sram [tcl::mathfunc::$pick {*}[lmap pin $clock_pins {get_property $pin $kind}]]
    lappend leads [expr {$mean - $sram}]
  }
  set tap [tap_pin $clock_iterm]
  foreach corner {fast slow} {
    set shared($corner) 0.0
    if {$tap ne "NULL"} {
      lassign [split_arrival [get_pins "[[$tap getInst] getName]/[[$tap getMTerm] getName]"] $corner] early late
      set shared($corner) [expr {$late - $early}]
    }
  }
  set flops_early [expr {[tcl::mathop::+ {*}[lmap pin $launch {lindex [split_arrival $pin fast] 0}]] / [llength $launch]}]
  set flops_late [expr {[tcl::mathop::+ {*}[lmap pin $launch {lindex [split_arrival $pin slow] 1}]] / [llength $launch]}]
  set sram_late [tcl::mathfunc::max {*}[lmap pin $clock_pins {lindex [split_arrival $pin fast] 1}]]
  set sram_early [tcl::mathfunc::min {*}[lmap pin $clock_pins {lindex [split_arrival $pin slow] 0}]]
  set hold_lead [expr {$flops_early - $sram_late + $shared(fast)}]
  set setup_lead [expr {$flops_late - $sram_early - $shared(slow)}]

  set write [get_property [lindex [find_timing_paths -to $inputs -path_delay max -corner slow] 0] slack]
  set read [get_property [lindex [find_timing_paths -from $clock_pins -path_delay max -corner slow] 0] slack]
  set input_hold [get_property [lindex [find_timing_paths -to $inputs -path_delay min -corner fast] 0] slack]
  puts $report [format "%-38s %-20s %9.1f %9.1f %6d %11.1f %11.1f %12.1f %12.1f %11.1f" $name [[$inst getMaster] getName] \
    {*}$leads $hold $write $read $hold_lead $setup_lead $input_hold]
}
close $report
