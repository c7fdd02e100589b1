source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] trunk_nets.tcl]

set check trunk_landing
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/grt/$design.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/checks"}]
set report_file $report_dir/$check.rpt

set clock_ports {clk pclk}

# the landing window of trunk_layers: a trunk pin's box grown by 0.2 um
set landing_margin 0.2

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# supply shapes and obstructions of one layer, in bins of 1 um across the layer's direction
proc add_blockage {layer_name x0 y0 x1 y1} {
  global blockages bin
  if {$layer_name eq "M6"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  for {set k [expr {$low / $bin}]} {$k <= $high / $bin} {incr k} {
    lappend blockages($layer_name,$k) [list $x0 $y0 $x1 $y1]
  }
}

proc blocked {layer_name x0 y0 x1 y1} {
  global blockages bin
  if {$layer_name eq "M6"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  for {set k [expr {$low / $bin}]} {$k <= $high / $bin} {incr k} {
    if {![info exists blockages($layer_name,$k)]} {
      continue
    }
    foreach box $blockages($layer_name,$k) {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        return 1
      }
    }
  }
  return 0
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  set_thread_count $threads
  read_kit SS
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($landing_margin * $dbu)}]
  set bin $dbu

  # A stack lands on M6 through a VIA56 whose M5 part lies inside the window, on an M5 track
  # that is not reserved. A track is free when its wire, with the layer's spacing on both
  # sides, touches no supply shape or obstruction within the window.
  set via [$tech findVia VIA56]
  if {$via eq "NULL"} {
    error "VIA56 missing from the technology"
  }
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq "M5"} {
      set via_half_x [expr {[$box xMax]}]
      set via_half_y [expr {[$box yMax]}]
    }
  }
  foreach layer_name {M5 M6} {
    set layer [$tech findLayer $layer_name]
    set clearance($layer_name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  }
  set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
  set k 0
  set m5_tracks {}
  foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    if {$k % $reserved_period != $reserved_index} {
      lappend m5_tracks $x
    }
    incr k
  }

  # supply wiring, block obstructions and macro obstructions on M5 and M6
  set shape_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer [$sbox getTechLayer]
          if {[$layer getName] in {M5 M6}} {
            add_blockage [$layer getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            incr shape_count
          }
          continue
        }

        # a via's shapes sit around the centre of its box
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
            add_blockage [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            incr shape_count
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
      add_blockage [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr shape_count
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M5 M6}} {
        set rect [$box getBox]
        $transform apply $rect
        add_blockage [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr shape_count
      }
    }
  }
  if {$shape_count == 0} {
    error "no supply shape or obstruction found on M5 or M6"
  }

  walk_clock_network $block $clock_ports
  set faults $clock_faults
  set pin_count 0
  set m6_missing 0
  set m5_missing 0
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      incr pin_count
      set box [$iterm getBBox]
      set wx0 [expr {[$box xMin] - $margin}]
      set wy0 [expr {[$box yMin] - $margin}]
      set wx1 [expr {[$box xMax] + $margin}]
      set wy1 [expr {[$box yMax] + $margin}]
      set m6_free {}
      foreach y $m6_tracks {
        if {$y - $via_half_y < $wy0 || $y + $via_half_y > $wy1} {
          continue
        }
        if {![blocked M6 $wx0 [expr {$y - $clearance(M6)}] $wx1 [expr {$y + $clearance(M6)}]]} {
          lappend m6_free $y
        }
      }
      set m5_free {}
      foreach x $m5_tracks {
        if {$x - $via_half_x < $wx0 || $x + $via_half_x > $wx1} {
          continue
        }
        if {![blocked M5 [expr {$x - $clearance(M5)}] $wy0 [expr {$x + $clearance(M5)}] $wy1]} {
          lappend m5_free $x
        }
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set where "window ([um $wx0] [um $wy0]) ([um $wx1] [um $wy1])"
      if {[llength $m6_free] == 0} {
        incr m6_missing
        lappend faults "$pin on net [$net getName]: no free M6 track in $where"
      }
      if {[llength $m5_free] == 0} {
        incr m5_missing
        lappend faults "$pin on net [$net getName]: no free M5 track in $where"
      }
    }
  }
  if {[llength $trunk_nets] == 0} {
    error "no trunk net found from $clock_ports"
  }
} message]} {
  puts "$check: FAIL $message"
  exit 1
}

file mkdir $report_dir
set report [open $report_file w]
puts $report "database $database"
puts $report "trunk nets [llength $trunk_nets], trunk pins $pin_count, landing window [format %.2f $landing_margin] um"
puts $report "supply shapes and obstructions on M5 and M6: $shape_count"
puts $report "pins without a free M6 track: $m6_missing"
puts $report "pins without a free M5 track: $m5_missing"
puts $report ""
puts $report "faults: [llength $faults]"
foreach line $faults {
  puts $report "  $line"
}
close $report

if {[llength $faults] > 0} {
  puts "$check: FAIL [llength $faults] faults on $pin_count trunk pins ($m6_missing without a free M6 track, $m5_missing without a free M5 track), first: [lindex $faults 0] (report $report_file)"
  exit 1
}
puts "$check: PASS"
