# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF
# Left on, the macros would get a tree of their own, balanced apart from the registers that talk to them.
# The pins go back on the register tree in the post-tree hook.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 971 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock nets"

# PORT BUFFERS
# Each port that switches must meet buffers alone. The floorplan puts none on the ports, so every port
# that meets other cells gets one here and keeps it.
set buffer [lindex [get_lib_cells */$::env(PORT_BUFFER)] 0]
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [get_clocks -quiet [$bterm getName]]]} {
    continue
  }
  set cells [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {![llength $cells] || [llength [lsearch -all -inline -not -glob $cells BUF*]] == 0} {
    continue
  }
  set inst [insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $inst
  incr added
}
utl::info FLW 975 "$added ports given a buffer"

# TREE CELLS
set_cts_config -buf_list $::env(CTS_BUF_LIST)
