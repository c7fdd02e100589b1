source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir .. scripts trunk_pads.tcl]
source [file join $flow_dir trunk_procs.tcl]

# The trunk stage's last session: the database of the trunk pass (pass_last.txt), in which each
# trunk net's wiring becomes its own FIXED wire and the pass's nets and terminals are removed.
set stage_dir $build_dir/trunk
set_thread_count $threads
read_kit SS
lassign [read_pass_last $stage_dir] round markers pass
read_db $stage_dir/pass_$round.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]

# the trunk nets of the first session's list; their pins hang on the stack nets until the merge
set list [open $stage_dir/trunk_nets.txt]
set trunk_nets {}
foreach name [split [string trim [read $list]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk: listed trunk net $name missing"
  }
  lappend trunk_nets $net
}
close $list
set guide_file [open $stage_dir/guides.txt]
set guide_count [llength [split [string trim [read $guide_file]] "\n"]]
close $guide_file

# the pass's nets from their names: stack net and terminal trunk_stack_N, pad terminal trunk_pad_N
set stacks {}
foreach net [$block getNets] {
  if {![regexp {^trunk_stack_(\d+)$} [$net getName] -> serial]} {
    continue
  }
  set iterms [$net getITerms]
  set stack_term [$block findBTerm "trunk_stack_$serial"]
  set pad_term [$block findBTerm "trunk_pad_$serial"]
  if {[llength $iterms] != 1 || $stack_term eq "NULL" || $pad_term eq "NULL"} {
    error "trunk: stack net [$net getName] lacks its pin or terminals"
  }
  # the pad's centre is the stack terminal's, since the pad's terminal holds its M7 access piece
  set box [[lindex [$stack_term getBPins] 0] getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set piece ""
  set extension ""
  foreach pad_box [[lindex [$pad_term getBPins] 0] getBoxes] {
    set corners [list [$pad_box xMin] [$pad_box yMin] [$pad_box xMax] [$pad_box yMax]]
    if {[$pad_box getTechLayer] eq $m7} {
      set piece $corners
    } elseif {$corners ne [list [expr {$cx - $pad_m6_half_x}] [expr {$cy - $pad_m6_half_y}] \
                [expr {$cx + $pad_m6_half_x}] [expr {$cy + $pad_m6_half_y}]]} {
      set extension $corners
    }
  }
  if {$piece eq ""} {
    error "trunk: pad terminal [$pad_term getName] has no M7 access piece"
  }
  lappend stacks [list [$pad_term getNet] [lindex $iterms 0] $net $stack_term $pad_term $cx $cy $piece $extension]
}
puts "trunk: [llength $stacks] stacks read back"

# Each trunk net's wiring becomes one FIXED wire: the pass's M6 and M7 wiring, a VIA56 with its
# M5 and M6 pad at each pad, the M6 enclosure of the access piece's VIA67 where it reaches past
# the pad, as the pass saw the pad's metal, the access piece and a VIA67 at each pad whose M7
# access piece the pass's M7 wiring reaches, and each pin's stack; the pins go back to the trunk
# net and the pass's nets and terminals are removed. The pad's M6 and the access piece are drawn
# split at each end of the pass's wiring on them (draw_split_piece): in run r41 a wire that ended
# on an access piece's M6 enclosure at the pad's edge left its net apart for the route stage's
# router (DRT-0206), although the shapes touched.
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set access_vias 0
set extensions 0
foreach stack $stacks {
  lassign $stack net iterm
  $iterm disconnect
  $iterm connect $net
  lappend stacks_of([$net getName]) $stack
}
set unrouted {}
foreach net $trunk_nets {
  set name [$net getName]
  set holder [odb::dbNet_create $block "${name}__trunk"]
  set wire [odb::dbWire_create $holder]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set m7_shapes {}
  array unset breaks6
  array unset breaks7
  if {[$net getWire] ne "NULL"} {
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "M7"} {
        lappend m7_shapes [lrange $shape 1 4]
      }
    }
    # each end of a segment and each via of the pass's wiring, by track: M6 by y, M7 by x
    lassign [wire_segments [$net getWire]] segments vias
    foreach segment $segments {
      lassign $segment segment_layer a b c d
      if {$segment_layer eq "M6" && $b == $d} {
        lappend breaks6($b) $a $c
      } elseif {$segment_layer eq "M7" && $a == $c} {
        lappend breaks7($a) $b $d
      }
    }
    foreach via $vias {
      lassign $via via_name a b
      if {$via_name in {VIA56 VIA67}} {
        lappend breaks6($b) $a
      }
      if {$via_name eq "VIA67"} {
        lappend breaks7($a) $b
      }
    }
    copy_wire_paths [$net getWire] $encoder FIXED
  } elseif {[llength [$net getBTerms]] + [llength [$net getITerms]] > 1} {
    lappend unrouted $name
  }
  foreach stack $stacks_of($name) {
    lassign $stack net iterm stack_net stack_term pad_term x y piece extension
    lassign $piece p0 q0 p1 q1
    set x7 [expr {($p0 + $p1) / 2}]
    set reached 0
    foreach shape $m7_shapes {
      lassign $shape a b c d
      if {$a <= $p1 && $c >= $p0 && $b <= $q1 && $d >= $q0} {
        set reached 1
        break
      }
    }
    set row {}
    if {[info exists breaks6($y)]} {
      set row $breaks6($y)
    }
    set m6_x0 [expr {$x - $pad_m6_half_x}]
    set m6_x1 [expr {$x + $pad_m6_half_x}]
    if {$extension ne ""} {
      set m6_x0 [expr {min($m6_x0, [lindex $extension 0])}]
      set m6_x1 [expr {max($m6_x1, [lindex $extension 2])}]
      incr extensions
    }
    draw_split_piece $encoder $m6 $m6_x0 $y $m6_x1 $y [concat $row $x $x7]
    if {$reached} {
      set column {}
      if {[info exists breaks7($x7)]} {
        set column $breaks7($x7)
      }
      draw_split_piece $encoder $m7 $x7 $q0 $x7 $q1 [concat $column $y]
      $encoder newPath $m6 FIXED
      $encoder addPoint $x7 $y
      $encoder addTechVia $via67
      incr access_vias
    }
    $encoder newPath $m5 FIXED
    $encoder addPoint $x [expr {$y - $pad_m5_half_y + $pad_m5_half_x}]
    $encoder addPoint $x [expr {$y + $pad_m5_half_y - $pad_m5_half_x}]
    $encoder newPath $m5 FIXED
    $encoder addPoint $x $y
    $encoder addTechVia $via56
    copy_wire_paths [$stack_net getWire] $encoder FIXED
  }
  $encoder end
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set shapes [wire_shapes $wire]
  [odb::dbWire_create $net] append $wire
  odb::dbNet_destroy $holder
  if {[wire_shapes [$net getWire]] ne $shapes} {
    error "trunk: net $name: wire differs after the copy"
  }
  foreach stack $stacks_of($name) {
    lassign $stack net iterm stack_net stack_term pad_term
    odb::dbBTerm_destroy $pad_term
    odb::dbBTerm_destroy $stack_term
    odb::dbNet_destroy $stack_net
  }
}
if {[llength $unrouted] > 0} {
  error "trunk: [llength $unrouted] trunk nets not routed: [lrange $unrouted 0 9]"
}

# every net's guides as the global route left them
foreach net [$block getNets] {
  $net clearGuides
}
set guide_file [open $stage_dir/guides.txt]
set restored 0
while {[gets $guide_file line] >= 0} {
  lassign $line name layer_name via_name x0 y0 x1 y1 congested to_term jumper
  set via_layer [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer_name] $via_layer \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
  incr restored
}
close $guide_file
if {$restored != $guide_count} {
  error "trunk: $restored guides restored of $guide_count"
}
puts "trunk: [llength $trunk_nets] trunk nets FIXED with [llength $stacks] stacks, $extensions M6 enclosures of access pieces past their pads and $access_vias VIA67s at M7 access pieces, $restored guides restored"
# Router violations that the last pass left stay in the database, listed in its report, and the
# stage goes on, so that the flow reaches sign-off; the own check trunk_routing fails on them.
if {$markers > 0} {
  puts "trunk: $markers router violations left after the $pass pass, listed in $stage_dir/reports/drc_$pass.rpt; trunk_routing fails on them"
} else {
  puts "trunk: no router violation left after the $pass pass"
}
write_stage trunk