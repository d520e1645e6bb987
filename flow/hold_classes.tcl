# HOLD PATH CLASSES
# A hold path is put in one class, tried in this order: port (from an input or to an output), sram
# (into a macro pin), crossing (launch and capture clocks differ), shift (into a scan input) and
# functional (register to register).
proc hold_path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  set end_cell [get_cells -of_objects $end]
  set end_inst [[ord::get_db_block] findInst [get_full_name $end_cell]]
  if {[[$end_inst getMaster] getType] eq "BLOCK"} {
    return sram
  }
  set start_clock [get_property [get_property $path startpoint_clock] full_name]
  set end_clock [get_property [get_property $path endpoint_clock] full_name]
  if {$start_clock ne $end_clock} {
    return crossing
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return shift
  }
  return functional
}

proc hold_classes {} {
  return {port sram crossing shift functional}
}

proc clock_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  foreach name {CLK clk rclk wclk} {
    set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
    if {[llength $clock_pin]} {
      return $clock_pin
    }
  }
  return ""
}

# Skew of a hold path: capture clock arrival less launch clock arrival, at the fast corner.
proc hold_path_skew {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return ""
  }
  set launch [clock_pin_of $start]
  set capture [clock_pin_of $end]
  if {$launch eq "" || $capture eq ""} {
    return ""
  }
  return [expr {[get_property $capture arrival_min_rise] - [get_property $launch arrival_min_rise]}]
}

# Endpoints with hold slack under the limit, by class: count, worst slack, mean skew.
proc hold_violations {limit corner} {
  set table [dict create]
  foreach class [hold_classes] {
    dict set table $class [dict create count 0 worst "" skew_sum 0.0 skew_count 0]
  }
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit -unique_paths_to_endpoint]
  foreach path $paths {
    set class [hold_path_class $path]
    set slack [get_property $path slack]
    set entry [dict get $table $class]
    dict incr entry count
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
      dict set entry worst $slack
    }
    set skew [hold_path_skew $path]
    if {$skew ne ""} {
      dict set entry skew_sum [expr {[dict get $entry skew_sum] + $skew}]
      dict incr entry skew_count
    }
    dict set table $class $entry
  }
  return $table
}

# Hold buffers by the class of the worst hold path through their input.
proc hold_buffer_classes {pattern corner} {
  set table [dict create]
  foreach class [concat [hold_classes] unknown] {
    dict set table $class 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set input [get_pins -quiet [$inst getName]/A]
    set path [find_timing_paths -path_delay min -corner $corner -through $input -group_path_count 1]
    if {![llength $path]} {
      dict incr table unknown
      continue
    }
    dict incr table [hold_path_class [lindex $path 0]]
  }
  return $table
}

proc write_hold_violations {channel title table} {
  puts $channel $title
  puts $channel [format "  %-11s %8s %10s %14s" class endpoints worst_ps mean_skew_ps]
  foreach class [hold_classes] {
    set entry [dict get $table $class]
    set worst [expr {[dict get $entry worst] eq "" ? "-" : [format %.1f [dict get $entry worst]]}]
    set skew [expr {[dict get $entry skew_count] ? [format %.1f [expr {[dict get $entry skew_sum] / [dict get $entry skew_count]}]] : "-"}]
    puts $channel [format "  %-11s %8d %10s %14s" $class [dict get $entry count] $worst $skew]
  }
}
