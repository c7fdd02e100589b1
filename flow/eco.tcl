source [file join [file dirname [info script]] common.tcl]

# ECO on the routed database: setup and hold repair on extracted parasitics at both corners,
# and an incremental route of the nets that changed. The scan outputs are gated at stitching.
read_stage_corners route {SS FF}
set ::clock_tree_built 1
read_constraints
set_wire_model
set_dont_use $dont_use
set_padding
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/eco/reports
file mkdir $report_dir

# a signature of every net's pins and their places, to find the nets whose wiring must go
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc extract {} {
  global platform_dir build_dir design
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco/$design.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco/$design.spef
  }
}

remove_fillers
set before [net_signatures]
global_route -start_incremental


# repair on the extracted wiring, setup first, then hold with scan_en free for the chains
extract
puts "setup before repair:"
report_worst_slack -max
report_tns
puts "failing setup endpoints before repair: [sta::endpoint_violation_count max]"
puts "hold before repair:"
report_worst_slack -min
puts "failing hold endpoints before repair: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_before.rpt

unset_dont_use [get_lib_cells *_ASAP7_75t_L]
set_dont_use $dont_use
repair_design
repair_timing -setup -repair_tns 100 -max_passes 20
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use
detailed_placement
check_placement -verbose

# every net whose pins changed or moved loses its wiring and is routed again
set after [net_signatures]
set destroyed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
}
puts "eco: wiring removed from $destroyed changed nets"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

set trunk_layers M6-M7
set_routing_layers -signal $signal_layers -clock $trunk_layers
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# filler, no decap, one pair for each threshold
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt
check_supply
write_stage eco

# reports on the new wiring
extract
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
