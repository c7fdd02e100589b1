# The clock network from the clock ports through buffers, inverters and clock gates. A net is
# a leaf when every load is a register or macro clock pin, and a trunk otherwise. The sets
# trunk_nets and net_kind are filled, and clock_faults lists any load that is neither.

proc pin_kind {iterm} {
  global kinds
  set mterm [$iterm getMTerm]
  set master [$mterm getMaster]
  set key "[$master getName]/[$mterm getName]"
  if {[info exists kinds($key)]} {
    return $kinds($key)
  }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    set kind unknown
  } else {
    set port [$cell find_liberty_port [$mterm getName]]
    if {$port eq "NULL" || $port eq ""} {
      set kind unknown
    } elseif {[$master isBlock]} {
      set kind [expr {[get_property $port is_clock] ? "macro" : "other"}]
    } elseif {[get_property $port is_register_clock]} {
      set kind register
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set kind tree
    } elseif {[get_property $port is_clock] && [llength [output_mterms $master]] == 1} {
      set kind gate
    } else {
      set kind other
    }
  }
  set kinds($key) $kind
  return $kind
}

proc output_mterms {master} {
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      lappend outputs [$mterm getName]
    }
  }
  return $outputs
}

proc walk_clock_network {block clock_ports} {
  global clock_nets trunk_nets net_kind clock_faults
  set clock_nets {}
  set trunk_nets {}
  set clock_faults {}
  array unset net_kind
  set queue {}
  foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock port $name missing or unconnected"
    }
    set net [$bterm getNet]
    set root([$net getName]) $name
    lappend queue $net
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    lappend clock_nets $net
    set load_kinds {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set kind [pin_kind $iterm]
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend load_kinds $kind
      switch $kind {
        tree - gate {
          foreach output [output_mterms [$inst getMaster]] {
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
              lappend queue $next
            }
          }
        }
        register - macro {}
        default {
          lappend clock_faults "net [$net getName]: clock reaches $pin ([[$inst getMaster] getName]), neither a tree cell, a clock gate nor a register or macro clock pin"
        }
      }
    }
    set leaf [expr {![info exists root([$net getName])] && [llength $load_kinds] > 0}]
    foreach kind $load_kinds {
      if {$kind ni {register macro}} {
        set leaf 0
      }
    }
    set net_kind([$net getName]) [expr {$leaf ? "leaf" : "trunk"}]
    if {!$leaf} {
      lappend trunk_nets $net
    }
  }
}
