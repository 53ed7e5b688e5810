# ============================================================================
# timing_report.tcl     Crossing, skew and insertion report of a level
# ============================================================================

# Usage: tclsh timing_report.tcl LEVEL RESULT_DIR MODE=SDC ...

lassign $argv level result_dir
set modes [dict create]
foreach pair [lrange $argv 2 end] {
  lassign [split $pair =] mode sdc
  dict set modes $mode $sdc
}
set corners {SS FF}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# Skew and insertion delay are the specification's clock targets. Skew is
# judged in both modes, insertion delay in functional mode. Times in ps.

set skew_limit 100.0
set insertion_limit [dict create ck_core 595.0 ck_div2 714.0 ck_div4 714.0]
set divided {ck_div2 ck_div4}

set misses 0
set report {}

proc miss {key figure text} {
  global misses
  incr misses
  puts "MISS  $key $figure  $text"
}

proc pass {text} {
  puts "pass  $text"
}

proc line {args} {
  global report
  append report [join $args " "] \n
}

proc slack_text {value} {
  if {$value eq "none"} {
    return "no paths"
  }
  return [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------

set results [dict create]
dict for {mode sdc} $modes {
  foreach corner $corners {
    set file $result_dir/${mode}_$corner.txt
    if {![file exists $file]} {
      miss flat_timing_${level}_${mode}_$corner none "the session left no result ($file)"
      continue
    }
    set handle [open $file]
    foreach record [split [read $handle] \n] {
      if {$record ne ""} {
        dict lappend results "$mode $corner" $record
      }
    }
    close $handle
  }
}

proc records {mode corner kind} {
  global results
  set found {}
  if {[dict exists $results "$mode $corner"]} {
    foreach record [dict get $results "$mode $corner"] {
      if {[lindex $record 0] eq $kind} {
        lappend found [lrange $record 1 end]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

line "Flat timing of $level, slack and total negative slack in ps"
line [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup setup_tns hold hold_tns]
dict for {mode sdc} $modes {
  foreach corner $corners {
    set setup [lindex [records $mode $corner setup] 0]
    set hold  [lindex [records $mode $corner hold] 0]
    if {$setup eq "" || $hold eq ""} {
      line [format "%-6s %-6s %10s" $mode $corner "not run"]
      continue
    }
    lassign $setup setup_slack setup_tns
    lassign $hold hold_slack hold_tns
    line [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner \
      $setup_slack $setup_tns $hold_slack $hold_tns]
    foreach {check slack} [list setup $setup_slack hold $hold_slack] {
      set key flat_${check}_${level}_${mode}_$corner
      if {$slack < 0.0} {
        miss $key [format %.1f $slack] "ps flat $check slack, $mode at $corner"
      } else {
        pass [format "flat %s %s %s at %s: %.1f ps" $check $level $mode $corner $slack]
      }
    }
  }
}
line

# Paths through the lane pins
if {$level eq "top"} {
  line "Worst paths through the lane pins, ps"
  dict for {mode sdc} $modes {
    foreach corner $corners {
      foreach record [records $mode $corner boundary] {
        set rest $record
        foreach check {setup hold} {
          set rest [lassign $rest slack]
          if {$slack eq "none"} {
            line [format "%-6s %-6s %-6s no paths" $mode $corner $check]
            continue
          }
          set rest [lassign $rest from to]
          line [format "%-6s %-6s %-6s %9.1f  %s -> %s" $mode $corner $check $slack $from $to]
          if {$slack < 0.0} {
            miss boundary_${check}_${mode}_$corner [format %.1f $slack] "ps $check slack through the lane pins, $from to $to"
          }
        }
      }
    }
  }
  line
}

# Port budget reference
# The port budgets count from the register that the SDC named, nearest the
# mean clock arrival over all of a clock's registers. At the top the
# register nearest the mean over the top's own registers, which the top's
# own sign-off takes, is shown beside it.
line "Mean clock arrival at the registers, ps, and the SDC's reference register"
dict for {mode sdc} $modes {
  foreach corner $corners {
    foreach record [records $mode $corner reference] {
      lassign $record clock pin mean count own_pin own_mean own_count
      if {$count == 0} {
        continue
      }
      line [format "%-6s %-6s %-9s all %6d %7.1f  %s" $mode $corner $clock $count $mean $pin]
      if {$own_pin ne "" && $own_count > 0} {
        line [format "%-6s %-6s %-9s own %6d %7.1f  %s" $mode $corner $clock $own_count $own_mean $own_pin]
      }
    }
  }
}
line

# ----------------------------------------------------------------------------
# Crossing groups
# ----------------------------------------------------------------------------

line "Path groups, worst slack in ps"
line [format "%-6s %-9s %-9s %9s %9s %9s %9s" mode launch capture setup_SS setup_FF hold_SS hold_FF]
dict for {mode sdc} $modes {
  set groups [dict create]
  foreach corner $corners {
    foreach group [records $mode $corner group] {
      lassign $group from to setup hold
      dict set groups "$from $to" $corner [list $setup $hold]
    }
  }
  dict for {pair by_corner} $groups {
    lassign $pair from to
    set cells {}
    foreach index {0 1} {
      foreach corner $corners {
        set value none
        if {[dict exists $by_corner $corner]} {
          set value [lindex [dict get $by_corner $corner] $index]
        }
        lappend cells [slack_text $value]
        if {$value ne "none" && $value < 0.0} {
          set check [lindex {setup hold} $index]
          miss group_${check}_${level}_${mode}_${corner}_${from}_$to [format %.1f $value] \
            "ps $check slack from $from to $to"
        }
      }
    }
    line [format "%-6s %-9s %-9s %9s %9s %9s %9s" $mode $from $to {*}$cells]
  }
}
line "In shift mode every register runs on scan_clk, so the three domains form one group."
line

# ----------------------------------------------------------------------------
# Exceptions and their reasons
# ----------------------------------------------------------------------------
# The reason is the comment block above the command, past any code lines
# that set up its arguments, up to the section title.

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
  set_clock_groups set_case_analysis set_disable_timing create_generated_clock}

proc reason_above {lines index} {
  set found {}
  for {set row [expr {$index - 1}]} {$row >= 0} {incr row -1} {
    set text [string trim [lindex $lines $row]]
    if {$text eq ""} {
      break
    }
    if {[string index $text 0] eq "#"} {
      while {$row >= 0 && [string index [string trim [lindex $lines $row]] 0] eq "#"} {
        set found [linsert $found 0 [string trim [lindex $lines $row]]]
        incr row -1
      }
      break
    }
  }
  set last_rule -1
  for {set row 0} {$row < [llength $found]} {incr row} {
    if {[regexp {^#\s*[-=]{10,}} [lindex $found $row]]} {
      set last_rule $row
    }
  }
  set words {}
  foreach text [lrange $found [expr {$last_rule + 1}] end] {
    lappend words [string trim [string range $text 1 end]]
  }
  return [join $words " "]
}

line "Timing exceptions and their written reasons"
dict for {mode sdc} $modes {
  if {![file exists $sdc]} {
    miss exceptions_${level}_$mode none "constraints file $sdc is missing"
    continue
  }
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle
  set count 0
  for {set row 0} {$row < [llength $lines]} {incr row} {
    set text [string trim [lindex $lines $row]]
    set command [lindex [split $text] 0]
    if {$command ni $exception_commands} {
      continue
    }
    set start $row
    while {[string index $text end] eq "\\" && $row + 1 < [llength $lines]} {
      incr row
      set text "[string range $text 0 end-1] [string trim [lindex $lines $row]]"
    }
    if {$command eq "create_generated_clock" && [regexp {\]\s*$} $text] && [string match {*get_ports*} [lindex [split $text \[] end]]} {
      continue
    }
    incr count
    set reason [reason_above $lines $start]
    line [format "  %s line %d (%s): %s" [file tail $sdc] [expr {$start + 1}] $mode \
      [regsub -all {\s+} $text " "]]
    if {$reason eq ""} {
      line "    reason: none written"
      miss exception_reason_${level}_${mode}_line[expr {$start + 1}] none \
        "no written reason above '$command' in $sdc"
    } else {
      line "    reason: $reason"
    }
  }
  pass "exceptions $level $mode: $count listed"
}
line

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------
# Skew is the spread of the flops' clock arrival over a whole domain, lanes
# included, and over the union of ck_core and each divided clock for the
# crossings. It bounds the skew of every path between them.

line "Clock arrival at the flops in functional mode, ps (mid: between early and late)"
line [format "%-6s %-9s %-8s %7s %9s %9s %9s %7s" corner clock region flops mid_min mid_max late_max spread]
foreach corner $corners {
  set domains [dict create]
  foreach record [records func $corner arrival] {
    lassign $record clock region count low high late low_pin high_pin late_pin
    line [format "%-6s %-9s %-8s %7d %9.1f %9.1f %9.1f %7.1f" $corner $clock $region $count \
      $low $high $late [expr {$high - $low}]]
    if {![dict exists $domains $clock]} {
      dict set domains $clock [list $low $high $late $low_pin $high_pin $late_pin]
      continue
    }
    lassign [dict get $domains $clock] old_low old_high old_late old_low_pin old_high_pin old_late_pin
    if {$low < $old_low} {
      set old_low $low
      set old_low_pin $low_pin
    }
    if {$high > $old_high} {
      set old_high $high
      set old_high_pin $high_pin
    }
    if {$late > $old_late} {
      set old_late $late
      set old_late_pin $late_pin
    }
    dict set domains $clock [list $old_low $old_high $old_late $old_low_pin $old_high_pin $old_late_pin]
  }
  if {[dict size $domains] == 0} {
    miss clock_arrival_${level}_$corner none "no clock arrival was measured at $corner"
    continue
  }

  dict for {clock figures} $domains {
    lassign $figures low high late low_pin high_pin late_pin
    set spread [expr {$high - $low}]
    set key skew_${level}_${corner}_$clock
    if {$spread > $skew_limit} {
      miss $key [format %.1f $spread] "ps skew within $clock ($low_pin to $high_pin), limit $skew_limit"
    } else {
      pass [format "skew %s %s at %s: %.1f ps" $level $clock $corner $spread]
    }
    if {[dict exists $insertion_limit $clock]} {
      set limit [dict get $insertion_limit $clock]
      set key insertion_${level}_${corner}_$clock
      if {$late > $limit} {
        miss $key [format %.1f $late] "ps insertion delay of $clock at $late_pin, limit $limit"
      } else {
        pass [format "insertion %s %s at %s: %.1f ps" $level $clock $corner $late]
      }
    }
  }

  foreach clock $divided {
    if {![dict exists $domains ck_core] || ![dict exists $domains $clock]} {
      continue
    }
    lassign [dict get $domains ck_core] core_low core_high
    lassign [dict get $domains $clock] low high
    set spread [expr {max($core_high, $high) - min($core_low, $low)}]
    line [format "%-6s %-9s %-8s %7s %9.1f %9.1f %9s %7.1f" $corner ck_core+$clock all "" \
      [expr {min($core_low, $low)}] [expr {max($core_high, $high)}] "" $spread]
    set key skew_${level}_${corner}_ck_core_$clock
    if {$spread > $skew_limit} {
      miss $key [format %.1f $spread] "ps skew between ck_core and $clock, limit $skew_limit"
    } else {
      pass [format "skew %s ck_core to %s at %s: %.1f ps" $level $clock $corner $spread]
    }
  }
}
line

# Shift mode
# scan_clk reaches the registers over both the ck_core and the ck_tx trees,
# and the skew limit holds within it too.
if {[dict exists $modes shift]} {
  line "Clock arrival at the flops in shift mode, ps (mid: between early and late)"
  line [format "%-6s %-9s %-8s %7s %9s %9s %7s" corner clock region flops mid_min mid_max spread]
  foreach corner $corners {
    set low ""
    set high ""
    foreach record [records shift $corner arrival] {
      lassign $record clock region count region_low region_high late region_low_pin region_high_pin
      if {$clock ne "scan_clk"} {
        continue
      }
      line [format "%-6s %-9s %-8s %7d %9.1f %9.1f %7.1f" $corner $clock $region $count \
        $region_low $region_high [expr {$region_high - $region_low}]]
      if {$low eq "" || $region_low < $low} {
        set low $region_low
        set low_pin $region_low_pin
      }
      if {$high eq "" || $region_high > $high} {
        set high $region_high
        set high_pin $region_high_pin
      }
    }
    if {$low eq ""} {
      miss clock_arrival_${level}_shift_$corner none "no scan_clk arrival was measured at $corner"
      continue
    }
    set spread [expr {$high - $low}]
    set key skew_${level}_shift_${corner}_scan_clk
    if {$spread > $skew_limit} {
      miss $key [format %.1f $spread] "ps skew within scan_clk ($low_pin to $high_pin), limit $skew_limit"
    } else {
      pass [format "skew %s scan_clk at %s: %.1f ps" $level $corner $spread]
    }
  }
  line
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set handle [open $result_dir/crossing_report.txt w]
puts -nonewline $handle $report
close $handle
puts "report $result_dir/crossing_report.txt"
if {$misses > 0} {
  puts "timing_report $level: $misses misses"
  exit 1
}
puts "timing_report $level: all checks pass"
exit 0
