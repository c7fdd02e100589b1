source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/cts/$design.odb"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "TT"}]
set slew_limit 60.0

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  set_thread_count $threads
  read_kit $corner
  read_db $database
  set block [ord::get_db_block]
  set ::clock_tree_built 1
  read_constraints
  set_wire_model

  # parasitics: extracted where the clock is routed, else estimated from placement with the
  # flow's clock wire on M5
  if {[[[$block findBTerm clk] getNet] getWire] ne "NULL"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # read back from SPEF, as sign-off reads the final extraction: annotated straight from the
    # extractor, run r19's final database read 13.7 ps at worst at TT where its SPEF gave 50.6 ps
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] tree_report_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }

  # slew at every register clock pin
  set pins 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} {
      continue
    }
    set pin [get_pins "[$inst getName]/CLK"]
    set slew [get_property $pin slew_max]
    incr pins
    if {$slew > $slew_limit} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }

  # clock gate enables
  set enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  set gate_slack [get_property [lindex [find_timing_paths -to $enables -path_delay max] 0] slack]
} message]} {
  puts "tree_report: FAIL $message"
  exit 1
}
puts "tree_report: $database at $corner, parasitics $parasitics"
puts [format "tree_report: %d of %d register clock pins over %.0f ps of slew, worst %.1f ps at %s" $over $pins $slew_limit $worst $worst_pin]
puts [format "tree_report: worst setup slack at the %d clock gate enables %.1f ps" [llength $enables] $gate_slack]
