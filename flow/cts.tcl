source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] chains.tcl]

# hold is repaired at both corners from here on
read_stage_corners stitch {SS FF}
read_constraints
set_wire_model
set_dont_use $dont_use
set_padding
set block [ord::get_db_block]

# Clock wire is estimated as M5, between the M6 and M7 trunk and the low leaf nets.
set_wire_rc -clock -layer M5

# Register files are taken off their clock nets while the tree is built, because the tree
# builder would give them a macro tree of their own, clocked apart from the flops that feed and
# read them. Each is clocked from its own branch afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk CLK}} {
      if {[$iterm getNet] ne "NULL"} {
        lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_clocks] register-file clock pins taken off for the tree"

# Clock gates are sized up before the tree, so that each drives its branch with few buffer
# levels: a gate's clock is ahead of its flops by the depth below it, and that lead is lost
# from every path into its enable.
set gate_master ICGx4_ASAP7_75t_R
set resized 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
    incr resized
  }
}
puts "cts: $resized clock gates sized to $gate_master"

# RVT clock buffers, the trunk driven by the largest. No dummy loads: every cell has a load.
# A leaf net's slew at TT is set by its wire more than by its buffer: 60 um of M2 and M3 with
# 30 sinks gave up to 93 ps against 60, so leaf clusters hold 20 sinks within 30 um.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set root_buffer BUFx24_ASAP7_75t_R
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# A leaf whose sinks lie in two groups far apart (one register of an egress queue branch lay
# 95 um from the other five of its leaf) is split at the widest gap along its longer side, and
# the far group gets a copy of the leaf buffer on the same parent net. The leaf buffers are
# then placed below, each in its own sinks' box.
set split_gap 20.0
proc split_leaves {block gap} {
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$registers == 0 || [llength $sinks] < 2} {
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set widest 0
    set cut 0
    for {set k 1} {$k < [llength $sinks]} {incr k} {
      set step [expr {[lindex $sinks $k $axis] - [lindex $sinks [expr {$k - 1}] $axis]}]
      if {$step > $widest} {
        set widest $step
        set cut $k
      }
    }
    if {$widest <= $gap * $dbu} {
      continue
    }
    set near [lrange $sinks 0 [expr {$cut - 1}]]
    set far [lrange $sinks $cut end]
    lassign [$inst getLocation] lx ly
    if {abs([lindex $far 0 $axis] - ($axis == 1 ? $lx : $ly)) < abs([lindex $near end $axis] - ($axis == 1 ? $lx : $ly))} {
      lassign [list $far $near] near far
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split"]
    set copy_net [odb::dbNet_create $block "[$net getName]_split"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink $far {
      [lindex $sink 0] connect $copy_net
    }
    set fx [lsort -integer [lmap sink $far {lindex $sink 1}]]
    set fy [lsort -integer [lmap sink $far {lindex $sink 2}]]
    set middle [expr {[llength $fx] / 2}]
    set box [$inst getBBox]
    $copy setLocation [expr {[lindex $fx $middle] - [$box getDX] / 2}] [expr {[lindex $fy $middle] - [$box getDY] / 2}]
    $copy setPlacementStatus PLACED
    incr split
    puts [format "cts: leaf %s split, %d sinks moved to a copy of its buffer across a gap of %.1f um" \
      [$net getName] [llength $far] [expr {$widest / double($dbu)}]]
  }
  puts "cts: $split leaves split"
}
split_leaves $block $split_gap

# The tree builder leaves a leaf buffer at the branch point of its level, which on a gated
# branch can lie 20 to 50 um from the cluster that it drives (run r12: 80 leaf buffers more
# than 10 um outside their sinks' box). The leaf net, with all its sinks, then carries that
# distance as wire, and two such nets gave the clock slew at TT of up to 116 ps. Each leaf
# buffer outside its sinks' box by more than leaf_reach is moved to the nearest point 2 um
# inside that box, so that the long wire is on the parent net, which drives a few buffer
# inputs, and the parent wire grows no more than the leaf wire shrinks.
set leaf_reach 5.0
proc place_leaf_drivers {block reach} {
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {2 * $dbu}]
  set moved 0
  set distance 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match SDF* [$master getName]]} {
        incr registers
      }
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$registers == 0} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    lassign [list [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]] x0 x1 y0 y1
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    set outside [expr {max($x0 - $dx, $dx - $x1, 0) + max($y0 - $dy, $dy - $y1, 0)}]
    if {$outside <= $reach * $dbu} {
      continue
    }
    set x [expr {min(max($dx, $x0 + $inset), $x1 - $inset) - [$box getDX] / 2}]
    set y [expr {min(max($dy, $y0 + $inset), $y1 - $inset) - [$box getDY] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    set distance [expr {$distance + $outside / double($dbu)}]
  }
  puts [format "cts: %d leaf buffers moved into their sinks' box, %.1f um outside it on average" \
    $moved [expr {$moved > 0 ? $distance / $moved : 0.0}]]
}
place_leaf_drivers $block $leaf_reach

# the leaf nets below a clock net, found through clock buffers
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          set buffered 1
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[$inst getMaster] getName]]} {
        set sink 1
      }
    }
    if {!$buffered || [info exists sink]} {
      lappend leaves $current
    }
    unset -nocomplain sink
  }
  return $leaves
}

proc distance {iterm inst} {
  set box [$iterm getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Each register file gets a clock buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer of its own branch, so that it is clocked at the depth of
# that leaf without loading it with a long wire. A branch without a leaf buffer hangs the
# register file on its net directly.
set macro_pins [dict create]
foreach item $macro_clocks {
  lassign $item iterm net_name
  set key "[[$iterm getInst] getName]|$net_name"
  dict lappend macro_pins $key $iterm
}
set macro_buffers 0
dict for {key iterms} $macro_pins {
  lassign [split $key |] macro_name net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: clock net $net_name of $macro_name is gone after the tree"
  }
  set iterm [lindex $iterms 0]
  set best ""
  set best_distance 0
  foreach leaf [leaf_nets $net] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
      continue
    }
    set d [distance $iterm [$driver getInst]]
    if {$best eq "" || $d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  set target $net
  set leaf_driver "NULL"
  if {$best ne ""} {
    set target $best
    set leaf_driver [[$best getFirstOutput] getInst]
  }
  if {$leaf_driver ne "NULL" && [string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkbuf_macro_$macro_buffers"]
    set buffer_net [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
    $buffer_net setSigType CLOCK
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $buffer_net
    foreach pin $iterms {
      $pin connect $buffer_net
    }
    incr macro_buffers
    puts [format "cts: %s clock on its own %s from %s, as leaf %s %.1f um away" $macro_name \
      [[$leaf_driver getMaster] getName] [$parent getName] [$leaf_driver getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  } else {
    foreach pin $iterms {
      $pin connect $target
    }
    puts "cts: $macro_name clock on [$target getName], which has no leaf buffer"
  }
}
global_connect
puts "cts: $macro_buffers register files clocked by a buffer of their own"

# A chain link between two distant leaves is a hold path in shift, so the chains are stitched
# again in the order of the built tree.
stitch_by_tree 16 21.6
global_connect

# The repairs run in a session of their own, on the written tree: after the chains' cells
# are removed here, the resizer's view of the netlist is stale and repair_design crashes.
detailed_placement
file mkdir $build_dir/cts
write_db $build_dir/cts/tree.odb
puts "cts: tree written after [expr {[clock seconds] - $stage_start}] s"
