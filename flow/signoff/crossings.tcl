# ============================================================================
# crossings.tcl         Crossing report document from the flat sessions
# ============================================================================

# Usage: tclsh crossings.tcl RUN TOP_DIR LANE_DIR OUTPUT LEVEL.MODE=SDC ...

if {[llength $argv] < 5} {
  puts "usage: crossings.tcl RUN TOP_DIR LANE_DIR OUTPUT LEVEL.MODE=SDC ..."
  exit 1
}
lassign $argv run top_dir lane_dir output
set constraints {}
foreach pair [lrange $argv 4 end] {
  lassign [split $pair =] key sdc
  lappend constraints {*}[split $key .] $sdc
}
set modes   {func shift}
set corners {SS FF}
set core_clocks {ck_core ck_div2 ck_div4}
set level_dirs [dict create top $top_dir lane $lane_dir]

proc fail {text} {
  puts "crossings: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Session results
# ----------------------------------------------------------------------------
# Every line must parse and every section must be there, or no document is
# written.

set fields [dict create session 4 setup 3 hold 3 group 7 exception 8 arrival 10]
set needed [dict create top {session setup hold group reference exception arrival} \
                        lane {session setup hold group reference exception}]

proc number {value} {
  expr {$value eq "none" || [string is double -strict $value]}
}

set results [dict create]
foreach level {top lane} {
  foreach mode $modes {
    foreach corner $corners {
      set file [dict get $level_dirs $level]/${mode}_$corner.txt
      if {![file exists $file]} {
        fail "no result file $file"
      }
      set handle [open $file]
      set lines [split [read $handle] \n]
      close $handle
      set found {}
      set row 0
      foreach line $lines {
        incr row
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
          continue
        }
        if {[catch {llength $line} count]} {
          fail "$file line $row doesn't parse"
        }
        set kind [lindex $line 0]
        if {$kind eq "reference"} {
          set good [expr {$count in {5 8}}]
        } elseif {$kind eq "boundary"} {
          set good [expr {$count >= 3}]
        } elseif {[dict exists $fields $kind]} {
          set good [expr {$count == [dict get $fields $kind]}]
        } else {
          set good 0
        }
        if {$good && $kind in {setup hold}} {
          set good [expr {[number [lindex $line 1]] && [number [lindex $line 2]]}]
        }
        if {$good && $kind eq "group"} {
          lassign $line - from to setup hold setup_count hold_count
          set good [expr {[number $setup] && [number $hold] &&
                          [string is integer -strict $setup_count] && [string is integer -strict $hold_count]}]
        }
        if {$good && $kind eq "exception"} {
          set good [expr {[string is integer -strict [lindex $line 2]] &&
                          [string is integer -strict [lindex $line 4]] &&
                          [lindex $line 3] in {endpoints fanout registers uncounted}}]
        }
        if {!$good} {
          fail "$file line $row doesn't parse: [string range $line 0 80]"
        }
        if {$kind eq "session" && [lrange $line 1 end] ne [list $level $mode $corner]} {
          fail "$file holds the session [lrange $line 1 end], not $level $mode $corner"
        }
        dict lappend found $kind [lrange $line 1 end]
      }
      foreach kind [dict get $needed $level] {
        if {![dict exists $found $kind]} {
          fail "$file has no $kind section"
        }
      }
      dict set results "$level $mode $corner" $found
    }
  }
}

proc records {level mode corner kind} {
  global results
  set found [dict get $results "$level $mode $corner"]
  if {[dict exists $found $kind]} {
    return [dict get $found $kind]
  }
  return {}
}

proc clocks_of {mode} {
  lmap record [records top $mode SS reference] { lindex $record 0 }
}

proc slack_text {value} {
  if {$value eq "none"} {
    return "no path"
  }
  return [format %.1f $value]
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

set document {}
proc put {args} {
  global document
  append document [join $args " "] \n
}

# Simple table from a header row and data rows, the last column left open
proc table {header rows} {
  set widths {}
  foreach column [lindex [list $header {*}$rows] 0] {
    lappend widths 0
  }
  foreach row [list $header {*}$rows] {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  put $rule
  put [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] "  "]]
  put $rule
  foreach row $rows {
    put [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
  }
  put $rule
  put
}

put ".. ============================================================================"
put ".. crossings.rst       Clock crossings of the flat top, generated"
put ".. ============================================================================"
put ".. Generated by flow/signoff/crossings.tcl (make crossings RUN=$run)."
put ".. Edits are lost when it is generated again."
put
put "==============================="
put "Carrara-ADCBE Clock Crossings"
put "==============================="
put
put "1. Timing Run"
put "============="
put
put "The figures are from run $run. The top is timed flat, with all eight lanes"
put "linked from the lane's routed netlist and parasitics, so the lanes' registers"
put "are part of every group. Each mode (func, shift) is timed at SS (0.63 V,"
put "100 C) and FF with 5% OCV, in one timing session for each mode and corner,"
put "from the constraints of the top and its sign-off branch. The SRAM macros have"
put "typical timing views only, so slacks of paths through a macro are estimates."
put

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

proc group_table {mode pairs} {
  set rows {}
  foreach pair $pairs {
    lassign $pair from to
    set by_corner [dict create]
    foreach corner {SS FF} {
      foreach record [records top $mode $corner group] {
        if {[lrange $record 0 1] eq $pair} {
          dict set by_corner $corner [lrange $record 2 end]
        }
      }
    }
    set cells [list $from $to]
    foreach index {2 3} {
      set counts [lsort -unique [lmap corner {SS FF} {
        expr {[dict exists $by_corner $corner] ? [lindex [dict get $by_corner $corner] $index] : 0}
      }]]
      if {$counts eq "0"} {
        lappend cells "no path"
      } else {
        lappend cells [join $counts /]
      }
    }
    foreach index {0 1} {
      foreach corner {SS FF} {
        set value none
        if {[dict exists $by_corner $corner]} {
          set value [lindex [dict get $by_corner $corner] $index]
        }
        lappend cells [slack_text $value]
      }
    }
    lappend rows $cells
  }
  table {Launch Capture "Setup ends" "Hold ends" "Setup SS" "Setup FF" "Hold SS" "Hold FF"} $rows
}

proc extra_pairs {mode} {
  global core_clocks
  set pairs {}
  foreach corner {SS FF} {
    foreach record [records top $mode $corner group] {
      lassign $record from to
      if {$from in $core_clocks && $to in $core_clocks} {
        continue
      }
      if {[list $from $to] ni $pairs} {
        lappend pairs [list $from $to]
      }
    }
  }
  return [lsort -dictionary -index 0 $pairs]
}

set core_pairs {}
foreach from $core_clocks {
  foreach to $core_clocks {
    lappend core_pairs [list $from $to]
  }
}

put "2. Path Groups"
put "=============="
put
put "A group holds every timed path launched by one clock and captured by"
put "another, from a register or an input port to a register or an output port."
put "Its endpoints are counted in the flat session by one path search for each"
put "launch clock that keeps the worst path to every endpoint, with the endpoints"
put "counted by name for each capture clock. Where the two corners differ, both"
put "counts are given (SS/FF). Slacks are in ps."
put

put "2.1 Functional Mode"
put "-------------------"
put
put "The groups of ck_core, ck_div2 and ck_div4 are listed below."
put
group_table func $core_pairs
set extra [extra_pairs func]
if {[llength $extra] > 0} {
  put "The other clocks with paths in this mode are listed below. The paths from a"
  put "ck_smp clock into ck_core and ck_div2 are bounded by a maximum delay and"
  put "have no hold check (section 3)."
  put
  group_table func $extra
}
set func_clocks [clocks_of func]
set idle {}
foreach clock $func_clocks {
  set used 0
  foreach record [records top func SS group] {
    if {$clock in [lrange $record 0 1]} {
      set used 1
    }
  }
  if {!$used} {
    lappend idle $clock
  }
}
if {[llength $idle] == 1} {
  put "The clock [lindex $idle 0] has no timed path in this mode, because no port"
  put "budget or register is timed against it."
  put
} elseif {[llength $idle] > 1} {
  put "The clocks [join $idle {, }] have no timed path in this mode, because no"
  put "port budget or register is timed against them."
  put
}

put "2.2 Shift Mode"
put "--------------"
put
set shift_clocks [clocks_of shift]
set missing {}
foreach clock $core_clocks {
  if {$clock ni $shift_clocks} {
    lappend missing $clock
  }
}
if {[llength $missing] > 0} {
  put "The shift constraints define [join $shift_clocks {, }] only. Every register runs"
  put "on scan_clk through the clock muxes and the open divider gates, so"
  set named [lindex $missing end]
  if {[llength $missing] > 1} {
    set named "[join [lrange $missing 0 end-1] {, }] and $named"
  }
  put "$named do not exist in this mode and their groups have no path."
  put
}
group_table shift $core_pairs
set extra [extra_pairs shift]
if {[llength $extra] > 0} {
  put "The groups of the clocks that exist in this mode are listed below."
  put
  group_table shift $extra
}

# Misses
set misses {}
foreach mode $modes {
  foreach corner $corners {
    foreach record [records top $mode $corner group] {
      lassign $record from to setup hold
      foreach check {setup hold} value [list $setup $hold] {
        if {$value ne "none" && $value < 0.0} {
          lappend misses [list $mode $corner $check $from $to [format %.1f $value]]
        }
      }
    }
  }
}
if {[llength $misses] == 0} {
  put "Every group meets setup and hold in both modes at both corners."
  put
} else {
  put "The groups below miss their check in this run."
  put
  table {Mode Corner Check Launch Capture "Slack, ps"} $misses
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------
# The reason is the comment block right above the command, past any code
# lines that set up its arguments, up to the section title.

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
  set words {}
  foreach text $found {
    if {[regexp {^#\s*[-=]{10,}} $text]} {
      set words {}
      continue
    }
    lappend words [string trim [string range $text 1 end]]
  }
  return [join $words " "]
}

# Bus bits of one name are shown as a range
proc compress {names} {
  set buses [dict create]
  set order {}
  foreach name $names {
    set base $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> base bit
    if {![dict exists $buses $base]} {
      lappend order $base
    }
    dict lappend buses $base $bit
  }
  set parts {}
  foreach base $order {
    set bits [lsort -integer -unique [lsearch -all -inline -not [dict get $buses $base] {}]]
    if {[llength $bits] == 0} {
      lappend parts $base
    } elseif {[llength $bits] == 1} {
      lappend parts "$base\[[lindex $bits 0]\]"
    } else {
      lappend parts "$base\[[lindex $bits end]:[lindex $bits 0]\]"
    }
  }
  if {[llength $parts] > 12 || ([llength $parts] > 2 && [string match */* [lindex $parts 0]])} {
    return "[llength $names] pins"
  }
  return [join $parts ", "]
}

proc covers_text {covers} {
  set parts {}
  dict for {option names} $covers {
    switch -- $option {
      -from    { lappend parts "from [compress $names]" }
      -to      { lappend parts "to [compress $names]" }
      -through { lappend parts "through [compress $names]" }
      -objects { lappend parts [compress $names] }
      -clock   { set parts [linsert $parts 0 "clock [join $names {, }] at"] }
    }
  }
  return [join $parts " "]
}

proc count_text {measure ends register_clocks} {
  switch -- $measure {
    endpoints { return "$ends endpoints" }
    registers { return "$register_clocks clock pins of registers and macros" }
    fanout {
      if {$register_clocks == 0} {
        return "$ends pins reached"
      }
      return "$ends pins reached, $register_clocks of them register clock pins"
    }
  }
  return "not counted"
}

put "3. Timing Exceptions"
put "===================="
put
put "Every exception in the constraints of both levels is listed below with its"
put "written reason, the comment above it. Each is counted in the flat session"
put "of its level and mode (the top's in the flat top, the lane's in the lane"
put "alone). A path exception covers the endpoints of the timed paths that"
put "match its -from, -to and -through objects, searched on the side that it"
put "leaves timed, so a hold false path is counted on its setup side. A case"
put "analysis covers the pins in the fanout of its port up to the first register."
put "A generated clock covers the clock pins of the registers and macros that"
put "it clocks. Generated clocks on ports are not exceptions and are left out."
put

set inside {}
set uncounted {}
set unreasoned {}
set section 0
foreach {level mode sdc} $constraints {
  if {![file exists $sdc]} {
    fail "no constraints file $sdc"
  }
  set handle [open $sdc]
  set lines [split [read $handle] \n]
  close $handle

  set by_text [dict create]
  foreach corner $corners {
    foreach record [records $level $mode $corner exception] {
      dict set by_text [lindex $record 0] $corner [lrange $record 1 end]
    }
  }

  set rows {}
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
    set text [regsub -all {\s+} $text " "]
    if {$command eq "create_generated_clock" && [regexp {get_ports[^\]]*\]\s*$} $text]} {
      continue
    }
    set reason [reason_above $lines $start]
    if {$reason eq ""} {
      lappend unreasoned "[file tail $sdc] line [expr {$start + 1}]"
      set reason "none written"
    }
    if {![dict exists $by_text $text]} {
      set covered "not run in the sign-off branch of this mode"
      set covers_cell "-"
    } else {
      set counts {}
      foreach corner $corners {
        if {![dict exists $by_text $text $corner]} {
          fail "[file tail $sdc] line [expr {$start + 1}] was run at one corner only"
        }
        lassign [dict get $by_text $text $corner] runs measure ends register_clocks pairs covers
        lappend counts [count_text $measure $ends $register_clocks]
        if {$measure eq "uncounted"} {
          lappend uncounted "[file tail $sdc] line [expr {$start + 1}]"
        }
        foreach pair $pairs {
          lassign $pair launch capture
          if {$launch ne "none" && $launch eq $capture && $command in {set_false_path set_multicycle_path}} {
            lappend inside [list "[file tail $sdc] line [expr {$start + 1}]" $reason]
          }
        }
      }
      set counts [lsort -unique $counts]
      set covered [join $counts " (SS), "]
      if {[llength $counts] > 1} {
        append covered " (FF)"
      }
      if {$runs > 1} {
        append covered ", over $runs runs of the line"
      }
      set covers_cell [covers_text $covers]
    }
    lappend rows [list "[expr {$start + 1}]" $text $covers_cell $covered $reason]
  }

  incr section
  put "3.$section [string totitle $level], [expr {$mode eq {func} ? {functional} : {shift}}] mode"
  put [string repeat - [string length "3.$section [string totitle $level], [expr {$mode eq {func} ? {functional} : {shift}}] mode"]]
  put
  put "The exceptions of the $level's $mode constraints ([file tail $sdc]) are listed below."
  put
  put ".. list-table::"
  put "   :header-rows: 1"
  put "   :widths: 6 30 22 16 26"
  put
  put "   * - Line"
  put "     - Command"
  put "     - Covers"
  put "     - Count"
  put "     - Reason"
  foreach cells $rows {
    lassign $cells line text covers_cell covered reason
    put "   * - $line"
    put "     - ``$text``"
    put "     - $covers_cell"
    put "     - $covered"
    put "     - $reason"
  }
  put
}

if {[llength $uncounted] > 0} {
  fail "exceptions that the session could not count: [join [lsort -unique $uncounted] {, }]"
}
if {[llength $unreasoned] > 0} {
  fail "exceptions without a written reason: [join $unreasoned {, }]"
}

put "3.[incr section] Exceptions inside one clock"
put [string repeat - [string length "3.$section Exceptions inside one clock"]]
put
if {[llength $inside] == 0} {
  put "No false path or multicycle path covers a path launched and captured by the"
  put "same clock. Every path exception starts at an asynchronous port or in a"
  put "ck_smp domain, or ends at a port without a clock, so none needs a proof or a"
  put "testbench assertion."
  put
} else {
  put "The exceptions below cover paths launched and captured by one clock. No"
  put "proof or testbench assertion names them, so each is missing one."
  put
  set rows [lmap entry [lsort -unique $inside] { list [lindex $entry 0] missing }]
  table {"SDC line" Proof} $rows
  puts "crossings: exceptions inside one clock without a proof: [join [lmap row $rows { lindex $row 0 }] {, }]"
}

set handle [open $output w]
puts -nonewline $handle $document
close $handle
puts "crossings: wrote $output for run $run"
exit 0
