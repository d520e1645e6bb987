source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
set failures {}

# UNMATCHED CONSTRAINTS
# The queries are wrapped while the SDC is read, so that a pattern which finds nothing is counted.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list @ $command] {
    set found [uplevel 1 [list ::checked_@ {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "@ $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::checked_$command ::$command
}
foreach query $::unmatched {
  utl::warn FLW 961 "constraint matches nothing: $query"
}
if {[llength $::unmatched]} {
  lappend failures "[llength $::unmatched] constraints match nothing"
}

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set listing $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $listing
set stream [open $listing]
set text [read $stream]
close $stream
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count] && $count > 0} {
  puts $text
  lappend failures "$count unconstrained endpoints"
}

# SUPPLY AND MACROS
if {[catch {
  set grid_check_args -floorplanning
  source $::env(FLOW_SCRIPT_DIR)/check_supply.tcl
} message]} {
  lappend failures "supply: $message"
}
if {[catch {source $::env(FLOW_SCRIPT_DIR)/check_macros.tcl} message]} {
  lappend failures "macros: $message"
}

# TEST ENABLES OF THE CLOCK GATES
# Each gate's test enable must reach the scan_en port through buffers alone, so that every gate is open in
# scan shift.
set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set gates 0
set off_scan {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  for {set depth 0} {$net ne "NULL" && $net ne $scan_net && $depth < 8} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $scan_net} {
    lappend off_scan [$inst getName]
  }
}
if {[llength $off_scan]} {
  lappend failures "[llength $off_scan] of $gates clock gates have no test enable from scan_en, such as [lindex $off_scan 0]"
}

if {[llength $failures]} {
  utl::error FLW 962 "flow check failed: [join $failures {; }]"
}
utl::info FLW 963 "flow check passed on $::env(STAGE_DB): constraints all match, every endpoint constrained, supplies connected, macros legal, $gates clock gates on scan_en"
