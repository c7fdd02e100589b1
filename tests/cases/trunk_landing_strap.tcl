source [file join [file dirname [info script]] .. .. flow common.tcl]

# The first clock buffer on the clk port's net, moved into the row that lies under the middle
# of an M6 strap pair near the die's centre, where no M6 track is free within its pins' windows.
read_kit SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm clk] getNet]
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    set inst [$iterm getInst]
    break
  }
}

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set best ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M6"} {
      if {$best eq "" || abs([$sbox yMin] - $middle) < abs($best - $middle)} {
        set best [$sbox yMin]
      }
    }
  }
}

# the pair is the VSS strap and the VDD strap above it, 0.672 um in all
set pair_middle [expr {$best + 336}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $pair_middle - 135 && [$box yMax] >= $pair_middle + 135} {
    set row_y [$box yMin]
    set orient [$row getOrient]
    break
  }
}
if {![info exists row_y]} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pair_middle && [$box yMax] > $pair_middle} {
      set row_y [$box yMin]
      set orient [$row getOrient]
    }
  }
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setOrient $orient
$inst setLocation $x $row_y

write_db $::env(BAD_DB)
set expect [open $::env(BAD_EXPECT) w]
puts $expect "[$inst getName]/"
puts $expect "no free pad site"
close $expect
puts "planted: [$inst getName] moved to the row at y [expr {$row_y / 1000.0}] um under the M6 strap pair at [expr {$best / 1000.0}] um"
