# ============================================================================
# delay_trial.tcl       Figures of one count of the ck_tx delay trial
# ============================================================================

# One session a mode and corner, on the global routes of one count's
# database (specification, section 6.6.5). In shift mode it writes the
# scan_clk arrival at the through-bus registers and at the other top
# registers; in the functional mode the worst setup slack at the bus's
# endpoints. An arrival is taken midway between early and late, so that the
# derates do not count as skew, as the flat check does.

set out [open $::env(TRIAL_OUT) w]
foreach file $::env(TRIAL_LIBS) {
  read_liberty $file
}
read_db $::env(TRIAL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The timer gives an infinite arrival for an edge that does not reach a pin.
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc bus_register {name} {
  return [string match u_through_bus.* $name]
}

if {$::env(TRIAL_MODE) eq "shift"} {
  set arrivals [dict create bus {} top {}]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $early] || ![finite $late]} {
      continue
    }
    set set [expr {[bus_register [get_full_name $cell]] ? "bus" : "top"}]
    dict lappend arrivals $set [expr {($early + $late) / 2.0}]
  }
  dict for {set values} $arrivals {
    if {[llength $values] == 0} {
      utl::error FLW 970 "no scan_clk arrival at the $set registers"
    }
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    set sorted [lsort -real $values]
    puts $out [format "arrival %s %d %.1f %.1f %.1f" $set [llength $values] \
      [expr {$sum / [llength $values]}] [lindex $sorted 0] [lindex $sorted end]]
  }
} else {
  set ends {}
  foreach pin [all_registers -data_pins -edge_triggered] {
    if {[bus_register [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ends $pin
    }
  }
  set ends [concat $ends [get_ports tx_out_data*]]
  # One path a group comes back, so the worst is taken over the groups.
  set worst ""
  foreach path [find_timing_paths -to $ends -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    utl::error FLW 971 "no setup path to the through-bus"
  }
  puts $out [format "setup bus %.1f %s" [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
close $out
exit 0
