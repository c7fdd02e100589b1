source [file join [file dirname [info script]] common.tcl]

read_stage eco
set final_dir $build_dir/final
file mkdir $final_dir

# hand-off views: database, DEF, netlist
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# abstract
# Every routing layer up to the top signal layer is obstructed over the outline but for an opening
# on each reserved track and a window around each signal pin. An opening is the track's wire at the
# layer's minimum width with the layer's minimum spacing on each side (72 nm on M5, 96 nm on M7), so
# that a chip wire on the track is legal against the obstructions beside it. The obstructions take
# the minimum width as their design-rule width, because the kit's USEMINSPACING OBS OFF would
# otherwise hold the chip's wires 72 nm off them as off wide metal. A pin under its own layer's
# obstruction gives the chip's router no access point, so each signal pin keeps a window of the
# layer's minimum spacing around it.

# the parts of a box that the holes leave uncovered, as rectangles
proc uncovered {x0 y0 x1 y1 holes} {
  set edges [list $x0 $x1]
  foreach hole $holes {
    foreach x [list [lindex $hole 0] [lindex $hole 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend edges $x
      }
    }
  }
  set edges [lsort -integer -unique $edges]
  set holes [lsort -integer -index 0 $holes]
  set next 0
  set active {}
  set rects {}
  set start $x0
  set spans [list [list $y0 $y1]]
  foreach xa [lrange $edges 0 end-1] xb [lrange $edges 1 end] {
    while {$next < [llength $holes] && [lindex $holes $next 0] <= $xa} {
      lappend active [lindex $holes $next]
      incr next
    }
    set active [lmap hole $active {expr {[lindex $hole 2] > $xa ? $hole : [continue]}}]
    set free {}
    set y $y0
    foreach hole [lsort -integer -index 1 $active] {
      lassign $hole left bottom right top
      if {$bottom > $y} {
        lappend free [list $y [expr {min($bottom, $y1)}]]
      }
      set y [expr {max($y, $top)}]
      if {$y >= $y1} {
        break
      }
    }
    if {$y < $y1} {
      lappend free [list $y $y1]
    }
    if {$free ne $spans} {
      foreach span $spans {
        if {$xa > $start} {
          lappend rects [list $start [lindex $span 0] $xa [lindex $span 1]]
        }
      }
      set start $xa
      set spans $free
    }
  }
  foreach span $spans {
    lappend rects [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $rects
}

proc lef_rect {rect} {
  global dbu
  return [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $rect {expr {$value / double($dbu)}}]]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
    dict set holes [$layer getName] {}
  }
}
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  for {set k $reserved_index} {$k < [llength $tracks]} {incr k $reserved_period} {
    set x [lindex $tracks $k]
    dict lappend holes $layer_name [list [expr {$x - $half}] $die_y0 [expr {$x + $half}] $die_y1]
  }
}

set pins {}
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes [$layer getName] $rect
      if {![dict exists $holes [$layer getName]]} {
        continue
      }
      set spacing [$layer getSpacing]
      dict lappend holes [$layer getName] [list [expr {max($die_x0, [$box xMin] - $spacing)}] \
        [expr {max($die_y0, [$box yMin] - $spacing)}] [expr {min($die_x1, [$box xMax] + $spacing)}] \
        [expr {min($die_y1, [$box yMax] + $spacing)}]]
    }
  }
  lappend pins [list $name [$bterm getIoType] [$bterm getSigType] $shapes]
}

# Supply pins are the M8 and M9 straps. The 32 nm ends of the M7 straps at the top and bottom
# edges, supply pins in the database, stay under the M7 obstruction.
foreach net_name {VDD VSS} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  lappend pins [list $net_name [$bterm getIoType] [$bterm getSigType] [lsort -index 0 -stride 2 $shapes]]
}

set lef [open $final_dir/$design.lef w]
puts $lef "# generated by flow/final.tcl from the final database: reserved M5 and M7 tracks left open"
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {($die_x1 - $die_x0) / double($dbu)}] [expr {($die_y1 - $die_y0) / double($dbu)}]]
foreach pin $pins {
  lassign $pin name direction use shapes
  puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT"
  set current {}
  foreach {layer_name rect} $shapes {
    if {$layer_name ne $current} {
      puts $lef "      LAYER $layer_name ;"
      set current $layer_name
    }
    puts $lef [lef_rect $rect]
  }
  puts $lef "    END\n  END $name"
}
puts $lef "  OBS"
set obstructions 0
dict for {layer_name layer_holes} $holes {
  puts $lef [format "    LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]]
  foreach rect [uncovered $die_x0 $die_y0 $die_x1 $die_y1 $layer_holes] {
    puts $lef [lef_rect $rect]
    incr obstructions
  }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef
puts "final: abstract with [llength $pins] pins, $obstructions obstructions on [dict keys $holes]"

# parasitics from the kit's extraction rules, one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
puts "final: written after [expr {[clock seconds] - $stage_start}] s"
