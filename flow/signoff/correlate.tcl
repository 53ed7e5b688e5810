# ============================================================================
# correlate.tcl         Endpoint slacks for the sign-off correlation
# ============================================================================

# Corner and wires
# CORRELATE_WIRES is a SPEF file, or global_route or placement for the
# flow's own estimates. CORRELATE_BOTH=1 loads both corners in one session,
# as the flow's steps do, and reports CORRELATE_CORNER from it.
set corner    $::env(CORRELATE_CORNER)
set wires     $::env(CORRELATE_WIRES)
set both      [expr {[info exists ::env(CORRELATE_BOTH)] && $::env(CORRELATE_BOTH) eq "1"}]
set libraries [dict create slow $::env(CORRELATE_SLOW_LIBS) fast $::env(CORRELATE_FAST_LIBS)]
set estimates [dict create global_route -global_routing placement -placement]

# Libraries and database
if {$both} {
  define_corners slow fast
  dict for {name files} $libraries {
    foreach file $files {
      read_liberty -corner $name $file
    }
  }
} else {
  foreach file [dict get $libraries $corner] {
    read_liberty $file
  }
}
read_db $::env(CORRELATE_DB)

# Wires
# A SPEF is read before the constraints, so that the port budgets count
# from the mean register arrival on these wires, and again after them,
# because a load that the SDC sets reaches a net only then.
if {[dict exists $estimates $wires]} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics [dict get $estimates $wires]
} else {
  read_spef $wires
}

# Constraints
# CORRELATE_MODE sets SIGNOFF_MODE, so that the SDC takes its sign-off
# branch; left empty, it takes the flow's. CORRELATE_SETTINGS names timer
# settings to try after the SDC.
set ::clock_tree_built 1
if {[info exists ::env(CORRELATE_MODE)] && $::env(CORRELATE_MODE) ne ""} {
  set ::SIGNOFF_MODE $::env(CORRELATE_MODE)
}
read_sdc $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CORRELATE_SETTINGS)] && $::env(CORRELATE_SETTINGS) ne ""} {
  source $::env(CORRELATE_SETTINGS)
}
if {[dict exists $estimates $wires]} {
  estimate_parasitics [dict get $estimates $wires]
} else {
  read_spef $wires
}

# Endpoint slacks in ns
set corner_args [expr {$both ? [list -corner $corner] : {}}]
set stream [open $::env(CORRELATE_OUT) w]
foreach {side check} {max setup min hold} {
  foreach path_end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                      -endpoint_path_count 1 {*}$corner_args] {
    puts $stream [format "%s %.6f %s %s" $check [expr {[$path_end slack] * 1e9}] \
      [get_full_name [$path_end pin]] [get_full_name [get_property $path_end startpoint]]]
  }
}
close $stream

# Named paths
if {[info exists ::env(CORRELATE_PATHS)]} {
  foreach endpoint $::env(CORRELATE_PATHS) {
    foreach side {max min} {
      report_checks -path_delay $side -to $endpoint {*}$corner_args -format full_clock_expanded \
        -fields {slew cap input_pin net} -digits 4
    }
  }
}
