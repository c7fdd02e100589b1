source [file join $flow_dir .. scripts trunk_nets.tcl]

# A trunk pin must reach M6 by a via stack inside its landing window, the pin's box grown by
# 0.2 um, so an M6 track free of the supply straps must cross that window. A tree cell whose
# trunk pin lies under an M6 strap pair is moved to the nearest free site where every trunk pin
# has one, and every tree cell is then made FIRM so that later repair and legalization keep it.
set landing_margin 0.2
set landing_rows 4
set landing_sites 12

proc free_m6_tracks {block} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer M6]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set bands {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
          lappend bands [list [expr {[$sbox yMin] - $clearance}] [expr {[$sbox yMax] + $clearance}]]
        }
      }
    }
  }
  set free {}
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set open 1
    foreach band $bands {
      if {$y > [lindex $band 0] && $y < [lindex $band 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free $y
    }
  }
  return $free
}

proc lands {iterm} {
  global free_tracks landing_reach
  set box [$iterm getBBox]
  set low [expr {[$box yMin] - $landing_reach}]
  set high [expr {[$box yMax] + $landing_reach}]
  set k [lsearch -sorted -integer -bisect $free_tracks $low]
  set y [lindex $free_tracks [expr {$k + 1}]]
  if {$k >= 0 && [lindex $free_tracks $k] == $low} {
    set y $low
  }
  return [expr {$y ne "" && $y <= $high}]
}

proc cell_lands {inst} {
  global is_trunk
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [info exists is_trunk([$net getName])] && ![lands $iterm]} {
      return 0
    }
  }
  return 1
}

proc site_free {row_y x0 x1 self} {
  global occupied
  if {![info exists occupied($row_y)]} {
    return 1
  }
  foreach span $occupied($row_y) {
    lassign $span s0 s1 inst
    if {$inst ne $self && $s0 < $x1 && $s1 > $x0} {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set via_m5 0
foreach box [[$tech findVia VIA56] getBoxes] {
  if {[[$box getTechLayer] getName] eq "M5"} {
    set via_m5 [$box yMax]
  }
}
set landing_reach [expr {round($landing_margin * $dbu) - $via_m5}]
set free_tracks [free_m6_tracks $block]

walk_clock_network $block {clk pclk}
foreach net $trunk_nets {
  set is_trunk([$net getName]) 1
}
set tree_cells {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tree_cells [$iterm getInst]
    }
  }
}
set tree_cells [lsort -unique $tree_cells]

# rows, with the tree cells and fixed cells in them; other cells make way in the legalization
# after the moves
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_orient([$box yMin]) [$row getOrient]
  lappend row_span([$box yMin]) [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed_cells $inst
  }
}
foreach inst [concat $tree_cells $fixed_cells] {
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    lappend occupied($y) [list [$box xMin] [$box xMax] $inst]
  }
}

# each tree cell with a trunk pin under a strap pair moves to the nearest site that lands
set candidates {}
for {set dy -$landing_rows} {$dy <= $landing_rows} {incr dy} {
  for {set dx -$landing_sites} {$dx <= $landing_sites} {incr dx} {
    if {$dy != 0} {
      lappend candidates [list [expr {abs($dx) * $site_width + abs($dy) * $row_height}] $dx $dy]
    }
  }
}
set candidates [lsort -integer -index 0 $candidates]
set moved {}
set stuck {}
foreach inst $tree_cells {
  if {[cell_lands $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set placed 0
  foreach candidate $candidates {
    lassign $candidate distance dx dy
    set new_x [expr {$x + $dx * $site_width}]
    set new_y [expr {$y + $dy * $row_height}]
    if {![info exists row_orient($new_y)]} {
      continue
    }
    set inside 0
    foreach span $row_span($new_y) {
      if {$new_x >= [lindex $span 0] && $new_x + $width <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside || ![site_free $new_y $new_x [expr {$new_x + $width}] $inst]} {
      continue
    }
    $inst setOrient $row_orient($new_y)
    $inst setLocation $new_x $new_y
    if {[cell_lands $inst]} {
      lappend occupied($new_y) [list $new_x [expr {$new_x + $width}] $inst]
      lappend moved [format "%s by (%.3f %.3f) um" [$inst getName] \
        [expr {double($dx * $site_width) / $dbu}] [expr {double($dy * $row_height) / $dbu}]]
      set placed 1
      break
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  if {!$placed} {
    lappend stuck [$inst getName]
  }
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
if {[llength $moved] > 0} {
  detailed_placement
}
puts "landing: [llength $free_tracks] free M6 tracks, [llength $tree_cells] tree cells made FIRM, [llength $moved] moved to a free M6 track, [llength $stuck] with no free site in reach"
foreach line $moved {
  puts "landing: moved $line"
}
foreach name $stuck {
  puts "landing: no site for $name"
}
