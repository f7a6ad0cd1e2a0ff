# Funchal-SDE sign-off configuration
include = "signoff/funchal.limits.toml"
design = "design.json"
# about 100,000 cells flat on a 3 mm die: the tools' time-outs are taken three times over
patience = 3

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# the flow's folder; a trial in a folder of its own is judged with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# the kit's corners, with the pad cells' Liberty at each
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# output pads drive the board's 5 pF, above their Liberty limit but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_e_spi_miso/pad", "u_pad_e_dec_*/pad", "u_pad_s_bist_*/pad", "u_pad_s_scan_out*/pad"]
reason = "the outside pin of an output pad drives the board's 5 pF load, which its delay tables cover"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches four chains after global placement"

[power]
workload = "test=dense_workload"

# Clock-domain crossings, as the specification's sections "Pixel input", "Clocks and modes" and
# "Resets" and the interface's section "SPI" describe them
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the reset pad reaches only the two-stage reset synchronizer of each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_in.write_gray[*]_reg", "u_core.u_pixel_in.read_gray[*]_reg", "u_core.u_pixel_in.error_toggle_reg", "u_core.u_pixel_in.request_core_reg", "u_core.u_pixel_in.u_hold_sync.stage2_reg", "u_core.u_register_file.read_ack_reg", "u_core.u_spi_slave.end_toggle_reg", "u_core.u_spi_slave.read_toggle_reg"]
reason = "the pixel FIFO's Gray pointers, the pixel error toggle and the pixel hold handshake, and the SPI request, end and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_in.fifo_word[*][*]_reg"]
reason = "pixel FIFO words: the core reads a word only once the synchronized Gray write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.frame_addr[*]_reg", "u_core.u_spi_slave.frame_write_reg", "u_core.u_spi_slave.shift[*]_reg"]
to = ["u_core.u_register_file.request_addr[*]_reg", "u_core.u_register_file.request_write_reg", "u_core.u_register_file.request_data[*]_reg"]
reason = "an SPI frame's address, direction and data hold still from its read or end toggle to the next frame; the core copies them into its request registers in the cycle after that toggle's synchronizer shows it, and decodes only the copies"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_register_file.read_data[*]_reg"]
to = ["u_core.u_spi_slave.shift[*]_reg"]
reason = "read data hold still from the core's acknowledge toggle, and the SPI side loads them only when the synchronized acknowledge equals its read toggle"

[[crossing]]
scheme = "other"
from = ["u_reset_sync_core.stage2_reg"]
# synthesis leaves some of the counter's flops unnamed, so these go by their output nets as well
to = ["u_core.u_spi_slave.edge_count*", "u_core.u_spi_slave.spi_miso_reg"]
reason = "the core reset joins spi_cs_n in the SPI frame reset, so that a frame in flight at rst_n is lost; frames start at least 1 us after rst_n is released (interface, section SPI), so the release never meets a spi_sclk edge"
