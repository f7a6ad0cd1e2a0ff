# Flow constraints for placement, clock tree and routing

# The functional clocks and ports, with scan_en left free. Held at 0 by case analysis, as the mode
# files hold it, the scan enable net and the scan data paths would get neither buffering nor hold
# repair; free, they are repaired here and timed in each mode by sign-off. The test and BIST straps
# stay at 0, because they select the clock muxes.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

source constraints/at_speed.sdc

# Scan inputs get the hold side of their shift budget, so that hold is repaired into the first flop
# of each chain. Its registers are clocked up to 2.9 ns after the clock pin (run route-6).
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
