# SPARE CELLS
# Islands of unused gates for later metal-only changes: one on each point of a regular grid over the
# logic rows, and a denser set along the read paths of the two video planes. Inputs go to tie-low cells of
# the island and outputs stay free.
# Gates and tie cells are dont_touch. Flops are not, since the tree builder stops on a dont_touch flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# "TYPE:COUNT ..." to a list of masters, each as often as its count
proc spare_mix {spec} {
  set suffix $::env(SPARE_SUFFIX)
  set masters {}
  foreach item $spec {
    lassign [split $item :] type count
    for {set i 0} {$i < $count} {incr i} {
      lappend masters ${type}_$suffix
    }
  }
  return $masters
}

# MACRO KEEP-OUT
set keepout [um $::env(SPARE_MACRO_CLEARANCE)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
proc clear_of_macros {x y macros keepout core} {
  if {$x < [$core xMin] + $keepout || $x > [$core xMax] - $keepout
      || $y < [$core yMin] + $keepout || $y > [$core yMax] - $keepout} {
    return 0
  }
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [$box xMin] - $keepout && $x < [$box xMax] + $keepout
        && $y > [$box yMin] - $keepout && $y < [$box yMax] + $keepout} {
      return 0
    }
  }
  return 1
}

# ISLANDS
# Each island: name, centre, masters
set islands {}

# Read paths: with SPARE_PATH_PLACES = channels, the channel between two line buffers of a plane gets
# islands spaced along it, and each buffer one on its south edge. With cones, the islands stand where the
# logic in front of the interpolator tag registers lies after global placement, over a few levels of
# gates: that logic is counted on a grid of SPARE_CONE_BUCKET um, and each square that holds some gets an
# island at its mean place. The plane's mix is dealt out over its islands in proportion to their weight.
proc channel_centres {plane macros} {
  set buffers {}
  foreach inst $macros {
    if {[string match "u_video_${plane}.u_linebuf.*" [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] == 0} {
    utl::error FLW 960 "no line buffers of plane $plane"
  }
  set buffers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers]
  set centres {}
  foreach inst $buffers {
    set box [$inst getBBox]
    lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [um $::env(SPARE_EDGE_OFFSET)]}]]
  }
  for {set i 1} {$i < [llength $buffers]} {incr i} {
    set left [[lindex $buffers [expr {$i - 1}]] getBBox]
    set right [[lindex $buffers $i] getBBox]
    if {[$right xMin] - [$left xMax] < [um $::env(SPARE_MIN_CHANNEL)]} {
      continue
    }
    set x [expr {([$left xMax] + [$right xMin]) / 2}]
    set count $::env(SPARE_CHANNEL_ISLANDS)
    for {set k 0} {$k < $count} {incr k} {
      lappend centres [list $x [expr {[$left yMin] + ([$left yMax] - [$left yMin]) * (2 * $k + 1) / (2 * $count)}]]
    }
  }
  return [list $centres [lmap centre $centres {expr 1}]]
}

proc cone_places {registers depth} {
  set seen [dict create]
  set places {}
  set frontier {}
  foreach inst $registers {
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      lappend frontier [$data getNet]
    }
  }
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[dict exists $seen $inst] || [$master isSequential] || [$master getType] ne "CORE"} {
          continue
        }
        dict set seen $inst 1
        lappend places [$inst getLocation]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $places
}

proc cone_centres {plane} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $::env(SPARE_CONE_REGISTERS) {
      if {[string match "u_video_${plane}.$pattern" [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  set places [cone_places $registers $::env(SPARE_CONE_DEPTH)]
  if {![llength $places]} {
    utl::error FLW 963 "no tag logic found in plane $plane"
  }
  set bucket [um $::env(SPARE_CONE_BUCKET)]
  set squares [dict create]
  foreach place $places {
    lassign $place x y
    dict lappend squares "[expr {$x / $bucket}],[expr {$y / $bucket}]" $place
  }
  set centres {}
  set weights {}
  dict for {key members} $squares {
    set sum_x 0
    set sum_y 0
    foreach place $members {
      incr sum_x [lindex $place 0]
      incr sum_y [lindex $place 1]
    }
    lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend weights [llength $members]
  }
  utl::info FLW 962 "plane $plane: [llength $registers] tag registers, [llength $places] cells in front of them"
  return [list $centres $weights]
}

foreach plane $::env(SPARE_PLANES) {
  if {$::env(SPARE_PATH_PLACES) eq "channels"} {
    lassign [channel_centres $plane $macros] centres weights
  } elseif {$::env(SPARE_PATH_PLACES) eq "cones"} {
    lassign [cone_centres $plane] centres weights
  } else {
    utl::error FLW 964 "SPARE_PATH_PLACES is channels or cones, not $::env(SPARE_PATH_PLACES)"
  }
  set lists [lmap centre $centres {list}]
  set counts [lmap centre $centres {expr 0}]
  foreach master [spare_mix $::env(SPARE_PATH_MIX)] {
    set best 0
    for {set i 1} {$i < [llength $centres]} {incr i} {
      if {[lindex $weights $i] * ([lindex $counts $best] + 1) > [lindex $weights $best] * ([lindex $counts $i] + 1)} {
        set best $i
      }
    }
    lset lists $best [concat [lindex $lists $best] [list $master]]
    lset counts $best [expr {[lindex $counts $best] + 1}]
  }
  foreach centre $centres island_masters $lists {
    if {[llength $island_masters]} {
      lappend islands [list ${plane}_[llength $islands] {*}$centre $island_masters]
    }
  }
}

# Grid over the logic rows, clear of the macros
lassign $::env(SPARE_GRID_PITCH) pitch_x pitch_y
set grid_masters [spare_mix $::env(SPARE_GRID_MIX)]
set columns [expr {int(([$core xMax] - [$core xMin]) / [um $pitch_x])}]
set rows [expr {int(([$core yMax] - [$core yMin]) / [um $pitch_y])}]
set offset_x [expr {([$core xMax] - [$core xMin] - ($columns - 1) * [um $pitch_x]) / 2}]
set offset_y [expr {([$core yMax] - [$core yMin] - ($rows - 1) * [um $pitch_y]) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + $offset_x + $column * [um $pitch_x]}]
    set y [expr {[$core yMin] + $offset_y + $row * [um $pitch_y]}]
    if {[clear_of_macros $x $y $macros $keepout $core]} {
      lappend islands [list grid_[llength $islands] $x $y $grid_masters]
    }
  }
}

# CELLS
# An island is laid out in rows of about SPARE_ISLAND_WIDTH around its centre; legalization follows.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set width_limit [um $::env(SPARE_ISLAND_WIDTH)]
set total 0
set ties 0
foreach island $islands {
  lassign $island name centre_x centre_y masters

  # A tie cell holds at most SPARE_TIE_FANOUT inputs, so an island can have several.
  set placed {}
  set tie_count 0
  set tie_loads $::env(SPARE_TIE_FANOUT)
  set number 0
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 961 "no spare cell $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${name}_[incr number]]
    set inputs [lsearch -all -inline -exact [lmap iterm [$inst getITerms] {$iterm isInputSignal}] 1]
    if {$tie_loads + [llength $inputs] > $::env(SPARE_TIE_FANOUT)} {
      set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_[incr tie_count]]
      set tie_net [odb::dbNet_create $block spare_${name}_lo_$tie_count]
      $tie_net setSigType SIGNAL
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend placed $tie
      set tie_loads 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
        incr tie_loads
      }
    }
    lappend placed $inst
  }
  set x [expr {$centre_x - $width_limit / 2}]
  set y [expr {$centre_y - $row_height}]
  foreach inst $placed {
    if {$x - $centre_x + $width_limit / 2 + [[$inst getMaster] getWidth] > $width_limit} {
      set x [expr {$centre_x - $width_limit / 2}]
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  foreach inst $placed {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_lo_* [[$iterm getNet] getName]]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  incr total [llength $masters]
  incr ties $tie_count
}
puts "spare cells: $total in [llength $islands] islands, with $ties tie cells"

# The spares' supply pins join the grid nets now, since the checks after this stage read them.
global_connect
