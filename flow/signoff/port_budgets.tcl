# ============================================================================
# port_budgets.tcl      Port budgets from the reference arrival as numbers
# ============================================================================

# Sign-off counts an output budget from its reference register's arrival on
# the data's own side, late for -max and early for -min, while the layout
# tool takes that register as the capturing side and derates it the other
# way. Each budget with a -reference_pin is therefore set again against its
# clock alone, with that arrival added as a number. A generated clock brings
# its own source latency, so the arrival at its source is taken off.

set written [file join [pwd] port_budgets_[pid].sdc]
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written

# With several scenes loaded, ::port_budget_scenes names the one whose late
# arrival serves -max and the one whose early arrival serves -min. A port
# delay cannot differ by corner, so a mode with both corners times the
# other corner's port checks up to 232 ps off (run top-34): give each corner
# a mode of its own and name its scene twice.
if {![info exists ::port_budget_scenes]} {
  set ::port_budget_scenes {slow fast}
}
set ::port_budget_several [expr {[llength [sta::scenes]] > 1}]
proc reference_arrival {pin clock side} {
  set scene_args {}
  if {$::port_budget_several} {
    set scene_args [list -scene [lindex $::port_budget_scenes [expr {$side eq "-max" ? 0 : 1}]]]
  }
  with_output_to_variable text [list report_arrival {*}$scene_args -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  expr {$side eq "-max" ? $late : $early}
}

# Arrivals are all read before any budget changes, because each change
# makes the next report time the design again.
set budgets  {}
set arrivals [dict create]
set pattern  {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-max|-min) -add_delay -reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*\])$}
foreach line $lines {
  if {![regexp $pattern $line -> kind value clock side pin ports]} {
    continue
  }
  set key [list $pin $clock $side]
  if {![dict exists $arrivals $key]} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    dict set arrivals $key [expr {[reference_arrival [get_pins $pin] $clock $side]
                                  - [reference_arrival $source $clock $side]}]
  }
  lappend budgets [list $kind $value $clock $side [dict get $arrivals $key] [subst -novariables $ports]]
}

foreach budget $budgets {
  lassign $budget kind value clock side arrival ports
  set shifted [expr {$kind eq "input" ? $value + $arrival : $value - $arrival}]
  set_${kind}_delay -clock $clock $side $shifted $ports
}
utl::info FLW 990 "[llength $budgets] port budgets set from [dict size $arrivals] reference arrivals"
