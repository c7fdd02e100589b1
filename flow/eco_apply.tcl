source [file join [file dirname [info script]] common.tcl]

read_stage route
set block [ord::get_db_block]

proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# the swaps that eco.tcl chose, each to the same cell in another threshold
set before [wired_nets]
set list [open $build_dir/eco/swaps.txt]
set swapped 0
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: $name or $master_name not found"
  }
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} base_before
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base_after
  if {$base_before ne $base_after} {
    error "eco_apply: $name would change from [[$inst getMaster] getName] to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $list
set after [wired_nets]
if {$after != $before} {
  error "eco_apply: nets with wires went from $before to $after"
}
puts "eco_apply: $swapped cells swapped in threshold, $after nets keep their wires"

check_placement -verbose
write_stage eco
