# ============================================================================
# check_place.tcl       Constraints and legality of a placed database
# ============================================================================

# Environment: ODB_FILE, SDC_FILE, PLATFORM_DIR, LOG_DIR (the flow's stage
# logs), EXTRA_LIBS (macro and block views, slow corner). Prints one line a
# finding and exits 1 on any failure. Supplies are judged by the floorplan
# check.

set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}

proc pass {text} {
  puts "pass  $text"
}

# Lines of a report that name an object that is not there, or an
# exception left with nothing to act on
proc unmatched_lines {text} {
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
      lappend found [string trim $line]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

foreach vt {L R SL} {
  foreach lib [lsort [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach lib [concat $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Objects that match nothing
# ----------------------------------------------------------------------------
# The constraints are read again here, and the logs of the flow's stages
# are searched, because each stage reads them with its own netlist.

with_output_to_variable sdc_text {
  read_sdc $::env(SDC_FILE)
}
set unmatched [unmatched_lines $sdc_text]
foreach line [lrange $unmatched 0 9] {
  fail "constraints: $line"
}
if {[llength $unmatched] == 0} {
  pass "constraints: every object in [file tail $::env(SDC_FILE)] matches"
}

set logs [lsort [glob -nocomplain $::env(LOG_DIR)/*.log]]
set log_misses 0
foreach log $logs {
  set handle [open $log]
  set lines [unmatched_lines [read $handle]]
  close $handle
  foreach line [lrange $lines 0 4] {
    fail "constraints: [file tail $log]: $line"
  }
  incr log_misses [llength $lines]
}
if {[llength $logs] == 0} {
  fail "constraints: no stage logs in $::env(LOG_DIR)"
} elseif {$log_misses == 0} {
  pass "constraints: no unmatched object in [llength $logs] stage logs"
}

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------
# An endpoint or port that the timer calls unconstrained still counts as
# bounded when a set_max_delay times a path through it, which is how the
# asynchronous inputs and the scan ports are constrained.

proc bounded {direction object} {
  foreach path [find_timing_paths $direction $object -path_delay max] {
    if {[get_property $path slack] < 1e20} {
      return 1
    }
  }
  return 0
}

with_output_to_variable setup_text {
  check_setup -verbose
}

set findings [dict create]
set topic ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> topic]} {
    dict set findings $topic {}
  } elseif {$topic ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    dict lappend findings $topic $item
  } else {
    set topic ""
  }
}

set open_items 0
dict for {topic items} $findings {
  set left {}
  foreach item $items {
    if {[string match *unconstrained* $topic]} {
      set pin [sta::find_pin $item]
      if {$pin ne "" && $pin ne "NULL" && [bounded -to $pin]} {
        continue
      }
    } elseif {[string match *set_input_delay* $topic]} {
      if {[bounded -from [get_ports $item]]} {
        continue
      }
    } elseif {[string match *set_output_delay* $topic]} {
      if {[bounded -to [get_ports $item]]} {
        continue
      }
    }
    lappend left $item
  }
  if {[llength $left] > 0} {
    fail "setup: [llength $left] $topic, first [lindex $left 0]"
    incr open_items [llength $left]
  }
}
set endpoints [llength [sta::endpoints]]
if {$open_items == 0} {
  pass "setup: $endpoints endpoints, none unconstrained, every register clocked"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "placement: $unplaced instances are not placed"
}

if {[catch {check_placement -verbose} message]} {
  fail "placement: check_placement: $message"
} elseif {$unplaced == 0} {
  pass "placement: [llength [$block getInsts]] instances placed and legal"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Hard blocks lie inside the core, on the manufacturing grid, fixed, and
# clear of each other.

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set macro_faults 0
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: $name is [$macro getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macros: $name reaches outside the core"
    incr macro_faults
  }
  lassign [$macro getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    fail "macros: $name at ($x, $y) is off the manufacturing grid"
    incr macro_faults
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$a xMax] > [$b xMin] &&
        [$a yMin] < [$b yMax] && [$a yMax] > [$b yMin]} {
      fail "macros: [$first getName] overlaps [$second getName]"
      incr macro_faults
    }
  }
}
if {$macro_faults == 0} {
  pass "macros: [llength $macros] fixed, inside the core and clear of each other"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_place: $failures failures"
  exit 1
}
puts "check_place: all checks pass"
exit 0
