source [file join [file dirname [info script]] .. .. flow common.tcl]

# The abstract as write_abstract_lef -bloat_occupied_layers gives it, one obstruction over the
# whole outline on every occupied layer, beside an unchanged copy of the database.
read_kit SS
read_db $::env(CHECK_DB)
write_abstract_lef -bloat_occupied_layers $::env(BAD_LEF)
file copy -force $::env(CHECK_DB) $::env(BAD_DB)

set block [ord::get_db_block]
set expect [open $::env(BAD_EXPECT) w]
foreach layer_name $reserved_layers {
  set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]] getGridX]]
  puts $expect [format "abstract %s track x %.3f and" $layer_name [expr {[lindex $tracks $reserved_index] / 1000.0}]]
}
close $expect
puts "planted: an abstract with the whole outline obstructed on $reserved_layers, in $::env(BAD_LEF)"
