yosys -import

source flow/platform.tcl

set out_dir $::env(SYNTH_DIR)
set window_depth $::env(WINDOW_DEPTH)
set clock_period_ps 1176

# slow corner in RVT only, LVT and SLVT are left to timing repair
file mkdir $out_dir/lib
set libs {}
foreach lib [corner_libs SS] {
  if {![string match *_RVT_* $lib]} {
    continue
  }
  set copy $out_dir/lib/[regsub {\.gz$} [file tail $lib] {}]
  # abc reads no compressed Liberty
  if {[string match *.gz $lib]} {
    exec gzip -dc $lib > $copy
  } else {
    file copy -force $lib $copy
  }
  lappend libs $copy
}
set seq_lib [lsearch -inline $libs *_SEQ_*]

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

# kit cells and register files stay black boxes with their Liberty pins
foreach lib [concat $libs $macro_libs] {
  read_liberty -lib -setattr liberty_cell $lib
}

# design
set rtl_files [split [string trim [exec cat rtl/files.txt]]]
read_slang --top icb -G WINDOW_DEPTH=$window_depth --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top icb
yosys proc
opt_clean

# the arbiter holds one copy of the op register for each group of four
# entries, so its flip-flops are kept and split to single bits, because yosys
# merges equal registers and equal bits of one register
set op_register {icb_arbiter*/o:op* %ci*:-$dff[D,CLK] icb_arbiter*/t:$dff %i}
setattr -set keep 1 {*}$op_register
splitcells {*}$op_register
set op_register_bits 0
foreach cell [split [string trim [tee -q -s result.string select -list {*}$op_register]] "\n"] {
  lassign [split $cell /] module name
  incr op_register_bits [rtlil::get_param -uint $module $name WIDTH]
}
if {$op_register_bits == 0} {
  error "no op register found at the outputs of icb_arbiter"
}

# the instantiated clock gates and register files are never remapped
setattr -set keep 1 t:ICG* t:fakeregfile*

# generic synthesis, no abc, no full-adder cells
synth -top icb -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# register names follow their RTL signals
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# flip-flops: only cells with a scan twin, plus the asynchronous clear of the
# reset synchronizers (DFFASRHQNx1)
set dff_dont_use {DFFHQx4* DFFHQNx3* DFFL* SDF* ICG* DHL* DLL*}
set dff_args {}
foreach cell $dff_dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dff_args
opt -purge
setundef -zero

# logic mapping at the slow corner against the clk period, without the
# platform's smallest sizes, which crowd the pins
set abc_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_dont_use -dont_use $cell
}
set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.898"
close $constraints
set abc_script "+strash;dch -f;map -B 0.9 {D};topo;stime -c;buffer -p -c;upsize -c {D};dnsize -c {D}"
set abc_args [list -script $abc_script -D $clock_period_ps -constr $out_dir/abc.constr {*}$lib_args {*}$abc_dont_use]
design -save generic

# cells by unit, each unit flattened and mapped on its own
set modules [split [string trim [tee -q -s result.string select -list-mod A:top %n]] "\n"]
set units {}
foreach line [split [string trim [tee -q -s result.string select -list icb/c:*]] "\n"] {
  set instance [string range $line [string length icb/] end]
  foreach module $modules {
    if {[string range $module [string first {$} $module] end] eq "\$icb.$instance"} {
      lappend units $instance $module
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}
flatten -noscopeinfo
abc {*}$abc_args
opt_clean -purge
set report [open $out_dir/stat_by_unit.txt w]
puts $report "window depth $window_depth, slow corner, RVT, before the top is flattened\n"
puts $report [format "%-26s %8s %8s %8s %10s" unit cells flops macros area_um2]
set totals {0 0 0 0.0}
foreach {instance module} [lsort -stride 2 -index 0 $units] {
  set json [tee -q -s result.string stat -json {*}$lib_args $module]
  set cells 0
  set area 0.0
  regexp {"num_cells":\s*([0-9]+)} $json -> cells
  regexp {"area":\s*([0-9.eE+-]+)} $json -> area
  set flops [llength [split [string trim [tee -q -s result.string select -list "$module/t:DFF*"]]]]
  set macros [llength [split [string trim [tee -q -s result.string select -list "$module/t:fakeregfile*"]]]]
  set cells [expr {$cells - $macros}]
  puts $report [format "%-26s %8d %8d %8d %10.1f" $instance $cells $flops $macros $area]
  lassign $totals total_cells total_flops total_macros total_area
  set totals [list [expr {$total_cells + $cells}] [expr {$total_flops + $flops}] [expr {$total_macros + $macros}] [expr {$total_area + $area}]]
}
puts $report [format "%-26s %8d %8d %8d %10.1f" total {*}$totals]
close $report

# final netlist, mapped flat so that abc sees the fan-out of nets between units
design -load generic
flatten -noscopeinfo
abc {*}$abc_args
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
# insbuf adds its buffers in an order that changes from one run of yosys to the next, and with
# it their generated names and their order in the netlist: four runs of the same sources gave
# four netlists that differed only there, and two builds of one commit placed differently
# (HPWL 261,466 and 260,489 um). Each buffer is named after the net it drives, which makes the
# netlist the same in every run, at one thread or eight.
setattr -set pre_insbuf 1 t:*
insbuf -buf BUFx2_ASAP7_75t_R A Y
autoname t:* a:pre_insbuf %d
opt_clean -purge
select -assert-none t:\$*
tee -o $out_dir/check.txt check -mapped
tee -o $out_dir/stat.txt stat {*}$stat_args

# netlist checks
set checks [open $out_dir/checks.txt w]
set kept [split [string trim [tee -q -s result.string select -list a:keep t:DFF* %i]] "\n"]
puts $checks "op register in u_arbiter: $op_register_bits flip-flops in the RTL, [llength $kept] in the netlist"
set groups {}
foreach cell $kept {
  dict incr groups [regsub {(\[[0-9]+\])*_reg$} [string range $cell [string length icb/] end] {}]
}
foreach name [lsort [dict keys $groups]] {
  puts $checks "  [format %-28s $name] [dict get $groups $name]"
}
set asynchronous [split [string trim [tee -q -s result.string select -list t:DFFASRHQN*]] "\n"]
puts $checks "\nflip-flops with an asynchronous clear, no scan twin: [llength $asynchronous]"
foreach cell [lsort -dictionary $asynchronous] {
  puts $checks "  [string range $cell [string length icb/] end]"
}
set outside [split [string trim [tee -q -s result.string select -list t:DFFASRHQN* c:u_reset_sync.* c:u_preset_sync.* %u %d]] "\n"]
set no_twin [split [string trim [tee -q -s result.string select -list t:DFFHQx4* t:DFFHQNx3* t:DFFL* %u]] "\n"]
puts $checks "\nother flip-flops without a scan twin: [llength [concat $outside $no_twin]]"
close $checks
if {[llength $kept] != $op_register_bits} {
  error "op register copies were merged: [llength $kept] of $op_register_bits flip-flops left"
}
if {[llength [concat $outside $no_twin]] > 0} {
  error "flip-flops without a scan twin outside the reset synchronizers: [concat $outside $no_twin]"
}

write_verilog -noattr -noexpr -nohex -nodec $out_dir/icb.v
