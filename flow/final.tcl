source [file join [file dirname [info script]] common.tcl]

read_stage eco
set final_dir $build_dir/final
file mkdir $final_dir

# hand-off views: database, DEF, netlist, abstract
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# parasitics from the kit's extraction rules, one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
puts "final: written after [expr {[clock seconds] - $stage_start}] s"
