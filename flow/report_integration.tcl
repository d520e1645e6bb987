source $::env(SCRIPTS_DIR)/load.tcl
set stage [file rootname $::env(STAGE_DB)]
load_design $::env(STAGE_DB) $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc relative {path} {
  set root "[pwd]/"
  return [expr {[string first $root $path] == 0 ? [string range $path [string length $root] end] : $path}]
}

# The database keeps the brackets of a name escaped, the timer's full names do not; the report gives them plain.
proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# An instance's pin in the timer; names hold brackets, which a pattern would take as a set.
proc sta_pin {inst pin} {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $inst]/$pin]
  if {[llength $pins] != 1} {
    utl::error FLW 913 "no pin $inst/$pin in the timer"
  }
  return $pins
}

# PARASITICS
# STAGE_SPEF names a file for each corner, in the results folder unless the path is absolute.
if {![info exists ::env(STAGE_SPEF)] || [llength $::env(STAGE_SPEF)] == 0} {
  utl::error FLW 914 "no parasitics given (STAGE_SPEF): the figures are read on extracted parasitics only"
}
set parasitics {}
foreach {corner spef} $::env(STAGE_SPEF) {
  set file [file join $::env(RESULTS_DIR) $spef]
  if {![file isfile $file]} {
    utl::error FLW 915 "no parasitics file $file for the $corner corner"
  }
  read_spef -corner $corner $file
  set source [expr {[string match */parasitics/*.spef $file] ? "sign-off's extraction" : \
    [file dirname $file] eq $::env(RESULTS_DIR) ? "the layout tool's extraction" : "given"}]
  lappend parasitics "$corner [relative $file] ($source)"
}
foreach corner {slow fast} {
  if {[lsearch -exact $::env(STAGE_SPEF) $corner] < 0} {
    utl::error FLW 916 "no parasitics for the $corner corner in STAGE_SPEF"
  }
}
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 917 "cannot read the parasitics' annotation: $annotation"
}
# A SPEF of another layout covers many nets in part.
if {$partial > 0} {
  utl::error FLW 917 "$partial drivers are annotated in part: the parasitics are not this layout's"
}

set lines {}
proc note {text} {
  global lines
  puts $text
  lappend lines $text
}
note "Integration figures of $stage in [relative $::env(RESULTS_DIR)]"
note "parasitics: [join $parasitics {; }]; $unannotated drivers without parasitics, none in part"
note ""

# SCAN ENABLE PINS
# scan_en reaches the SE pins of the scan flops and the test enables of the clock gates through the flow's
# buffer tree and the repair's buffers and inverter pairs. Each SE pin must see scan_en upright.
if {[$block findBTerm scan_en] eq "NULL" || [llength [get_ports -quiet scan_en]] != 1} {
  utl::error FLW 918 "the layout has no scan_en port"
}
set scan_pins [dict create]
set other_loads {}
set repeaters 0
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SE" && [regexp {^(SDF|ICG)} $master]} {
      dict set scan_pins "[plain [$inst getName]]/SE" [list $master $inverted]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      incr repeaters
      lappend queue [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    } else {
      lappend other_loads "[plain [$inst getName]]/$pin"
    }
  }
}
if {[dict size $scan_pins] == 0} {
  utl::error FLW 919 "scan_en reaches no scan-enable pin"
}
set inverted [dict keys [dict filter $scan_pins script {pin entry} {expr {[lindex $entry 1]}}]]
if {[llength $inverted]} {
  utl::error FLW 919 "[llength $inverted] scan-enable pins see scan_en inverted, such as [lindex $inverted 0]"
}
# Every clock gate and every scan flop but the spares (their SE on a tie cell) must be among them.
set flops 0
set gates 0
set spares 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|ICG)} $master]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  if {[string match ICG* $master]} { incr gates } else { incr flops }
  if {![dict exists $scan_pins "[plain [$inst getName]]/SE"]} {
    lappend missing "[plain [$inst getName]]/SE"
  }
}
if {[llength $missing]} {
  utl::error FLW 919 "[llength $missing] scan-enable pins are not on scan_en, such as [lindex $missing 0]"
}

# SCAN ENABLE ARRIVALS
# Only the flow's constraints (STAGE_SDC) give scan_en an input delay: 0 ps after the mean clock arrival of
# each domain that it reaches, with the crossings between domains false (common.sdc, test enables in the
# layout flow). The functional and shift modes hold it constant. So the arrivals are timed in the flow's
# constraints, each pin from its own clock's delay, and set against the shift period afterwards.
set flow_periods [dict create]
foreach clock [all_clocks] {
  dict set flow_periods [get_name $clock] [get_property $clock period]
}
# {pin {arrival clock slack}}: the latest arrival of the rising and falling scan_en (max) or the earliest (min),
# its clock, and the pin's least setup or hold slack.
proc scan_arrivals {side corner} {
  set found [dict create]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 4]
  foreach path $paths {
    set pin [plain [get_full_name [get_property $path endpoint]]]
    set entry [list [get_property $path arrival] [get_name [get_property $path endpoint_clock]] [get_property $path slack]]
    if {[dict exists $found $pin]} {
      lassign [dict get $found $pin] arrival clock slack
      if {($side eq "max") == ($arrival > [lindex $entry 0])} {
        lset entry 0 $arrival
        lset entry 1 $clock
      }
      lset entry 2 [expr {min($slack, [lindex $entry 2])}]
    }
    dict set found $pin $entry
  }
  return $found
}
set late [scan_arrivals max slow]
set early [scan_arrivals min fast]
foreach {side table corner} [list setup $late SS hold $early FF] {
  set untimed [lmap pin [dict keys $scan_pins] {expr {[dict exists $table $pin] ? [continue] : $pin}}]
  if {[llength $untimed]} {
    utl::error FLW 920 "[llength $untimed] scan-enable pins have no $side path from scan_en at $corner, such as [lindex $untimed 0]"
  }
}

# SHIFT PERIOD
# The shift mode's own constraints give the period: clk_core's in shift mode. The file must be a shift
# mode, with scan_en held at 1, and must set clk_core itself, away from its functional period.
set shift_sdc $::env(INTEGRATION_SHIFT_SDC)
set func_sdc $::env(INTEGRATION_FUNC_SDC)
foreach file [list $shift_sdc $func_sdc] {
  if {![file isfile $file]} {
    utl::error FLW 923 "no constraints file $file"
  }
}
proc read_mode {file} {
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
}
proc scan_en_case {} {
  return [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
}
read_mode $shift_sdc
if {[scan_en_case] ne "1"} {
  utl::error FLW 924 "[relative $shift_sdc] is no shift mode: it does not hold scan_en at 1"
}
if {[llength [get_clocks -quiet clk_core]] != 1} {
  utl::error FLW 924 "[relative $shift_sdc] has no clk_core"
}
set shift_periods [dict create]
foreach clock [all_clocks] {
  dict set shift_periods [get_name $clock] [get_property $clock period]
}
set shift_period [dict get $shift_periods clk_core]
if {$shift_period == [dict get $flow_periods clk_core]} {
  utl::error FLW 924 "[relative $shift_sdc] sets no shift clock: clk_core stays at its functional [format %.0f $shift_period] ps"
}

note "SCAN ENABLE"
note "scan_en reaches [dict size $scan_pins] scan-enable pins upright through $repeaters buffers and inverters:\
  the SE pins of $flops scan flops (all but $spares spares, whose SE is tied) and of $gates clock gates' test enables;\
  [llength $other_loads] other loads[expr {[llength $other_loads] ? " ([lindex $other_loads 0] ...)" : ""}]."
note "Arrivals from the scan_en port with its input delay as the flow's constraints ([relative [file join $::env(RESULTS_DIR) $::env(STAGE_SDC)]]) give it:\
  0 ps after the mean arrival of each domain's clock; each pin on its own clock; the later of rise and fall at SS."
note [format "shift period: clk_core %.0f ps in %s (clk_fabric %.0f, clk_apb %.0f ps)" $shift_period [relative $shift_sdc] \
  [dict get $shift_periods clk_fabric] [dict get $shift_periods clk_apb]]
note "left: the shift period less the arrival. setup slack at the shift period: the pin's setup slack in the flow's\
  constraints plus the shift period of its clock less the flow's period of it."
note [format "%-10s %6s %10s %10s %12s  %s" clock pins "latest ps" "left ps" "shift slack" "latest pin"]
set worst {}
foreach clock [dict keys $flow_periods] {
  set pins [dict filter $late script {pin entry} {expr {[lindex $entry 1] eq $clock}}]
  if {![dict size $pins]} {
    continue
  }
  lassign [lsort -real -decreasing -stride 2 -index {1 0} $pins] latest_pin entry
  set latest [lindex $entry 0]
  set slack [tcl::mathfunc::min {*}[lmap {pin entry} $pins {lindex $entry 2}]]
  set shift_slack [expr {$slack + [dict get $shift_periods $clock] - [dict get $flow_periods $clock]}]
  note [format "%-10s %6d %10.1f %10.1f %12.1f  %s" $clock [dict size $pins] $latest \
    [expr {$shift_period - $latest}] $shift_slack $latest_pin]
  if {![llength $worst] || $latest > [lindex $worst 0]} {
    set worst [list $latest $latest_pin $clock]
  }
}
lassign $worst latest latest_pin latest_clock
note [format "worst arrival at SS: %.1f ps at %s (%s); shift period %.0f ps; left %.1f ps" $latest $latest_pin \
  $latest_clock $shift_period [expr {$shift_period - $latest}]]
set first [lindex [lsort -real -increasing -stride 2 -index {1 0} $early] 0]
set hold [lindex [lsort -real -increasing -stride 2 -index {1 2} $early] 0]
note [format "earliest arrival at FF: %.1f ps at %s (%s); least hold slack %.1f ps at %s" \
  [lindex [dict get $early $first] 0] $first [lindex [dict get $early $first] 1] \
  [lindex [dict get $early $hold] 2] $hold]
note ""

# SYNCHRONIZERS IN THE RTL
# A synchronizer is a module that declares a register named sync_meta*, its first stage; the second stage
# is the register loaded from it. Each bit is a chain of two flops. Their instances are found from the top
# module down through the RTL files of the design. Instances inside generate loops are not expanded, so a
# synchronizer there would show as a mismatch with the layout below and stop the report.
proc strip_comments {text} {
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text "" text
  return $text
}
proc evaluate_quiet {value params} {
  foreach {name number} $params {
    regsub -all "\\m$name\\M" $value $number value
  }
  return $value
}
# Only plain integer arithmetic is evaluated; anything else (functions, sized literals) is left as written.
proc arithmetic {value} {
  return [regexp {^[0-9+*/() -]+$} [string trim $value]]
}
proc evaluate {value params what} {
  set value [evaluate_quiet $value $params]
  if {![arithmetic $value] || [catch {expr $value} result]} {
    utl::error FLW 925 "cannot evaluate $what: $value"
  }
  return $result
}
set modules [dict create]
foreach file $::env(INTEGRATION_RTL) {
  if {![file isfile $file]} {
    utl::error FLW 925 "no RTL file $file"
  }
  set channel [open $file]
  set text [strip_comments [read $channel]]
  close $channel
  foreach chunk [split [string map [list endmodule \x01] $text] \x01] {
    if {![regexp {\mmodule\s+(\w+)(.*)$} $chunk -> name body]} {
      continue
    }
    set params {}
    foreach {-> param value} [regexp -all -inline \
        {\m(?:localparam|parameter)\s+(?:(?:int|integer|logic|bit|signed|unsigned)\s+)*(?:\[[^\]]*\]\s*)?(\w+)\s*=\s*([^,;)]+)} $body] {
      lappend params $param [string trim $value]
    }
    set resolved {}
    foreach {param value} $params {
      set number [evaluate_quiet $value $resolved]
      if {![arithmetic $number] || [catch {expr $number} number]} {
        set number $value
      }
      lappend resolved $param $number
    }
    dict set modules $name [dict create body $body params $resolved]
  }
}
# {module {first second width_expression}}
set sync_modules [dict create]
dict for {name module} $modules {
  set body [dict get $module body]
  foreach {-> range first} [regexp -all -inline {\mlogic\s*(\[[^\]]*\])?\s*(sync_meta\w*)\s*;} $body] {
    if {![regexp "(\\w+)\\s*<=\\s*$first\\s*;" $body -> second]} {
      utl::error FLW 925 "$name: no register is loaded from $first"
    }
    dict set sync_modules $name [list $first $second $range]
  }
}
if {![dict size $sync_modules]} {
  utl::error FLW 926 "the RTL holds no synchronizer (no register named sync_meta*)"
}
if {![dict exists $modules $::env(INTEGRATION_TOP)]} {
  utl::error FLW 926 "no top module $::env(INTEGRATION_TOP) in the RTL"
}
# {instance {module first second bits}}
set sync_instances [dict create]
proc walk {module path} {
  global modules sync_modules sync_instances
  set body [dict get $modules $module body]
  set params [dict get $modules $module params]
  foreach {-> child overrides inst} [regexp -all -inline \
      {\m(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(} $body] {
    if {![dict exists $modules $child]} {
      continue
    }
    set name [expr {$path eq "" ? $inst : "$path.$inst"}]
    if {[dict exists $sync_modules $child]} {
      lassign [dict get $sync_modules $child] first second range
      set child_params [dict get $modules $child params]
      foreach {-> param value} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $overrides] {
        dict set child_params $param [evaluate [string trim $value] $params "$name parameter $param"]
      }
      if {$range eq ""} {
        set bits {}
      } else {
        regexp {\[(.*):(.*)\]} $range -> msb lsb
        set msb [evaluate $msb $child_params "$name $first range"]
        set lsb [evaluate $lsb $child_params "$name $first range"]
        set bits {}
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
          lappend bits $bit
        }
      }
      dict set sync_instances $name [list $child $first $second $bits]
    } else {
      walk $child $name
    }
  }
}
walk $::env(INTEGRATION_TOP) ""
if {![dict size $sync_instances]} {
  utl::error FLW 926 "no synchronizer instance under $::env(INTEGRATION_TOP) in the RTL"
}

# SYNCHRONIZERS IN THE LAYOUT
# Flops keep their RTL names: instance path, register, [bit] where the register is a vector (a one-bit
# vector may lose it), then the synthesis suffix. Every synchronizer flop of the layout must be one of the
# RTL's, and every one of the RTL's must be there.
set stage_names {}
dict for {name entry} $sync_modules {
  lappend stage_names [lindex $entry 0] [lindex $entry 1]
}
set stage_names [lsort -unique $stage_names]
set layout_flops [dict create]
foreach inst [$block getInsts] {
  set key [regsub {\$[^$]*$} [plain [$inst getName]] ""]
  if {[regexp {\.(\w+)(\[\d+\])?$} $key -> register] && $register in $stage_names && [$inst findITerm CLK] ne "NULL"} {
    dict set layout_flops $key $inst
  }
}
set chains {}
set rtl_flops 0
set unmatched {}
set matched [dict create]
dict for {name entry} $sync_instances {
  lassign $entry module first second bits
  foreach bit [expr {[llength $bits] ? $bits : [list ""]}] {
    set pair {}
    foreach register [list $first $second] {
      incr rtl_flops
      set keys [expr {$bit eq "" ? [list $name.$register] : [list "$name.$register\[$bit\]"]}]
      if {[llength $bits] == 1} {
        lappend keys $name.$register
      }
      set inst NULL
      foreach key $keys {
        if {[dict exists $layout_flops $key]} {
          set inst [dict get $layout_flops $key]
          dict set matched $key 1
          break
        }
      }
      if {$inst eq "NULL"} {
        lappend unmatched [lindex $keys 0]
      }
      lappend pair $inst
    }
    lappend chains [list [expr {[llength $bits] > 1 ? "$name\[$bit\]" : $name}] {*}$pair]
  }
}
set extra [lmap key [dict keys $layout_flops] {expr {[dict exists $matched $key] ? [continue] : $key}}]
if {[llength $unmatched] || [llength $extra] || [dict size $layout_flops] != $rtl_flops} {
  utl::error FLW 927 "synchronizer flops: $rtl_flops in the RTL, [dict size $layout_flops] in the layout;\
    missing from the layout: [expr {[llength $unmatched] ? [join $unmatched {, }] : "none"}];\
    not in the RTL: [expr {[llength $extra] ? [join $extra {, }] : "none"}]"
}

# SYNCHRONIZER PATHS
# In the functional mode, at SS, from the first stage's clock pin to the second stage's D. The resolution
# time is what the first stage has to settle before the second stage's setup window opens:
#   capture period - first stage's clock-to-output - wire (and any gate) to D - second stage's setup
#     + (second stage's clock arrival - first stage's clock arrival + the reconvergence pessimism given back)
# with the clock arrivals as the setup check takes them (launch late, capture early, derated). It is the
# setup slack with the clock uncertainty left in, which the report checks.
read_mode $func_sdc
if {[scan_en_case] ne "0"} {
  utl::error FLW 928 "[relative $func_sdc] is no functional mode: it does not hold scan_en at 0"
}
proc parse_path {text meta out} {
  set section launch
  set edges {}
  set times [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time]} {
      lappend edges $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s} $line -> delay time pin]} {
      dict set times $section,$pin $time
      if {$section eq "launch" && [string first "$meta/" $pin] == 0 && $pin ne "$meta/CLK"} {
        dict set times launch,output $time
      }
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)} \
        $line -> delay time what]} {
      dict set times $what $delay
    } elseif {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line]} {
      set section capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set times slack $slack
    }
  }
  foreach key [list launch,$meta/CLK launch,output launch,$out/D capture,$out/CLK "clock uncertainty" \
      "library setup time" slack] {
    if {![dict exists $times $key]} {
      utl::error FLW 929 "cannot read $key from the path $meta -> $out"
    }
  }
  if {[llength $edges] != 2} {
    utl::error FLW 929 "cannot read the clock edges of the path $meta -> $out"
  }
  if {![dict exists $times "clock reconvergence pessimism"]} {
    dict set times "clock reconvergence pessimism" 0
  }
  dict set times edges $edges
  return $times
}
set rows {}
set uncertainties {}
foreach chain $chains {
  lassign $chain label meta out
  set meta_name [plain [$meta getName]]
  set out_name [plain [$out getName]]
  set paths [find_timing_paths -from [sta_pin $meta_name CLK] -to [sta_pin $out_name D] -path_delay max -corner slow]
  if {![llength $paths]} {
    utl::error FLW 930 "no constrained path from $meta_name to $out_name at SS"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    utl::error FLW 930 "the path from $meta_name to $out_name is unconstrained"
  }
  set clock [get_name [get_property $path endpoint_clock]]
  if {$clock ne [get_name [get_property $path startpoint_clock]]} {
    utl::error FLW 930 "$meta_name and $out_name are on different clocks"
  }
  with_output_to_variable text {report_checks -from [sta_pin $meta_name CLK] -to [sta_pin $out_name D] \
    -path_delay max -corner slow -format full_clock_expanded -digits 3}
  set times [parse_path $text $meta_name $out_name]
  lassign [dict get $times edges] launch_edge capture_edge
  set period [expr {$capture_edge - $launch_edge}]
  set launch_clock [expr {[dict get $times launch,$meta_name/CLK] - $launch_edge}]
  set clock_to_output [expr {[dict get $times launch,output] - [dict get $times launch,$meta_name/CLK]}]
  set wire [expr {[dict get $times launch,$out_name/D] - [dict get $times launch,output]}]
  set setup [expr {-[dict get $times "library setup time"]}]
  set capture_clock [expr {[dict get $times capture,$out_name/CLK] - $capture_edge}]
  set pessimism [dict get $times "clock reconvergence pessimism"]
  set skew [expr {$capture_clock - $launch_clock + $pessimism}]
  set uncertainty [expr {-[dict get $times "clock uncertainty"]}]
  set resolution [expr {$period - $clock_to_output - $wire - $setup + $skew}]
  lappend uncertainties $uncertainty
  if {abs($resolution - $uncertainty - $slack) > 0.01} {
    utl::error FLW 929 "$meta_name: resolution time $resolution less uncertainty $uncertainty is not the slack $slack"
  }
  lassign [$meta getLocation] x1 y1
  lassign [$out getLocation] x2 y2
  set distance [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
  lappend rows [list $label $clock $period $slack $distance $clock_to_output $wire \
    $setup $skew $resolution $meta_name $out_name]
}

note "SYNCHRONIZERS"
note "RTL ([llength $::env(INTEGRATION_RTL)] files under $::env(INTEGRATION_TOP)): [dict size $sync_instances] synchronizer instances,\
  [llength $chains] two-flop chains, $rtl_flops flops; the layout holds the same $rtl_flops flops."
dict for {name entry} $sync_instances {
  lassign $entry module first second bits
  note "  $name ($module): $first -> $second, [expr {[llength $bits] > 1 ? "[llength $bits] bits" : "1 bit"}]"
}
note "First stage to second stage at SS in the functional mode ([relative $func_sdc]), ps and um. distance: Manhattan,\
  between the two flops' placed origins (the DEF locations). resolution = period - clock-to-output - wire - setup + skew,\
  skew = capture clock arrival - launch clock arrival + reconvergence pessimism, both as the setup check takes them;\
  resolution = slack + the setup uncertainty ([join [lsort -unique -real $uncertainties] {, }] ps)."
note [format "%-36s %-10s %8s %8s %8s %8s %7s %7s %7s %10s" chain clock period slack "dist um" clk-to-q wire setup skew resolution]
foreach row [lsort -index 0 -dictionary $rows] {
  lassign $row chain clock period slack distance clock_to_output wire setup skew resolution
  note [format "%-36s %-10s %8.1f %8.1f %8.2f %8.1f %7.1f %7.1f %7.1f %10.1f" $chain $clock $period $slack $distance \
    $clock_to_output $wire $setup $skew $resolution]
}
note "worst by clock domain:"
foreach clock [lsort [dict keys $flow_periods]] {
  set domain [lsearch -all -inline -index 1 $rows $clock]
  if {![llength $domain]} {
    note "  $clock: no synchronizer"
    continue
  }
  set by_slack [lindex [lsort -real -index 3 $domain] 0]
  set by_distance [lindex [lsort -real -decreasing -index 4 $domain] 0]
  set by_resolution [lindex [lsort -real -index 9 $domain] 0]
  note [format "  %s (%d chains, period %.0f ps): least slack %.1f ps (%s), longest distance %.2f um (%s),\
    least resolution time %.1f ps (%s)" $clock [llength $domain] [lindex $by_slack 2] [lindex $by_slack 3] \
    [lindex $by_slack 0] [lindex $by_distance 4] [lindex $by_distance 0] [lindex $by_resolution 9] [lindex $by_resolution 0]]
}

set report [open $::env(REPORTS_DIR)/${stage}_integration.txt w]
puts $report [join $lines \n]
close $report
