# Clocks, ports and crossings at the core clock (func and bist)

# Core clock
create_clock -name clk -period 8.51 [get_ports clk]

# Decision clock: the divider register halves clk, and its output drives the dec_clk pad and, through
# the decision clock mux, the decision registers. One generated clock has both as sources, so the
# registers and the pad see the same clock, each with its own latency through the divider. The inner
# source is the mux output, a gate after the divider, because a clock on the divider's own output
# stops the tree builder. The mux is the one whose A1 input comes from the clk pad alone and whose
# A0 input comes from a register.
set decision_mux {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_mux2*" *] {
    set name [get_full_name $cell]
    set test_side [lmap pin [get_fanin -to [get_pins $name/A1] -flat -startpoints_only] {get_full_name $pin}]
    set functional_side [lmap pin [get_fanin -to [get_pins $name/A0] -flat -startpoints_only] {get_full_name $pin}]
    if {$test_side eq "clk" && [string match */CLK $functional_side]} {
        lappend decision_mux $name
    }
}
if {[llength $decision_mux] != 1} {
    error "expected one decision clock mux, found [llength $decision_mux]"
}
create_generated_clock -name dec_clk -source [get_ports clk] -divide_by 2 \
    [concat [get_ports dec_clk] [get_pins $decision_mux/X]]

# Pixel clock
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

source constraints/board.sdc

# Port budgets count from the clock's edge at its pin, as the board sees it: the pads and the tree's
# latency come out of each budget. Counted from the registers' mean clock arrival instead, sign-off's
# reading of run route-6 found every budget shifted by that latency (1.4 to 2.9 ns at the slow corner).

# Pixel port
set pixel_inputs [get_ports {pix_data[*] pix_lval pix_dval}]
set_input_delay -clock pix_clk -min 0.0 $pixel_inputs
set_input_delay -clock pix_clk -max 4.5 $pixel_inputs

# Decision port, counted from the forwarded clock at its own pad, so no reference register is named
set decision_outputs [get_ports {dec_data[*] dec_valid}]
set_output_delay -clock dec_clk -min 0.0 $decision_outputs
set_output_delay -clock dec_clk -max 7.7 $decision_outputs

# SPI port in mode 0: the host changes spi_mosi after a falling edge and drops spi_cs_n at least
# 40 ns before the first rising edge, so both count from the falling edge. spi_cs_n takes the same
# 40 ns as spi_mosi, which leaves 10 ns before the rising edge, inside the host's 40. Counted from
# the rising edge instead, as 60 ns, its release of the MISO register's reset is checked against
# the falling edge 50 ns after that rising edge, which no frame has.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -max 40.0 $spi_inputs
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -max 40.0 [get_ports spi_miso]

# BIST status and scan ports: the tester reads bist_done and bist_fail long after they settle, and
# nothing drives or samples the scan ports outside shift, where the flops ignore their scan inputs.
# Bound these paths to one core period, the outputs without the launching clock's latency: counted
# from the clock pin, the tree and the output pad alone took 6.9 ns of it (run route-7).
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {bist_done bist_fail scan_out[*]}]
set_max_delay 8.5 -from [get_ports {scan_in[*]}]

# Pixel FIFO, stream reset and its acknowledge cross between pix_clk and clk through Gray pointers
# and synchronizers. Bound each crossing to one core period and leave hold unchecked, since the
# clocks have no phase relation.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pix_clk]

# SPI frames cross by a toggle handshake into the core's request registers, and the read data stay
# stable until it returns. Bound each crossing to one core period and leave hold unchecked, since the
# clocks have no phase relation.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

# The reset pad asserts asynchronously and releases through a synchronizer in each domain. Bound its
# paths to one core period and leave hold unchecked, since it has no clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
