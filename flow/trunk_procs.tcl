# Procedures of the trunk stage's sessions (flow/trunk.tcl, trunk_m67.tcl and trunk_merge.tcl).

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

# The trunk stage's pass: its number (0, the trunk pass), its router violation count
# and its name, in pass_last.txt beside pass_ROUND.odb; the merge and trunk_routing read it.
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


# A wire's segments {layer x0 y0 x1 y1} and vias {via x y}, centre lines and origins as the
# wire's points give them.
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  array set at {}
  set segments {}
  set vias {}
  set current ""
  set op [$decoder next]
  while {$op != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        set current ""
      } \
      $::odb::dbWireDecoder_JUNCTION {
        set current $at([$decoder getJunctionValue])
      } \
      $::odb::dbWireDecoder_SHORT {
        set current $at([$decoder getJunctionValue])
      } \
      $::odb::dbWireDecoder_VWIRE {
        set current $at([$decoder getJunctionValue])
      } \
      $::odb::dbWireDecoder_POINT {
        lassign [$decoder getPoint] x y
        if {$current ne "" && $current ne [list $x $y]} {
          lappend segments [list [[$decoder getLayer] getName] {*}$current $x $y]
        }
        set current [list $x $y]
        set at([$decoder getJunctionId]) $current
      } \
      $::odb::dbWireDecoder_POINT_EXT {
        lassign [$decoder getPoint_ext] x y
        if {$current ne "" && $current ne [list $x $y]} {
          lappend segments [list [[$decoder getLayer] getName] {*}$current $x $y]
        }
        set current [list $x $y]
        set at([$decoder getJunctionId]) $current
      } \
      $::odb::dbWireDecoder_VIA {
        lappend vias [list [[$decoder getVia] getName] {*}$current]
        set at([$decoder getJunctionId]) $current
      } \
      $::odb::dbWireDecoder_TECH_VIA {
        lappend vias [list [[$decoder getTechVia] getName] {*}$current]
        set at([$decoder getJunctionId]) $current
      }
    set op [$decoder next]
  }
  return [list $segments $vias]
}

# Draws a straight piece of a layer from (x0, y0) to (x1, y1), one of the coordinates equal, with
# no extension past its ends, split at each of the given breaks that lies on it. The detailed
# router joins the segments of a net at shared end points and at an end point strictly inside
# another segment of the same track, so a wire that ended on a pad's terminal in the trunk pass
# is joined to the pad only where the pad's piece has an end point at the wire's end.
proc draw_split_piece {encoder layer x0 y0 x1 y1 breaks} {
  set vertical [expr {$x0 == $x1}]
  set low [expr {$vertical ? $y0 : $x0}]
  set high [expr {$vertical ? $y1 : $x1}]
  set cuts [list $low $high]
  foreach value $breaks {
    if {$value > $low && $value < $high} {
      lappend cuts $value
    }
  }
  $encoder newPath $layer FIXED
  foreach value [lsort -integer -unique $cuts] {
    if {$vertical} {
      $encoder addPoint $x0 $value 0
    } else {
      $encoder addPoint $value $y0 0
    }
  }
  return [expr {[llength [lsort -integer -unique $cuts]] - 1}]
}
