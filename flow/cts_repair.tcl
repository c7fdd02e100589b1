source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] chains.tcl]

# hold is repaired at both corners from here on
set_thread_count $threads
read_kit_corners {SS FF}
read_db $build_dir/cts/tree.odb
set_wire_model
set_dont_use $dont_use
set_padding

# The constraints are read again on the built tree, so that the port delays follow the mean
# arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the new chain links and the scan port nets, with scan_en free as at stitching
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Leaf balancing. The tree builder leaves whole branches of clk 40 to 50 ps early at SS, with
# the clock wire estimated on M5, which of the placement estimates came nearest to sign-off's
# arrivals in run r09. A leaf whose registers are on average more than balance_target early
# gets a delay buffer in front of its leaf buffer, up to three rounds.
set balance_target 20.0
set balance_buffer BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set balance_buffers 0

# The clock pins that go behind one delay buffer lie within balance_group_gap of each other. On
# a net that also feeds buffers, its own clock pins can lie across the block: in run r13 one
# delay buffer took four of them over 148 um, and in run r18 three over 110 um (clock slew 93.4 ps
# at TT). Pins are grouped by single linkage, each group on a delay buffer of its own at the
# group's median position; the gap is that of the leaf split in cts.tcl.
set balance_group_gap 20.0
proc balance_groups {iterms gap} {
  set groups [lmap iterm $iterms {list $iterm}]
  set merged 1
  while {$merged} {
    set merged 0
    for {set i 0} {$i < [llength $groups] && !$merged} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups] && !$merged} {incr j} {
        foreach a [lindex $groups $i] {
          lassign [[$a getInst] getLocation] ax ay
          foreach b [lindex $groups $j] {
            lassign [[$b getInst] getLocation] bx by
            if {max(abs($ax - $bx), abs($ay - $by)) <= $gap} {
              set merged 1
              break
            }
          }
          if {$merged} {
            break
          }
        }
        if {$merged} {
          lset groups $i [concat [lindex $groups $i] [lindex $groups $j]]
          set groups [lreplace $groups $j $j]
        }
      }
    }
  }
  return $groups
}
for {set round 1} {$round <= 3} {incr round} {
  set leaves [dict create]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock_pins {}
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_pins $iterm
        }
      }
    } elseif {[string match SDF* [$master getName]]} {
      set clock_pins [list [$inst findITerm CLK]]
    }
    foreach clock_pin $clock_pins {
      set net [$clock_pin getNet]
      if {$net eq "NULL" || [clock_root $clock_pin] ne "clk"} {
        continue
      }
      set arrival [get_property [get_pins "[$inst getName]/[[$clock_pin getMTerm] getName]"] arrival_max_rise]
      dict lappend leaves [$net getName] $arrival
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set inserted 0
  dict for {name arrivals} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$leaf_mean > $mean - $balance_target} {
      continue
    }
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }

    # a net that also feeds further buffers keeps them: only its own clock pins move behind
    # the delay buffer
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == [llength $arrivals]} {
      set target [[$driver getInst] findITerm A]
    } else {
      set target {}
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match SDF* [[$inst getMaster] getName]]} {
          lappend target $iterm
        }
      }
    }
    set micron [$block getDbUnitsPerMicron]
    foreach group [balance_groups $target [expr {$balance_group_gap * $micron}]] {
      set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
      set xs [lsort -integer [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]]
      set ys [lsort -integer [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]]
      set middle [expr {[llength $group] / 2}]
      insert_buffer -buffer_cell $balance_buffer -load_pins $pins \
        -location [list [expr {[lindex $xs $middle] / double($micron)}] [expr {[lindex $ys $middle] / double($micron)}]] \
        -buffer_name clkbuf_balance_$balance_buffers -net_name clknet_balance_$balance_buffers
      incr balance_buffers
      incr inserted
    }
  }
  foreach net [$block getNets] {
    if {[string match clknet_balance_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  puts [format "balance: round %d, mean clk arrival %.1f ps over %d clock pins, %d leaves more than %.0f ps early, %d delay buffers added" \
    $round $mean $count [dict size [dict filter $leaves script {name arrivals} {expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] <= $mean - $balance_target}}]] $balance_target $inserted]
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

report_clock_skew -setup

puts "setup before repair:"
report_worst_slack -max
report_tns
puts "hold before repair:"
report_worst_slack -min

# setup first, LVT offered as at placement, then hold with the delay cells free
unset_dont_use [get_lib_cells *_ASAP7_75t_L]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
repair_timing -setup -repair_tns $repair_tns_percent -max_passes $repair_passes

# Scan shift paths are repaired for hold too: scan_en is freed, since in shift the chain links
# run on the same tree.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
tighten_port_hold $port_hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
read_constraints
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
check_supply
write_stage cts

# reports
estimate_parasitics -placement
set report_dir $build_dir/cts/reports
file mkdir $report_dir
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold.rpt
report_clock_skew -setup > $report_dir/skew.rpt
