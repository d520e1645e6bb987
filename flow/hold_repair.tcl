# REPAIR IN TWO STEPS
# Setup is repaired first, then hold with the delay cells, which the platform bars from every other use.
# One delay cell gives the delay of about three of the smallest buffers. HOLD_REPAIR_ARGS holds the tool's
# own options for hold repair.
if {![llength [info procs ::stock_repair_timing_helper]]} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    # SRAM INPUTS LATER
    # On global routes the long SRAM branches read up to 25 ps later than once routed (u_fetch_v1 of the
    # first gated layout lagged by 6.9 ps there and led by 18.4 ps after routing), so hold into the macros is
    # left to the repair of the extracted route. The setup repair mends hold misses too, so the exception
    # covers both calls, and lasts for this repair only.
    set sram_inputs {}
    if {[info exists ::sram_hold_after_route] && $::sram_hold_after_route} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
            lappend sram_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
          }
        }
      }
      set_false_path -hold -to $sram_inputs
      utl::info FLW 981 "hold into [llength $sram_inputs] SRAM input pins left to the repair of the routed design"
    }

    ::stock_repair_timing_helper -setup {*}$args

    # The port delays count from a register pin chosen at the mean clock arrival when the constraints were
    # read. They are read again, so that the pin is chosen on the present parasitics, as sign-off does.
    foreach clock [all_clocks] {
      unset_input_delay -clock $clock [all_inputs]
      unset_output_delay -clock $clock [all_outputs]
    }
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    set_propagated_clock [all_clocks]

    if {[info exists ::setup_repair_only] && $::setup_repair_only} {
      if {[llength $sram_inputs]} {
        unset_path_exceptions -hold -to $sram_inputs
      }
      return
    }
    if {[info exists ::env(VT_RECOVERY_MARGIN)] && $::env(VT_RECOVERY_MARGIN) ne ""} {
      recover_vt $::env(VT_RECOVERY_MARGIN)
    }

    set cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    unset_dont_use $cells
    ::stock_repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS) {*}$args
    set_dont_use $cells
    if {[llength $sram_inputs]} {
      unset_path_exceptions -hold -to $sram_inputs
    }
  }
}

# THRESHOLD VOLTAGE RECOVERY
# Where VT_RECOVERY_MARGIN is given, each SLVT cell of the data paths goes back to RVT, or else LVT, if the
# worst setup slack through it and through the drivers of its inputs stays at or over the margin (ps); the
# cells with most slack go first. Clock network cells and cells under dont_touch keep theirs. Paths that
# fall under the margin all the same, through slews that the checks do not see, get their cells back.
proc ::worst_slack_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc ::recover_vt {margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![string match *_SL $master] || [$inst isDoNotTouch] || [regexp {^(clkbuf|clkload|sram_clock)} $name]} {
      continue
    }
    set data 0
    set watched {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set data [expr {[$net getSigType] ne "CLOCK"}]
        lappend watched [get_pins $name/[[$iterm getMTerm] getName]]
      } elseif {[$iterm isInputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend watched [get_pins [[$other getInst] getName]/[[$other getMTerm] getName]]
          }
        }
      }
    }
    set slack [worst_slack_of $watched]
    if {$data && $slack >= $margin} {
      lappend candidates [list $slack $name $watched [string range $master 0 end-2]]
    }
  }
  set counts [dict create R 0 L 0 SL 0]
  set changed [dict create]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack name watched stem
    set kept SL
    foreach vt {R L} {
      set twin [lindex [get_lib_cells -quiet */$stem$vt] 0]
      if {$twin eq "" || [get_property $twin dont_use]} {
        continue
      }
      replace_cell $name $twin
      if {[worst_slack_of $watched] >= $margin} {
        set kept $vt
        dict set changed $name $stem
        break
      }
      replace_cell $name [lindex [get_lib_cells */${stem}SL] 0]
    }
    dict incr counts $kept
  }
  set back 0
  while {1} {
    set undone 0
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set inst_name [get_full_name [[get_property $point pin] instance]]
        if {[dict exists $changed $inst_name]} {
          replace_cell $inst_name [lindex [get_lib_cells */[dict get $changed $inst_name]SL] 0]
          dict unset changed $inst_name
          incr undone
        }
      }
    }
    incr back $undone
    if {!$undone} {
      break
    }
  }
  utl::info FLW 982 [format "%d SLVT data cells with %s ps of setup slack or more: %d to RVT, %d to LVT, %d kept;%s" \
    [llength $candidates] $margin [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    " $back back to SLVT afterwards"]
}
