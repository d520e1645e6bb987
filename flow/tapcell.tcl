set halo $::env(FP_MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $halo -halo_width_y $halo

# SHORT ROWS
# Row pieces beside the macros can come out of tapcell without a tap, which the tap rule fails.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict lappend taps [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach x [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}] {
    if {$x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    utl::warn FLW 921 "row [$row getName] has no tap"
    incr bare
  }
}
if {$bare} {
  utl::error FLW 922 "$bare rows have no tap"
}
