# DESIGN DUMP
set block [ord::get_db_block]
set design_json $::env(OBJECTS_DIR)/floorplan_design.json
set plan_tcl $::env(OBJECTS_DIR)/floorplan_plan.tcl
set plan_json $::env(OBJECTS_DIR)/floorplan_plan.json

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

set stream [open $design_json w]
set items {}
foreach inst [$block getInsts] {
  lappend items "\[[json_string [$inst getName]], [json_string [[$inst getMaster] getName]]\]"
}
puts $stream "{\"instances\": \[\n[join $items ",\n"]\],"
set items {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend items "\[[json_string [$bterm getName]], [json_string [$bterm getIoType]]\]"
}
puts $stream "\"ports\": \[\n[join $items ",\n"]\]}"
close $stream

# PLAN
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
puts [exec python3 $::env(FLOW_SCRIPT_DIR)/floorplan.py $design_json --lef {*}$lefs \
  --tcl $plan_tcl --json $plan_json]
source $plan_tcl
