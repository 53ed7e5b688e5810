# ============================================================================
# band_demand.tcl       Horizontal net demand of the top's band by unit
# ============================================================================
# Reads a placed or routed top database (ODB_FILE) and counts, at vertical
# cuts through the band above the lanes, the signal nets whose pins lie on
# both sides of the cut and at least one of them in the band. Each net is
# charged to a unit: that of its driver when the driver has a name from
# the RTL, else that of the nearest named cell that it drives. A net with
# no named cell on either side is charged to "unnamed". The report goes
# to OUT_FILE; the script stops on a database without lanes or with a net
# whose driver is missing.

if {![info exists ::env(ODB_FILE)] || ![info exists ::env(OUT_FILE)]} {
  puts stderr "band_demand: set ODB_FILE and OUT_FILE"
  exit 1
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]

# Lanes and band
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "adcbe_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  puts stderr "band_demand: [llength $lanes] lanes in $::env(ODB_FILE), not 8"
  exit 1
}
set band_bottom 0
set lane_boxes {}
foreach inst $lanes {
  set box [$inst getBBox]
  set band_bottom [expr {max($band_bottom, [$box yMax])}]
  lappend lane_boxes [list [$inst getName] [$box xMin] [$box xMax]]
}
set lane_boxes [lsort -integer -index 1 $lane_boxes]

# Cuts: each lane's centre and each channel's middle
set cuts {}
set previous {}
foreach lane $lane_boxes {
  lassign $lane name left right
  if {$previous ne ""} {
    lappend cuts [list "channel [lindex $previous 0]/$name" [expr {([lindex $previous 2] + $left) / 2}]]
  }
  lappend cuts [list "centre $name" [expr {($left + $right) / 2}]]
  set previous $lane
}

# Unit of a named cell: its name less the last part, at most three levels
proc unit_of_name {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  return [join [lrange $parts 0 [expr {min(2, [llength $parts] - 2)}]] .]
}

proc is_named {inst} {
  set name [$inst getName]
  if {[regexp {^_\d+_$} $name]} { return 0 }
  if {[[$inst getMaster] isBlock]} { return 1 }
  return [expr {[unit_of_name $name] ne ""}]
}

# Nearest named cell downstream of an unnamed one, breadth first
array set owner {}
proc owner_forward {inst} {
  global owner
  set key [$inst getId]
  if {[info exists owner($key)]} {
    return $owner($key)
  }
  set seen [dict create $key 1]
  set front [list $inst]
  set found "unnamed"
  for {set depth 0} {$depth < 12 && [llength $front] > 0 && $found eq "unnamed"} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
          if {[$load getIoType] ne "INPUT"} { continue }
          set other [$load getInst]
          set id [$other getId]
          if {[dict exists $seen $id]} { continue }
          dict set seen $id 1
          if {[is_named $other]} {
            if {[[$other getMaster] isBlock]} {
              set found "block:[[$other getMaster] getName]"
            } else {
              set found [unit_of_name [$other getName]]
            }
            break
          }
          lappend next $other
        }
        if {$found ne "unnamed"} { break }
      }
      if {$found ne "unnamed"} { break }
    }
    set front $next
  }
  set owner($key) $found
  return $found
}

# Nearest named cell upstream of an unnamed one, breadth first
array set source {}
proc owner_backward {inst} {
  global source
  set key [$inst getId]
  if {[info exists source($key)]} {
    return $source($key)
  }
  set seen [dict create $key 1]
  set front [list $inst]
  set found "unnamed"
  for {set depth 0} {$depth < 12 && [llength $front] > 0 && $found eq "unnamed"} {incr depth} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {[$iterm getIoType] ne "INPUT"} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        foreach driver [$net getITerms] {
          if {[$driver getIoType] ne "OUTPUT"} { continue }
          set other [$driver getInst]
          set id [$other getId]
          if {[dict exists $seen $id]} { continue }
          dict set seen $id 1
          if {[is_named $other]} {
            if {[[$other getMaster] isBlock]} {
              set found "block:[[$other getMaster] getName]|[$other getName]"
            } else {
              set found "[unit_of_name [$other getName]]|[regsub -all {\\?\[\d+\\?\]} [regsub {\$.*$} [$other getName] {}] {[]}]"
            }
            break
          }
          lappend next $other
        }
        if {$found eq "unnamed" && [llength [$net getBTerms]] > 0} {
          set found "port"
        }
        if {$found ne "unnamed"} { break }
      }
      if {$found ne "unnamed"} { break }
    }
    set front $next
  }
  set source($key) $found
  return $found
}

set owner_mode [expr {[info exists ::env(OWNER)] ? $::env(OWNER) : "forward"}]
if {$owner_mode ni {forward backward}} {
  puts stderr "band_demand: OWNER is forward or backward, not $owner_mode"
  exit 1
}

proc net_unit {net} {
  global driver_base
  set driver_base ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set driver_base "[$inst getName]/[regsub {\\?\[\d+\\?\]$} [[$iterm getMTerm] getName] {}]"
        return "block:[[$inst getMaster] getName]"
      }
      if {[is_named $inst]} {
        set driver_base [regsub -all {\\?\[\d+\\?\]} [regsub {\$.*$} [$inst getName] {}] {[]}]
        return [unit_of_name [$inst getName]]
      }
      set driver_base "(gate)"
      if {$::owner_mode eq "backward"} {
        lassign [split [owner_backward $inst] |] found base
        set driver_base "(gate after $base)"
        return $found
      }
      return [owner_forward $inst]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port"
  }
  return ""
}

# Count
array set crossing {}
array set length {}
array set detail {}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { continue }
  set ymax [tcl::mathfunc::max {*}$ys]
  if {$ymax < $band_bottom} { continue }
  set unit_name [net_unit $net]
  if {$unit_name eq ""} {
    puts stderr "band_demand: net [$net getName] has no driver"
    exit 1
  }
  set xmin [tcl::mathfunc::min {*}$xs]
  set xmax [tcl::mathfunc::max {*}$xs]
  incr nets
  set length($unit_name) [expr {[info exists length($unit_name)] ? $length($unit_name) + ($xmax - $xmin) : ($xmax - $xmin)}]
  foreach cut $cuts {
    lassign $cut label x
    if {$xmin < $x && $xmax > $x} {
      set key "$label,$unit_name"
      set crossing($key) [expr {[info exists crossing($key)] ? $crossing($key) + 1 : 1}]
      set key "$label,$unit_name,$driver_base"
      set detail($key) [expr {[info exists detail($key)] ? $detail($key) + 1 : 1}]
    }
  }
}

# Report: units by total span, then crossings at each cut
set out [open $::env(OUT_FILE) w]
puts $out "# Band demand of $::env(ODB_FILE)"
puts $out "# band bottom [format %.2f [expr {double($band_bottom) / $unit}]] um, $nets nets with a pin in the band"
puts $out "# unit, total east-west span of its nets in um"
set units {}
foreach name [array names length] {
  lappend units [list $name [expr {double($length($name)) / $unit}]]
}
set units [lsort -real -decreasing -index 1 $units]
foreach entry $units {
  puts $out [format "span %-40s %10.0f" {*}$entry]
}
puts $out "# cut, x in um, nets crossing: total, then the six largest units"
foreach cut $cuts {
  lassign $cut label x
  set total 0
  set parts {}
  foreach entry $units {
    set name [lindex $entry 0]
    if {[info exists crossing($label,$name)]} {
      incr total $crossing($label,$name)
      lappend parts [list $name $crossing($label,$name)]
    }
  }
  set parts [lrange [lsort -integer -decreasing -index 1 $parts] 0 5]
  puts $out [format "cut %-28s %7.1f %6d  %s" $label [expr {double($x) / $unit}] $total \
    [join [lmap p $parts {format "%s=%d" {*}$p}] " "]]
}

# Drivers of the nets crossing each cut, by register or port name with
# the bit indices taken out, the twelve largest
puts $out "# cut, then its twelve largest drivers: unit, driver, nets"
foreach cut $cuts {
  set label [lindex $cut 0]
  set parts {}
  foreach key [array names detail "$label,*"] {
    lappend parts [list [join [lrange [split $key ,] 1 end] " "] $detail($key)]
  }
  puts $out "cut $label"
  foreach part [lrange [lsort -integer -decreasing -index 1 $parts] 0 11] {
    puts $out [format "  %6d  %s" [lindex $part 1] [lindex $part 0]]
  }
}
close $out
