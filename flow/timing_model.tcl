source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, the fast view would take the slow corner's
# clock-to-output and hide hold misses at the level above.
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner $::env(CORNER)
set_thread_count $threads
read_kit $corner
read_db $build_dir/final/$design.odb

# The clock ports lose their driving cell. The level above drives clk and pclk from its own
# tree, and the cell, with the slew that it gives the root buffer, would otherwise add 21 ps
# (FF) to 55 ps (SS) to the insertion delay and so to every arc of the model.
set handoff $build_dir/final/${design}_${mode}_$corner.sdc
set model_sdc $build_dir/final/timing_model_${mode}_$corner.sdc
set in [open $handoff]
set out [open $model_sdc w]
set removed {}
while {[gets $in line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{(clk|pclk)\}\]$} $line -> port]} {
    lappend removed $port
    continue
  }
  puts $out $line
}
close $in
close $out
if {[lsort $removed] ne {clk pclk}} {
  error "timing model: expected one driving cell on each of clk and pclk in $handoff, found on {$removed}"
}
puts "timing model: $mode $corner from $model_sdc, $handoff without the driving cells of clk and pclk"

tee -variable sdc_log [list read_sdc $model_sdc]
set warnings [regexp -all -inline -line {^.*(?:WARNING|Warning|ERROR|Error).*$} $sdc_log]
if {[llength $warnings] > 0} {
  check_failed constraints $warnings
}

# In shift the constant goes on the pins that scan_en and its buffers drive, all but the clock
# gates' SE, rather than on the port. OpenSTA disables a clock gate's CLK to GCLK arc when SE is
# held high, so the registers behind the gates, and their chains, would otherwise have no clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set held {}
  set gates {}
  set nets [get_nets scan_en]
  while {[llength $nets] > 0} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[string match ICG* $master]} {
        lappend gates $pin
      } else {
        lappend held $pin
      }
    }
    set nets $next
  }
  set_case_analysis 1 $held
  puts "timing model: shift $corner, scan_en held at 1 on [llength $held] pins, free on [llength $gates] clock gates"
}

read_spef $build_dir/final/$design.spef

# Timing is brought up to date before the model is written. Without it, write_timing_model
# gave clock-to-output arcs up to 50 ps shorter at SS than report_checks in the same session.
# An endpoint that no clock reaches has no arc in the model, so the count goes in the log.
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints}
if {[regexp {There are (\d+) unconstrained endpoints} $setup_log -> count]} {
  set unconstrained $count
} elseif {[string match -nocase *unconstrained* $setup_log]} {
  error "timing model: unread line of check_setup: $setup_log"
} else {
  set unconstrained 0
}
puts [format "timing model: %s %s, worst setup %.1f ps, worst hold %.1f ps, %d unconstrained endpoints" \
  $mode $corner [sta::worst_slack -max] [sta::worst_slack -min] $unconstrained]

# the functional models keep the names that the views have always had
set library ${design}_${mode}_$corner
set model $build_dir/final/[expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}].lib
write_timing_model -library_name $library $model
puts "timing model: $model, library $library, written after [expr {[clock seconds] - $stage_start}] s"
