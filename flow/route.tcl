source [file join [file dirname [info script]] common.tcl]

# The trunk nets come FIXED from the trunk stage: the router keeps their wiring and routes every
# other net around it on the global route's guides, which the trunk stage restored.
read_stage trunk
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock M6-M7
set report_dir $build_dir/route/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

check_antennas -report_file $report_dir/antenna.rpt
check_supply
write_stage route
