source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir trunk_procs.tcl]

# The trunk stage's second session: the trunk nets alone on M6 and M7 between their pads, with
# the stacks of the first session (flow/trunk.tcl) FIXED. The result goes to pass_0.odb, with
# its marker count in pass_last.txt, for the merge (flow/trunk_merge.tcl) and trunk_routing.
set stage_dir $build_dir/trunk
set_thread_count $threads
read_kit SS
file delete {*}[glob -nocomplain $stage_dir/pass_*.odb] $stage_dir/pass_last.txt
read_db $stage_dir/stacks.odb

set_routing_layers -signal M6-M7
set markers [route_pass trunk]
write_db $stage_dir/pass_0.odb
write_pass_last $stage_dir 0 $markers trunk
