source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$design.odb"}]
set clock_ports {clk pclk}

proc is_repeater {master} {
  foreach pattern {BUF* INV* HB*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc short_name {name} {
  return [regsub {\.u_icg$} [string map {\\ {}} $name] {}]
}

# Walk the tree below a net. Levels count the buffers and inverters since the port (above) and
# since the nearest gate (below); gate is the nearest gate above, or the port.
proc walk {net clock gate above below} {
  global gates sinks repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      set output [$inst findITerm Y]
      dict lappend repeaters $clock,$gate $below
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk [$output getNet] $clock $gate [expr {$above + 1}] [expr {$below + 1}]
      }
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set name [short_name [$inst getName]]
      dict set gates $name [dict create clock $clock parent $gate above $above parent_levels $below]
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk [$output getNet] $clock $name $above 0
      }
    } else {
      dict lappend sinks $clock,$gate $below
    }
  }
}

proc span {levels} {
  set sorted [lsort -integer $levels]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [expr {$low == $high ? $low : "$low-$high"}]
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  set gates {}
  set sinks {}
  set repeaters {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $port is missing or unconnected"
    }
    walk [$bterm getNet] $port port 0 0
  }
  if {[dict size $gates] == 0} {
    error "no clock gate on the trees of [join $clock_ports ,]"
  }
} message]} {
  puts "gate_depth: FAIL $message"
  exit 1
}

puts "gate_depth: $database"
puts "gate_depth: levels count buffers and inverters only; above from the clock port to the gate, below from the gate to its own sinks"
foreach port $clock_ports {
  set trunk [expr {[dict exists $repeaters $port,port] ? [llength [dict get $repeaters $port,port]] : 0}]
  set direct [expr {[dict exists $sinks $port,port] ? [dict get $sinks $port,port] : {}}]
  set count 0
  set below 0
  dict for {name gate} $gates {
    if {[dict get $gate clock] eq $port} {
      incr count
      if {[dict exists $repeaters $port,$name]} {
        incr below [llength [dict get $repeaters $port,$name]]
      }
    }
  }
  puts [format "gate_depth: %s: %d gates; %d buffers and inverters under no gate, %d under a gate; %d sinks under no gate%s" \
    $port $count $trunk $below [llength $direct] [expr {[llength $direct] ? " (levels [span $direct])" : ""}]]
}
puts [format "gate_depth: %-5s %-36s %-18s %6s %6s %7s %8s" clock gate "under" above below sinks buffers]

# unit gates one by one, the gates under another gate summarized by their parent
set nested {}
foreach name [lsort -dictionary [dict keys $gates]] {
  set gate [dict get $gates $name]
  set parent [dict get $gate parent]
  set clock [dict get $gate clock]
  set own [expr {[dict exists $sinks $clock,$name] ? [dict get $sinks $clock,$name] : {}}]
  set buffers [expr {[dict exists $repeaters $clock,$name] ? [llength [dict get $repeaters $clock,$name]] : 0}]
  if {$parent ne "port"} {
    dict lappend nested $parent [list [dict get $gate above] $own $buffers [dict get $gate parent_levels]]
    continue
  }
  puts [format "gate_depth: %-5s %-36s %-18s %6s %6s %7d %8d" $clock $name "the port" [dict get $gate above] \
    [expr {[llength $own] ? [span $own] : "-"}] [llength $own] $buffers]
}
dict for {parent children} $nested {
  set above {}
  set below {}
  set between {}
  set buffers 0
  foreach child $children {
    lappend between [lindex $child 3]
    lappend above [lindex $child 0]
    lappend below {*}[lindex $child 1]
    incr buffers [lindex $child 2]
  }
  puts [format "gate_depth: %-5s %-36s %-18s %6s %6s %7d %8d" [dict get $gates $parent clock] "[llength $children] gates" \
    "[regsub {\.u_unit_gate$} $parent {}], [span $between] more" [span $above] [span $below] [llength $below] $buffers]
}
