source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir trunk_procs.tcl]

# A repair round of the trunk stage, in a session of its own (REPAIR_ROUND=N, 1 to 3), run only
# while the last pass left router violations. The router gives a block terminal, and so each
# pad, access only along its own layer: a trunk net reaches its M6 pad along the pad's track and
# climbs to M7 where the track meets a free M7 track. Where that run passes beside another
# net's pad, or M7 straps push it past one, the double spacing on M6 is broken, and in runs r37,
# r39 and r40 the router's repair iterations laid the same run back from the sixth iteration to
# the twentieth. A round therefore takes off the whole wiring of the trunk nets that the markers
# name and of every trunk net with an M6 or M7 shape within reach of a marker (0.5 um, then 1 um,
# then 2 um), gives each pad of those nets an M7 access piece where an M7 track crosses the pad
# with the double spacing to the M7 straps (the VIA67's M7 enclosure, with its M6 enclosure
# added to the pad where it reaches past it; the merge draws the VIA67 there), opens the routing
# cells around each of its markers on M6 and M7 (one cell on each side, two in the third round),
# and routes those nets again with the other trunk nets in place. A net's wiring stays on M6 and
# M7; the extra guides last only for the round, since the merge puts back the global route's
# guides. The stacks stay FIXED. The router takes its layer range once a session, so each round
# is a session of its own.
set stage_dir $build_dir/trunk
set round $::env(REPAIR_ROUND)
set reaches {1 500 2 1000 3 2000}
set rings {1 1 2 1 3 2}
if {![dict exists $reaches $round]} {
  error "trunk: repair round $round unknown"
}
lassign [read_pass_last $stage_dir] last markers pass
if {$markers == 0} {
  puts "trunk: repair round $round not needed, the $pass pass left no router violation"
  exit 0
}
if {$last != $round - 1} {
  error "trunk: repair round $round follows round $last"
}
set start [clock seconds]
set_thread_count $threads
read_kit SS
read_db $stage_dir/pass_$last.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

set list [open $stage_dir/trunk_nets.txt]
set trunk_names [dict create]
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk: listed trunk net $name missing"
  }
  dict set trunk_names $name $net
}
close $list

set found [read_markers $stage_dir/reports/drc_$pass.rpt]
if {[llength $found] != $markers} {
  error "trunk: the $pass pass counted $markers router violations, and [llength $found] were read"
}
set reach [dict get $reaches $round]
set ring [dict get $rings $round]
# each net to take off, with the markers that name it or lie within reach of its wiring
set taken [dict create]
foreach marker $found {
  lassign $marker type layer x0 y0 x1 y1 sources
  set names {}
  foreach source $sources {
    set net [marker_source_net $block $source]
    if {$net ne "" && [dict exists $trunk_names [$net getName]]} {
      lappend names [$net getName]
    }
  }
  if {$reach > 0} {
    dict for {name net} $trunk_names {
      if {[$net getWire] ne "NULL" && [wire_near [$net getWire] {M6 M7} $x0 $y0 $x1 $y1 $reach]} {
        lappend names $name
      }
    }
  }
  puts [format "trunk: repair round %d: %s on %s at (%.3f %.3f) (%.3f %.3f), %s" $round $type $layer \
    [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
    [join [lsort -unique $names] " "]]
  foreach name [lsort -unique $names] {
    dict lappend taken $name [list $x0 $y0 $x1 $y1]
  }
}
if {[dict size $taken] == 0} {
  error "trunk: repair round $round: no trunk net in the $markers markers of the $pass pass"
}
set guides_added 0
dict for {name boxes} $taken {
  set net [dict get $trunk_names $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$ring == 0} {
    continue
  }
  set cells [dict create]
  foreach box $boxes {
    foreach cell [cells_around $block {*}$box $ring] {
      dict set cells $cell 1
    }
  }
  foreach cell [dict keys $cells] {
    set box [odb::new_Rect {*}$cell]
    odb::dbGuide_create $net $m6 $m7 $box 0
    odb::dbGuide_create $net $m7 $m6 $box 0
    incr guides_added 2
  }
}

# M7 access pieces on the pads of the nets taken off
set access [pad_access_pieces $block [lmap name [dict keys $taken] {dict get $trunk_names $name}]]
puts "trunk: repair round $round: wiring of [dict size $taken] trunk nets taken off, $guides_added guides added, [lindex $access 0] of their [lindex $access 1] pads given an M7 access piece, markers of the $pass pass within [expr {$reach / 1000.0}] um"

set_routing_layers -signal M6-M7
set pass trunk_repair$round
set markers [route_pass $pass]
write_db $stage_dir/pass_$round.odb
write_pass_last $stage_dir $round $markers $pass
puts "trunk: repair round $round written after [expr {[clock seconds] - $start}] s"
