source $::env(SCRIPTS_DIR)/load.tcl
set path $::env(REPORTS_DIR)/cell_kinds.txt
set kinds {logic flops clock_gates clock_buffers hold_buffers repair_buffers port_buffers scan_enable_buffers ties spares}
if {![file exists $path]} {
  set report [open $path w]
  puts $report [format "%-14s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" stage {*}[lmap kind $kinds {string range $kind 0 7}] total]
} else {
  set report [open $path a]
}

# KIND OF A CELL
# By instance name where the flow names what it adds, by master otherwise.
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  switch -glob -- $name {
    spare_* { return spares }
    hold* { return hold_buffers }
    clkbuf* - clkload* - sram_clock* { return clock_buffers }
    port_buffer* { return port_buffers }
    scan_en_* { return scan_enable_buffers }
  }
  switch -glob -- $master {
    SDF* - DFF* { return flops }
    ICG* { return clock_gates }
    TIE* { return ties }
    BUF* - HB* { return repair_buffers }
  }
  return logic
}

set stage $::env(STAGE_DB)
read_db $::env(RESULTS_DIR)/$stage
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  dict incr counts [cell_kind $inst]
}
puts $report [format "%-14s %8d %8d %8d %8d %8d %8d %8d %8d %8d %8d %8d" [file rootname $stage] {*}[dict values $counts] \
  [tcl::mathop::+ {*}[dict values $counts]]]
close $report
