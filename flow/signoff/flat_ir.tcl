# ============================================================================
# flat_ir.tcl           Static IR drop of the whole die, lanes' cells included
# ============================================================================

# Environment: DEF_FILE (from flat_ir_def.py), LEF_FILES, PLATFORM_DIR,
# TOP_POWER and LANE_POWER (instances.tsv of each level's sign-off power run),
# CONFIG_FILE (the top's limits, for the SRAM figures),
# RESULT_DIR, LIMIT_PCT and VOLTS.
#
# The drop of lane and top together is held to the specification's 3% of
# the supply on each rail. The grid is fed over the top's supply pins on M9.
# Each cell draws the power that its own level's sign-off run found on the
# workload; the lanes' copies all draw the lane's figures. Each SRAM adds
# the specification's figure for its macro (power.macro_mw of the top's
# limits), as the top's sign-off does.
#
# Layer and via resistances come from the platform's RC settings, turned
# from ohms a micron at the minimum width into ohms a square. M8 and M9 have
# no figure there and take M7's sheet resistance.

set limit $::env(LIMIT_PCT)
set volts $::env(VOLTS)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

proc fail_run {text} {
  puts "MISS  flat_ir_run none  $text"
  puts "flat_ir: 1 misses"
  exit 1
}

# ----------------------------------------------------------------------------
# Power tables
# ----------------------------------------------------------------------------

# One table an instance name, watts in the last column
proc read_power {path} {
  if {![file exists $path]} {
    fail_run "no power table at $path"
  }
  set handle [open $path]
  set number 0
  while {[gets $handle header] >= 0} {
    incr number
    if {![string match #* $header]} {
      break
    }
  }
  if {[lindex [split $header \t] end] ne "total_w"} {
    fail_run "$path: the last column is not total_w"
  }
  set table [dict create]
  while {[gets $handle line] >= 0} {
    incr number
    set fields [split $line \t]
    set watts [lindex $fields end]
    if {[llength $fields] < 3 || ![string is double -strict $watts]} {
      fail_run "$path line $number: not a power row"
    }
    dict set table [lindex $fields 0] $watts
  }
  close $handle
  return $table
}

# SRAM figures, in mW, from the configuration's macro_mw table
set handle [open $::env(CONFIG_FILE)]
set config_text [read $handle]
close $handle
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $config_text -> macro_text]} {
  fail_run "$::env(CONFIG_FILE) holds no macro_mw table"
}
set macro_mw [dict create]
foreach {all master mw} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $macro_text] {
  dict set macro_mw $master $mw
}
if {[dict size $macro_mw] == 0} {
  fail_run "the macro_mw table of $::env(CONFIG_FILE) is empty"
}

set top_power  [read_power $::env(TOP_POWER)]
set lane_power [read_power $::env(LANE_POWER)]
# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

set rc_file [file join $::env(PLATFORM_DIR) setRC.tcl]
if {![file exists $rc_file]} {
  fail_run "no RC settings at $rc_file"
}
set handle [open $rc_file]
set rc_text [read $handle]
close $handle
set sheet [dict create]
foreach {all layer kohm} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rc_text] {
  set tech_layer [$tech findLayer $layer]
  set width [expr {double([$tech_layer getWidth]) / [$tech getDbUnitsPerMicron]}]
  dict set sheet $layer [expr {$kohm * 1000.0 * $width}]
}
foreach {all via kohm} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc_text] {
  [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}
if {![dict exists $sheet M7] || [dict size $sheet] < 7} {
  fail_run "the RC settings give no sheet resistance for M1 to M7"
}
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
}
foreach via {V8} {
  if {[[$tech findLayer $via] getResistance] <= 0.0} {
    fail_run "no resistance for $via in the RC settings"
  }
}

# ----------------------------------------------------------------------------
# Supplies and cell power
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

set total 0.0
set counted 0
set missing 0
set lanes [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_lane\d+)__(.*)$} $name -> lane cell]} {
    dict set lanes $lane 1
    set table $lane_power
    set name $cell
  } else {
    set table $top_power
  }
  if {[dict exists $table $name]} {
    set watts [dict get $table $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
      set watts [expr {$watts + [dict get $macro_mw $master] / 1000.0}]
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set total [expr {$total + $watts}]
    incr counted
  } else {
    incr missing
  }
}
# A cell without a row would draw nothing and hide its share of the drop
if {$missing > 0} {
  fail_run "$missing instances have no row in the power tables"
}
if {[dict size $lanes] != 8} {
  fail_run "the flat view holds [dict size $lanes] lanes, not 8"
}
puts [format "flat_ir: %.2f mW on %d instances, %d lanes" [expr {$total * 1000.0}] $counted [dict size $lanes]]

# ----------------------------------------------------------------------------
# Analysis, one net after the other
# ----------------------------------------------------------------------------

set misses 0
set worst 0.0
foreach net {VDD VSS} {
  set voltage_file [file join $result_dir $net.voltage.csv]
  file delete -force $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    fail_run "the analysis of $net wrote no voltages"
  }
  set handle [open $voltage_file]
  gets $handle header
  set low  $volts
  set high 0.0
  set where ""
  set rows 0
  set lane_worst 0.0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set v [lindex $fields 5]
    if {![string is double -strict $v]} {
      fail_run "$voltage_file: unparsed line '$line'"
    }
    incr rows
    set cell_drop [expr {$net eq "VDD" ? $volts - $v : $v}]
    if {[string match u_lane*__* [lindex $fields 0]] && $cell_drop > $lane_worst} {
      set lane_worst $cell_drop
    }
    if {$net eq "VDD" && $v < $low} {
      set low $v
      set where [lrange $fields 0 4]
    }
    if {$net eq "VSS" && $v > $high} {
      set high $v
      set where [lrange $fields 0 4]
    }
  }
  close $handle
  if {$rows == 0} {
    fail_run "$voltage_file holds no voltages"
  }
  set drop [expr {$net eq "VDD" ? $volts - $low : $high}]
  set pct  [expr {100.0 * $drop / $volts}]
  puts [format "flat_ir: %s worst in the lanes' cells %.2f %% (%.1f mV)" \
    $net [expr {100.0 * $lane_worst / $volts}] [expr {$lane_worst * 1000.0}]]
  if {$pct > $worst} {
    set worst $pct
  }
  set text [format "%s: %.2f %% (%.1f mV) at %s, limit %.0f %% for lane and top together" \
    $net $pct [expr {$drop * 1000.0}] $where $limit]
  if {$pct > $limit} {
    incr misses
    puts "MISS  flat_ir_$net [format %.2f $pct]  $text"
  } else {
    puts "pass  flat IR $text"
  }
}

if {$misses > 0} {
  puts "flat_ir: $misses misses"
  exit 1
}
puts [format "flat_ir: all checks pass, worst %.2f %%" $worst]
exit 0
