# ============================================================================
# flat_timing.tcl       Flat timing of one mode at one corner
# ============================================================================

# Environment: LEVEL (lane or top), MODE, CORNER (SS or FF), SDC_FILE,
# SIGNOFF_DIR (the level's sign-off output), LANE_SIGNOFF_DIR (top only),
# EXTRA_LIBS, PLATFORM_DIR, RESULT_FILE.

set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner $::env(CORNER)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's output timing groups draw one warning each.
suppress_msg 1212

# The kit has two fast SIMPLE views of RVT. The flow uses the older one, and
# so do the sign-off and this session. The timer passes no edge through a
# clock gate whose arcs are conditioned on an enable held at 1, which leaves
# the divided clocks' flops untimed in shift mode. The sign-off keeps copies
# of the kit's views without those conditions, and the session reads a copy
# wherever the level has one.
set platform $::env(PLATFORM_DIR)
set copies [file normalize $::env(SIGNOFF_DIR)]/liberty
foreach vt {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
    if {[string match *FAKE* $lib] || [string match *250407* $lib]} {
      continue
    }
    set copy $copies[file normalize $lib]
    if {[file exists $copy]} {
      set lib $copy
    }
    read_liberty $lib
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------
# Each level is read from its own sign-off output: the netlist it wrote and
# the parasitics it extracted at this corner. At the top every lane is
# linked from the lane's netlist and takes the lane's parasitics under its
# instance name.

set levels [list $level $::env(SIGNOFF_DIR)]
if {$level eq "top"} {
  lappend levels lane $::env(LANE_SIGNOFF_DIR)
}
set netlists {}
set parasitics {}
foreach {name folder} $levels {
  dict set netlists $name $folder/layout/final.v
  dict set parasitics $name $folder/parasitics/$corner.spef
  foreach file [list [dict get $netlists $name] [dict get $parasitics $name]] {
    if {![file exists $file]} {
      puts "ERROR missing $name sign-off output $file"
      exit 1
    }
  }
}

if {$level eq "top"} {
  read_verilog [dict get $netlists lane]
  read_verilog [dict get $netlists top]
  link_design adcbe
} else {
  read_verilog [dict get $netlists lane]
  link_design adcbe_lane
}

proc read_parasitics {} {
  global level parasitics
  read_spef [dict get $parasitics $level]
  if {$level eq "top"} {
    foreach lane {0 1 2 3 4 5 6 7} {
      read_spef -path u_lane$lane [dict get $parasitics lane]
    }
  }
}
read_parasitics

# ----------------------------------------------------------------------------
# Exception record
# ----------------------------------------------------------------------------
# Every exception command that the SDC runs is noted with its source text,
# which names its line, and with its objects as evaluated. A loop runs one
# line several times, and a branch that is not taken runs none.

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_clock_groups set_case_analysis set_disable_timing create_generated_clock}
set exception_runs {}

proc note_exception {command operation} {
  global exception_runs
  set name [lindex $command 0]
  set text ""
  for {set frame [expr {[info frame] - 1}]} {$frame > 0} {incr frame -1} {
    set info [info frame $frame]
    if {[dict exists $info cmd] && [regexp {^\s*(\S+)} [dict get $info cmd] -> first] && $first eq $name} {
      set text [dict get $info cmd]
      break
    }
  }
  lappend exception_runs [list [regsub -all {[\\\s]+} $text " "] $command]
}

foreach name $exception_commands {
  trace add execution $name enter note_exception
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The SDC takes its sign-off branch (scan_en held by case analysis) and its
# port budgets from the built tree, so the parasitics are read before it.
# They are read again after it, as the sign-off does, because the timer
# keeps each net's reduced model from the SDC's first arrival query and a
# later set_load would not reach it.

set ::SIGNOFF_MODE   $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

foreach name $exception_commands {
  trace remove execution $name enter note_exception
}

read_parasitics

set result [open $::env(RESULT_FILE) w]
puts $result [list session $level $mode $corner]

# ----------------------------------------------------------------------------
# Port budget reference
# ----------------------------------------------------------------------------
# The SDC names, for every clock with port budgets, the register nearest
# the mean clock arrival, and the timer counts those budgets from that
# register's clock pin. Each such register is written with its arrival and
# the mean, over every register of the clock, which at the top includes
# the lanes' registers. The top's own sign-off sees only the top's
# registers, so the register nearest their mean is written beside it.
# Arrivals are midway between early and late, kit flops only.

# The timer gives an infinite arrival for an edge that does not reach a pin.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

proc clock_sinks {clock exclude} {
  set name [get_name $clock]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    set pin_name [get_full_name $pin]
    if {$exclude ne "" && [string match $exclude $pin_name]} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    if {$name ni [lmap other [get_property $pin clocks] { get_name $other }]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {[finite $early] && [finite $late]} {
      lappend sinks [list $pin_name [expr {($early + $late) / 2.0}]]
    }
  }
  return $sinks
}

# Register nearest the mean, mean and count; ties go to the first name
proc nearest_to_mean {sinks} {
  if {[llength $sinks] == 0} {
    return [list none none 0]
  }
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 1]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set ranked [lmap sink [lsort -index 0 $sinks] {
    list [lindex $sink 0] [expr {abs([lindex $sink 1] - $mean)}]
  }]
  return [list [lindex [lsort -real -index 1 $ranked] 0 0] $mean [llength $sinks]]
}

# A session whose SDC named no reference register did not count its
# budgets from the tree, and its port slacks mean nothing.
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
  set clock [lindex [split $key ,] 0]
  dict set references $clock [get_full_name $::clock_arrival::chosen($key)]
}
if {[dict size $references] == 0} {
  puts "ERROR the SDC named no reference register for its port budgets"
  exit 1
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [nearest_to_mean [clock_sinks $clock {}]] pin mean count
  if {[dict exists $references $name]} {
    set pin [dict get $references $name]
  }
  set line [list reference $name $pin $mean $count]
  if {$level eq "top"} {
    lappend line {*}[nearest_to_mean [clock_sinks $clock u_lane*/*]]
  }
  puts $result $line
}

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
# A group is every timed path from one launch clock to one capture clock,
# from a register or an input port to a register or an output port. One
# search a launch clock keeps the worst path to each endpoint, and the
# endpoints are counted by name. The pairs of the synchronous clocks are
# written even without paths, the others only where they have paths.

set path_limit 100000000
set synchronous {ck_core ck_div2 ck_div4 scan_clk}
set groups [dict create]
foreach clock [all_clocks] {
  set from [get_name $clock]
  foreach delay {max min} {
    foreach end [find_timing_paths -from $clock -path_delay $delay -group_path_count $path_limit \
                   -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set capture [get_property $end endpoint_clock]
      if {$capture eq "" || $capture eq "NULL"} {
        continue
      }
      set key [list $from [get_name $capture] $delay]
      set slack [get_property $end slack]
      dict set groups $key ends [get_full_name [get_property $end endpoint]] 1
      if {![dict exists $groups $key worst] || $slack < [dict get $groups $key worst]} {
        dict set groups $key worst $slack
      }
    }
  }
}

set names [lmap clock [all_clocks] { get_name $clock }]
foreach from $names {
  foreach to $names {
    set line [list group $from $to]
    set counts {}
    foreach delay {max min} {
      set key [list $from $to $delay]
      if {[dict exists $groups $key]} {
        lappend line [dict get $groups $key worst]
        lappend counts [dict size [dict get $groups $key ends]]
      } else {
        lappend line none
        lappend counts 0
      }
    }
    if {$counts ne {0 0} || ($from in $synchronous && $to in $synchronous)} {
      puts $result [concat $line $counts]
    }
  }
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# A path exception covers the endpoints of the timed paths that match its
# -from, -to and -through objects, searched on the side that it leaves
# timed (the setup side of a hold false path). A case analysis or disabled
# arc covers the register clock pins and the endpoints in the fanout of its
# objects up to the first register. A generated clock covers the registers
# that it clocks.

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[catch {get_full_name $object} name]} {
      set name $object
    }
    lappend names $name
  }
  return $names
}

# One record a source line, over every run of it
set exception_lines [dict create]
set exception_counts [dict create]
foreach run $exception_runs {
  lassign $run text command
  set name [lindex $command 0]
  set options [dict create]
  set through {}
  set flags {}
  set positional {}
  set words [lrange $command 1 end]
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -rise_from -fall_from -rise_to -fall_to -name -source -edges
                  -divide_by -multiply_by -master_clock -comment -group -edge_shift}} {
      incr index
      dict lappend options $word [lindex $words $index]
    } elseif {$word in {-through -rise_through -fall_through}} {
      incr index
      lappend through [lindex $words $index]
    } elseif {[string index $word 0] eq "-" && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend positional $word
    }
  }

  set covers {}
  foreach option {-from -to} {
    if {[dict exists $options $option]} {
      lappend covers $option [object_names [join [dict get $options $option]]]
    }
  }
  foreach objects $through {
    lappend covers -through [object_names $objects]
  }
  set ends [dict create]
  set pairs [dict create]
  set measure endpoints
  if {[dict exists $exception_lines $text]} {
    set ends  [dict get $exception_lines $text ends]
    set pairs [dict get $exception_lines $text pairs]
  }

  switch -- $name {
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
      set delay max
      if {$name eq "set_min_delay" || ($name eq "set_multicycle_path" && "-hold" in $flags)} {
        set delay min
      }
      if {$name eq "set_false_path"} {
        if {"-hold" in $flags && "-setup" ni $flags} {
          set delay max
        } elseif {"-setup" in $flags && "-hold" ni $flags} {
          set delay min
        } else {
          set delay none
        }
      }
      if {$delay eq "none"} {
        set measure uncounted
      } else {
        set search [list -path_delay $delay -group_path_count $path_limit \
                      -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach option {-from -to} {
          if {[dict exists $options $option]} {
            lappend search $option [join [dict get $options $option]]
          }
        }
        foreach objects $through {
          lappend search -through $objects
        }
        foreach end [find_timing_paths {*}$search] {
          dict set ends [get_full_name [get_property $end endpoint]] 1
          set launch [get_property $end startpoint_clock]
          set capture [get_property $end endpoint_clock]
          set launch  [expr {$launch eq "" || $launch eq "NULL" ? "none" : [get_name $launch]}]
          set capture [expr {$capture eq "" || $capture eq "NULL" ? "none" : [get_name $capture]}]
          dict set pairs "$launch $capture" 1
        }
      }
    }
    set_case_analysis - set_disable_timing {
      set objects [lindex $positional end]
      set covers [list -objects [object_names $objects]]
      set measure fanout
      foreach pin [get_fanout -from $objects -endpoints_only -flat -trace_arcs all] {
        dict set ends [get_full_name $pin] 1
      }
    }
    create_generated_clock {
      set objects [lindex $positional end]
      set clock_name [lindex [dict get $options -name] 0]
      set covers [list -objects [object_names $objects] -clock $clock_name]
      set measure registers
      foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
        dict set ends [get_full_name $pin] 1
      }
    }
    default {
      set measure uncounted
    }
  }

  set all_covers {}
  if {[dict exists $exception_lines $text]} {
    set all_covers [dict get $exception_lines $text covers]
  }
  foreach {option names} $covers {
    dict lappend all_covers $option {*}$names
  }
  dict set exception_lines $text [dict create measure $measure ends $ends pairs $pairs covers $all_covers]
  dict incr exception_counts $text
}

dict for {text record} $exception_lines {
  set register_clocks 0
  dict for {end unused} [dict get $record ends] {
    if {[dict exists $clock_pins $end]} {
      incr register_clocks
    }
  }
  set covers [dict map {option names} [dict get $record covers] { lsort -unique $names }]
  puts $result [list exception $text [dict get $exception_counts $text] [dict get $record measure] \
    [dict size [dict get $record ends]] $register_clocks [dict keys [dict get $record pairs]] $covers]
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
    if {![finite $early] || ![finite $late]} {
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
