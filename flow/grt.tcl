source [file join [file dirname [info script]] common.tcl]

read_stage_corners leaves {SS FF}
set ::clock_tree_built 1
read_constraints
set_wire_model
set_dont_use $dont_use
set_padding
set block [ord::get_db_block]

# trunk pins out from under the M6 strap pairs, tree cells FIRM
source $flow_dir/landing.tcl

# filler only, no decap, since only filler may stand in a padded site
# one pair for each threshold, since a filler must match the implant of its neighbours
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Filler goes in before routing, so that the router sees the final rows. Only filler cells
# stand in the padded sites.
filler_placement $filler_cells
check_placement -verbose

# Trunk nets, every clock net that does not only clock registers, route on M6 and M7. The
# router keeps leaf nets on the signal layers.
set trunk_layers M6-M7
set routing_adjustment 0.25
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
file mkdir $build_dir/grt/reports
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/grt/reports/congestion.rpt

# repair on global-route parasitics, setup then hold with scan_en free as at the tree
estimate_parasitics -global_routing
puts "setup at global route before repair:"
report_worst_slack -max
report_tns
puts "hold at global route before repair:"
report_worst_slack -min
unset_dont_use [get_lib_cells *_ASAP7_75t_L]
set_dont_use $dont_use
repair_design -slew_margin $slew_margin
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_passes
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
tighten_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
read_constraints
set_dont_use $dont_use

# repaired cells are legalized among the fillers, and the touched nets routed again
remove_fillers
detailed_placement
filler_placement $filler_cells
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/grt/reports/congestion_repaired.rpt

repair_antennas -iterations 5 -ratio_margin 20
check_supply
write_stage grt

# reports
estimate_parasitics -global_routing
set report_dir $build_dir/grt/reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# hold at FF of every endpoint near the margin, scan_en free, for the correlation with the routed design
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -corner FF -group_path_count 5000 -endpoint_path_count 1 -format end \
  -slack_max 40 > $report_dir/hold_FF_endpoints.rpt
