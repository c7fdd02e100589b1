source [file join [file dirname [info script]] .. .. flow common.tcl]

# An M7 obstruction over the landing windows of the first clock buffer on the clk port's net,
# grown by 0.2 um, so that no M7 track over its pins' windows can take a pad's access piece.
# M5 and M6 stay as they were, so only the access clause of the site rule fails.
read_kit SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    set inst [$iterm getInst]
    break
  }
}
set box [$inst getBBox]
set grow 600
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
  [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]

write_db $::env(BAD_DB)
set expect [open $::env(BAD_EXPECT) w]
puts $expect "[$inst getName]/"
puts $expect "no free pad site"
close $expect
puts "planted: an M7 obstruction over [$inst getName] and its pins' windows, grown by [expr {$grow / 1000.0}] um"
