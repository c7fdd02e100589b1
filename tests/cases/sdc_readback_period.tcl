# The pclk period of a copy of the hand-off SDC is cut from 10 ns to 9 ns. The worst slack of
# the block stays on clk, so only the pclk figures can show the change.
lassign $argv source planted expect

set in [open $source]
set text [read $in]
close $in
set pattern {create_clock -name pclk -period 10000.000000 }
if {[string first $pattern $text] < 0} {
  error "no pclk clock of 10 ns in $source"
}
set out [open $planted w]
puts -nonewline $out [string map [list $pattern {create_clock -name pclk -period 9000.000000 }] $text]
close $out

set out [open $expect w]
puts $out "setup slack of pclk endpoints"
close $out
puts "planted: pclk period 9000 ps in $planted"
