# ============================================================================
# flat_timing.tcl       Flat timing of one mode at one corner
# ============================================================================

# Environment: LEVEL (lane or top), MODE, CORNER (SS or FF), SDC_FILE,
# NETLIST, SPEF, LANE_NETLIST and LANE_SPEF (top only), EXTRA_LIBS,
# PLATFORM_DIR, RESULT_FILE.

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit has two fast SIMPLE views of RVT. The flow uses the older one, and
# so does this session.

set platform $::env(PLATFORM_DIR)
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib] && ![string match *250407* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# At the top every lane is linked from the lane's routed netlist and takes
# the lane's own parasitics under its instance name.

foreach name {NETLIST SPEF LANE_NETLIST LANE_SPEF} {
  if {[info exists ::env($name)] && $::env($name) ne "" && ![file exists $::env($name)]} {
    puts "ERROR missing $name $::env($name)"
    exit 1
  }
}

if {$level eq "top"} {
  read_verilog $::env(LANE_NETLIST)
  read_verilog $::env(NETLIST)
  link_design adcbe
  read_spef $::env(SPEF)
  foreach lane {0 1 2 3 4 5 6 7} {
    read_spef -path u_lane$lane $::env(LANE_SPEF)
  }
} else {
  read_verilog $::env(NETLIST)
  link_design adcbe_lane
  read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC takes its sign-off branch (scan_en held by case analysis) and its
# port budgets from the built tree.

set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set result [open $::env(RESULT_FILE) w]
puts $result [list session $level $mode $corner]

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------

puts $result [list setup [worst_slack -max] [total_negative_slack -max]]
puts $result [list hold  [worst_slack -min] [total_negative_slack -min]]

set report_base [file rootname $::env(RESULT_FILE)]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_base.hold.rpt

# Paths through the lane pins, the part that only a flat session sees
if {$level eq "top"} {
  set lane_pins [get_pins -quiet {u_lane*/*}]
  set line [list boundary]
  foreach delay {max min} {
    set worst none
    foreach end [find_timing_paths -through $lane_pins -path_delay $delay -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
        set pair [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
    lappend line $worst
    if {$worst ne "none"} {
      lappend line {*}$pair
    }
  }
  puts $result $line
}

# ----------------------------------------------------------------------------
# Crossing groups
# ----------------------------------------------------------------------------
# Every launch and capture pair of the synchronous clocks that exist in
# this mode. In shift mode they all run on scan_clk.

set synchronous {}
foreach name {ck_core ck_div2 ck_div4 scan_clk} {
  if {[llength [get_clocks -quiet $name]] > 0} {
    lappend synchronous $name
  }
}

foreach from $synchronous {
  foreach to $synchronous {
    set line [list group $from $to]
    foreach delay {max min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                  -path_delay $delay -group_path_count 1]
      set worst none
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend line $worst
    }
    puts $result $line
  }
}

# ----------------------------------------------------------------------------
# Clock arrival at the flops
# ----------------------------------------------------------------------------
# Clock gates and macros are no flops, and only kit cells are counted. A
# register that the clock reaches only through a deselected mux input is
# left out. The arrival is taken midway between early and late, so that
# the derates do not count as skew, and the late arrival is kept for the
# insertion delay. Sinks are grouped by lane at the top.

foreach clock [all_clocks] {
  set name [get_name $clock]
  set regions [dict create]
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    if {$name ni [lmap other [get_property $pin clocks] { get_name $other }]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set region $level
    regexp {^(u_lane\d)/} [get_full_name $pin] -> region
    dict lappend regions $region [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
  }
  dict for {region sinks} $regions {
    set by_mid  [lsort -real -index 0 $sinks]
    set by_late [lsort -real -index 1 $sinks]
    puts $result [list arrival $name $region [llength $sinks] \
      [lindex $by_mid 0 0] [lindex $by_mid end 0] [lindex $by_late end 1] \
      [lindex $by_mid 0 2] [lindex $by_mid end 2] [lindex $by_late end 2]]
  }
}

close $result
puts "flat timing $level $mode $corner done"
exit 0
