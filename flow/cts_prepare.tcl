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

# CLOCK GATES AT THEIR REGISTERS
# Each gate that CLOCK_GATES_AT_REGISTERS names (instance patterns), and each gate of at most
# CLOCK_GATE_SINKS registers whose registers' middle lies more than CLOCK_GATE_REACH um from it, goes to
# the middle of its registers, from where the tree builder takes it to the nearest free site, and stays
# there under dont_touch. Left alone, the builder puts a gate back beside its enable logic, or keeps it
# there and drives its far registers through a buffer of their own, a stage below every other register.
set gate_patterns [expr {[info exists ::env(CLOCK_GATES_AT_REGISTERS)] ? $::env(CLOCK_GATES_AT_REGISTERS) : ""}]
set gate_reach [expr {[info exists ::env(CLOCK_GATE_REACH)] && $::env(CLOCK_GATE_REACH) ne "" ?
  [ord::microns_to_dbu $::env(CLOCK_GATE_REACH)] : -1}]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set named [llength [lmap pattern $gate_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]
  if {!$named && $gate_reach < 0} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set box [$iterm getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  lassign [$inst getLocation] x y
  set to_x [expr {$sum_x / $count}]
  set to_y [expr {$sum_y / $count}]
  if {!$named && ($count > $::env(CLOCK_GATE_SINKS) || hypot($to_x - $x, $to_y - $y) <= $gate_reach)} {
    continue
  }
  $inst setLocation $to_x $to_y
  set_dont_touch [get_cells $name]
  incr moved
  utl::info FLW 980 [format "%s moved from (%.1f, %.1f) to the middle of its %d registers (%.1f, %.1f)" $name \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $count [ord::dbu_to_microns $to_x] [ord::dbu_to_microns $to_y]]
}
utl::info FLW 983 "$moved clock gates held at their registers"
