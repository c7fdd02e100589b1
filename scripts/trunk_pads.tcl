# Landing pads of the trunk. A trunk net reaches each of its pins by a via stack that ends in a
# VIA56 at a pad site: x on an M5 track that is not reserved, y on an M6 track. The pad is the
# stack's M5 end (24 x 84 nm, the layer's minimum area) and the trunk's M6 end (72 x 32 nm), both
# wholly inside the pin's landing window, the pin's box grown by 0.2 um (Clocking in the
# specification). The M5 end keeps 72 nm more from the window's top and bottom edges: the stack
# reaches its pad along M5 only (the router enters a block terminal along its own layer), so its
# VIA45 can stand on the next M4 track past the pad's end, one M4 pitch and the via's enclosure
# (48 and 23 nm) beyond it, and in run r40 one stack so left its window. A site is free when the
# M5 pad keeps 72 nm from any supply shape or macro obstruction (the spacing of the kit's
# wide-metal rule, since every strap is wider than 24 nm) and 24 nm from a track obstruction, and
# the M6 pad keeps 72 nm and 32 nm likewise. Pads keep 72 nm apart on M5, where each pin's stack is
# a net of its own while the trunk is routed, and 96 nm on M6 (one free track, so that the trunk's
# double spacing on M6 and M7 holds; two pads of one net on neighbouring tracks, offset by less
# than a pad, left the router a notch that it could not clear in run r24). Pads of two nets keep
# 168 nm on M6, a pad's length more: in run r36 every router violation that the trunk pass left
# sat between pads of two nets 120 nm apart along one track or two neighbouring ones, at a
# buffer's input and output.
#
# Each pad also has an M7 access piece: an M7 track crosses the pad where a VIA67 fits with the
# tree's double spacing (64 nm) on M7 from supply straps, track obstructions and the other pads'
# pieces (168 nm from another net's, 96 nm from its own net's), and with its M6 enclosure, where
# that reaches past the pad, clear as the M6 pad is. The trunk pass gets the piece as part of the
# pad's terminal, so that the trunk can drop onto the pad along that M7 track; the merge draws the
# VIA67 where the trunk's M7 wiring reaches the piece. On M7 the double spacing leaves the trunk
# only the middle track between two reserved tracks, and a pad without such a track above it could
# be entered only along its M6 track: in run r40 each of the trunk pass's four markers was such a
# run, or a wire beside one, within 64 nm of another net's pad. Shared by the global-route stage
# (the landing move), the trunk stage and the check trunk_landing.

set pad_landing_margin 0.2
# pad halves around the VIA56 centre: M5 along y, M6 along x
set pad_m5_half_x 12
set pad_m5_half_y 42
set pad_m6_half_x 36
set pad_m6_half_y 16
set pad_clearance_m5 {supply 72 obstruction 24 pad 72 net_pad 72}
set pad_clearance_m6 {supply 72 obstruction 32 pad 168 net_pad 96}
set pad_clearance_m7 {supply 64 obstruction 64 pad 168 net_pad 96}
# the M5 end's further distance from the window's top and bottom edges
set pad_stack_inset 72
# the VIA67's enclosures around its centre: M7 along y, M6 along x
set pad_via67_m7_half_x 16
set pad_via67_m7_half_y 27
set pad_via67_m6_half_x 27
set pad_via67_m6_half_y 16
set pad_bin 2000

proc pad_add_shape {kind layer x0 y0 x1 y1} {
  global pad_shapes pad_bin
  for {set i [expr {$x0 / $pad_bin}]} {$i <= $x1 / $pad_bin} {incr i} {
    for {set j [expr {$y0 / $pad_bin}]} {$j <= $y1 / $pad_bin} {incr j} {
      lappend pad_shapes($layer,$i,$j) [list $kind $x0 $y0 $x1 $y1]
    }
  }
}

# 1 when a shape of the layer lies within its kind's clearance of the box; own is {net pin} of
# the pad being placed, and other pads of its net count as net_pad
proc pad_hits {layer x0 y0 x1 y1 clearance_list {own ""}} {
  global pad_shapes pad_bin
  array set clear $clearance_list
  set reach 0
  foreach kind [array names clear] {
    set reach [expr {max($reach, $clear($kind))}]
  }
  for {set i [expr {($x0 - $reach) / $pad_bin}]} {$i <= ($x1 + $reach) / $pad_bin} {incr i} {
    for {set j [expr {($y0 - $reach) / $pad_bin}]} {$j <= ($y1 + $reach) / $pad_bin} {incr j} {
      if {![info exists pad_shapes($layer,$i,$j)]} {
        continue
      }
      foreach shape $pad_shapes($layer,$i,$j) {
        lassign $shape kind a b c d
        if {[string match pad:* $kind]} {
          lassign [split [string range $kind 4 end] "\t"] pad_net pad_pin
          if {$own eq ""} {
            continue
          }
          if {$pad_pin eq [lindex $own 1]} {
            continue
          }
          set kind [expr {$pad_net eq [lindex $own 0] ? "net_pad" : "pad"}]
        }
        set g $clear($kind)
        if {$a < $x1 + $g && $c > $x0 - $g && $b < $y1 + $g && $d > $y0 - $g} {
          return 1
        }
      }
    }
  }
  return 0
}

# supply wiring, block obstructions and macro obstructions on M5, M6 and M7; returns the count
proc pad_obstacles {block} {
  global pad_shapes pad_m5_tracks pad_m6_tracks pad_m7_tracks pad_margin reserved_period reserved_index
  array unset pad_shapes
  set tech [ord::get_db_tech]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          set layer_name [[$sbox getTechLayer] getName]
          if {$layer_name in {M5 M6 M7}} {
            pad_add_shape supply $layer_name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            incr count
          }
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M5 M6 M7}} {
            pad_add_shape supply [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
            incr count
          }
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in {M5 M6 M7}} {
      pad_add_shape obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr count
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M5 M6 M7}} {
        set rect [$box getBox]
        $transform apply $rect
        pad_add_shape supply [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        incr count
      }
    }
  }
  set pad_margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set pad_m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
  set pad_m7_tracks [lsort -integer [[$block findTrackGrid [$tech findLayer M7]] getGridX]]
  set pad_m5_tracks {}
  set k 0
  foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    if {$k % $reserved_period != $reserved_index} {
      lappend pad_m5_tracks $x
    }
    incr k
  }
  return $count
}

proc pad_window {iterm} {
  global pad_margin
  set box [$iterm getBBox]
  return [list [expr {[$box xMin] - $pad_margin}] [expr {[$box yMin] - $pad_margin}] \
    [expr {[$box xMax] + $pad_margin}] [expr {[$box yMax] + $pad_margin}]]
}

# free pad sites of a pin, nearest to the pin's centre first: {distance x y} ...
proc pad_sites {iterm} {
  global pad_m5_tracks pad_m6_tracks pad_m5_half_x pad_m5_half_y pad_m6_half_x pad_m6_half_y \
    pad_stack_inset
  lassign [pad_window $iterm] wx0 wy0 wx1 wy1
  set box [$iterm getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set half_x [expr {max($pad_m5_half_x, $pad_m6_half_x)}]
  set half_y [expr {max($pad_m5_half_y + $pad_stack_inset, $pad_m6_half_y)}]
  set sites {}
  set k [lsearch -sorted -integer -bisect $pad_m5_tracks [expr {$wx0 + $half_x}]]
  for {set k [expr {max($k, 0)}]} {$k < [llength $pad_m5_tracks]} {incr k} {
    set x [lindex $pad_m5_tracks $k]
    if {$x - $half_x < $wx0} {
      continue
    }
    if {$x + $half_x > $wx1} {
      break
    }
    set j [lsearch -sorted -integer -bisect $pad_m6_tracks [expr {$wy0 + $half_y}]]
    for {set j [expr {max($j, 0)}]} {$j < [llength $pad_m6_tracks]} {incr j} {
      set y [lindex $pad_m6_tracks $j]
      if {$y - $half_y < $wy0} {
        continue
      }
      if {$y + $half_y > $wy1} {
        break
      }
      if {[pad_free $x $y ""]} {
        lappend sites [list [expr {abs($x - $cx) + abs($y - $cy)}] $x $y]
      }
    }
  }
  return [lsort -integer -index 0 $sites]
}

# The M7 access piece of a pad at (x, y): the x of the M7 track nearest the pad's centre where
# the VIA67 keeps the M7 clearances and its M6 enclosure, where it reaches past the pad, the M6
# ones; empty when there is none. own as for pad_hits.
proc pad_access {x y own} {
  global pad_m7_tracks pad_m6_half_x pad_m6_half_y pad_clearance_m6 pad_clearance_m7 \
    pad_via67_m7_half_x pad_via67_m7_half_y pad_via67_m6_half_x pad_via67_m6_half_y
  set x0 [expr {$x - $pad_m6_half_x}]
  set x1 [expr {$x + $pad_m6_half_x}]
  set candidates {}
  set k [lsearch -sorted -integer -bisect $pad_m7_tracks $x0]
  for {set k [expr {max($k, 0)}]} {$k < [llength $pad_m7_tracks]} {incr k} {
    set track [lindex $pad_m7_tracks $k]
    if {$track > $x1} {
      break
    }
    if {$track >= $x0} {
      lappend candidates [list [expr {abs($track - $x)}] $track]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set track [lindex $candidate 1]
    if {[pad_hits M7 [expr {$track - $pad_via67_m7_half_x}] [expr {$y - $pad_via67_m7_half_y}] \
           [expr {$track + $pad_via67_m7_half_x}] [expr {$y + $pad_via67_m7_half_y}] $pad_clearance_m7 $own]} {
      continue
    }
    set e0 [expr {$track - $pad_via67_m6_half_x}]
    set e1 [expr {$track + $pad_via67_m6_half_x}]
    if {($e0 < $x0 || $e1 > $x1) && [pad_hits M6 $e0 [expr {$y - $pad_via67_m6_half_y}] \
           $e1 [expr {$y + $pad_via67_m6_half_y}] $pad_clearance_m6 $own]} {
      continue
    }
    return $track
  }
  return ""
}

# a site is free of supply and obstructions, and of other pads when own, {net pin}, is given,
# and its pad has an M7 access piece
proc pad_free {x y own} {
  global pad_m5_half_x pad_m5_half_y pad_m6_half_x pad_m6_half_y pad_clearance_m5 pad_clearance_m6
  set c5 $pad_clearance_m5
  set c6 $pad_clearance_m6
  if {[pad_hits M5 [expr {$x - $pad_m5_half_x}] [expr {$y - $pad_m5_half_y}] \
         [expr {$x + $pad_m5_half_x}] [expr {$y + $pad_m5_half_y}] $c5 $own]} {
    return 0
  }
  if {[pad_hits M6 [expr {$x - $pad_m6_half_x}] [expr {$y - $pad_m6_half_y}] \
         [expr {$x + $pad_m6_half_x}] [expr {$y + $pad_m6_half_y}] $c6 $own]} {
    return 0
  }
  return [expr {[pad_access $x $y $own] ne ""}]
}

# claims the pad at (x, y) and its M7 access piece on the track x7; returns x7
proc pad_claim {own x y {x7 ""}} {
  global pad_m5_half_x pad_m5_half_y pad_m6_half_x pad_m6_half_y \
    pad_via67_m7_half_x pad_via67_m7_half_y pad_via67_m6_half_x pad_via67_m6_half_y
  if {$x7 eq ""} {
    set x7 [pad_access $x $y $own]
    if {$x7 eq ""} {
      error "trunk pads: pad of [lindex $own 0] at ($x $y) claimed without an M7 access piece"
    }
  }
  set tag "pad:[join $own "\t"]"
  pad_add_shape $tag M5 [expr {$x - $pad_m5_half_x}] [expr {$y - $pad_m5_half_y}] \
    [expr {$x + $pad_m5_half_x}] [expr {$y + $pad_m5_half_y}]
  pad_add_shape $tag M6 [expr {$x - $pad_m6_half_x}] [expr {$y - $pad_m6_half_y}] \
    [expr {$x + $pad_m6_half_x}] [expr {$y + $pad_m6_half_y}]
  pad_add_shape $tag M6 [expr {$x7 - $pad_via67_m6_half_x}] [expr {$y - $pad_via67_m6_half_y}] \
    [expr {$x7 + $pad_via67_m6_half_x}] [expr {$y + $pad_via67_m6_half_y}]
  pad_add_shape $tag M7 [expr {$x7 - $pad_via67_m7_half_x}] [expr {$y - $pad_via67_m7_half_y}] \
    [expr {$x7 + $pad_via67_m7_half_x}] [expr {$y + $pad_via67_m7_half_y}]
  return $x7
}

proc pad_unclaim {own x y} {
  global pad_shapes pad_bin pad_m6_half_x pad_m5_half_y pad_via67_m6_half_x
  set tag "pad:[join $own "\t"]"
  set reach_x [expr {$pad_m6_half_x + $pad_via67_m6_half_x}]
  for {set i [expr {($x - $reach_x) / $pad_bin}]} {$i <= ($x + $reach_x) / $pad_bin} {incr i} {
    for {set j [expr {($y - $pad_m5_half_y) / $pad_bin}]} {$j <= ($y + $pad_m5_half_y) / $pad_bin} {incr j} {
      foreach layer {M5 M6 M7} {
        if {[info exists pad_shapes($layer,$i,$j)]} {
          set pad_shapes($layer,$i,$j) [lsearch -all -inline -not -exact -index 0 $pad_shapes($layer,$i,$j) $tag]
        }
      }
    }
  }
}

# Pads for a list of pins {site_count iterm net sites}: the pins with the fewest sites first,
# each at its nearest free site; where every site is taken, the pads placed before within
# 0.4 um of a site are lifted, the pin takes the site, and each lifted pad goes back to the
# nearest of its own free sites; if one finds none, all return to where they were. The order
# and the result depend only on the pins and the obstacles, so every stage that calls it gets
# the same pads. Returns a dict: placed {serial {own x y sites iterm x7}}, with x7 the M7
# access piece's track, failed {lines}, failed_iterms.
proc pad_assign {pins} {
  global pad_shapes
  foreach key [array names pad_shapes] {
    set pad_shapes($key) [lsearch -all -inline -not -glob -index 0 $pad_shapes($key) pad:*]
  }
  set faults {}
  set failed_iterms {}
  set serial 0
  set placed_pins {}
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin count iterm net sites
    incr serial
    set own [list [$net getName] $serial]
    set placed 0
    foreach site $sites {
      lassign $site distance x y
      if {[pad_free $x $y $own]} {
        set x7 [pad_claim $own $x $y]
        dict set placed_pins $serial [list $own $x $y $sites $iterm $x7]
        set placed 1
        break
      }
    }
    # Where every site is taken, the pads placed before within 0.4 um of a site are lifted, the
    # pin takes the site, and each lifted pad goes back to the nearest of its own free sites; if
    # one finds none, all return to where they were.
    foreach site $sites {
      if {$placed} {
        break
      }
      lassign $site distance x y
      set lifted {}
      dict for {other entry} $placed_pins {
        lassign $entry other_own other_x other_y
        if {abs($other_x - $x) <= 400 && abs($other_y - $y) <= 400} {
          pad_unclaim $other_own $other_x $other_y
          lappend lifted $other
        }
      }
      if {[llength $lifted] > 0 && [pad_free $x $y $own]} {
        set x7 [pad_claim $own $x $y]
        set moved {}
        set all 1
        foreach other $lifted {
          lassign [dict get $placed_pins $other] other_own other_x other_y other_sites other_iterm
          set found 0
          foreach other_site $other_sites {
            lassign $other_site other_distance new_x new_y
            if {[pad_free $new_x $new_y $other_own]} {
              set new_x7 [pad_claim $other_own $new_x $new_y]
              lappend moved [list $other $new_x $new_y $new_x7]
              set found 1
              break
            }
          }
          if {!$found} {
            set all 0
            break
          }
        }
        if {$all} {
          foreach move $moved {
            lassign $move other new_x new_y new_x7
            lassign [dict get $placed_pins $other] other_own other_x other_y other_sites other_iterm
            dict set placed_pins $other [list $other_own $new_x $new_y $other_sites $other_iterm $new_x7]
          }
          dict set placed_pins $serial [list $own $x $y $sites $iterm $x7]
          set placed 1
          break
        }
        foreach move $moved {
          lassign $move other new_x new_y
          pad_unclaim [lindex [dict get $placed_pins $other] 0] $new_x $new_y
        }
        pad_unclaim $own $x $y
      }
      if {!$placed} {
        foreach other $lifted {
          lassign [dict get $placed_pins $other] other_own other_x other_y - - other_x7
          pad_claim $other_own $other_x $other_y $other_x7
        }
      }
    }
    if {!$placed} {
      lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on net [$net getName]: no pad ($count free sites, all taken)"
      lappend failed_iterms $iterm
    }
  }

  return [dict create placed $placed_pins failed $faults failed_iterms $failed_iterms]
}

# the trunk pins in the order of the clock network walk: {site_count iterm net sites} ...
proc pad_pins {trunk_nets} {
  set pins {}
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      set sites [pad_sites $iterm]
      lappend pins [list [llength $sites] $iterm $net $sites]
    }
  }
  return $pins
}
