# Scan shift mode

# The tester holds test_mode and scan_en high and bist_en low for the whole shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# Core clock at the tester's 25 MHz; the test clock muxes put the pixel, SPI and decision registers on it
create_clock -name clk -period 40.0 [get_ports clk]

# The divider keeps toggling in shift, so the dec_clk pad forwards clk divided by two
create_generated_clock -name dec_clk -source [get_ports clk] -divide_by 2 [get_ports dec_clk]

source constraints/board.sdc

# Port budgets count from the clock's edge at its pin, as the board sees it: the pads and the tree's
# latency come out of each budget. Counted from the registers' mean clock arrival instead, sign-off's
# reading of run route-6 found every budget shifted by that latency (1.4 to 2.9 ns at the slow corner).

# Scan chains
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -max 10.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -max 10.0 [get_ports {scan_out[*]}]

# The tester holds the functional inputs and ignores the functional outputs during shift, since
# every flop takes its scan input. Bound their paths to one core period, the outputs without the
# launching clock's latency, as the tester samples none of them.
set_max_delay 8.5 -from [get_ports {pix_data[*] pix_lval pix_dval spi_cs_n spi_mosi}]
set_max_delay 8.5 -ignore_clock_latency -to [get_ports {dec_data[*] dec_valid spi_miso bist_done bist_fail}]

# The reset pad asserts asynchronously and reaches every flop through the reset bypass in test mode.
# Bound its paths to one core period and leave hold unchecked, since it has no clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
