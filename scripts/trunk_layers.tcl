source [file join [file dirname [info script]] .. flow common.tcl]

set check trunk_layers
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/route/$design.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/checks"}]
set report_file $report_dir/$check.rpt
set trunk_list [expr {[info exists ::env(TRUNK_LIST)] ? $::env(TRUNK_LIST) : "$build_dir/trunk/trunk_nets.txt"}]

set clock_ports {clk pclk}
set trunk_layers {M6 M7}

# A shape below M6 is taken as the landing of a via stack when it lies wholly inside a window
# around one of the net's own pins: the pin's bounding box grown by 0.2 um on every side, about
# three M6 pitches. That holds the short jogs of a stack from M6 down to an M1 pin, and nothing
# that runs between two pins.
set landing_margin 0.2

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_text {x0 y0 x1 y1} {
  return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

source [file join [file dirname [info script]] trunk_nets.tcl]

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
  set lowest_trunk [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
  set highest_trunk [[$tech findLayer [lindex $trunk_layers end]] getRoutingLevel]

  walk_clock_network $block $clock_ports
  set exceptions $clock_faults

  # the nets that the trunk stage routed on M6 and M7 are exactly the trunk nets
  if {![file exists $trunk_list]} {
    error "trunk stage's net list $trunk_list is missing"
  }
  set list [open $trunk_list]
  set routed [lsort -unique [split [string trim [read $list]] "\n"]]
  close $list
  set checked [lsort -unique [lmap net $trunk_nets {$net getName}]]
  foreach name $routed {
    if {[lsearch -sorted -exact $checked $name] < 0} {
      lappend exceptions "net $name: routed by the trunk stage but not a trunk net"
    }
  }
  foreach name $checked {
    if {[lsearch -sorted -exact $routed $name] < 0} {
      lappend exceptions "net $name: a trunk net that the trunk stage did not route"
    }
  }

  # shapes of each trunk net
  set trunk_count 0
  set shape_count 0
  set landing_count 0
  set trunk_lines {}
  foreach net $clock_nets {
    set name [$net getName]
    if {$net_kind($name) ne "trunk"} {
      continue
    }
    incr trunk_count
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend exceptions "net $name: no routed wire"
      lappend trunk_lines [format "%-60s %5d pins  not routed" $name [llength [$net getITerms]]]
      continue
    }
    set windows {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set net_shapes 0
    set net_landings 0
    set net_faults 0
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        incr net_shapes
        set levels {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layer_text "via [$via getName]"
          foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
            lappend levels [$layer getRoutingLevel]
          }
        } elseif {[$shape getTechLayer] ne "NULL"} {
          set layer [$shape getTechLayer]
          set layer_text [$layer getName]
          lappend levels [$layer getRoutingLevel]
        } else {
          lappend exceptions "net $name: shape without a layer at [box_text [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]"
          incr net_faults
          continue
        }
        set low [tcl::mathfunc::min {*}$levels]
        set high [tcl::mathfunc::max {*}$levels]
        if {$low >= $lowest_trunk && $high <= $highest_trunk} {
          continue
        }
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set landed 0
        if {$high <= $highest_trunk} {
          foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
              set landed 1
              break
            }
          }
        }
        if {$landed} {
          incr net_landings
        } else {
          incr net_faults
          set where [expr {$high > $highest_trunk ? "above the trunk layers" : "away from the net's pins"}]
          lappend exceptions "net $name: $layer_text at [box_text $x0 $y0 $x1 $y1], $where"
        }
      }
    }
    incr shape_count $net_shapes
    incr landing_count $net_landings
    lappend trunk_lines [format "%-60s %5d pins %6d shapes %5d pin landings %5d exceptions" \
      $name [llength [$net getITerms]] $net_shapes $net_landings $net_faults]
  }
  if {$trunk_count == 0} {
    error "no trunk net found from $clock_ports"
  }
} message]} {
  puts "$check: FAIL $message"
  exit 1
}

file mkdir $report_dir
set report [open $report_file w]
puts $report "database $database"
puts $report "clock nets from $clock_ports: [llength $clock_nets], trunk $trunk_count, leaf [expr {[llength $clock_nets] - $trunk_count}]"
puts $report "trunk layers $trunk_layers; below them only within [format %.2f $landing_margin] um of a pin of the same net"
puts $report "trunk shapes $shape_count, pin landings below [lindex $trunk_layers 0] $landing_count"
puts $report "trunk stage's nets: [llength $routed] in $trunk_list, [llength $checked] trunk nets found here"
puts $report ""
puts $report "trunk nets:"
foreach line $trunk_lines {
  puts $report "  $line"
}
puts $report ""
puts $report "exceptions: [llength $exceptions]"
foreach line $exceptions {
  puts $report "  $line"
}
close $report

if {[llength $exceptions] > 0} {
  puts "$check: FAIL [llength $exceptions] exceptions on $trunk_count trunk nets, first: [lindex $exceptions 0] (report $report_file)"
  exit 1
}
puts "$check: PASS"
