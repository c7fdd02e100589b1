source [file join [file dirname [info script]] common.tcl]

# The trunk nets come FIXED from the trunk stage: the router keeps their wiring and routes every
# other net around it on the global route's guides, which the trunk stage restored.
read_stage trunk
set block [ord::get_db_block]

# The router held other nets off the trunk's FIXED shapes but not out of the end-of-line
# keep-out of their M5 ends (run r26: three markers of sign-off's routing check between a pad's
# M5 piece and a signal wire). Each end of a trunk net's M5 shape gets an obstruction over the
# kit's M5 keep-out (forward 48 nm, 24.25 nm to each side), abutting the end, for this route
# only.
source [file join $flow_dir .. scripts trunk_nets.tcl]
walk_clock_network $block {clk pclk}
set m5 [[ord::get_db_tech] findLayer M5]
set forward 48
set side [expr {round(0.02425 * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach net $trunk_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [$shape getTechLayer] ne $m5 || [$shape getDY] <= [$shape getDX]} {
        continue
      }
      set x0 [expr {[$shape xMin] - $side}]
      set x1 [expr {[$shape xMax] + $side}]
      lappend keepouts [odb::dbObstruction_create $block $m5 $x0 [$shape yMax] $x1 [expr {[$shape yMax] + $forward}]]
      lappend keepouts [odb::dbObstruction_create $block $m5 $x0 [expr {[$shape yMin] - $forward}] $x1 [$shape yMin]]
    }
  }
}
puts "route: [llength $keepouts] end-of-line obstructions at the trunk's M5 ends"

set_routing_layers -signal $signal_layers -clock M6-M7
set report_dir $build_dir/route/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}

check_antennas -report_file $report_dir/antenna.rpt
check_supply
write_stage route
