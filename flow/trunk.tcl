source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir .. scripts trunk_nets.tcl]

# A net whose wire is FIXED is kept by the detailed router: it routes other nets around it
# and never rips it up. The decoder returns a patch rectangle's offsets only by reference, so
# they are read from the raw wire.
proc wire_with_type {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set copy [odb::dbWire_create [odb::dbNet_create [$net getBlock] "[$net getName]__retype"]]
  set encoder [odb::dbWireEncoder]
  $encoder begin $copy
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
        $encoder addBTerm [$decoder getBTerm]
      } \
      default {
        error "net [$net getName]: wire op $op not handled"
      }
    set op [$decoder next]
  }
  $encoder end
  return $copy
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

proc fix_wire {net type} {
  set before [wire_shapes [$net getWire]]
  set copy [wire_with_type $net $type]
  set holder [$copy getNet]
  if {[wire_shapes $copy] ne $before} {
    error "net [$net getName]: re-encoded wire differs"
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  $wire append $copy
  odb::dbNet_destroy $holder
  if {[wire_shapes [$net getWire]] ne $before} {
    error "net [$net getName]: wire differs after the copy"
  }
}

read_stage grt
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set stage_dir $build_dir/trunk
file mkdir $stage_dir/reports

# trunk nets by the rule of trunk_layers
walk_clock_network $block {clk pclk}
if {[llength $clock_faults] > 0} {
  check_failed trunk $clock_faults
}
set list [open $stage_dir/trunk_nets.txt w]
foreach net $trunk_nets {
  set is_trunk([$net getName]) 1
  puts $list [$net getName]
}
close $list

# The trunk is routed alone, so the guides of every other net are written to a file, cleared for
# the trunk pass and read back after it.
set guide_file [open $stage_dir/guides.txt w]
set guide_count 0
foreach net [$block getNets] {
  if {[info exists is_trunk([$net getName])]} {
    continue
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    continue
  }
  foreach guide $guides {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $guide_file [list [$net getName] [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "-" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    incr guide_count
  }
  $net clearGuides
}
close $guide_file
puts "trunk: [llength $trunk_nets] trunk nets, $guide_count guides of other nets set aside"

# M2 to M5 are blocked outside the trunk pins' landing windows for this pass only, so that
# the trunk's only planar wire away from its pins is on M6 and M7. The blockages follow the
# tracks: a track is open inside a window only when its whole wire fits in it, and tracks with
# the same open spans are merged into one blockage.
set landing_margin [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
set windows {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - $landing_margin}] [expr {[$box yMin] - $landing_margin}] \
      [expr {[$box xMax] + $landing_margin}] [expr {[$box yMax] + $landing_margin}]]
  }
}
set die [$block getDieArea]
set blockages {}
foreach layer_name {M2 M3 M4 M5} {
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set tracks [$grid getGridY]
    set low_end [$die xMin]
    set high_end [$die xMax]
  } else {
    set tracks [$grid getGridX]
    set low_end [$die yMin]
    set high_end [$die yMax]
  }

  array unset open
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] across_low across_high along_low along_high
    } else {
      lassign [list $x0 $x1 $y0 $y1] across_low across_high along_low along_high
    }
    set k [lsearch -sorted -integer -bisect $tracks [expr {$across_low + $half}]]
    if {$k < 0 || [lindex $tracks $k] < $across_low + $half} {
      incr k
    }
    while {$k < [llength $tracks] && [lindex $tracks $k] + $half <= $across_high} {
      lappend open([lindex $tracks $k]) [list $along_low $along_high]
      incr k
    }
  }

  set count 0
  set group_spans {}
  set group_first ""
  set group_last ""
  foreach track [concat $tracks END] {
    set spans {}
    if {$track ne "END"} {
      set cursor $low_end
      if {[info exists open($track)]} {
        foreach span [lsort -integer -index 0 $open($track)] {
          lassign $span along_low along_high
          if {$along_low > $cursor} {
            lappend spans [list $cursor $along_low]
          }
          set cursor [expr {max($cursor, $along_high)}]
        }
      }
      if {$cursor < $high_end} {
        lappend spans [list $cursor $high_end]
      }
      if {$spans eq $group_spans} {
        set group_last $track
        continue
      }
    }
    foreach span $group_spans {
      lassign $span along_low along_high
      set across_low [expr {$group_first - $half}]
      set across_high [expr {$group_last + $half}]
      if {$horizontal} {
        set blockage [odb::dbObstruction_create $block $layer $along_low $across_low $along_high $across_high]
      } else {
        set blockage [odb::dbObstruction_create $block $layer $across_low $along_low $across_high $along_high]
      }
      lappend blockages $blockage
      incr count
    }
    set group_spans $spans
    set group_first $track
    set group_last $track
  }
  puts "trunk: $layer_name blocked outside the landing windows by $count blockages"
}

# TRUNK_END_ITER caps the router's iterations for a trial; its stubborn-tiles pass grew past 31 GB in r23
set_routing_layers -signal $signal_layers
detailed_route -output_drc $stage_dir/reports/drc.rpt -verbose 1 -drc_report_iter_step 1 {*}[expr {[info exists ::env(TRUNK_END_ITER)] ? [list -droute_end_iter $::env(TRUNK_END_ITER)] : {}}]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# the router's own markers on the trunk pass
if {![file exists $stage_dir/reports/drc.rpt]} {
  error "trunk: router report missing"
}
set report [open $stage_dir/reports/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "trunk: router violations $markers"

# trunk wiring FIXED, the other nets' guides back
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    error "trunk: net [$net getName] not routed"
  }
  fix_wire $net FIXED
}
set guide_file [open $stage_dir/guides.txt]
set restored 0
while {[gets $guide_file line] >= 0} {
  lassign $line name layer_name via_name x0 y0 x1 y1 congested to_term jumper
  set via_layer [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
  set guide [odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer_name] $via_layer \
    [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
  $guide setIsConnectedToTerm $to_term
  $guide setIsJumper $jumper
  incr restored
}
close $guide_file
if {$restored != $guide_count} {
  error "trunk: $restored guides restored of $guide_count"
}
puts "trunk: [llength $trunk_nets] trunk nets FIXED, $restored guides restored"
if {$markers > 0} {
  write_db $stage_dir/${design}_violations.odb
  error "trunk: $markers router violations on the trunk pass, database in $stage_dir/${design}_violations.odb"
}
write_stage trunk
