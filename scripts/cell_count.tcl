source [file join [file dirname [info script]] .. flow common.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/route/$design.odb"}]

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

# the pins that a buffer chain finally reaches
proc final_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      lappend loads "port"
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend loads "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loads
}

# the port or cell output behind a buffer chain
proc source_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return "[[$inst getMaster] getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return none
    }
  }
  return none
}

if {[catch {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
  set block [ord::get_db_block]
  set count(port) 0
  set count(chain) 0
  set count(functional) 0
  set cells 0
  set ties 0
  set tree 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match TIE* [$master getName]]} {
      incr ties
    } elseif {[regexp {^(clkbuf|delaybuf)} [$inst getName]] || [string match ICG* [$master getName]]} {
      incr tree
    }
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set source [source_of [[$inst findITerm A] getNet]]
    set loads [final_loads [[$inst findITerm Y] getNet]]
    set scan_only [expr {[llength $loads] > 0}]
    foreach load $loads {
      if {![string match SDF*/SI $load]} {
        set scan_only 0
      }
    }
    if {$source eq "port"} {
      incr count(port)
    } elseif {$scan_only && [string match SDF*/QN $source]} {
      incr count(chain)
    } else {
      incr count(functional)
    }
  }
  set total [expr {$count(port) + $count(chain) + $count(functional)}]
} message]} {
  puts "cell_count: FAIL $message"
  exit 1
}
puts "cell_count: $database"
puts "cell_count: $cells standard cells, taps and filler aside: $total hold cells, $ties tie cells, $tree clock tree buffers and gates, [expr {$cells - $total - $ties - $tree}] others"
puts "cell_count: hold cells $count(chain) on chain links, $count(port) on port paths, $count(functional) on functional paths"
