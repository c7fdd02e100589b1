source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die dx]

  # the reserved tracks are chosen exactly as reserved_tracks does, from the flow's settings
  set lines {}
  set period_lcm 1
  foreach layer_name $reserved_layers {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      error "$layer_name has no track grid"
    }
    set tracks [lsort -integer [$grid getGridX]]
    if {[llength $tracks] < 2 * $reserved_period} {
      error "$layer_name has too few vertical tracks"
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set first_track [expr {[lindex $tracks 0] - [$die xMin]}]
    set reserved {}
    for {set k $reserved_index} {$k < [llength $tracks]} {incr k $reserved_period} {
      lappend reserved [expr {[lindex $tracks $k] - [$die xMin]}]
    }
    set spacing [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
    set from_east [expr {$width - [lindex $reserved end]}]
    set period_lcm [expr {$period_lcm * $pitch / [gcd $period_lcm $pitch]}]
    lappend lines [format "reserved_grid: %s tracks every %s um from x %s, %d tracks; reserved track %d of every %d: x = %s + %s k um, k = 0 to %d, last at %s um from the east edge" \
      $layer_name [um $pitch] [um $first_track] [llength $tracks] $reserved_index $reserved_period \
      [um [lindex $reserved 0]] [um $spacing] [expr {[llength $reserved] - 1}] [um $from_east]]
    lappend lines [format "reserved_grid: %s mirrored in x (MY, R180): reserved x = %s + %s k um, on the block's own track grid %s" \
      $layer_name [um $from_east] [um $spacing] [expr {($from_east - $first_track) % $pitch == 0 ? "yes" : "no, off by [um [expr {($from_east - $first_track) % $pitch}]] um"}]]
  }
} message]} {
  puts "reserved_grid: FAIL $message"
  exit 1
}

puts "reserved_grid: $database, die [um [$die dx]] x [um [$die dy]] um, x from the die's lower-left corner"
foreach line $lines {
  puts $line
}
puts "reserved_grid: the track grids of [join $reserved_layers " and "] repeat together every [um $period_lcm] um in x"
