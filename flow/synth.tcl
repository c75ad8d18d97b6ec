yosys -import

set kit_dir $::env(KIT_DIR)
set out_dir $::env(OUT_DIR)
set top $::env(TOP)
source $kit_dir/kit.tcl

set lib_args {}
foreach lib [concat $kit(synth_libs) $kit(synth_macro_libs)] {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $kit(dont_use) {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $kit(synth_libs) $kit(synth_macro_libs)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
if {[info exists ::env(FFT_WIDTH)] && $::env(FFT_WIDTH) ne ""} {
  lappend slang_args -G FFT_WIDTH=$::env(FFT_WIDTH)
}
foreach macro $kit(macros) {
  lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# the wrapper's latch and gate become one kit clock gate, test enable on SE
foreach module [split [string trim [tee -q -s result.string select -list-mod *]] "\n"] {
  if {[string match {spc_clock_gate$*} $module]} {
    chtype -map $module spc_clock_gate
  }
}
techmap -map $::env(CLOCK_GATE_MAP) t:spc_clock_gate
hierarchy -top $top

# units stay whole until they are counted
set handle [open $out_dir/synth_units.txt w]
foreach module [split [string trim [tee -q -s result.string select -list-mod $top/c:* %M]] "\n"] {
  if {![regexp [format {^(\S+)\$%s\.(\S+)$} $top] $module -> base instance]} {
    continue
  }
  if {$base in {spc_sync spc_reset_sync}} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 $module
  puts $handle "$instance $module"
}
close $handle

# register wires are kept until the flops are named, or a register that drives a port takes the port's name
select -set registers t:\$*dff* %co:+\[Q\] w:* %i
setattr -set keep 1 @registers

# generic synthesis, registers kept apart
# opt runs with -keepdc because opt_merge then leaves flops without an init value unmerged, and
# every RTL register keeps a flop under its name for the proof against the RTL
# no fsm pass, since a recoded state register has no partner in the RTL
hierarchy -check -top $top
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce
peepopt
opt_clean
booth
alumacc
share
opt -keepdc

# flop arrays keep one word per element, and ROM output registers stay named flops
memory -nomap -nowiden -nordff
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc

# adders as Kogge-Stone carry trees, no full-adder cells
techmap -map +/techmap.v -map $kit(platform)/../common/lcu_kogge_stone.v
opt -fast -keepdc
check
chformal -remove
delete t:\$print
opt -keepdc

# enables of four or more flops become clock gates
clockgate -pos $kit(clock_gate) ENA:CLK:GCLK -tie_lo SE -min_net_size 4
set clock_gate_cell $kit(clock_gate)
source [file join [file dirname [info script]] check_gated_resets.tcl]

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*
setattr -unset keep w:*

dfflibmap -liberty $kit(dff_lib) {*}$dont_use_args
opt -keepdc
setundef -zero

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $kit(buffer)"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# cells by unit
set std_lib_args {}
foreach lib $kit(synth_libs) {
  lappend std_lib_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.json stat -json {*}$std_lib_args

setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$kit(tie_hi) -locell {*}$kit(tie_lo)
insbuf -buf {*}[list $kit(buffer) A Y]
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
