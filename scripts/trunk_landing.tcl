source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] trunk_nets.tcl]

set check trunk_landing
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/grt/$design.odb"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/checks"}]
set report_file $report_dir/$check.rpt

set clock_ports {clk pclk}

source [file join [file dirname [info script]] trunk_pads.tcl]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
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
  set shape_count [pad_obstacles $block]
  if {$shape_count == 0} {
    error "no supply shape or obstruction found on M5 to M7"
  }

  walk_clock_network $block $clock_ports
  set faults $clock_faults
  set pin_count 0
  set missing 0
  foreach net $trunk_nets {
    foreach iterm [$net getITerms] {
      incr pin_count
      if {[llength [pad_sites $iterm]] == 0} {
        incr missing
        lassign [pad_window $iterm] wx0 wy0 wx1 wy1
        lappend faults "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on net [$net getName]: no free pad site in window ([um $wx0] [um $wy0]) ([um $wx1] [um $wy1])"
      }
    }
  }
  if {[llength $trunk_nets] == 0} {
    error "no trunk net found from $clock_ports"
  }

  # the pads as the trunk stage assigns them
  set assignment [pad_assign [pad_pins $trunk_nets]]
  set unassigned [llength [dict get $assignment failed_iterms]]
  # a pin without a site is listed above already
  set faults [concat $faults [lsearch -all -inline -not -glob [dict get $assignment failed] "*(0 free sites*"]]
  if {[dict size [dict get $assignment placed]] + $unassigned != $pin_count} {
    error "pad assignment covered [dict size [dict get $assignment placed]] + $unassigned of $pin_count pins"
  }
} message]} {
  puts "$check: FAIL $message"
  exit 1
}

file mkdir $report_dir
set report [open $report_file w]
puts $report "database $database"
puts $report "trunk nets [llength $trunk_nets], trunk pins $pin_count, landing window [format %.2f $pad_landing_margin] um"
puts $report "supply shapes and obstructions on M5 to M7: $shape_count"
puts $report "pins without a free pad site (M5 track not reserved, M6 track, 72 nm from straps, and an M7 access piece): $missing"
puts $report "pins whose sites the pads of other pins take: [expr {$unassigned - $missing}]"
puts $report ""
puts $report "faults: [llength $faults]"
foreach line $faults {
  puts $report "  $line"
}
close $report

if {[llength $faults] > 0} {
  puts "$check: FAIL [llength $faults] faults on $pin_count trunk pins ($missing without a free pad site, [expr {$unassigned - $missing}] whose sites other pads take), first: [lindex $faults 0] (report $report_file)"
  exit 1
}
puts "$check: PASS"
