set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    utl::error FLW 931 "macro $name is not placed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 932 "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 933 "macro $name lies outside the core"
  }
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      utl::error FLW 934 "macro $name overlaps another macro"
    }
  }
  lappend macros $box
}
utl::info FLW 935 "[llength $macros] macros placed, on grid, inside the core, without overlap"
