foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(STAGE_DEF)

# The placed DEF carries no global routes, so this session routes it again with the flow's layers and
# adjustments before the congestion map is drawn.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30

# MACRO BAND
# The picture covers the line buffers and their channels, with a few microns above and below, or the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set low [$die yMax]
set high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(FP_LINEBUF_MASTER)} {
    set low [expr {min($low, [[$inst getBBox] yMin])}]
    set high [expr {max($high, [[$inst getBBox] yMax])}]
  }
}
set margin [ord::microns_to_dbu 4]
set area [lmap value [list [$die xMin] [expr {$low - $margin}] [$die xMax] [expr {$high + $margin}]] {
  ord::dbu_to_microns $value
}]
# With CONGESTION_AREA=die the picture covers the whole die: the macro band and the logic bands.
if {[info exists ::env(CONGESTION_AREA)] && $::env(CONGESTION_AREA) eq "die"} {
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -resolution 0.05 $::env(IMAGE)
