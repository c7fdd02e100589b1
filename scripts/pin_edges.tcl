source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # ports grouped by edge and bus, with the span of their pin centres along the edge
  set groups {}
  set supply {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict lappend supply "$name [[$box getTechLayer] getName]" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      continue
    }
    set bus [regsub {\[[0-9]+\]$} $name {}]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend unplaced $name
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set along [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set along [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
          set along [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          set edge inside
          set along [$box xMin]
        }
        set key [list $edge $bus]
        if {![dict exists $groups $key]} {
          dict set groups $key [dict create ports {} layers {} low $along high $along]
        }
        set group [dict get $groups $key]
        if {$name ni [dict get $group ports]} {
          dict lappend group ports $name
        }
        if {$layer ni [dict get $group layers]} {
          dict lappend group layers $layer
        }
        dict set group low [expr {min([dict get $group low], $along)}]
        dict set group high [expr {max([dict get $group high], $along)}]
        dict set groups $key $group
      }
    }
  }
  if {[llength $unplaced] > 0} {
    error "[llength $unplaced] ports without a pin, first [lindex $unplaced 0]"
  }
} message]} {
  puts "pin_edges: FAIL $message"
  exit 1
}

puts "pin_edges: $database, die [um [$die dx]] x [um [$die dy]] um"
puts "pin_edges: positions are pin centres in um from the die's lower-left corner, y on west and east, x on south and north"
puts [format "pin_edges: %-6s %-14s %5s %-8s %9s %9s" edge port pins layers from to]
foreach edge {west east south north inside} {
  set rows {}
  dict for {key group} $groups {
    if {[lindex $key 0] eq $edge} {
      lappend rows [list [dict get $group low] [lindex $key 1] $group]
    }
  }
  set count 0
  set layers {}
  foreach row [lsort -real -index 0 $rows] {
    lassign $row low bus group
    set ports [llength [dict get $group ports]]
    incr count $ports
    foreach layer [dict get $group layers] {
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    puts [format "pin_edges: %-6s %-14s %5d %-8s %9s %9s" $edge $bus $ports [join [lsort [dict get $group layers]] ,] \
      [um $low] [um [dict get $group high]]]
  }
  if {$edge ne "inside" || $count > 0} {
    puts [format "pin_edges: %-6s total %d ports on %s" $edge $count [expr {$count ? [join [lsort $layers] ,] : "no layer"}]]
  }
}

# supply pins, each shape with its extent
dict for {key boxes} $supply {
  lassign $key net layer
  set x0 [lindex [lsort -integer -index 0 $boxes] 0 0]
  set x1 [lindex [lsort -integer -index 2 $boxes] end 2]
  set y0 [lindex [lsort -integer -index 1 $boxes] 0 1]
  set y1 [lindex [lsort -integer -index 3 $boxes] end 3]
  set widths [lsort -unique [lmap box $boxes {um [expr {[lindex $box 2] - [lindex $box 0]}]}]]
  set heights [lsort -unique [lmap box $boxes {um [expr {[lindex $box 3] - [lindex $box 1]}]}]]
  puts [format "pin_edges: supply %s on %s: %d shapes, %s wide by %s tall, within x %s to %s, y %s to %s" $net $layer \
    [llength $boxes] [join $widths /] [join $heights /] [um $x0] [um $x1] [um $y0] [um $y1]]
}
