# SCAN SWAP
# odb cannot swap to a master with more pins, so each flop is rebuilt under its own name with the nets
# of its old pins. SE and SI stay open until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin NULL
  foreach rule $::env(SCAN_TWINS) {
    lassign [split $rule :] plain scan
    if {[string match "${plain}x*" $master_name]} {
      set twin [$db findMaster $scan[string range $master_name [string length $plain] end]]
      if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for $master_name"
      }
    }
  }
  if {$twin eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 902 "$name: [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  incr swapped
}

# Plain flops left over would break the chains.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    utl::error FLW 903 "[$inst getName] ([$master getName]) has no scan twin"
  }
}
utl::info FLW 904 "scan swap: $swapped flops"

# TEST ENABLE OF CLOCK GATES
# Synthesis ties the test enable of the gates that it infers low. Every gate is open in scan shift, so each
# takes scan_en there, as those written in the RTL do; tie cells left without loads go.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 905 "no net scan_en for the clock gates' test enable"
}
set gates 0
set retied 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    dict set old_nets [$net getName] $net
    $iterm disconnect
  }
  $iterm connect $scan_en
  incr retied
}
foreach {name net} $old_nets {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 906 "clock gates: $gates, test enable tied to scan_en on $retied"

# Exceptions on the pins of the old flops went with them, so the stage's constraints are read again.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
