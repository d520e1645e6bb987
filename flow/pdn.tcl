source $::env(OBJECTS_DIR)/floorplan_plan.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 stays free of supply straps for the pass-through bus. The M5 pairs are offset so that every
# channel, the centre gap and both end regions hold one VDD and one VSS strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset $::floorplan_m5_offset
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset [expr {$::env(PDN_M8_PITCH) / 4}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset [expr {$::env(PDN_M9_PITCH) / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Default via arrays above M6 break the cut spacing rules of the kit. The stack from M5 to M8 is held to a
# few rows, since its M6 pad may be no taller than 0.64 um and its M7 pad encloses V7 only where the V6
# and V7 arrays have the same rows, which a full-width stack under the M8 strap does not give.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $::env(PDN_M5_M8_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The M5 straps of the core run over the macros, whose obstructions end at M4.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $::env(FP_MACRO_HALO)] -default
add_pdn_connect -grid macros -layers {M4 M5}
