source $::env(OBJECTS_DIR)/floorplan_plan.tcl
set block [ord::get_db_block]

# MACROS
foreach macro $::floorplan_macros {
  lassign $macro name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# PASS-THROUGH REGIONS
# Stage 2 flops drive an output port directly or through one cell; the other flops of u_pass are
# stage 1. Each region also takes the cell between its flops and the ports.
proc has_port {net io} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $io} {
      return 1
    }
  }
  return 0
}

proc port_path {inst pin io} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return {0 {}}
  }
  if {[has_port $net $io]} {
    return {1 {}}
  }
  foreach other [$net getITerms] {
    set cell [$other getInst]
    if {$cell eq $inst || [regexp {^(SDF|DFF|ICG)} [[$cell getMaster] getName]]} {
      continue
    }
    set next [expr {$io eq "OUTPUT" ? [$other isInputSignal] : [$other isOutputSignal]}]
    if {!$next} {
      continue
    }
    foreach far [$cell getITerms] {
      set far_net [$far getNet]
      if {[[$far getMTerm] getSigType] in {POWER GROUND} || $far_net eq "NULL" || $far_net eq $net} {
        continue
      }
      if {[has_port $far_net $io]} {
        return [list 1 $cell]
      }
    }
  }
  return {0 {}}
}

set stages {1 {} 2 {}}
foreach inst [$block getInsts] {
  if {![regexp {(^|[./])u_pass[./]} [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [port_path $inst QN OUTPUT] to_port cells
  if {$to_port} {
    dict lappend stages 2 $inst {*}$cells
  } else {
    lassign [port_path $inst D INPUT] from_port cells
    dict lappend stages 1 $inst {*}$cells
  }
}

foreach {stage side} {1 west 2 east} {
  set box [set ::floorplan_end_region_$side]
  set region [odb::dbRegion_create $block pass_stage$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap v $box {ord::microns_to_dbu $v}]
  set group [odb::dbGroup_create $region pass_stage$stage]
  set members [lsort -unique [dict get $stages $stage]]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 911 "pass-through stage $stage: [llength $members] cells in the $side region"
}

# CHANNEL BLOCKAGES
# Partial blockages hold the channel density down. They stop short of the row ends, where the end
# caps will stand once the rows are cut to the site grid, since a fixed cell under a blockage fails
# the placement check.
set end_cap [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set inset [expr {$::env(FP_MACRO_HALO) + 3 * $end_cap}]
foreach channel $::floorplan_channels {
  lassign $channel name x1 y1 x2 y2
  set box [list [expr {$x1 + $inset}] $y1 [expr {$x2 - $inset}] $y2]
  set blockage [odb::dbBlockage_create $block {*}[lmap v $box {ord::microns_to_dbu $v}]]
  $blockage setMaxDensity $::env(FP_CHANNEL_DENSITY)
}

# READ-PATH ROOM
# The ECO patch of the tag rule lands under the line buffers, at the read path. FP_READ_ROOM (height in um
# and density in %) holds the rows below each line buffer's halo down, so that room is left there.
if {[env_var_exists_and_non_empty FP_READ_ROOM]} {
  lassign $::env(FP_READ_ROOM) height density
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FP_LINEBUF_MASTER)} {
      continue
    }
    set box [$inst getBBox]
    set top [expr {[ord::dbu_to_microns [$box yMin]] - $::env(FP_MACRO_HALO)}]
    set edges [list [ord::dbu_to_microns [$box xMin]] [expr {$top - $height}] [ord::dbu_to_microns [$box xMax]] $top]
    set blockage [odb::dbBlockage_create $block {*}[lmap v $edges {ord::microns_to_dbu $v}]]
    $blockage setMaxDensity $density
  }
  utl::info FLW 912 "read-path room: $height um under each line buffer at $density% density"
}
