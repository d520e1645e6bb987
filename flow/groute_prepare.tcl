# SRAM PIN ACCESS
# A via dropped onto an SRAM pin puts its M4 enclosure within spacing of the macro's own supply stripes,
# which end 48 nm inside the edge, and the router cannot mend that later. An M5 obstruction along each
# column of pins makes the router leave every pin on M4 first.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set margin [ord::microns_to_dbu $::env(MACRO_PIN_ACCESS_MARGIN)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x [$pin xMin]
    if {![dict exists $edges $x]} {
      dict set edges $x [list [$pin xMax] [$pin yMin] [$pin yMax]]
    }
    lassign [dict get $edges $x] x_max y_min y_max
    dict set edges $x [list [expr {max($x_max, [$pin xMax])}] [expr {min($y_min, [$pin yMin])}] \
      [expr {max($y_max, [$pin yMax])}]]
  }
  dict for {x_min extent} $edges {
    lassign $extent x_max y_min y_max
    odb::dbObstruction_create $block $layer [expr {$x_min - $margin}] $y_min [expr {$x_max + $margin}] $y_max
  }
}

# TIMING REPAIR AFTER GLOBAL ROUTE
source $::env(FLOW_SCRIPT_DIR)/hold_repair.tcl
set ::sram_hold_after_route 1
