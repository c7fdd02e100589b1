source [file join [file dirname [info script]] .. .. flow common.tcl]

# the database unchanged, and the trunk stage's net list without the net from the clk port
read_kit SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
write_db $::env(BAD_DB)

set source [open $build_dir/trunk/trunk_nets.txt]
set names [split [string trim [read $source]] "\n"]
close $source
set bad_list [file rootname $::env(BAD_DB)].txt
set list [open $bad_list w]
foreach name $names {
  if {$name ne [$net getName]} {
    puts $list $name
  }
}
close $list

set expect [open $::env(BAD_EXPECT) w]
puts $expect "net [$net getName]: a trunk net that the trunk stage did not route"
close $expect
puts "planted: net [$net getName] left out of the trunk stage's list in $bad_list"
