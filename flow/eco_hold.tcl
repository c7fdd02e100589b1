source [file join [file dirname [info script]] common.tcl]

# Hold at FF around the ECO, in a session with FF alone loaded, as sign-off times one corner at a
# time. The constraints are read after the parasitics, since the port budgets' reference register
# is chosen from the clock arrivals at that moment (see eco.tcl).
#
# ECO_HOLD=guard reads the routed database and lists in build/eco/hold_guard.txt every cell with
# a pin whose hold slack at FF is under the flow's hold margin: a threshold swap speeds a cell by a
# few ps at FF, so the setup repair at SS leaves those cells as they are.
# ECO_HOLD=check reads the ECO's database, with its swaps, and reports hold at FF after them.
set step $::env(ECO_HOLD)
set stage [dict get {guard route check eco} $step]
read_stage_corners $stage FF
set_wire_model
set block [ord::get_db_block]

# The swaps leave every wire as it was, so the routed database's extraction serves all three
# sessions: the guard writes it, eco.tcl reads it at SS and the check at FF.
set spef $build_dir/eco/$design.spef
if {$step eq "guard"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_constraints

puts [format "eco: hold at FF %s the swaps: worst %.2f ps, %d failing endpoints" \
  [expr {$step eq "guard" ? "before" : "after"}] [sta::worst_slack -min] [sta::endpoint_violation_count min]]
if {$step eq "check"} {
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $build_dir/eco/reports/hold_FF.rpt
  unset_case_analysis [get_ports scan_en]
  report_checks -path_delay min -group_path_count 5000 -endpoint_path_count 1 -format end \
    -slack_max 60 > $build_dir/eco/reports/hold_FF_endpoints.rpt
  exit
}

# Every output pin of a standard cell with a hold slack at FF under the margin; its cell is
# guarded. The names are those of the database, whose brackets are escaped.
set guarded [dict create]
set pins 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction==output"] {
  incr pins
  set slack [get_property $pin slack_min]
  # a flop swapped from RVT to SLVT reached its output over 12 ps sooner at FF (run r26: a path
  # at 10 ps or more before the swaps ended at -2.41 ps), so flops are guarded at twice the margin
  set margin [expr {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]] ? 2 * $hold_margin : $hold_margin}]
  if {$slack eq "" || $slack eq "INF" || $slack >= $margin} {
    continue
  }
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name of pin [get_full_name $pin] not found in the database"
  }
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict set guarded [$inst getName] $slack
}
if {$pins == 0} {
  error "eco: no output pin read at FF"
}
set list [open $build_dir/eco/hold_guard.txt w]
dict for {name slack} $guarded {
  puts $list [list $name $slack]
}
close $list
puts "eco: [dict size $guarded] cells with an output under $hold_margin ps of hold slack at FF, of $pins output pins, left out of the setup repair"
