# ============================================================================
# view.tcl              One hand-off view of a final database
# ============================================================================

set view   $::env(VIEW)
set design $::env(DESIGN_NAME)
set out    $::env(OUT_FILE)

foreach name {ODB_FILE SPEF_FILE SDC_FILE} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    puts "ERROR missing $name $::env($name)"
    exit 1
  }
}

# Libraries of one corner
# Each session loads a single corner, so that every delay in a view, the
# clock arcs of a timing model above all, belongs to that corner.
if {[info exists ::env(LIBS)]} {
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
}

read_db $::env(ODB_FILE)

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out
  exit 0
}

# Taps, fillers and decaps have no signal pin and stay out of the netlist
if {$view eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out
  exit 0
}

# The kit's rules file holds one model, so both corners extract the same
# parasitics.
if {$view eq "spef"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out
  exit 0
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

read_spef $::env(SPEF_FILE)

proc write_slack {path label} {
  set result [open $path w]
  puts $result [list $label setup [worst_slack -max] hold [worst_slack -min]]
  close $result
}

# Timing model
# The SDC comes without set_driving_cell, whose cell would be counted into
# every arc. The clock arcs carry the insertion delay of the built tree.
if {$view eq "liberty"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$::env(CORNER) -cell_name $design $out
  exit 0
}

# Hand-off SDC of one mode
# Read with the built tree and the sign-off branch of the project SDC, so
# that every port budget taken from the mean clock arrival is written out
# with its reference pin and figure.
if {$view eq "sdc"} {
  set ::SIGNOFF_MODE $::env(MODE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_slack $::env(RESULT_FILE) project
  write_sdc $out
  exit 0
}

# Hand-off SDC read back alone
if {$view eq "sdc_timing"} {
  read_sdc $::env(SDC_FILE)
  write_slack $::env(RESULT_FILE) hand-off
  exit 0
}

puts "ERROR unknown view $view"
exit 1
