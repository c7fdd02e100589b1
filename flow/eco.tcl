source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] chains.tcl]

# The constraints are read once the routed wires' parasitics are in. The port budgets take as
# their reference the register nearest the mean clock arrival, measured when the constraints
# are read: read before the parasitics, they took a register 26.7 ps earlier at SS than
# sign-off's, and run r16 missed setup by 3.3 ps on a path from rsp1_credit that this stage had
# read at +23.4 ps. Setup is repaired with SS alone loaded, as sign-off times one corner at a
# time; hold at FF has sessions of its own (eco_hold.tcl).
read_stage_corners route {SS}
set_wire_model
read_spef $build_dir/eco/$design.spef
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use
set block [ord::get_db_block]
set report_dir $build_dir/eco/reports
file mkdir $report_dir

puts "setup before the ECO:"
report_worst_slack -max
report_tns
puts "failing setup endpoints before the ECO: [sta::endpoint_violation_count max]"
puts "hold before the ECO:"
report_worst_slack -min
puts "failing hold endpoints before the ECO: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup_before.rpt

# Threshold swaps only. The three flavours of a cell share one layout outline and pin
# shapes, so every cell keeps its place and every wire stands. This session only chooses
# the swaps: the global router, which the swaps need in their incremental state here, takes
# the wires off every net of a swapped cell at its end (197 open nets in run r08). The
# swaps are written to a list, and eco_apply.tcl makes them on the routed database.
set masters_before [dict create]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    dict set nets_before "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
}
unset_dont_use [get_lib_cells *_ASAP7_75t_L]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
# Hold cells have no twin of their outline in the other flavours, and the swap would take
# them for buffers, so they are held as they are.
set held {}
foreach inst [$block getInsts] {
  if {[string match HB* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
# So are the cells that the hold guard listed, whose paths have less than the hold margin at FF.
set list [open $build_dir/eco/hold_guard.txt]
set guarded 0
while {[gets $list line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    error "eco: guarded cell [lindex $line 0] not found"
  }
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
    incr guarded
  }
}
close $list
puts "eco: [llength $held] cells held: hold cells and $guarded guarded for hold at FF"

# Setup is repaired beyond zero by the difference seen between this extraction and
# sign-off's on the routed design of run r05 (-92 against -106 ps).
set eco_setup_margin 20

# the global router follows every swap, and stops without its incremental state
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -repair_tns 100 -max_passes 50 -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
global_route -end_incremental
foreach inst $held {
  $inst setDoNotTouch 0
}

# Clock spread. A register clock pin late by more than spread_trigger against the mean of the
# flops' and register files' clock pins at SS gets its clock buffer swapped to LVT, which is
# about 5 ps faster there. The own clock_skew check allows 58.8 ps (5% of the period); run r14
# missed it by 0.7 ps on the two clock pins of one register file, behind a buffer 34 um from
# its parent, and 8.8 ps below the limit leaves room for the mean to move.
set spread_trigger 50.0
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend clock_pins $iterm
      }
    }
  } elseif {[string match SDF* [$master getName]]} {
    lappend clock_pins [$inst findITerm CLK]
  }
}
set arrivals {}
foreach iterm $clock_pins {
  if {[clock_root $iterm] ne "clk"} {
    continue
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  lappend arrivals [list $iterm [get_property $pin arrival_max_rise]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
set spread_swaps 0
foreach item $arrivals {
  lassign $item iterm arrival
  if {$arrival - $mean <= $spread_trigger} {
    continue
  }
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  if {[regsub {^(BUF[^_]*_ASAP7_75t_)R$} $master {\1L} faster]} {
    $driver swapMaster [[ord::get_db] findMaster $faster]
    incr spread_swaps
  }
  puts [format "eco: %s/%s %.1f ps after the mean clock arrival %.1f ps, its buffer %s %s" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$arrival - $mean}] $mean [$driver getName] \
    [expr {$master eq [[$driver getMaster] getName] ? "left as $master" : "swapped to [[$driver getMaster] getName]"}]]
}
puts "eco: $spread_swaps clock buffers swapped to LVT for the clock spread"

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco: $name was added, which the routing does not hold"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    regsub {_ASAP7_75t_(R|L|SL)$} $before {} base_before
    regsub {_ASAP7_75t_(R|L|SL)$} $after {} base_after
    if {$base_before ne $base_after} {
      error "eco: $name changed from $before to $after, not only in threshold"
    }
    incr swapped
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[dict get $nets_before $pin] ne [expr {$net eq "NULL" ? "" : [$net getName]}]} {
      error "eco: $pin changed its net, which the routing does not follow"
    }
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "eco: [expr {[dict size $masters_before] - [llength [$block getInsts]]}] cells were removed"
}
puts "eco: $swapped cells swapped in threshold, none added, removed or resized"

set list [open $build_dir/eco/swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    puts $list [list $name [[$inst getMaster] getName]]
  }
}
close $list
puts "eco: swaps written to $build_dir/eco/swaps.txt"

# reports on the extracted wiring with the swaps made
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold.rpt
