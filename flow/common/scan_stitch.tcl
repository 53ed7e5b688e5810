# ============================================================================
# scan_stitch.tcl       Stitch scan chains by placed location
# ============================================================================

# A chain is stitched for every scan_out port that the RTL ties low. The
# scan flops of each clock domain are cut into columns, one a chain, and
# each column is walked south on its west half and back north on its east
# half, so both chain ends stay near the north edge where the scan ports are.

set block [ord::get_db_block]

# Driver of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A port is tied when its driver, seen through buffers that layout may
# have added, is a tie-low cell or nothing at all
proc tied_low {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

# Remove the tie cell and buffers left driving nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {[llength [$net getITerms]] != [expr {$driver ne "NULL"}]} {
      return
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set input_net NULL
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    set net $input_net
  }
}

# Chains to stitch
set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index] && [tied_low [$bterm getNet]]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]
set chain_count [llength $chains]
if {$chain_count == 0} {
  utl::error FLW 911 "no tied scan_out port left to stitch"
}

# Scan flops by clock
# A chain holds flops of one functional clock, or of the synchronous
# ck_core family, so that no shift path crosses between asynchronous
# clocks. SCAN_CHAIN_CLOCKS names the clocks that get chains of their own.
set chain_clocks {ck_smp* ck_tx}
if {[info exists ::env(SCAN_CHAIN_CLOCKS)]} {
  set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain core
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {$pin ne "NULL" && $pin ne ""} {
    foreach clock [get_property $pin clocks] {
      set clock_name [get_name $clock]
      foreach pattern $chain_clocks {
        if {[string match $pattern $clock_name]} {
          set domain $clock_name
        }
      }
    }
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}

# Chains per domain, in proportion to its flops and at least one each
set flop_total 0
dict for {domain flops} $domains {
  incr flop_total [llength $flops]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 913 "[dict size $domains] clock domains for $chain_count chains"
}
set shares [dict create]
dict for {domain flops} $domains {
  dict set shares $domain [expr {max(1, int($chain_count * [llength $flops] / $flop_total))}]
}
proc share_sum {shares} {
  set sum 0
  dict for {domain share} $shares {
    incr sum $share
  }
  return $sum
}
while {[share_sum $shares] < $chain_count} {
  set longest ""
  set longest_length 0
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $domain]}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}
while {[share_sum $shares] > $chain_count} {
  set shortest ""
  set shortest_length 1e30
  dict for {domain flops} $domains {
    set share [dict get $shares $domain]
    set length [expr {double([llength $flops]) / ($share > 1 ? $share - 1 : 0.5)}]
    if {$share > 1 && $length < $shortest_length} {
      set shortest $domain
      set shortest_length $length
    }
  }
  dict incr shares $shortest -1
}

# Columns: each domain's flops sorted by x and cut into its chains
set columns {}
dict for {domain flops} $domains {
  set flops [lsort -integer -index 1 $flops]
  set share [dict get $shares $domain]
  set count [llength $flops]
  for {set part 0} {$part < $share} {incr part} {
    lappend columns [list $domain [lrange $flops [expr {$part * $count / $share}] \
      [expr {($part + 1) * $count / $share - 1}]]]
  }
}

# Nets
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %6s  %-40s %s" chain domain flops first last]

foreach index $chains column_entry $columns {
  lassign $column_entry domain column

  # Walk south then north
  set half [expr {[llength $column] / 2}]
  set south [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set north [lsort -integer -increasing -index 2 [lrange $column $half end]]
  set order {}
  foreach entry [concat $south $north] {
    lappend order [lindex $entry 0]
  }

  # Falling-edge flops lead the chain, so no lockup latch is needed
  set falling {}
  set rising {}
  foreach inst $order {
    if {[string match SDFL* [[$inst getMaster] getName]]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set order [concat $falling $rising]

  # No chain ends on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  if {[string match *stage1_q* [[lindex $order $last] getName]]} {
    for {set earlier [expr {$last - 1}]} {$earlier >= 0} {incr earlier -1} {
      if {![string match *stage1_q* [[lindex $order $earlier] getName]]} {
        set held [lindex $order $last]
        lset order $last [lindex $order $earlier]
        lset order $earlier $held
        break
      }
    }
  }

  # Scan in
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }

  # Links
  set previous_net $in_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block [$inst findITerm QN] "[$inst getName]_scan_q"]
  }

  # Scan out, off its tie cell
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $tie_net
  $scan_out connect $previous_net

  puts $report [format "%-6s %-8s %6d  %-40s %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
utl::info FLW 912 "scan stitch: $chain_count chains, $flop_total flops"
