# The load of egr0_valid in a copy of the hand-off SDC is set on a port that the block does
# not have, which OpenSTA reads with a warning and an empty port list.
lassign $argv source planted expect

set in [open $source]
set text [read $in]
close $in
set pattern {set_load -pin_load 10.000000 [get_ports {egr0_valid}]}
if {[string first $pattern $text] < 0} {
  error "no load on egr0_valid in $source"
}
set out [open $planted w]
puts -nonewline $out [string map [list $pattern {set_load -pin_load 10.000000 [get_ports {egr0_ready}]}] $text]
close $out

set out [open $expect w]
puts $out "egr0_ready"
close $out
puts "planted: the load of egr0_valid on egr0_ready in $planted"
