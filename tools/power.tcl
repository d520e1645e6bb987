set out $::env(POWER_OUT)
file mkdir $out
set_thread_count $::env(POWER_THREADS)

# LIBRARIES AND LAYOUT
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_DB)

# The flow's constraints name the slow library for the input drivers, which is not loaded here.
set sdc_in [open $::env(POWER_SDC)]
set sdc_text [string map {_SS_nldm_ _TT_nldm_} [read $sdc_in]]
close $sdc_in
set sdc_out [open $out/typical.sdc w]
puts $sdc_out $sdc_text
close $sdc_out
read_sdc $out/typical.sdc
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
} else {
  extract_parasitics -ext_model_file $::env(POWER_RC_RULES)
  set spef $out/typical.spef
  write_spef $spef
}
read_spef $spef
# Counted so that a SPEF of another layout, which covers some nets in part, stops the report.
report_parasitic_annotation > $out/power_parasitics.txt

# ACTIVITY
# POWER_ACTIVITY ports: a dump of the block's ports, which report_power_profile plays through the netlist.
# It moves the SRAM read data at random, since their Liberty gives them no function.
# POWER_ACTIVITY nets: a dump of every top-level net of a simulation of the routed netlist.
set summary [open $out/power_summary.txt w]
puts $summary "database\t$::env(POWER_DB)"
puts $summary "parasitics\t$spef"
puts $summary "activity\t$::env(POWER_ACTIVITY)\t$::env(POWER_VCD)\t$::env(POWER_SCOPE)"
switch $::env(POWER_ACTIVITY) {
  ports {
    report_power_profile -input_vcd $::env(POWER_VCD) -scope $::env(POWER_SCOPE) > $out/power_profile.txt
    set profile [sta::power_profile_summary]
    if {![llength $profile]} {
      error "report_power_profile gave no result"
    }
    foreach {key value} $profile {
      puts $summary "profile_$key\t$value"
    }
  }
  nets {
    read_vcd -nets -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
  }
  default {
    error "POWER_ACTIVITY must be ports or nets, not $::env(POWER_ACTIVITY)"
  }
}
report_activity_annotation > $out/power_annotation.txt
close $summary

# POWER
report_power -digits 6 > $out/power_groups.txt
report_power -instances [get_cells *] -digits 6 > $out/power_instances.txt

# CELLS AND CONNECTIONS
# Blocks by their LEF class, since the SRAM Liberty does not mark them as macros.
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      dict set blocks [$master getName] 1
    }
  }
}
set cells [open $out/power_cells.tsv w]
puts $cells "instance\tmaster\tbuffer\tinverter\tclock_gate\tmacro\tsequential"
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set flags {}
  foreach property {is_buffer is_inverter is_clock_gate} {
    lappend flags [expr {[get_property $cell $property] ? 1 : 0}]
  }
  lappend flags [expr {[dict exists $blocks $master] ? 1 : 0}] [expr {[get_property $cell is_sequential] ? 1 : 0}]
  puts $cells [join [list [get_full_name $cell] $master {*}$flags] \t]
}
close $cells

set pins [open $out/power_pins.tsv w]
puts $pins "instance\tpin\tdirection\tnet"
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $pins [join [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] \t]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    puts $pins [join [list PORT [$bterm getName] [$bterm getIoType] [$net getName]] \t]
  }
}
close $pins

# CLOCK GATE AND CLOCK ACTIVITY
# Density in transitions a second and duty, as the power analysis holds them.
set gates [open $out/power_activity.tsv w]
puts $gates "pin\tdensity\tduty\tsource"
foreach cell [get_cells -filter is_clock_gate==1 *] {
  foreach pin [get_pins -of_objects $cell] {
    puts $gates [join [list [get_full_name $pin] {*}[get_property $pin activity]] \t]
  }
}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    puts $gates [join [list [get_full_name $port] {*}[get_property $port activity]] \t]
  }
}
close $gates
