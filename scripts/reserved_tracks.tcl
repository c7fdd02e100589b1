source [file join [file dirname [info script]] .. flow common.tcl]

set check reserved_tracks
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/route/$design.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/checks"}]
set report_file $report_dir/$check.rpt
set abstract [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/final/$design.lef"}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# A shape is on a reserved track when it overlaps the track's own wire, the layer's minimum
# width centred on the track. Touching that edge is not an overlap.
proc test_shape {source net layer_name x0 y0 x1 y1} {
  global reserved half_width exceptions checked
  dict incr checked "$source $layer_name"
  set tracks [dict get $reserved $layer_name]
  set half [dict get $half_width $layer_name]
  set k [expr {[lsearch -sorted -integer -bisect $tracks [expr {$x0 - $half}]] + 1}]
  set hits {}
  while {$k < [llength $tracks] && [lindex $tracks $k] < $x1 + $half} {
    if {[lindex $tracks $k] > $x0 - $half} {
      lappend hits [lindex $tracks $k]
    }
    incr k
  }
  if {[llength $hits] > 0} {
    set more [expr {[llength $hits] > 1 ? " and [expr {[llength $hits] - 1}] more to x [um [lindex $hits end]]" : ""}]
    lappend exceptions [format "%s track x %s%s: %s of net %s at (%s %s) (%s %s)" $layer_name \
      [um [lindex $hits 0]] $more $source $net [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

proc test_via {source net via x y} {
  global reserved_layers
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $reserved_layers} {
      test_shape $source $net [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# An abstract's opening is the track's wire at the layer's minimum width with the minimum spacing on
# each side, and any shape that overlaps it is an exception.
proc test_opening {source layer_name x0 y0 x1 y1} {
  global reserved opening exceptions
  set tracks [dict get $reserved $layer_name]
  set half [dict get $opening $layer_name]
  set k [expr {[lsearch -sorted -integer -bisect $tracks [expr {$x0 - $half}]] + 1}]
  set hits {}
  while {$k < [llength $tracks] && [lindex $tracks $k] < $x1 + $half} {
    if {[lindex $tracks $k] > $x0 - $half} {
      lappend hits [lindex $tracks $k]
    }
    incr k
  }
  if {[llength $hits] > 0} {
    set more [expr {[llength $hits] > 1 ? " and [expr {[llength $hits] - 1}] more to x [um [lindex $hits end]]" : ""}]
    lappend exceptions [format "abstract %s track x %s%s: %s at (%s %s) (%s %s)" $layer_name \
      [um [lindex $hits 0]] $more $source [um $x0] [um $y0] [um $x1] [um $y1]]
  }
}

# the parts of a box that a list of holes leaves uncovered, as rectangles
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
  set die [$block getDieArea]

  # reserved tracks, from the die's lower-left corner
  set reserved {}
  set half_width {}
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "$layer_name has no track grid"
    }
    set tracks [lsort -integer [$grid getGridX]]
    if {[llength $tracks] < $reserved_period || [lindex $tracks 0] < [$die xMin]} {
      error "$layer_name track grid does not start inside the die"
    }
    set list {}
    for {set k $reserved_index} {$k < [llength $tracks]} {incr k $reserved_period} {
      lappend list [lindex $tracks $k]
    }
    dict set reserved $layer_name $list
    dict set half_width $layer_name [expr {[$layer getWidth] / 2}]
    set layer_of([$layer getName]) $layer_name
  }

  set exceptions {}
  set checked {}
  set routed_nets 0

  # signal wires and their vias
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed_nets
    set name [$net getName]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getName] in $reserved_layers || [[$via getTopLayer] getName] in $reserved_layers} {
            lassign [$shape getViaXY] x y
            test_via via $name $via $x $y
          }
        } else {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL"} {
            error "net $name: wire shape without a layer at ([um [$shape xMin]] [um [$shape yMin]])"
          }
          if {[info exists layer_of([$layer getName])]} {
            test_shape wire $name [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
        }
      }
    }
  }

  # special wires, the supply grid included
  set special_nets 0
  foreach net [$block getNets] {
    set swires [$net getSWires]
    if {[llength $swires] == 0} {
      continue
    }
    incr special_nets
    set name [$net getName]
    foreach swire $swires {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          test_via "special via" $name $via $x $y
        } else {
          set layer [$box getTechLayer]
          if {[info exists layer_of([$layer getName])]} {
            test_shape "special wire" $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
      }
    }
  }

  # block pins and fill
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [info exists layer_of([$layer getName])]} {
          test_shape pin [$bterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach fill [$block getFills] {
    set layer [$fill getTechLayer]
    if {[info exists layer_of([$layer getName])]} {
      set rect [$fill getRect]
      test_shape fill - [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  if {$routed_nets == 0} {
    lappend exceptions "no net has a routed wire, so the database is not routed"
  }

  # The abstract must leave an opening on every reserved track and obstruct the rest of the layer,
  # but for a window of the layer's minimum spacing around each signal pin on it.
  set abstract_lines {}
  if {![file exists $abstract]} {
    lappend exceptions "abstract $abstract is missing"
  } else {
    read_lef $abstract
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "abstract $abstract has no macro $design"
    }
    set die_x0 [$die xMin]
    set die_y0 [$die yMin]
    set die_x1 [$die xMax]
    set die_y1 [$die yMax]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      lappend exceptions "abstract outline [um [$master getWidth]] x [um [$master getHeight]] is not the die's [um [$die dx]] x [um [$die dy]]"
    }
    set opening {}
    foreach layer_name $reserved_layers {
      set layer [$tech findLayer $layer_name]
      dict set opening $layer_name [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      set obstructions($layer_name) {}
      set covered($layer_name) {}
      set pin_count($layer_name) 0
      foreach x [dict get $reserved $layer_name] {
        lappend covered($layer_name) [list [expr {$x - [dict get $opening $layer_name]}] $die_y0 \
          [expr {$x + [dict get $opening $layer_name]}] $die_y1]
      }
    }
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $reserved_layers} {
        set rect [list [expr {$die_x0 + [$box xMin]}] [expr {$die_y0 + [$box yMin]}] \
          [expr {$die_x0 + [$box xMax]}] [expr {$die_y0 + [$box yMax]}]]
        lappend obstructions([$layer getName]) $rect
        lappend covered([$layer getName]) $rect
        test_opening obstruction [$layer getName] {*}$rect
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ni $reserved_layers} {
            continue
          }
          set layer_name [$layer getName]
          set rect [list [expr {$die_x0 + [$box xMin]}] [expr {$die_y0 + [$box yMin]}] \
            [expr {$die_x0 + [$box xMax]}] [expr {$die_y0 + [$box yMax]}]]
          test_opening "pin [$mterm getName]" $layer_name {*}$rect
          if {[$mterm getSigType] ni {POWER GROUND}} {
            set spacing [$layer getSpacing]
            lassign $rect x0 y0 x1 y1
            lappend covered($layer_name) [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
              [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
            incr pin_count($layer_name)
          }
        }
      }
    }
    foreach layer_name $reserved_layers {
      foreach rect [uncovered $die_x0 $die_y0 $die_x1 $die_y1 $covered($layer_name)] {
        lappend exceptions [format "abstract %s open off the reserved tracks at (%s %s) (%s %s)" $layer_name {*}[lmap value $rect {um $value}]]
      }
      lappend abstract_lines [format "%s: %d obstructions, openings %s um wide on the reserved tracks, %d signal pins" \
        $layer_name [llength $obstructions($layer_name)] [um [expr {2 * [dict get $opening $layer_name]}]] $pin_count($layer_name)]
    }
  }
} message]} {
  puts "$check: FAIL $message"
  exit 1
}

file mkdir $report_dir
set report [open $report_file w]
puts $report "database $database"
foreach layer_name $reserved_layers {
  set tracks [dict get $reserved $layer_name]
  puts $report "$layer_name: [llength $tracks] reserved tracks, track $reserved_index of every $reserved_period from the die corner, x [um [lindex $tracks 0]] to [um [lindex $tracks end]]"
}
puts $report "routed nets $routed_nets, nets with special wires $special_nets"
puts $report "shapes on the reserved layers, by source:"
foreach key [lsort [dict keys $checked]] {
  puts $report [format "  %-22s %8d" $key [dict get $checked $key]]
}
puts $report "abstract $abstract"
foreach line $abstract_lines {
  puts $report "  $line"
}
puts $report ""
puts $report "exceptions: [llength $exceptions]"
foreach line $exceptions {
  puts $report "  $line"
}
close $report

if {[llength $exceptions] > 0} {
  puts "$check: FAIL [llength $exceptions] exceptions, first: [lindex $exceptions 0] (report $report_file)"
  exit 1
}
puts "$check: PASS"
