source [file join [file dirname [info script]] common.tcl]

read_stage floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Vertical straps on M5 and M7 stand on the middle track between two reserved tracks, so that the
# reserved track keeps its full width and spacing. offset_to places a strap centre on such a track.
proc free_track {layer_name} {
  global reserved_period reserved_index
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set tracks [$grid getGridX]
  set k [expr {($reserved_index + $reserved_period / 2) % $reserved_period}]
  return [list [lindex $tracks $k] [expr {[lindex $tracks $reserved_period] - [lindex $tracks 0]}]]
}

proc offset_to {layer_name width origin} {
  global dbu
  foreach {first period} [free_track $layer_name] {}
  set center [expr {$first / double($dbu)}]
  set period [expr {$period / double($dbu)}]
  set offset [expr {$center - $width / 2.0 - $origin}]
  set offset [expr {$offset - floor($offset / $period) * $period}]
  return [format %.3f $offset]
}

# The macros draw 24 mW, 38 mA at 0.63 V, most of it in the two macro columns, and the logic far
# less for its area. The budget is 2.5% a rail, 15.75 mV.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 takes one track (0.024 um) between reserved tracks: pdngen keeps the next legal width, 0.12 um,
# off a blocked track even at exactly the minimum spacing. A pair every 14 periods (2.688 um).
set m5_width 0.024
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.168 -pitch 2.688 \
  -offset [offset_to M5 $m5_width $core_llx]

# M6: horizontal, unreserved
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7: one track wide between reserved tracks, a pair every 10 periods (2.56 um)
set m7_width 0.032
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch 2.56 -extend_to_boundary \
  -offset [offset_to M7 $m7_width $core_llx]

# M8 and M9: wide straps carrying the block's pins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each register file gets its own M5 straps, a pair every 5 periods (0.96 um), so that each of
# its M4 supply stripes is met 8 times across the macro's 8.36 um. All macros of one orientation
# stand on the same phase of the reserved tracks, so one grid serves each orientation.
foreach orient {R0 MY} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq $orient} {
      set origin [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
  }
  define_pdn_grid -name macro_$orient -voltage_domains CORE -macro -orient $orient \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0.2 0.2 0.2 0.2}
  add_pdn_stripe -grid macro_$orient -layer M5 -width $m5_width -spacing 0.168 -pitch 0.96 \
    -offset [offset_to M5 $m5_width $origin]
  add_pdn_connect -grid macro_$orient -layers {M4 M5}
  add_pdn_connect -grid macro_$orient -layers {M5 M6}
}

pdngen

# pdngen trims a strap to the edge of its last via. On the 24 nm M5 straps that leaves the
# M5-M6 via with no enclosure at the strap's end, and the kit's deck wants 11 nm on two
# opposite sides (V5.M5.EN.1, run r07). Each such end is lengthened by 22 nm.
set enclosure [expr {round(0.022 * $dbu)}]
set lengthened 0
set all_straps [dict create]
set all_vias [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M5"} {
          lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  dict set all_straps $net_name $straps
  dict set all_vias $net_name $vias
}

# An end is lengthened only where no other strap on its track comes within the kit's M5 end-of-line
# keep-out, 48 nm (the deck's tip-to-tip spacing is 40 nm). Two facing ends 96 nm apart, across an M6
# strap pair, are both lengthened and keep 52 nm; 60 nm here left one of them bare (V5.M5.EN.1, run r28).
proc clear_of_others {own x0 y0 x1 y1} {
  global all_straps
  set margin [expr {round(0.048 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach net_name {VDD VSS} {
    foreach strap [dict get $all_straps $net_name] {
      if {$strap eq $own} {
        continue
      }
      lassign $strap swire sx0 sy0 sx1 sy1
      if {$sx0 > $x1 || $sx1 < $x0} {
        continue
      }
      if {$sy0 < $y1 + $margin && $sy1 > $y0 - $margin} {
        return 0
      }
    }
  }
  return 1
}

set kept 0
foreach net_name {VDD VSS} {
  foreach strap [dict get $all_straps $net_name] {
    lassign $strap swire x0 y0 x1 y1
    foreach via [dict get $all_vias $net_name] {
      lassign $via vx0 vy0 vx1 vy1
      if {$vx0 > $x1 || $vx1 < $x0 || $vy0 > $y1 || $vy1 < $y0} {
        continue
      }
      if {$vy1 > $y1 - $enclosure / 2} {
        if {[clear_of_others $strap $x0 $y1 $x1 [expr {$vy1 + $enclosure}]]} {
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x0 $y1 $x1 [expr {$vy1 + $enclosure}] STRIPE
          dict lappend all_straps $net_name [list $swire $x0 $y1 $x1 [expr {$vy1 + $enclosure}]]
          incr lengthened
        } else {
          incr kept
        }
      }
      if {$vy0 < $y0 + $enclosure / 2} {
        if {[clear_of_others $strap $x0 [expr {$vy0 - $enclosure}] $x1 $y0]} {
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M5] $x0 [expr {$vy0 - $enclosure}] $x1 $y0 STRIPE
          dict lappend all_straps $net_name [list $swire $x0 [expr {$vy0 - $enclosure}] $x1 $y0]
          incr lengthened
        } else {
          incr kept
        }
      }
    }
  }
}
puts "pdn: $lengthened M5 strap ends lengthened past their last via, $kept left for a strap within 48 nm"
if {$kept > 0} {
  puts "pdn: FAIL $kept M5-M6 vias without the kit's enclosure at a strap end"
  exit 1
}
write_stage pdn
