# ============================================================================
# pin_util.tcl          Port queries shared by the pin scripts
# ============================================================================

# Port names matching a glob, bits in ascending index order
proc port_names {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Bits of two buses interleaved (a0 b0 a1 b1 ..), for pins that pair up
# with a neighbour's pins at the same height
proc interleave {first second} {
  set result {}
  foreach a $first b $second {
    lappend result {*}[lsearch -all -inline -not [list $a $b] {}]
  }
  return $result
}

# Die size in um
proc die_size {} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  return [list [expr {double([$die xMax]) / $unit}] [expr {double([$die yMax]) / $unit}]]
}
