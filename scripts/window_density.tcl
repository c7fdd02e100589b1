source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]
set tile_um [expr {[info exists ::env(TILE_UM)] ? $::env(TILE_UM) : 10.8}]
set unit_prefix u_window.g_entry

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tile [expr {round($tile_um * $dbu)}]
  set padded [padded_masters]
  set site [[lindex [$block getRows] 0] getSite]
  set pad_width [expr {2 * $padding_sites * [$site getWidth]}]

  # the window region: the box of the middle 90% of the window entries' register centres in x and in y,
  # since synthesis keeps unit names on registers only
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit_prefix* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "no register of $unit_prefix* in $database"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set last [expr {[llength $xs] - 1}]
  set low [expr {round(0.05 * $last)}]
  set high [expr {round(0.95 * $last)}]
  set region [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
  lassign $region region_x0 region_y0 region_x1 region_y1

  # Every free site of the routed rows holds filler, so the row area of a region is its cells
  # and its filler together. A cell counts where its centre lies.
  foreach part {window rest} {
    set total($part) 0.0
    set used($part) 0.0
    set pads($part) 0.0
    set padded_count($part) 0
  }
  set fillers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set part [expr {$x >= $region_x0 && $x < $region_x1 && $y >= $region_y0 && $y < $region_y1 ? "window" : "rest"}]
    set key [expr {($x - [$core xMin]) / $tile}],[expr {($y - [$core yMin]) / $tile}]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {![info exists sites($key)]} {
      set sites($key) 0.0
      set cells($key) 0.0
      set padding($key) 0.0
    }
    set sites($key) [expr {$sites($key) + $area}]
    set total($part) [expr {$total($part) + $area}]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fillers
      continue
    }
    set cells($key) [expr {$cells($key) + $area}]
    set used($part) [expr {$used($part) + $area}]
    if {[$master getName] in $padded} {
      set extra [expr {double($pad_width) * [$box getDY]}]
      set padding($key) [expr {$padding($key) + $extra}]
      set pads($part) [expr {$pads($part) + $extra}]
      incr padded_count($part)
    }
  }
  if {$fillers == 0} {
    error "no filler in $database, so free sites cannot be counted (run on a routed database)"
  }

  # densest tiles, counting only tiles that are mostly rows and lie wholly in or out of the region
  foreach part {window rest} {
    set worst($part) 0.0
    set worst_padded($part) 0.0
    set worst_at($part) none
  }
  foreach key [array names sites] {
    lassign [split $key ,] column row
    set x0 [expr {[$core xMin] + $column * $tile}]
    set y0 [expr {[$core yMin] + $row * $tile}]
    set inside [expr {$x0 >= $region_x0 && $x0 + $tile <= $region_x1 && $y0 >= $region_y0 && $y0 + $tile <= $region_y1}]
    set outside [expr {$x0 >= $region_x1 || $x0 + $tile <= $region_x0 || $y0 >= $region_y1 || $y0 + $tile <= $region_y0}]
    if {$sites($key) < 0.5 * $tile * $tile || !($inside || $outside)} {
      continue
    }
    set part [expr {$inside ? "window" : "rest"}]
    if {$cells($key) / $sites($key) > $worst($part)} {
      set worst($part) [expr {$cells($key) / $sites($key)}]
      set worst_at($part) [list $x0 $y0]
    }
    set worst_padded($part) [expr {max($worst_padded($part), ($cells($key) + $padding($key)) / $sites($key))}]
  }
} message]} {
  puts "window_density: FAIL $message"
  exit 1
}

set um2 [expr {double($dbu) * $dbu}]
puts "window_density: $database"
puts "window_density: window region x [um $region_x0] to [um $region_x1], y [um $region_y0] to [um $region_y1] um, the middle 90% of the [llength $xs] window entry register centres"
puts "window_density: row area is cells and filler, a cell counted where its centre lies; padding $padding_sites site each side of [llength $padded] masters"
puts "window_density: worst is the densest $tile_um um tile from the core's corner that lies wholly in or out of the region"
puts [format "window_density: %-7s %10s %10s %10s %8s %8s %8s %10s %7s" region "rows um2" "cells um2" "pad um2" density padded worst "worst pad" "padded"]
foreach part {window rest} {
  puts [format "window_density: %-7s %10.1f %10.1f %10.1f %7.1f%% %7.1f%% %7.1f%% %9.1f%% %7d" $part \
    [expr {$total($part) / $um2}] [expr {$used($part) / $um2}] [expr {$pads($part) / $um2}] \
    [expr {100.0 * $used($part) / $total($part)}] [expr {100.0 * ($used($part) + $pads($part)) / $total($part)}] \
    [expr {100.0 * $worst($part)}] [expr {100.0 * $worst_padded($part)}] $padded_count($part)]
}
foreach part {window rest} {
  if {$worst_at($part) ne "none"} {
    lassign $worst_at($part) x0 y0
    puts "window_density: densest tile, $part: x [um $x0] to [um [expr {$x0 + $tile}]], y [um $y0] to [um [expr {$y0 + $tile}]] um"
  }
}
puts [format "window_density: global placement target density %.2f" $place_density]
