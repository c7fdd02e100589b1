source [file join [file dirname [info script]] .. flow common.tcl]

set check sdc_readback
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "handoff"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/final/$design.v"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build_dir/final/$design.spef"}]
set handoff [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$build_dir/final/${design}_${mode}_$corner.sdc"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build_dir/checks"}]
set project_file $report_dir/${check}_${mode}_${corner}_project.txt
set report_file $report_dir/${check}_[file rootname [file tail $handoff]].rpt

# slacks agree to a tenth of a picosecond, the last digit that the reports print
set tolerance 0.1

# worst setup and hold slack, over the design and for each endpoint clock, in ps
proc slack_figures {} {
  set figures [dict create setup,all [sta::worst_slack -max] hold,all [sta::worst_slack -min]]
  foreach side {max min} check {setup hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
      set clock [get_property $end endpoint_clock]
      set key $check,[expr {$clock eq "" ? "unclocked" : [get_property $clock name]}]
      set slack [get_property $end slack]
      if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
        dict set figures $key $slack
      }
    }
  }
  return $figures
}

if {[catch {
  if {$corner ni {SS TT FF}} {
    error "unknown corner $corner"
  }
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  set_thread_count $threads
  read_kit $corner
  read_verilog $netlist
  link_design $design
  read_spef $spef

  # the figures to match: the project's constraints, read after the parasitics at one corner
  # as sign-off reads them
  if {$role eq "project"} {
    set ::clock_tree_built 1
    set ::env(SDC) constraints/${design}_$mode.sdc
    read_constraints
    file mkdir $report_dir
    set out [open $project_file w]
    puts $out [slack_figures]
    close $out
  } else {
    if {![file exists $handoff]} {
      error "hand-off SDC $handoff is missing"
    }
    if {![file exists $project_file]} {
      error "no figures of the project's constraints in $project_file"
    }
    set in [open $project_file]
    set project [read $in]
    close $in

    # the hand-off SDC stands alone: plain commands, read with nothing of the project loaded
    set faults {}
    set in [open $handoff]
    set number 0
    while {[gets $in line] >= 0} {
      incr number
      if {[regexp {^\s*(?:source|set|if|proc|foreach)\s|/opt/signoff|clock_arrival|clock_tree_built} $line]} {
        lappend faults "line $number needs the project's Tcl: [string range $line 0 79]"
      }
    }
    close $in
    set sdc_log ""
    if {[catch {tee -variable sdc_log [list read_sdc $handoff]} message]} {
      lappend faults "read_sdc stopped: $message"
    }
    foreach line [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log] {
      lappend faults "while reading: $line"
    }
    set handoff_figures [slack_figures]

    set rows {}
    foreach key [lsort -unique [concat [dict keys $project] [dict keys $handoff_figures]]] {
      set ours [expr {[dict exists $project $key] ? [dict get $project $key] : ""}]
      set theirs [expr {[dict exists $handoff_figures $key] ? [dict get $handoff_figures $key] : ""}]
      lassign [split $key ,] kind clock
      if {$ours eq "" || $theirs eq ""} {
        lappend faults "$kind slack of $clock endpoints only under [expr {$ours eq "" ? "the hand-off SDC" : "the project's constraints"}]"
        lappend rows [list $kind $clock $ours $theirs ""]
        continue
      }
      set difference [expr {$theirs - $ours}]
      lappend rows [list $kind $clock $ours $theirs $difference]
      if {abs($difference) > $tolerance} {
        lappend faults [format "%s slack of %s endpoints %.3f ps under the hand-off SDC, %.3f ps under the project's constraints" \
          $kind $clock $theirs $ours]
      }
    }
  }
} message]} {
  puts "$check: FAIL $mode $corner: $message"
  exit 1
}

if {$role eq "project"} {
  puts "$check: figures of constraints/${design}_$mode.sdc at $corner in $project_file"
  exit 0
}

set report [open $report_file w]
puts $report "hand-off SDC $handoff, mode $mode, corner $corner"
puts $report "netlist $netlist, parasitics $spef"
puts $report "against constraints/${design}_$mode.sdc on the same netlist and parasitics, tolerance $tolerance ps"
puts $report ""
puts $report [format "%-6s %-10s %12s %12s %10s" check endpoints project hand-off difference]
foreach row $rows {
  set cells [lrange $row 0 1]
  foreach value [lrange $row 2 4] pattern {%.3f %.3f %+.3f} {
    if {$value eq ""} {
      lappend cells -
    } else {
      lappend cells [format $pattern $value]
    }
  }
  puts $report [format "%-6s %-10s %12s %12s %10s" {*}$cells]
}
puts $report ""
puts $report "faults: [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

if {[llength $faults] > 0} {
  puts "$check: FAIL $mode $corner: [llength $faults] faults, first: [lindex $faults 0] (report $report_file)"
  exit 1
}
puts "$check: PASS"
