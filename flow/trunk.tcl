source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir .. scripts trunk_nets.tcl]
source [file join $flow_dir trunk_procs.tcl]

# The trunk stage (Clocking in the specification): each trunk pin gets a pad inside its landing
# window, the detailed router routes each pin's stack up to its pad and the trunk nets between
# their pads on M6 and M7, and the result is stored as the trunk nets' own FIXED wiring, which
# the detailed router keeps in the route stage: it routes other nets around it and never rips
# it up.

read_stage grt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stage_dir $build_dir/trunk
file mkdir $stage_dir/reports
set dbu [$block getDbUnitsPerMicron]

# trunk nets by the rule of trunk_layers
walk_clock_network $block {clk pclk}
if {[llength $clock_faults] > 0} {
  check_failed trunk $clock_faults
}
set list [open $stage_dir/trunk_nets.txt w]
foreach net $trunk_nets {
  puts $list [$net getName]
}
close $list

# The tree's double spacing (the tree builder's rule on the root nets of each branch) is kept on
# M6 and M7, where the trunk runs; on M2 to M5 a trunk net has only its stacks, at most 0.4 um
# long, and the double spacing there would leave no pad beside a strap. Those layers take the
# layers' own width and spacing.
set ndr_layers 0
foreach rule [$block getNonDefaultRules] {
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setWidth [$layer getWidth]
      $layer_rule setSpacing [$layer getSpacing]
      incr ndr_layers
    }
  }
}
puts "trunk: [llength [$block getNonDefaultRules]] non-default rules, $ndr_layers layer rules on M2 to M5 set to the layers' own"

# Every net's guides are written to a file and read back after the pass, so that the route
# stage sees the global route's guides.
set guide_file [open $stage_dir/guides.txt w]
set guide_count 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $guide_file [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr guide_count
  }
}
close $guide_file

# The footprint of each trunk net's guides from the global-route stage: the routing cells that
# its global route crosses, on any layer.
foreach net $trunk_nets {
  set cells [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict set cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
  set footprint([$net getName]) [dict keys $cells]
}

# One pad for each trunk pin (pad_assign in scripts/trunk_pads.tcl), the same pads that the
# global-route stage found room for.
set obstacle_count [pad_obstacles $block]
set pins [pad_pins $trunk_nets]
set assignment [pad_assign $pins]
set faults [dict get $assignment failed]
set placed_pins [dict get $assignment placed]
dict for {serial entry} $placed_pins {
  lassign $entry own x y sites iterm x7
  lappend pads([lindex $own 0]) [list $iterm $x $y $x7]
}
set pad_file [open $stage_dir/pads.txt w]
foreach name [lsort [array names pads]] {
  foreach pad $pads($name) {
    lassign $pad iterm x y x7
    puts $pad_file [format "%s %s %.3f %.3f %.3f" $name \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$x7 / double($dbu)}]]
  }
}
close $pad_file
puts "trunk: [llength $trunk_nets] trunk nets, [llength $pins] trunk pins, $obstacle_count supply shapes and obstructions on M5 to M7, [expr {[llength $pins] - [llength $faults]}] pads"
if {[llength $faults] > 0} {
  check_failed trunk $faults
}

# The pass: each trunk pin becomes a stack net from the pin to a terminal on its M5 pad, and each
# trunk net connects terminals on its M6 pads (and its port, for clk and pclk). A pad's terminal
# holds its M7 access piece too, the VIA67's M7 enclosure on the track that the pads' rules found
# for it, and the VIA67's M6 enclosure where that reaches past the pad: the router enters a block
# terminal only along one of its own layers, and from M7 it can reach the pad along that track. The global
# router routes the changed nets again, incrementally. Only the trunk nets keep their guides
# for it (the others are in guides.txt and come back after the pass), so that the trunk is
# routed first and every other net later around it.
set trunk_names {}
foreach net $trunk_nets {
  dict set trunk_names [$net getName] 1
}
foreach net [$block getNets] {
  if {![dict exists $trunk_names [$net getName]]} {
    $net clearGuides
  }
}
set trunk_layers M6-M7
set routing_adjustment 0.25
set_global_routing_layer_adjustment M2-M7 $routing_adjustment
# Two incremental global routes. First the trunk nets alone, between their M6 pads, with every
# layer range set to M6-M7. Without constraints the timer finds no clock, so the global router
# took the trunk nets for signal nets, and with the signal layers open to them it ran 88 of them
# on M5 (and short ones on M2) in the window's centre column; the trunk pass held to M6 and M7
# then found no path there (run r24, trial 3). The pins leave the trunk nets here and wait,
# unconnected, for their stack nets.
set_routing_layers -signal $trunk_layers -clock $trunk_layers
global_route -start_incremental -verbose
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set stacks {}
set serial 0
set extended 0
foreach net $trunk_nets {
  set name [$net getName]
  foreach pad $pads($name) {
    lassign $pad iterm x y x7
    incr serial
    $iterm disconnect
    set pad_term [odb::dbBTerm_create $net "trunk_pad_$serial"]
    set pad_pin [odb::dbBPin_create $pad_term]
    odb::dbBox_create $pad_pin $m6 [expr {$x - $pad_m6_half_x}] [expr {$y - $pad_m6_half_y}] \
      [expr {$x + $pad_m6_half_x}] [expr {$y + $pad_m6_half_y}]
    odb::dbBox_create $pad_pin $m7 [expr {$x7 - $pad_via67_m7_half_x}] [expr {$y - $pad_via67_m7_half_y}] \
      [expr {$x7 + $pad_via67_m7_half_x}] [expr {$y + $pad_via67_m7_half_y}]
    if {$x7 - $pad_via67_m6_half_x < $x - $pad_m6_half_x || $x7 + $pad_via67_m6_half_x > $x + $pad_m6_half_x} {
      odb::dbBox_create $pad_pin $m6 [expr {$x7 - $pad_via67_m6_half_x}] [expr {$y - $pad_via67_m6_half_y}] \
        [expr {$x7 + $pad_via67_m6_half_x}] [expr {$y + $pad_via67_m6_half_y}]
      incr extended
    }
    $pad_pin setPlacementStatus FIRM
    lappend stacks [list $net $iterm "" "" $pad_term $x $y $serial]
  }
}
global_route -end_incremental -verbose
puts "trunk: $serial pads with an M7 access piece, $extended of them with the VIA67's M6 enclosure past the pad"

# Then each pin's stack net, from the pin to a terminal on its M5 pad. The global router keeps
# the layer range of its first start in a session (run r25: its second report shows no resource
# below M6), so the stack nets get their global routes within M6 and M7 too; the detailed
# router's stack pass below routes them on the signal layers, inside their pins' windows.
set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route -start_incremental -verbose
set stacked {}
foreach stack $stacks {
  lassign $stack net iterm - - pad_term x y serial
  set stack_net [odb::dbNet_create $block "trunk_stack_$serial"]
  $iterm connect $stack_net
  set stack_term [odb::dbBTerm_create $stack_net "trunk_stack_$serial"]
  set stack_pin [odb::dbBPin_create $stack_term]
  odb::dbBox_create $stack_pin $m5 [expr {$x - $pad_m5_half_x}] [expr {$y - $pad_m5_half_y}] \
    [expr {$x + $pad_m5_half_x}] [expr {$y + $pad_m5_half_y}]
  $stack_pin setPlacementStatus FIRM
  lappend stacked [list $net $iterm $stack_net $stack_term $pad_term $x $y]
}
set stacks $stacked
global_route -end_incremental -verbose

# For the trunk pass, each trunk net's guides are the footprint of its guides from the
# global-route stage, on both M6 and M7, and the routing cells of each pad and its pin. The
# trunk pass then follows the tree that the global-route stage timed. With its own global route
# between the pads, the trunk net from clkbuf_1_0_0_clk_regs reached the balance buffer of the
# ingress port registers last, over 2,926 ohm against 823 in r22 (run r25, FF extraction), so
# routing moved their clocks late; attempt 1 of run r24 missed hold at FF there. The footprint
# keeps the global-route stage's layers out: its trunk nets had M5 runs where M7 was short, and
# they go on M7 here. The incremental routes above serve the stack nets.
set tile 0
foreach net $trunk_nets {
  foreach cell $footprint([$net getName]) {
    lassign $cell x0 y0 x1 y1
    if {$tile == 0 || $x1 - $x0 < $tile} {
      set tile [expr {$x1 - $x0}]
    }
  }
}
set die [$block getDieArea]
proc cell_edges {tile limit low high} {
  set first [expr {($low / $tile) * $tile}]
  set last [expr {min((($high + $tile - 1) / $tile) * $tile, $limit)}]
  return [list $first $last]
}
foreach net $trunk_nets {
  set guides {}
  foreach cell $footprint([$net getName]) {
    set box [odb::new_Rect {*}$cell]
    lappend guides [list $m6 $m7 $box 0] [list $m7 $m6 $box 0]
  }
  set pass_guides([$net getName]) $guides
}
foreach stack $stacks {
  lassign $stack net iterm stack_net stack_term pad_term x y
  set pin [$iterm getBBox]
  lassign [cell_edges $tile [$die xMax] [expr {min($x - $pad_m6_half_x, [$pin xMin])}] \
    [expr {max($x + $pad_m6_half_x, [$pin xMax])}]] x0 x1
  lassign [cell_edges $tile [$die yMax] [expr {min($y - $pad_m6_half_y, [$pin yMin])}] \
    [expr {max($y + $pad_m6_half_y, [$pin yMax])}]] y0 y1
  set box [odb::new_Rect $x0 $y0 $x1 $y1]
  lappend pass_guides([$net getName]) [list $m6 $m7 $box 0] [list $m7 $m6 $box 0]
}
puts "trunk: trunk pass guides from the global-route stage's footprint, routing cells of $tile dbu, and [llength $stacks] pad cells"
set stack_names {}
foreach stack $stacks {
  dict set stack_names [[lindex $stack 2] getName] 1
}

# Two passes, each capped at 20 iterations (the count of run r24's first single pass stood
# still from the fifth iteration on). A violation left by this one fails the stage; those left by
# the trunk pass and its repair rounds are listed and fail trunk_routing. First the stacks alone
# on the signal layers, from each pin to its M5 pad, with the trunk nets' M6 pads in place.
foreach net [$block getNets] {
  if {![dict exists $stack_names [$net getName]]} {
    $net clearGuides
  }
}
puts "trunk: [llength $stacks] stack nets and [llength $trunk_nets] trunk nets, $guide_count guides set aside"
set_routing_layers -signal $signal_layers
set markers [route_pass stacks]

# Then the stacks are made FIXED and the trunk nets get their guides back, for the trunk pass
# on M6 and M7 in a session of its own (flow/trunk_m67.tcl): the router takes its layer range
# once a session, and in one session the trunk pass kept the first pass's range and ran on M4
# and M5 (run r24).
if {$markers > 0} {
  write_db $stage_dir/${design}_violations.odb
  error "trunk: $markers router violations in the stacks pass, database in $stage_dir/${design}_violations.odb"
}
set unrouted {}
foreach stack $stacks {
  set stack_net [lindex $stack 2]
  if {[$stack_net getWire] eq "NULL"} {
    lappend unrouted [$stack_net getName]
    continue
  }
  fix_net_wire $stack_net
  $stack_net clearGuides
}
if {[llength $unrouted] > 0} {
  error "trunk: [llength $unrouted] stack nets not routed: [lrange $unrouted 0 9]"
}
foreach net $trunk_nets {
  foreach guide $pass_guides([$net getName]) {
    lassign $guide layer via_layer box congested
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}
write_db $stage_dir/stacks.odb
puts "trunk: stacks written after [expr {[clock seconds] - $stage_start}] s"
