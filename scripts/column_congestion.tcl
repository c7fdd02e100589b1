source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/grt/$design.odb"}]
set depth_um [expr {[info exists ::env(DEPTH_UM)] ? $::env(DEPTH_UM) : 5.7}]
set layers {M5 M7}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc cell_index {lines value} {
  return [expr {max(0, [lsearch -sorted -integer -bisect $lines $value])}]
}

# totals over the gcells of a list, "column,row" keys
proc tally {layer keys} {
  global resource demand overflow
  set sum_resource 0
  set sum_demand 0
  set sum_overflow 0
  set over 0
  set full 0
  foreach key $keys {
    set free $resource($layer,$key)
    set used [expr {[info exists demand($layer,$key)] ? $demand($layer,$key) : 0}]
    set available [expr {$free + $used}]
    incr sum_resource $available
    incr sum_demand $used
    set extra $overflow($layer,$key)
    incr sum_overflow $extra
    if {$extra > 0} {
      incr over
    }
    if {$used > 0 && $used >= $available} {
      incr full
    }
  }
  set usage [expr {$sum_resource > 0 ? 100.0 * $sum_demand / $sum_resource : 0.0}]
  return [format "%6d %9d %7d %6.1f%% %6d %6d %7d" [llength $keys] $sum_resource $sum_demand $usage $full $over \
    $sum_overflow]
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set depth [expr {round($depth_um * $dbu)}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "$database has no gcell grid, so it holds no global route"
  }
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set columns [llength $grid_x]
  set rows [llength $grid_y]

  # The router stores each gcell's capacity and, as usage, its wires together with the tracks
  # that blockages and the layer adjustment take away, so that capacity less usage is what
  # remained free. The wires alone are counted from the route guides.
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] ne "VERTICAL"} {
      error "$layer_name is not a vertical layer"
    }
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set free [expr {round([$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row])}]
        set resource($layer_name,$column,$row) [expr {max(0, $free)}]
        set overflow($layer_name,$column,$row) [expr {max(0, -$free)}]
      }
    }
  }
  set guides 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {$layer_name ni $layers} {
        continue
      }
      incr guides
      set box [$guide getBox]
      set column0 [cell_index $grid_x [$box xMin]]
      set column1 [cell_index $grid_x [expr {[$box xMax] - 1}]]
      set row0 [cell_index $grid_y [$box yMin]]
      set row1 [cell_index $grid_y [expr {[$box yMax] - 1}]]
      for {set column $column0} {$column <= $column1} {incr column} {
        for {set row $row0} {$row < $row1} {incr row} {
          incr demand($layer_name,$column,$row)
        }
      }
    }
  }
  if {$guides == 0} {
    error "no route guide on [join $layers ,] in $database"
  }

  # pin edges of the register-file columns: macros grouped by the x of the edge that carries
  # their signal pins and by the side it faces
  set faces {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMin] - [$outline xMin] < [$outline xMax] - [$box xMax]} {
        incr west
      } else {
        incr east
      }
    }
    if {$west + $east == 0} {
      continue
    }
    if {$west >= $east} {
      set key [list [$outline xMin] west]
    } else {
      set key [list [$outline xMax] east]
    }
    set unit [regsub {^(g_[a-z]+)\\?\[([0-9]+)\\?\].*$} [$inst getName] {\1 \2}]
    dict lappend faces $key [list [$outline yMin] [$outline yMax] [regsub {^g_} $unit {}]]
  }
  if {[dict size $faces] == 0} {
    error "no register file with connected pins in $database"
  }
} message]} {
  puts "column_congestion: FAIL $message"
  exit 1
}

puts "column_congestion: $database, gcells of [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] um, $columns x $rows"
puts "column_congestion: strips $depth_um um deep in front of each register-file pin edge, along the macros it serves"
puts "column_congestion: resource and demand in tracks crossing gcell edges, resource after blockages and the layer adjustment"
puts "column_congestion: full counts the gcells whose free tracks the route takes up, over those it overflows"
puts [format "column_congestion: %-5s %-38s %6s %9s %7s %7s %6s %6s %7s" layer region gcells resource demand usage full over overflow]
foreach key [lsort -index 0 -integer [dict keys $faces]] {
  lassign $key edge side
  set spans [lsort -integer -index 0 [dict get $faces $key]]
  set units [lsort -unique [lmap span $spans {lindex $span 2}]]
  set y0 [lindex $spans 0 0]
  set y1 [lindex [lsort -integer -index 1 $spans] end 1]
  if {$side eq "west"} {
    set x0 [expr {$edge - $depth}]
    set x1 $edge
  } else {
    set x0 $edge
    set x1 [expr {$edge + $depth}]
  }
  set keys {}
  for {set column 0} {$column < $columns} {incr column} {
    set centre [expr {[lindex $grid_x $column] + ([lindex $grid_x 1] - [lindex $grid_x 0]) / 2}]
    if {$centre < $x0 || $centre >= $x1} {
      continue
    }
    for {set row 0} {$row < $rows} {incr row} {
      set middle [expr {[lindex $grid_y $row] + ([lindex $grid_y 1] - [lindex $grid_y 0]) / 2}]
      foreach span $spans {
        if {$middle >= [lindex $span 0] && $middle < [lindex $span 1]} {
          lappend keys $column,$row
          break
        }
      }
    }
  }
  set kinds {}
  foreach unit $units {
    dict lappend kinds [lindex $unit 0] [lindex $unit 1]
  }
  set parts {}
  dict for {kind numbers} $kinds {
    set numbers [lsort -integer $numbers]
    if {[llength $numbers] > 2 && [lindex $numbers end] - [lindex $numbers 0] == [llength $numbers] - 1} {
      lappend parts "$kind [lindex $numbers 0]-[lindex $numbers end]"
    } else {
      lappend parts "$kind [join $numbers ,]"
    }
  }
  set name "x [um $edge] $side, [join $parts {, }]"
  foreach layer_name $layers {
    puts [format "column_congestion: %-5s %-38s %s" $layer_name $name [tally $layer_name $keys]]
  }
}
set every {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    lappend every $column,$row
  }
}
foreach layer_name $layers {
  puts [format "column_congestion: %-5s %-38s %s" $layer_name "whole block" [tally $layer_name $every]]
}

# the router's own totals, for comparison
set log [file join [file dirname $database] grt.log]
if {[file exists $log]} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set start [string first "Final congestion report" $text]
  if {$start >= 0} {
    foreach line [split [string range $text $start end] \n] {
      if {[lindex $line 0] in $layers} {
        puts "column_congestion: grt.log [join $line " "]"
      }
    }
  }
}
