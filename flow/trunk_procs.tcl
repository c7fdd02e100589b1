# Procedures of the trunk stage's sessions (flow/trunk.tcl, trunk_m67.tcl, trunk_repair.tcl and trunk_merge.tcl).

# Appends every path of a wire to an encoder, with the given wire type. The decoder returns a
# patch rectangle's offsets only by reference, so they are read from the raw wire. Pin
# references to block terminals are left out: the pads' terminals live only during the pass.
proc copy_wire_paths {wire encoder type} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  array set junction {}
  set raw -1
  set op [$decoder next]
  while {$op != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPath $layer $type [$decoder getRule]
        } else {
          $encoder newPath $layer $type
        }
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set from $junction([$decoder getJunctionValue])
        if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
          $decoder next
          $encoder newPath $from $type [$decoder getRule]
        } else {
          $encoder newPath $from $type
        }
      } \
      $::odb::dbWireDecoder_SHORT {
        $encoder newPathShort $junction([$decoder getJunctionValue]) [$decoder getLayer] $type
      } \
      $::odb::dbWireDecoder_VWIRE {
        $encoder newPathVirtualWire $junction([$decoder getJunctionValue]) [$decoder getLayer] $type
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        set junction([$decoder getJunctionId]) [$encoder addPoint $x $y]
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y ext
        set junction([$decoder getJunctionId]) [$encoder addPoint $x $y $ext]
      } \
      $::odb::dbWireDecoder_VIA {
        set junction([$decoder getJunctionId]) [$encoder addVia [$decoder getVia]]
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        set junction([$decoder getJunctionId]) [$encoder addTechVia [$decoder getTechVia]]
      } \
      $::odb::dbWireDecoder_RECT {
        incr raw
        while {([$wire getOpcode $raw] & 0x1f) != 14} {
          incr raw
        }
        $encoder addRect [$wire getData $raw] [$wire getData [expr {$raw + 1}]] \
          [$wire getData [expr {$raw + 2}]] [$wire getData [expr {$raw + 3}]]
      } \
      $::odb::dbWireDecoder_ITERM {
        $encoder addITerm [$decoder getITerm]
      } \
      $::odb::dbWireDecoder_BTERM {
      } \
      default {
        error "wire op $op not handled"
      }
    set op [$decoder next]
  }
}

proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set s [$path_shape cget -shape]
      set l [expr {[$s isVia] ? "via:[[$s getTechVia] getName]" : [[$s getTechLayer] getName]}]
      lappend shapes "$l [$s xMin] [$s yMin] [$s xMax] [$s yMax]"
    }
  }
  return [lsort $shapes]
}

source [file join $flow_dir .. scripts trunk_pads.tcl]

# one detailed-route pass; returns the router's violation count
proc route_pass {name args} {
  global stage_dir
  set start [clock seconds]
  detailed_route -output_drc $stage_dir/reports/drc_$name.rpt -verbose 1 -droute_end_iter 20 {*}$args
  if {![file exists $stage_dir/reports/drc_$name.rpt]} {
    error "trunk: router report of the $name pass missing"
  }
  set report [open $stage_dir/reports/drc_$name.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "trunk: $name pass, router violations $markers after [expr {[clock seconds] - $start}] s"
  return $markers
}

# The wire of a net made FIXED, shape for shape.
proc fix_net_wire {net} {
  set block [$net getBlock]
  set before [wire_shapes [$net getWire]]
  set holder [odb::dbNet_create $block "[$net getName]__fixed"]
  set wire [odb::dbWire_create $holder]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  copy_wire_paths [$net getWire] $encoder FIXED
  $encoder end
  odb::dbWire_destroy [$net getWire]
  [odb::dbWire_create $net] append $wire
  odb::dbNet_destroy $holder
  if {[wire_shapes [$net getWire]] ne $before} {
    error "trunk: net [$net getName]: wire differs after the copy"
  }
}

# The markers of a router report: {type layer x0 y0 x1 y1 sources} each, with the box in
# database units and the sources as the report names them (net:NAME, bterm:NAME and so on).
proc read_markers {report_file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $report_file]
  set markers {}
  set type ""
  set sources {}
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> value]} {
      set type $value
      set sources {}
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> value]} {
      set sources [regexp -all -inline {\S+} $value]
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} {
        error "trunk: marker box without a violation type in $report_file: $line"
      }
      lappend markers [list $type $layer {*}[lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}] $sources]
      set type ""
    } elseif {[string trim $line] ne "" && ![regexp {^\s*comment:} $line]} {
      error "trunk: line not understood in $report_file: $line"
    }
  }
  close $report
  if {$type ne ""} {
    error "trunk: violation $type without a box in $report_file"
  }
  return $markers
}

# The net that a marker's source names: a net, or the net of a block terminal (a pad's
# terminal trunk_pad_N is on its trunk net) or of an instance pin; "" for other sources.
proc marker_source_net {block source} {
  if {![regexp {^(\w+):(.*)$} $source -> kind name]} {
    error "trunk: marker source not understood: $source"
  }
  switch $kind {
    net {
      set net [$block findNet $name]
    }
    bterm {
      set term [$block findBTerm $name]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    iterm {
      set term [$block findITerm $name]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }
    default {
      return ""
    }
  }
  if {$net eq "NULL"} {
    error "trunk: marker source $source names nothing in the database"
  }
  return $net
}

# 1 when a wire has a shape on one of the layers within reach (dbu) of the box
proc wire_near {wire layers x0 y0 x1 y1 reach} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set s [$path_shape cget -shape]
      set layer [expr {[$s isVia] ? "" : [[$s getTechLayer] getName]}]
      if {$layer ni $layers} {
        continue
      }
      if {[$s xMin] <= $x1 + $reach && [$s xMax] >= $x0 - $reach
          && [$s yMin] <= $y1 + $reach && [$s yMax] >= $y0 - $reach} {
        return 1
      }
    }
  }
  return 0
}

# The routing cells (gcells) of the global-route grid around a box, rings cells on each side:
# {x0 y0 x1 y1} each.
proc cells_around {block x0 y0 x1 y1 rings} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "trunk: the database has no routing-cell grid"
  }
  set die [$block getDieArea]
  set edges_x [concat [$grid getGridX] [$die xMax]]
  set edges_y [concat [$grid getGridY] [$die yMax]]
  set i0 [expr {max([lsearch -sorted -integer -bisect $edges_x $x0] - $rings, 0)}]
  set i1 [expr {min([lsearch -sorted -integer -bisect $edges_x $x1] + $rings, [llength $edges_x] - 2)}]
  set j0 [expr {max([lsearch -sorted -integer -bisect $edges_y $y0] - $rings, 0)}]
  set j1 [expr {min([lsearch -sorted -integer -bisect $edges_y $y1] + $rings, [llength $edges_y] - 2)}]
  set cells {}
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      lappend cells [list [lindex $edges_x $i] [lindex $edges_y $j] \
        [lindex $edges_x [expr {$i + 1}]] [lindex $edges_y [expr {$j + 1}]]]
    }
  }
  return $cells
}

# The last pass of the trunk stage: its round (0 for the trunk pass, N for repair round N), its
# router violation count and its name, in pass_last.txt beside pass_ROUND.odb.
proc write_pass_last {stage_dir round markers pass} {
  set file [open $stage_dir/pass_last.txt w]
  puts $file [list $round $markers $pass]
  close $file
}

proc read_pass_last {stage_dir} {
  if {![file exists $stage_dir/pass_last.txt]} {
    error "trunk: $stage_dir/pass_last.txt missing"
  }
  set file [open $stage_dir/pass_last.txt]
  set line [string trim [read $file]]
  close $file
  if {![regexp {^(\d+) (\d+) (\w+)$} $line -> round markers pass]
      || ![file exists $stage_dir/pass_$round.odb]} {
    error "trunk: pass_last.txt not understood, or its database missing: $line"
  }
  return [list $round $markers $pass]
}

# The shapes of a layer that a new shape must keep clear of: supply wiring, obstructions of the
# block and its macros, and the wiring of every net but the given ones: {x0 y0 x1 y1} each. Block
# terminals are in layer_pins.
proc layer_shapes {block layer except} {
  set skip [dict create]
  foreach net $except {
    dict set skip [$net getName] 1
  }
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia]} {
            if {[$sbox getTechLayer] eq $layer} {
              lappend shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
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
            if {[$box getTechLayer] eq $layer} {
              lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        }
      }
      continue
    }
    if {[dict exists $skip [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set s [$path_shape cget -shape]
        if {[$s isVia]} {
          foreach box [[$s getTechVia] getBoxes] {
            if {[$box getTechLayer] eq $layer} {
              set x [expr {([$s xMin] + [$s xMax]) / 2}]
              set y [expr {([$s yMin] + [$s yMax]) / 2}]
              lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$s getTechLayer] eq $layer} {
          lappend shapes [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
        }
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer} {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [$inst getTransform]
    foreach box [[$inst getMaster] getObstructions] {
      if {[$box getTechLayer] eq $layer} {
        set rect [$box getBox]
        $transform apply $rect
        lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $shapes
}

# The block terminals' boxes on a layer: {net_name x0 y0 x1 y1} each.
proc layer_pins {block layer} {
  set pins {}
  foreach term [$block getBTerms] {
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pins [list [[$term getNet] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $pins
}

# 1 when a box comes within the spacing of a shape of the list
proc box_clear {x0 y0 x1 y1 spacing shapes} {
  foreach shape $shapes {
    lassign $shape a b c d
    if {$a < $x1 + $spacing && $c > $x0 - $spacing && $b < $y1 + $spacing && $d > $y0 - $spacing} {
      return 0
    }
  }
  return 1
}

# M7 access pieces on the pads (block terminals trunk_pad_N) of a list of trunk nets. The router
# reaches a block terminal only along its own layer, so an M6 pad is entered along its track. Where
# an M7 track crosses the pad and a VIA67 there keeps each net's spacing on M6 and M7 (the tree's
# double spacing) to every other shape, the pad's pin gets the VIA67's M7 enclosure, and its M6
# enclosure where that reaches past the pad, so that the trunk can drop onto the pad from M7. The
# nearest such track to the pad's centre is taken; the merge draws the VIA67 at each M7 piece.
# Returns {pieces pads}.
proc pad_access_pieces {block nets} {
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  foreach box [[$tech findVia VIA67] getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      set enc6 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[$box getTechLayer] eq $m7} {
      set enc7 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set shapes7 [layer_shapes $block $m7 $nets]
  set shapes6 [layer_shapes $block $m6 $nets]
  set pins7 [layer_pins $block $m7]
  set pins6 [layer_pins $block $m6]
  set tracks [[$block findTrackGrid $m7] getGridX]
  set pieces 0
  set pads 0
  set added7 {}
  set added6 {}
  foreach net $nets {
    set rule [$net getNonDefaultRule]
    foreach layer {m6 m7} {
      set spacing($layer) [[set $layer] getSpacing]
      if {$rule ne "NULL" && [$rule getLayerRule [set $layer]] ne "NULL"} {
        set spacing($layer) [expr {max($spacing($layer), [[$rule getLayerRule [set $layer]] getSpacing])}]
      }
    }
    # the other nets' terminals
    set name [$net getName]
    set others7 [lmap pin [lsearch -all -inline -not -exact -index 0 $pins7 $name] {lrange $pin 1 4}]
    set others6 [lmap pin [lsearch -all -inline -not -exact -index 0 $pins6 $name] {lrange $pin 1 4}]
    foreach term [$net getBTerms] {
      if {![string match trunk_pad_* [$term getName]]} {
        continue
      }
      incr pads
      set bpin [lindex [$term getBPins] 0]
      set boxes [$bpin getBoxes]
      if {[llength $boxes] > 1} {
        incr pieces
        continue
      }
      set pad [lindex $boxes 0]
      if {[$pad getTechLayer] ne $m6} {
        error "trunk: pad [$term getName] is not on M6"
      }
      set px0 [$pad xMin]
      set px1 [$pad xMax]
      set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
      set xc [expr {($px0 + $px1) / 2}]
      set candidates {}
      foreach x $tracks {
        if {$x >= $px0 && $x <= $px1} {
          lappend candidates [list [expr {abs($x - $xc)}] $x]
        }
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        set x [lindex $candidate 1]
        lassign $enc7 a b c d
        set piece7 [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        lassign $enc6 a b c d
        set piece6 [list [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]]
        if {![box_clear {*}$piece7 $spacing(m7) [concat $shapes7 $others7 $added7]]} {
          continue
        }
        set sticks_out [expr {[lindex $piece6 0] < $px0 || [lindex $piece6 2] > $px1}]
        if {$sticks_out && ![box_clear {*}$piece6 $spacing(m6) [concat $shapes6 $others6 $added6]]} {
          continue
        }
        odb::dbBox_create $bpin $m7 {*}$piece7
        lappend added7 $piece7
        if {$sticks_out} {
          odb::dbBox_create $bpin $m6 {*}$piece6
          lappend added6 $piece6
        }
        incr pieces
        break
      }
    }
  }
  return [list $pieces $pads]
}
