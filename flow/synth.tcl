# Funchal-SDE synthesis
yosys -import
source flow/settings.tcl

set out $flow_dir
set reports $out/reports
file mkdir $reports

# Read the kit's cells, SRAMs and pads as black boxes
read_liberty -lib -overwrite $cell_libs(slow)
read_liberty -lib -overwrite $pad_libs(slow)
foreach lib $sram_libs(slow) {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
read_slang --top funchal -G LANES=$::env(LANES) --ignore-assertions --compat=vcs {*}$::env(RTL_FILES)
hierarchy -check -top funchal

# Map the RTL's arrays to flops before synthesis treats them as memories. As memories their words
# get merged and their constant bits dropped, and the flops then carry the names of other elements
# and bits of the RTL.
yosys proc
memory_collect
memory_map

# Keep every pad, supply pads and unread scan inputs among them
setattr -set keep 1 t:sg13g2_IOPad*
foreach master $sram_masters {
    setattr -set keep 1 t:$master
}

# Elaborate and flatten
synth -top funchal -flatten -run :fine -extra-map $adder_map
synth -top funchal -run fine:check -extra-map $adder_map
chformal -remove
delete t:\$print

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Map flops, then logic; the pads and SRAMs are not in these libraries, so neither pass can use them
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_libs(slow) {*}$dont_use_args
opt
setundef -zero

# ABC's area script maps for delay; the speed script gives slower logic on this kit. The script here
# leaves out its buffering step, whose buffers the floorplan would remove again, so that the netlist
# counts only logic
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -script $abc_script -liberty $cell_libs(slow) {*}$dont_use_args -constr $constraints -D $clock_period_ps

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# Report and check
tee -o $reports/synth_check.txt check
set liberty_args {}
foreach lib [concat $cell_libs(slow) $pad_libs(slow) $sram_libs(slow)] {
    lappend liberty_args -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
