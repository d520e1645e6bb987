# M8 and M9 carry no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  check_power_grid -net $net {*}$grid_check_args
}

# Every supply pin must sit on a net of its own kind.
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {[incr open_pins] <= 10} {
        utl::warn FLW 951 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins} {
  utl::error FLW 952 "$open_pins supply pins are not connected"
}
utl::info FLW 953 "supply pins of every instance connected; VDD and VSS grids connected"
