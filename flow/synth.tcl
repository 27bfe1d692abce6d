# -----------------------------------------------------------------------------
# synth.tcl : Yosys synthesis to the ASAP7 cells
# -----------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set out_dir   $build_dir/synth
file mkdir $out_dir

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

foreach lib [concat $liberty_ss $macro_liberty] {
    read_liberty -lib $lib
}

read_slang --top $design -G HB1_TAPS=$::env(HB1_TAPS) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Clock gates and macros have no outputs that the logic can see through
setattr -set keep 1 t:ICG* t:fakeram*

# Replicated registers drive one local group of loads each. Flat synthesis
# would merge the equal copies back into one flop that drives the whole
# engine, so they are kept.
yosys proc
setattr -set keep 1 w:*replica* %ci1:+\$dff\[Q\] t:\$dff %i

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

# ABC maps the whole netlist for delay below, so the generic pass skips it
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops are named after the register bit they hold
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "&get -n\n&st\n&dch\n&nf"
for {set pass 0} {$pass < 4} {incr pass} {
    puts $handle "&st\n&syn2\n&if -g -K 6\n&synch2\n&nf"
}
puts $handle "&put\nbuffer -c\ntopo\nstime -c\nupsize -c\ndnsize -c"
close $handle

set liberty_args {}
foreach lib [concat $liberty_ss $macro_liberty] {
    lappend liberty_args -liberty $lib
}

setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $abc_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# -----------------------------------------------------------------------------
# Reports and netlist
# -----------------------------------------------------------------------------

tee -o $out_dir/check.rpt check -mapped
tee -o $out_dir/stat.rpt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
