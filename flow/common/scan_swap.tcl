# ============================================================================
# scan_swap.tcl         Swap plain flops for their scan twins
# ============================================================================

# Every DFFHQN and DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold. SE goes to the scan_en port at once, SI stays open until the
# chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  utl::error FLW 901 "scan_en port not found"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Swap
# The twin has two pins more, so the flop is rebuilt under its own name
# with its D, CLK and QN nets rather than given a new master in place.
set swapped 0
set scan_masters [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    continue
  }
  set twin SDF${edge}x${drive}_ASAP7_75t_${vt}
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    utl::error FLW 902 "no scan twin $twin for [$inst getName]"
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en_net
  dict incr scan_masters $twin
  incr swapped
}

# Leftover plain flops
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [string match DFF* [$master getName]]} {
    utl::warn FLW 903 "flop without a scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}

utl::info FLW 904 "scan swap: $swapped flops, $plain left plain"
dict for {twin count} $scan_masters {
  utl::info FLW 905 [format "  %-24s %6d" $twin $count]
}
