source [file join $flow_dir .. scripts trunk_nets.tcl]

source [file join $flow_dir .. scripts trunk_pads.tcl]

# A trunk pin must reach M6 by a via stack that ends in a pad inside its landing window, the
# pin's box grown by 0.2 um, so the window must hold a free pad site (scripts/trunk_pads.tcl: an
# M5 track that is not reserved and an M6 track, each 72 nm from the supply straps, the spacing
# of the kit's wide-metal rule). A tree cell with a trunk pin without a site is moved to the
# nearest free site where every trunk pin has one, and every tree cell is then made FIRM so that
# later repair and legalization keep it.
set landing_rows 4
set landing_sites 12

proc lands {iterm} {
  return [expr {[llength [pad_sites $iterm]] > 0}]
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
set obstacle_count [pad_obstacles $block]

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

# each tree cell with a trunk pin without a pad site moves to the nearest site where all land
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

# moves inst to the nearest free site where the predicate holds; 1 when moved
proc move_cell {inst predicate} {
  global candidates site_width row_height row_orient row_span occupied moved dbu
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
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
    if {[$predicate $inst]} {
      # the old span stays taken, which only makes later moves more careful
      lappend occupied($new_y) [list $new_x [expr {$new_x + $width}] $inst]
      lappend moved [format "%s by (%.3f %.3f) um" [$inst getName] \
        [expr {double($dx * $site_width) / $dbu}] [expr {double($dy * $row_height) / $dbu}]]
      return 1
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  return 0
}

foreach inst $tree_cells {
  if {![cell_lands $inst] && ![move_cell $inst cell_lands]} {
    lappend stuck [$inst getName]
  }
}

# Every pin with a site is not yet every pin with a pad: the pads of neighbouring pins take
# each other's room. The pads are assigned as the trunk stage assigns them, and each cell with a
# pin left without a pad moves to the nearest site where each of its trunk pins has a site that
# the pads already placed leave free; then the pads are assigned again, up to three rounds.
proc cell_pads_fit {inst} {
  global is_trunk
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists is_trunk([$net getName])]} {
      continue
    }
    set fits 0
    foreach site [pad_sites $iterm] {
      lassign $site distance x y
      if {[pad_free $x $y [list [$net getName] move]]} {
        set fits 1
        break
      }
    }
    if {!$fits} {
      return 0
    }
  }
  return 1
}
for {set round 1} {$round <= 3} {incr round} {
  set assignment [pad_assign [pad_pins $trunk_nets]]
  set failed_cells [lsort -unique [lmap iterm [dict get $assignment failed_iterms] {$iterm getInst}]]
  puts "landing: pad round $round, [llength [dict get $assignment failed_iterms]] pins without a pad"
  if {[llength $failed_cells] == 0} {
    break
  }
  foreach inst $failed_cells {
    if {![move_cell $inst cell_pads_fit]} {
      lappend stuck [$inst getName]
    }
  }
}
foreach inst $tree_cells {
  $inst setPlacementStatus FIRM
}
if {[llength $moved] > 0} {
  detailed_placement
}
puts "landing: $obstacle_count supply shapes and obstructions on M5 to M7, [llength $tree_cells] tree cells made FIRM, [llength $moved] moved to a free pad site, [llength $stuck] with no free site in reach"
foreach line $moved {
  puts "landing: moved $line"
}
foreach name $stuck {
  puts "landing: no site for $name"
}
