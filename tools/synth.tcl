# ============================================================================
# synth.tcl             Synthesis of one level to a flat netlist
# ============================================================================

# Arguments
# Words are name=value: top, out, files, sdc, threads, and optional libs
# (extra Liberty files such as macros and the lane abstract), blackbox and
# parameters (pairs of top-level parameter name and value).
set options [dict create threads 4 libs {} blackbox {} parameters {}]
foreach word $argv {
  set split_at [string first = $word]
  dict set options [string range $word 0 [expr {$split_at - 1}]] \
    [string range $word [expr {$split_at + 1}] end]
}
set top       [dict get $options top]
set out_dir   [dict get $options out]
set file_list [dict get $options files]
set sdc_file  [dict get $options sdc]
file mkdir $out_dir

# Libraries
# Slow corner only, all three thresholds. The first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  lappend liberty_files {*}[lsort [glob $lib_dir/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]]
}
set liberty_files [lsearch -all -inline -not $liberty_files *FAKE*]
read_liberty {*}$liberty_files
foreach extra [dict get $options libs] {
  read_liberty $extra
}

# Cells kept out
# DFFHQx4 and DFFLQx4 have no scan twin, the set-reset flop has no scan
# twin either, and scan flops are put in by the floorplan hook.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# Design rules
# Registers keep their names and polarity so that the register record,
# the equivalence check and the scan swap all see the RTL registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count [dict get $options threads]

# Sources
set sources {}
foreach line [split [string trim [read [set handle [open $file_list]]]] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $handle
foreach box [dict get $options blackbox] {
  read_rtl -blackbox $box
}
foreach {name value} [dict get $options parameters] {
  read_rtl -parameter $name=$value
}
read_rtl -top $top {*}$sources
link_design $top

# Clock gates
# The wrappers instantiate the gates by hand. The divider gates in shift
# mode are held open by scan_mode, so they must survive as written.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages -removed $out_dir/removed.txt

# Results
report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/timing.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$top.v
