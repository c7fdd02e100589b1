source [file join [file dirname [info script]] common.tcl]

# A session of its own before the global-route stage: the leaves are split on a global route
# of the tree stage's database, which is then left out, since estimating parasitics on one
# global route and editing the netlist leaves the resizer in a state that stops its repair
# (EST-0104) however the design is routed again.
read_stage_corners cts {SS FF}
set ::clock_tree_built 1
read_constraints
set_wire_model
set_dont_use $dont_use
set_padding
set block [ord::get_db_block]

# the global-route stage's fillers and routing settings, so that with no leaf split its
# global route is this one
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
set_routing_layers -signal $signal_layers -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 100 -verbose

# A leaf net's clock slew shows first at global route: in run r20 the tree stage's placement
# estimate read every clock pin under 39 ps at TT, and one leaf of 20 registers over 27 um
# reached 63.0 ps routed, where the global route had read 60.7 ps at SS on its worst pin. On
# the 40 clock pins over 40 ps at TT in r20, the routed slew at TT was at most 1.057 times the
# global route's at SS; 60 / 1.057 is 56.8 ps. A leaf whose worst clock pin the global route
# reads over leaf_slew_limit at SS is split at the median of its sinks along its longer side,
# the second half driven by a copy of the leaf buffer on the same parent net, and each buffer
# placed at the middle of its half and legalized.
set leaf_slew_limit 55.0
proc split_slow_leaves {block limit} {
  set dbu [$block getDbUnitsPerMicron]
  set slow {}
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
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match SDF* [[$sink getMaster] getName]]} {
        incr registers
        set slew [get_property [get_pins "[$sink getName]/[[$iterm getMTerm] getName]"] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      set box [$sink getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$registers > 0 && [llength $sinks] >= 2 && $worst > $limit} {
      lappend slow [list $net $inst $sinks $worst]
    }
  }
  foreach leaf $slow {
    lassign $leaf net inst sinks worst
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set cut [expr {[llength $sinks] / 2}]
    set halves [list [lrange $sinks 0 [expr {$cut - 1}]] [lrange $sinks $cut end]]
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_leaf"]
    set copy_net [odb::dbNet_create $block "[$net getName]_leaf"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach sink [lindex $halves 1] {
      [lindex $sink 0] connect $copy_net
    }
    set box [$inst getBBox]
    foreach buffer [list $inst $copy] half $halves {
      set hx [lsort -integer [lmap sink $half {lindex $sink 1}]]
      set hy [lsort -integer [lmap sink $half {lindex $sink 2}]]
      set middle [expr {[llength $hx] / 2}]
      $buffer setLocation [expr {[lindex $hx $middle] - [$box getDX] / 2}] [expr {[lindex $hy $middle] - [$box getDY] / 2}]
      $buffer setPlacementStatus PLACED
    }
    puts [format "leaves: leaf %s split, %d of %d sinks moved to a copy of its buffer, worst clock slew %.1f ps at SS" \
      [$net getName] [llength [lindex $halves 1]] [llength $sinks] $worst]
  }
  puts "leaves: [llength $slow] leaves split for clock slew"
  return [llength $slow]
}
estimate_parasitics -global_routing
set split [split_slow_leaves $block $leaf_slew_limit]
remove_fillers
if {$split > 0} {
  detailed_placement
}
check_placement -verbose
write_stage leaves
