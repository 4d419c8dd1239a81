yosys -import

set top $::env(LEVEL)
set out $::env(LEVEL_DIR)
set libs $::env(SYNTH_LIBS)
set period $::env(CLOCK_PERIOD_PS)

# LIBRARIES
foreach lib $libs {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# DESIGN
# The clock wrappers stay black boxes here and become kit cells below, so
# that the SDC finds them under their instance names.
set slang_args [list --top $top --ignore-assertions]
foreach module [concat {clock_gate clock_buffer clock_mux} $::env(BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

techmap -map $::env(FLOW_DIR)/wrapper_cells.v

# A black box instance keeps no parameters, which the timer's netlist reader
# would refuse.
foreach module $::env(BLACKBOXES) {
  select -assert-min 1 $top/t:$module
  set cells [tee -q -s result.string dump $top/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name $top/t:$module
  }
}

# GENERIC SYNTHESIS
# Carry chains become Kogge-Stone trees. A ripple chain costs about 25 ps a
# bit at SS, so a 48-bit timestamp adder alone would exceed a core period.
# State registers keep the RTL's encoding, so that each register of the
# netlist has its partner in the RTL comparison (run Q01).
synth -top $top -flatten -noabc -nofsm -extra-map +/choices/kogge-stone.v
chformal -remove
opt_clean -purge

# REGISTER NAMES
# Flops are named after the register bit that they hold, so that the netlist
# and the RTL can be matched by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# CLOCK GATING
# Flops that share a clock and an enable get one integrated clock gate in
# place of a hold mux each. The gate's test enable is scan_mode, so that every
# flop shifts in scan mode.
clockgate -pos $::env(ICG_CELL) ENA:CLK:GCLK -min_net_size 4
yosys cd $top
foreach cell [tee -q -s result.string select -list t:$::env(ICG_CELL)] {
  set name [lindex [split $cell /] end]
  if {[string match {$auto$clockgate*} $name]} {
    connect -port $name SE scan_mode
  }
}
yosys cd

# MAPPING
# Only flops with a scan twin are offered. The kit's full adders stay out,
# and ABC maps for delay over LVT, RVT and SLVT alike.
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

set constraints $out/synth_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $period {*}$liberty_args {*}$dont_use -constr $constraints
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(BUFFER_CELL)
opt_clean -purge

# CHECKS AND REPORTS
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}$liberty_args

set total [llength [tee -q -s result.string select -list $top/c:*]]
set file [open $out/synth_cells.txt w]
puts $file "instances $total"
foreach {label suffix} {LVT _L RVT _R SLVT _SL} {
  set count [llength [tee -q -s result.string select -list $top/t:*_ASAP7_75t$suffix]]
  puts $file [format "%-5s %7d %5.1f%%" $label $count [expr {100.0 * $count / max($total, 1)}]]
}
foreach {label pattern} {flops *DFF* clock_gates ICG* macros fakeram_* partitions ingress_port} {
  puts $file [format "%-12s %7d" $label [llength [tee -q -s result.string select -list $top/t:$pattern]]]
}
close $file

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
