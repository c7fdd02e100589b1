set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl

set design icb
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set stage_start [clock seconds]

# floorplan
set target_utilization 0.52
set aspect_width 2
set aspect_height 3
set core_margin 2.16
set macro_halo_x 1.08
set macro_halo_y 0.54
set edge_channel 15.12
set tracker_gap 6.48
set min_channel 15.0

# one track in four on M5 and M7 stays empty, the fourth, eighth and so on from the die's corner
set reserved_layers {M5 M7}
set reserved_period 4
set reserved_index 3

# routing
set signal_layers M2-M7
set clock_layers M2-M7
set top_signal_layer M7

# placement
set place_density 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFF* ICG*}

# setup repair at placement, limited in effort to keep the stage under 20 minutes
set repair_tns_percent 30
set repair_passes 10

# hold repair at the slow and fast corners, in ps beyond the constraints' own uncertainty, for
# the difference between the flow's extraction and sign-off's
set hold_margin 10

# Paths from the scan inputs take a wider hold margin. In run r09 the flow's extraction read a
# scan input's path to its first flop at least 12.6 ps longer than sign-off's did (10 ps of
# margin, then 2.6 ps short), so these paths are repaired with 15 ps more, 25 ps in all. They
# carry no functional path, so the delay costs no setup slack; on the functional inputs the
# same margin cost up to 110 ps of setup at global route.
set port_hold_margin 15

# Slew is repaired at global route to 20% under the limit. Run r09 found one pin at 322.5 ps
# against 320 ps that the flow had read within it, and with a 10% margin run r18 found four at
# 323.9 ps. In run r19, of the 349 pins over 200 ps both at global route and after routing, the
# routed extraction read up to 1.232 times the global-route estimate at SS; 320 / 1.232 is
# 260 ps, so a pin repaired to 256 ps stays under the limit up to a ratio of 1.25.
set slew_margin 20

# padded masters: scan flops and cells with five or more signal pins
set padded_flops {SDF*}
set padding_sites 1
set min_padded_pins 5

proc read_kit {corner} {
  global tech_lef macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message PPL 70
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Slow and fast corners in one session, for hold repair from the clock tree on. The register
# files have a typical view only, which serves both.
proc read_kit_corners {corners} {
  global tech_lef macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  suppress_message PPL 70
  read_lef $tech_lef
  foreach lef [cell_lefs] {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_stage_corners {stage corners} {
  global build_dir design threads
  set_thread_count $threads
  read_kit_corners $corners
  read_db $build_dir/$stage/$design.odb
}

proc read_stage {stage} {
  global build_dir design threads
  set_thread_count $threads
  read_kit SS
  read_db $build_dir/$stage/$design.odb
}

# platform wire model, with M8 and M9 at the extraction rules' values for the grid analysis
proc set_wire_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# a failed check lists what it found in the log before it stops the stage
proc check_failed {check faults} {
  foreach fault [lrange $faults 0 19] {
    puts "$check: $fault"
  }
  if {[llength $faults] > 20} {
    puts "$check: and [expr {[llength $faults] - 20}] more"
  }
  error "$check check failed: [llength $faults] faults"
}

# Every warning while the constraints are read is an error, chiefly an object that matches
# nothing, which would leave its constraint out without a word.
proc read_constraints {} {
  global design
  set sdc constraints/${design}_func.sdc
  if {[info exists ::env(SDC)]} {
    set sdc $::env(SDC)
  }
  if {![file exists $sdc]} {
    error "constraints: $sdc missing"
  }
  puts "constraints: $sdc"
  tee -variable sdc_log [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
  puts "constraints check: [llength $warnings] warnings while reading $sdc"
  if {[llength $warnings] > 0} {
    check_failed constraints $warnings
  }
}

# The scan inputs' minimum input delays are lowered by the port margin while hold is repaired,
# and the constraints are read again afterwards.
proc tighten_port_hold {margin} {
  set early [expr {-$margin}]
  set_input_delay {*}$::outside -min $early [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
  set_input_delay {*}$::apb_outside -min $early [get_ports {scan_in[16]}]
  puts "port hold margin: scan inputs' minimum input delays at $early ps while hold is repaired"
}

# The resets are asynchronous and carry only a maximum delay to their synchronizers.
set asynchronous_inputs {rst_n presetn}

# no unconstrained endpoint, unclocked register, port without a delay, loop or clock fault
proc check_constraints {} {
  global asynchronous_inputs
  tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay}
  set lines [regexp -all -inline -line {^.*\S.*$} $setup_log]
  tee -quiet -variable input_log {check_setup -verbose -no_input_delay}
  set missing [regexp -all -inline -line {^\s+\S+$} $input_log]
  set unexpected {}
  foreach port $missing {
    if {[string trim $port] ni $asynchronous_inputs} {
      lappend unexpected [string trim $port]
    }
  }
  puts "constraints check: check_setup gave [llength $lines] lines on unconstrained endpoints, unclocked registers, loops and clocks"
  puts "constraints check: inputs without an input delay: [lmap port $missing {string trim $port}], [llength $unexpected] of them not asynchronous resets"
  if {[llength $lines] > 0 || [llength $unexpected] > 0} {
    check_failed constraints [concat $lines [lmap port $unexpected {format "input %s has no input delay" $port}]]
  }
}

# Macros stand fixed inside the core, apart, in R0 or MY, with every signal pin on an M4 track
# and on an M5 track that is not reserved.
proc check_macros {} {
  global reserved_period reserved_index
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
    set m4_track($y) 1
  }
  set k 0
  foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
    if {$k % $reserved_period != $reserved_index} {
      set m5_track($x) 1
    }
    incr k
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  set pins 0
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name: status [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name: orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name: outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
          && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
        lappend faults "$name: overlaps [$other getName]"
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      incr pins
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {![info exists m4_track($y)] || ![info exists m5_track($x)]} {
        lappend faults "$name/[[$iterm getMTerm] getName]: off the track grid at ($x, $y)"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "no macro in the design"
  }
  puts "macro check: [llength $macros] macros for status, orientation, core bounds and overlap, $pins signal pins for M4 and free M5 tracks: [llength $faults] faults"
  if {[llength $faults] > 0} {
    check_failed macros $faults
  }
}

# every supply pin of every instance on VDD or VSS, after the stored connection rules are applied
proc check_supply {} {
  global_connect
  set block [ord::get_db_block]
  set pins 0
  set open {}
  foreach inst [$block getInsts] {
    set found {}
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend found $type
    }
    if {"POWER" ni $found || "GROUND" ni $found} {
      lappend open "[$inst getName]: no supply pin"
    }
  }
  puts "supply check: [llength [$block getInsts]] instances, $pins supply pins, [llength $open] not on VDD or VSS"
  if {[llength $open] > 0} {
    check_failed supply $open
  }
}

# padding is kept by the placer's session only, so each stage that places sets it again
proc padded_masters {} {
  global padded_flops min_padded_pins
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} {
        continue
      }
      set name [$master getName]
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signals
        }
      }
      set flop 0
      foreach pattern $padded_flops {
        if {[string match $pattern $name]} {
          set flop 1
        }
      }
      if {$flop || $signals >= $min_padded_pins} {
        lappend masters $name
      }
    }
  }
  return [lsort -unique $masters]
}

proc set_padding {} {
  global padding_sites
  set masters [padded_masters]
  set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
  puts "padding: $padding_sites site each side on [llength $masters] masters"
  return $masters
}

proc write_stage {stage} {
  global build_dir design stage_start
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$design.odb
  puts "$stage: written after [expr {[clock seconds] - $stage_start}] s"
}
