# Unit synthesis for timing alone
yosys -import
source flow/settings.tcl

set unit $::env(UNIT)
set out $::env(UNIT_DIR)
file mkdir $out

# Read the kit's cells, SRAMs and pads as black boxes
read_liberty -lib -overwrite $cell_libs(slow)
read_liberty -lib -overwrite $pad_libs(slow)
foreach lib $sram_libs(slow) {
    read_liberty -lib -overwrite $lib
}

# Read the RTL with the unit as top, its parameters at their defaults
read_slang --top $unit --ignore-assertions --compat=vcs {*}$::env(RTL_FILES)
hierarchy -check -top $unit

# Map arrays to flops first, as the full synthesis does
yosys proc
memory_collect
memory_map

foreach master $sram_masters {
    setattr -set keep 1 t:$master
}

# Elaborate and flatten
synth -top $unit -flatten -run :fine -extra-map $adder_map
synth -top $unit -run fine:check -extra-map $adder_map
chformal -remove
delete t:\$print

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map flops, then logic
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_libs(slow) {*}$dont_use_args
opt
setundef -zero

# Add ABC's buffering step back, standing in for the repair that placement makes. Without it a
# select line with hundreds of loads hides every real path of the unit
set handle [open $abc_script]
set steps [split [string trim [read $handle]] "\n"]
close $handle
set sizing [lsearch -exact $steps "upsize -c"]
if {$sizing < 0} {
    error "$abc_script has no upsize step to put the buffering ahead of"
}
set steps [linsert $steps $sizing "buffer -c"]
set unit_script $out/abc_unit.script
set handle [open $unit_script w]
puts $handle [join $steps "\n"]
close $handle

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -script $unit_script -liberty $cell_libs(slow) {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Report and write
set liberty_args {}
foreach lib [concat $cell_libs(slow) $pad_libs(slow) $sram_libs(slow)] {
    lappend liberty_args -liberty $lib
}
tee -o $out/stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
