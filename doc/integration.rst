Integration notes
=================

Funchal-SDE is a 3,130 um square die in IHP SG13G2 with 80 pads: 64 signal
pads, five VDD and VSS pairs for the 1.2 V core and three IOVDD and IOVSS
pairs for the 3.3 V pad ring. These notes are for you if you take the die
into a package, onto the sorter's board and under its firmware. The pins and
registers are specified in :doc:`interface`, and the function in
:doc:`specification`.

The current RTL (commits 3fd619a and 385ee6f, with the SPI inputs timed from
the falling edge since commit c3789b2) is **not signed off**. Its best
layout, run ``eco5-2``, meets every timing, slew, capacitance and antenna
check of sign-off in every mode and corner, but the rest of sign-off was not
run on it. The full sign-off of the round before it, run ``eco4-2``, misses
setup by 0.115 ns at one endpoint and 7 slew limits, and its match of the
final netlist to the RTL failed in that run (it passes alone), while LVS,
the kit's main DRC decks and the
project's own checks pass. The power, drop and current density figures
below are those of run ``release-1.2`` and ``eco4-2``, each named. No
hand-off views have been written from the current RTL, so the views, the
pinout and the timing at the pins described here are those of run
``eco4-1``, a database of the earlier RTL that was signed off with the
release bars but was made by hand and is not a release. Every figure on
this page names the run that produced it, and the section "What is signed
off and what is open" lists every open item.

Views and reports
-----------------

You receive these files, written into ``build/flow/views/`` from one final
database by ``make handoff RUN=name``, where the name is that of the run
that built the database. Every step reads the final database, its netlist
and its GDS as they stand, and none of them reruns a flow stage.
``FLOW_DIR=`` points the steps at a database in another folder.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - File
     - Content
     - Step
   * - ``funchal.gds``
     - The layout with seal ring and fill, copied once ``scripts/check_gds.py``
       has found a closed seal ring inside the die and fill on all seven
       metals, Activ and GatPoly.
     - ``make views``
   * - ``funchal.lef``
     - The abstract, with every layer in use blocked over the whole die.
     - ``make views``
   * - ``funchal.v``
     - The final netlist, without the physical-only cells (fillers, antenna
       diodes, pad fillers and bond pads).
     - ``make views``
   * - ``funchal_slow.spef``, ``funchal_typ.spef``, ``funchal_fast.spef``
     - One extraction with the kit's rules and the technology LEF's via
       resistances, written with the wire capacitance scaled by 1.12, 1.0 and
       0.88 and the resistance unscaled, as sign-off takes them.
     - ``make views``
   * - ``funchal_slow.lib``, ``funchal_typ.lib``, ``funchal_fast.lib``
     - The timing model at each corner, with the functional constraints and
       without the board's driving cell and the clock source latency.
     - ``make views``
   * - ``funchal_func.sdc``, ``funchal_shift.sdc``, ``funchal_bist.sdc``
     - Each mode's constraints as read on the final database with its clock
       tree.
     - ``make views``
   * - ``pinout.csv``
     - Every pad in ring order, with a header that names the run.
     - ``make views``
   * - ``manifest.txt``
     - The run's name, the commit of the scripts and the SHA-256 sum of every
       view.
     - ``make views``
   * - ``ir_drop.txt``, ``ir_drop_map.png``
     - Static drop of each rail at 1.25 times the workload's power, with its
       map.
     - ``make ir-drop``
   * - ``current_density.txt``
     - Current density of every grid wire, via and supply pad connection at
       1.25 times the workload's power, and each supply pad's current.
     - ``make current-density``
   * - ``bist_sim.txt``
     - The testbench's BIST run on ``funchal.v``.
     - ``make handoff-bist``

``make views`` ends with ``scripts/check_views.py``, which checks the set: the
ports of the netlist against the pins of the LEF and of each Liberty view, the
conditions of each corner, outputs that get faster from slow to typical to
fast, one extraction behind the three SPEF files, a clock in every mode and
the pinout. The drop and current density steps read the ``ir`` folder of
sign-off's power and drop checks on the same database, which ``make ir-drop``
runs first when the folder is missing (``IR_DIR=build/signoff/funchal/ir``
takes the folder of a full sign-off run instead).

Run ``release-1.0``'s view set was written from its final database, in the
build folder of its clone, by ``make handoff RUN=release-1.0`` with
``IR_DIR=build/signoff-release/ir``, the ``ir`` folder of that database's
sign-off run with the release bars. Each Liberty corner was written in a tool
session of its own (steps ``view_lib_slow``, ``view_lib_typ`` and
``view_lib_fast``). The set passed this check (13 views, and the pinout
check's 80 pads): ``funchal.v`` has 64 ports, ``funchal.lef`` is
3130 x 3130 um with 68 pins, the slow Liberty view has 68 pins, the Liberty
views stand at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and -40 C, the
SPEF files scale the capacitance by 1.12, 1 and 0.88, and the func and bist
SDC files carry the clocks ``clk``, ``pix_clk`` and ``spi_sclk`` and the shift
SDC file ``clk`` alone. Its manifest names the run and the scripts of commit
5e731e6. The drop, current density and BIST steps of the same hand-off
passed, with the figures given below. The comparison of the three SPEF files
with sign-off's own was made on run ``route-11``'s views, where they are
equal apart from the date line.

Pad ring
--------

The pads stand on all four sides, the bond pads (70 um square) at the die's
outer edge and the pad cells (180 um deep) behind them. Every pad, with its
offset along its side and its bond pad's centre, is listed in ring order in
:doc:`pinout`, which is generated from run ``release-1.0``'s pinout view by
``make pinout-table``. The ring's order and sides are fixed by the flow
settings, and ``scripts/check_pinout.py`` checks every pinout view against
them and against the top level's ports. Release-1.0's view passed that check
(80 pads, 64 ports, five VDD, five VSS, three IOVDD and three IOVSS pads), and
apart from its header line, which names the run, it equals route-11's line
for line.

====== ===== ===================================================================
Side   Pads  Signals
====== ===== ===================================================================
west   22    ``pix_data[15:0]``, ``pix_lval``, ``pix_dval``
north  23    ``pix_clk``, ``pix_data[31:16]``
east   18    ``dec_clk``, ``dec_valid``, ``dec_data[7:0]``, the four SPI pins
south  17    ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[3:0]``,
             ``scan_out[3:0]``, ``bist_en``, ``bist_done``, ``bist_fail``
====== ===== ===================================================================

Every input pad is ``sg13g2_IOPadIn`` and every output pad
``sg13g2_IOPadOut16mA``.

Supplies
--------

======= ===== ======= =================================================================
Net     Pads  Supply  Places (run ``release-1.0``)
======= ===== ======= =================================================================
VDD     5     1.2 V   the middle of each side, and the fifth on the north side between
                      ``pix_data[20]`` and ``pix_data[21]``
VSS     5     0 V     beside each VDD pad, east or north of it
IOVDD   3     3.3 V   west, north and east sides, about a quarter of the way along
IOVSS   3     0 V     west, north and east sides, about three quarters of the way along
======= ===== ======= =================================================================

The core grid is a ring on TopMetal1 and TopMetal2 with a mesh of 4 um straps
every 50 um, and every VDD and VSS pad joins the ring through strap fingers.
You must bond every supply pad, because the drop and current figures below
assume all five pairs fed from the package.

The fifth pair stands on the side nearest the centre of the current drawn on
the peak-current workload, following "Chip-Level Power Integrity: Trend and
Challenge for On-chip PDN Design" (Junho Lee, Ansoft Workshop 2007), sections
"How to Optimize On-chip PDN?" and "Circuit-Pad Location Optimization", which
name the position of the pads against where the current is drawn as a lever
on static drop. The derivation is in the specification's section "Supply pads
and power integrity".

Power
-----

The dense-stream workload (testbench ``test=dense_workload``: an object on
every line in all four channels, the merge loops busy every cycle and both
gate lanes back to back) is the peak-current mode, and the grid is signed off
at it. This follows the same document's section "Voltage Drop @PERI", which
sets its drop targets at the peak-current operation of its example.

============================ ========== ===========================================
Figure                       Value      Source
============================ ========== ===========================================
total, typical corner        81.07 mW   sign-off ``power``, run ``release-1.2``,
                                        final database
of which internal power      59.83 mW   the same
of which clock network       29.68 mW   the same
of which SRAMs               5.33 mW    the same (estimate)
of which pads                4.83 mW    the same
core, in the drop analysis   76.2 mW    ``make ir-drop``'s solver, run
                                        ``release-1.2``
core current from VDD        63.5 mA    76.2 mW at 1.2 V
============================ ========== ===========================================

The activity comes from a simulation without cell delays, so glitch power is
left out, and the SRAMs' power comes from the kit's typical-corner Liberty
alone, so their figure is an estimate.

Drop and current density
~~~~~~~~~~~~~~~~~~~~~~~~

The grid is solved as drawn, fed at the bond pads of the ten core supply pads
and loaded with the workload's power. The grid is linear, so ``make ir-drop``
and ``make current-density`` scale its drops and currents by 1.25. The drop
must stay within 2% of the rail (24 mV), and the current in every grid wire,
via and pad connection under 70% of the technology LEF's DC limit.

========================= ==================== ============ =========================
Figure                    Run ``release-1.2``, Bar          Step
                          final database
========================= ==================== ============ =========================
VDD static drop           3.317 mV             24 mV        ``make ir-drop``
VSS static drop           3.445 mV             24 mV        ``make ir-drop``
worst grid item           48.3% of the bar     100%         ``make current-density``
current through each      79.4 mA              none         ``make current-density``
net's five pads
========================= ==================== ============ =========================

Both steps pass on run ``release-1.2``, and the current density step judges
1,424,122 items, none over 70% of the DC limit. The worst item is the VDD
Metal1 rail beside the west VDD pad, and the VSS Metal1 rail beside the west
VSS pad follows at 45.0% of the bar. The earlier RTL's release-1.0, with a
heavier clock tree, drew 108.18 mW and read 4.830 and 4.712 mV and 67.2%.

Sign-off's own ``ir`` check on run ``release-1.2``'s final database, at the
workload's power itself and fed at the pads, finds a drop of 2.65 mV
(0.221%) on VDD and 2.76 mV (0.230%) on VSS against its bar of 1.6%. These
are estimates too, for the reasons given below.

Each supply pad carries, at 1.25 times the workload's power (run
``release-1.2``, final database; the worst item is the highest share of its
bar on the path from the bond pad to the core ring):

============= ======== ===================== ===================================
Pad           Side     Current               Worst item from bond pad to ring
============= ======== ===================== ===================================
u_pad_w_vdd   west     20.345 mA             48.3% of the bar
u_pad_vdd5    north    12.121 mA             9.8%
u_pad_s_vdd   south    14.993 mA             10.0%
u_pad_n_vdd   north    12.025 mA             10.0%
u_pad_e_vdd   east     19.935 mA             33.4%
u_pad_w_vss   west     22.876 mA             45.0%
u_pad_vss5    north    11.998 mA             10.0%
u_pad_s_vss   south    12.933 mA             9.0%
u_pad_n_vss   north    9.081 mA              7.6%
u_pad_e_vss   east     22.520 mA             20.2%
============= ======== ===================== ===================================

The check may take a width short on items under a tenth of their bar, so
figures near 10% are upper bounds. The hand-off's ``current_density.txt``
gives every layer, and ``ir_drop_map.png`` the drop map. The run record of
``route-11``, section "Static drop and current density", gives route-11's
figures.

The figures are estimates in three ways. Each SRAM draws its current at the
pins of its abstract, since its own grid is not in the analysis, and its power
comes from the typical corner alone. The pads' own current (4.83 mW in run
``release-1.2``) is left out of the core grid, and IOVDD and IOVSS are
not analysed, since they feed no logic cell or SRAM. The pad cells' own metal
is not judged, since the solver joins a pad cell's pin shapes without a
resistor. Dynamic drop, supply impedance and decoupling are not analysed on
the die, so the package's and the board's decoupling are for you to size.

Clocks
------

========== ================================ ============ ===============================
Clock      Source                           Period       Drives
========== ================================ ============ ===============================
clk        pad ``clk``, from the board      8.510 ns     the core in func and bist;
                                            (40 ns in    every register in scan shift
                                            scan shift)
pix_clk    pad ``pix_clk``, from the camera 10 ns        pixel capture, FIFO write side
spi_sclk   pad ``spi_sclk``, from the host  100 ns       SPI shift logic, mode 0
dec_clk    ``clk`` divided by 2 on chip,    17.02 ns     the decision registers, and
           forwarded on pad ``dec_clk``                  the droplet charging driver
========== ================================ ============ ===============================

``pix_clk`` and ``spi_sclk`` have no phase relation to ``clk``. The decision
byte leaves on the same ``dec_clk`` edge that the chip forwards, so any skew
between the ``dec_clk`` trace and the data traces comes out of the driver's
7.7 ns of setup. ``spi_sclk`` needs to run only inside a frame.

Resets
------

Hold ``rst_n`` low with ``clk`` running, and ``test_mode``, ``scan_en`` and
``bist_en`` low. The testbench holds it for 20 core cycles, and shorter
pulses are not verified. It asserts at once in every domain and releases
through a two-flop synchronizer in each of the core, pixel, SPI and decision
domains.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Reset
     - Effect
   * - ``rst_n`` low
     - Every register, counter and setting goes to its reset value, and every
       domain is held. SRAM contents are kept. An SPI frame in flight is lost.
   * - ``CONTROL.pixel_reset`` or ``CONTROL.pipeline_reset``
     - The stream reset. The pixel port, its FIFO and the whole object
       pipeline are held and emptied, open and queued objects are dropped,
       and ``dec_valid`` goes low at the next ``dec_clk`` edge. Registers,
       thresholds, gate headers and the gate table are kept. The first line
       taken after release is the first whose ``pix_lval`` rises after the
       pixel domain has left reset. The two bits act alike.
   * - ``spi_cs_n`` high
     - Resets the SPI frame logic and discards a frame in progress.
   * - ``bist_en`` rising
     - Asserts the stream reset, clears every gate enable and runs the
       memory BIST. The stream reset stays until ``rst_n``.

While ``test_mode`` is 1, the stream reset and the ``spi_cs_n`` reset are held
off, and ``rst_n`` reaches every flop directly.

Start-up and SPI programming
----------------------------

#. With the supplies up and ``test_mode``, ``scan_en`` and ``bist_en`` low,
   start ``clk``, hold ``rst_n`` low for 20 core cycles, then release it.
#. Wait at least 1 us before the first SPI frame. ``spi_cs_n`` must stay high
   for at least 200 ns between frames.
#. Read ``ID`` to check the SPI link.
#. Write the stream settings, then each gate's header and four words, then
   ``GATE_ENABLE`` (table below).
#. Start the camera. The mask is held at 0 for the first
   ``BACKGROUND.learn_lines`` lines (32 by default, at least 16) while the
   background is learned, and each
   line reaches the labeller 16 lines after it arrives, so the first
   decisions come from the lines after the learning lines.

A frame is 48 bits in SPI mode 0, and a write takes effect in the core within
six core cycles after its 48th rising edge. The frame format and every
register are specified in :doc:`interface`. These are the registers you
write at start-up:

======= ================ ============ ===============================================
Address Register         Reset        Write
======= ================ ============ ===============================================
0x00    ID               0x46534445   read only, to check the link
0x03    THRESHOLD        0x0000C040   offset and k of the trigger channel's threshold
0x04    BACKGROUND       0x00008420   learning lines and the background shifts
0x05    FLIGHT           0x00004000   flight time from the imaging line to the
                                      charging point in core cycles, less
                                      16 * ``LINE_TIME``
0x06    LINE_TIME        0x0000012D   core cycles per camera line
0x01    CONTROL          0x000000C0   trigger channel, default and abort actions
0x20+g  GATE_HEADER[g]   0x00000000   type, features and action of gate g
0x08    GATE_ADDR        0x00000000   gate (6:2) and word (1:0) to write next
0x09    GATE_DATA_HI     0x00000000   bits 63:32 of the word
0x0A    GATE_DATA_LO     0x00000000   bits 31:0, which stores the word and steps
                                      ``GATE_ADDR``
0x07    GATE_ENABLE      0x00000000   one bit a gate, written last
======= ================ ============ ===============================================

To change a gate in operation, clear its enable bit, write its header and
words, and set the bit again. A frame lasts at least 4.8 us, longer than one
object's evaluation, so a write in the frame after the one that cleared the
enable is never refused in practice. Read ``STATUS.gate_write_refused`` after
a reload to be sure, and clear it by writing 1.

To drop everything in flight, for example after the camera's line rate has
changed, write ``CONTROL.pipeline_reset`` to 1 and back to 0.

Timing at the pins
------------------

Every budget counts from the clock's edge at its own pad, so the pad and
clock tree delays inside the chip are already taken out of it. Every input is
timed as driven by a ``sg13g2_buf_4`` cell, and every output into 5 pF.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Interface
     - Reference
     - Budget at the pins
   * - ``pix_data``, ``pix_lval``, ``pix_dval``
     - ``pix_clk`` rising
     - change 0 to 4.5 ns after a rising edge, sampled on the next
   * - ``dec_data``, ``dec_valid``
     - ``dec_clk`` rising
     - change after a rising edge and settle by 9.32 ns after it, which
       leaves 7.7 ns of setup at the driver
   * - ``spi_mosi``
     - ``spi_sclk`` falling
     - change 0 to 40 ns after a falling edge, sampled on the next rising
       edge
   * - ``spi_cs_n``
     - ``spi_sclk`` falling
     - falls at least 40 ns before the first rising edge and rises at least
       40 ns after the last falling edge (interface, section "SPI"); timed
       0 to 40 ns after a falling edge
   * - ``spi_miso``
     - ``spi_sclk`` falling
     - changes on the falling edge and settles within 10 ns of it
   * - ``scan_in``
     - ``clk`` in scan shift
     - change 0 to 10 ns after a rising edge
   * - ``scan_out``
     - ``clk`` in scan shift
     - change after a rising edge and settle by 30 ns after it

The Liberty views give the clock-to-output delay of every output at each
corner. In run ``release-1.0``'s views the slowest at the slow corner,
``dec_data[0]``, takes 11.326 ns from ``dec_clk`` at the largest load of the
slow view. At the typical corner the slowest is ``dec_data[1]``, with
7.086 ns, and at the fast corner ``dec_data[1]`` again, with 4.859 ns.

On run ``release-1.2``'s final database at the slow corner, ``dec_valid``
reaches its pin 10.13 ns after the ``clk`` edge at its own pin and
``dec_data`` up to 10.67 ns (the flow's extraction), and sign-off meets every
output budget but the output hold of ``dec_data[0]`` at the fast corner
(1.6 ps short). Sign-off of the earlier RTL's run ``route-11`` met every
output budget in every mode and at every corner.
The least setup slack at the slow corner is 6.11 ns on ``dec_data[0]`` and
1.80 ns on ``spi_miso``, and 21.49 ns on ``scan_out[1]`` in scan shift. The
least hold slack is 0.031 ns, on ``dec_data[7]`` at the fast corner.

Test modes
----------

===== ============= =========== =========== ======================================
Mode  ``test_mode`` ``scan_en`` ``bist_en`` Use
===== ============= =========== =========== ======================================
func  0             0           0           normal operation
shift 1             1           0           scan shift at up to 25 MHz on ``clk``
bist  0             0           1           memory BIST at the core clock
===== ============= =========== =========== ======================================

Scan test
~~~~~~~~~

#. Drive ``test_mode`` to 1 and ``bist_en`` to 0, and hold ``rst_n`` high.
   In test mode the pixel, SPI and decision registers run on ``clk``, and
   every internal reset is held off.
#. Drive ``scan_en`` to 1 and shift on ``clk`` at up to 25 MHz, driving each
   ``scan_in`` bit 0 to 10 ns after the rising edge and sampling ``scan_out``
   before the next rising edge.
#. Drive ``scan_en`` to 0 for the capture cycles, then shift again.

The four chains run from ``scan_in[k]`` to ``scan_out[k]`` and hold 16,289
flops (run ``release-1.2``), 4,072 on each of chains 0 to 2 and 4,073 on
chain 3. The head of chain 3 is the SPI output register, which shifts on the
falling edge and takes ``scan_in[3]`` in the cycle it changes, so every chain
shifts in 4,072 cycles. Give your pattern tool the same counts. A load or
unload takes 163 us at 25 MHz. Shift is simulated on run ``release-1.2``'s
final netlist (4,000 cycles shifted, 800 bits compared: passes). Capture is not simulated, and no
test patterns are delivered.

Memory BIST
~~~~~~~~~~~

#. With ``clk`` running and the chip out of reset, raise ``bist_en``.
   Functional traffic stops at once (the stream reset).
#. Wait for ``bist_done``. It rises with the 5,387th rising edge of ``clk``
   after ``bist_en`` rises at its pin, give or take one, which is 45.8 us at
   117.5 MHz.
#. Read the result (table below). Both pins hold until ``rst_n``.
#. Lower ``bist_en``, pulse ``rst_n``, and load the registers and gates again,
   because the test leaves 0 in every SRAM word and the stream reset holds
   until ``rst_n``.

=================== =============================================================
Result              Meaning
=================== =============================================================
``bist_fail`` = 0   all 12 SRAMs passed
``bist_fail`` = 1   at least one SRAM failed
``BIST_FAIL``       one bit per SRAM: 0 bg_stats, 1 bg_mask, 2 to 5 delay lines
                    0 to 3, 6 to 9 records 0 to 3, 10 and 11 gate table banks
=================== =============================================================

The BIST runs March C- on all 12 SRAMs in parallel, with all-zero and all-one
data on every bit, at the core clock.

The bench's BIST run passes on run ``release-1.2``'s final netlist
(``scripts/bist_gate_sim.sh``, 2,305 s of simulation): ``bist_done`` rises
5,386 core cycles after ``bist_en`` and ``bist_fail`` stays clear. On the
earlier RTL it passes on run ``release-1.0``'s view netlist
(``funchal.v``), simulated at gate level with four-state values in the
hand-off (``bist_sim.txt``, 528 s of simulation). ``bist_done`` rises 5,386
core cycles after ``bist_en``, ``bist_fail`` stays clear, and the 29 decisions
and 9 registers checked in the run match. On run ``route-11``'s final netlist
the same run passes, both in the hand-off and in ``scripts/bist_gate_sim.sh``,
and with a stored bit held stuck (``make bist-sim-bad`` on that netlist),
``bist_fail`` is set, as it must be.

What is signed off and what is open
-----------------------------------

Nothing of the current RTL is signed off. Release 1.2 (``make release
VERSION=1.2`` from a fresh clone of commit c3789b2) stopped at its second
clean-up round, whose guard failed, so no release was made and no tag. Its
first round's result was then taken to a final database and GDS and signed
off with the release bars (run ``release-1.2``), which reads SIGNOFF FAIL:

- Setup misses by 0.793 ns at the slow corner in func and bist (5 of 34,472
  endpoints, TNS -1.24 ns), at the transform's ``deadline`` registers and
  record merge 1's SRAM write data, so that database does not meet
  117.5 MHz at 1.08 V and 125 C.
- Hold misses by 0.323 ns at the slow corner, 0.065 ns at typical and
  0.095 ns at fast, at the background statistics SRAM's data inputs first,
  and the ``dec_data[0]`` pin misses its output hold by 1.6 ps at the fast
  corner. Recovery and removal pass.
- 10 pins miss their slew limit and 11 their capacitance limit at the slow
  corner, all but two at the background statistics SRAM (``B_ADDR[3]``
  1.671 ns against 0.595 ns, ``B_DOUT[13]`` 145.2 fF against 64 fF).
- One net breaks the antenna ratio (Metal3, 580.82 against 200).
- The record of figures still holds the earlier RTL's.

LVS (26 of 26 items, with the SRAMs, pad cells, fillers and bond pads as
the kit's black boxes), the kit's main DRC decks, routing, the match of the
final netlist to the RTL and to the synthesized netlist, the gate-level
bench, the crossings, clocks and port budgets pass, and so do the scan
shift, reset, gate-level BIST, drop, current density and floorplan scripts
(utilization 55.91% against 56 +/- 1). The kit's extra DRC rule decks were
not run, because the release bars skip them above 10,000 cells.

Four more clean-up rounds on that database, each with the make rule's
commands on eight threads, took it further (runs ``eco2-2`` to
``eco5-2``). The fourth round's final database (run ``eco4-2``), signed off
with the release bars, reads SIGNOFF FAIL: setup misses by 0.115 ns at the
transform's ``deadline[22]``, 7 data inputs of the background statistics
SRAM miss their slew limit (1.345 ns against 0.595 ns at slow), the match
of the final netlist to the RTL fails in that run with 3,876 registers
unmatched (it passes when run alone on the same database), and the record
holds the earlier RTL's figures. Hold is met in every mode and
corner, ``dec_data[0]`` among them, and no antenna net is left. LVS, the
kit's main DRC decks, routing, the match to the synthesized netlist, the
gate-level bench, power (81.135 mW) and the project's seven scripts pass
(drop 3.32 and 3.77 mV, current density 48.4% of its bar, utilization
55.94%). On the fifth round's final database (run ``eco5-2``), sign-off's
timing, electrical, antenna, parasitics and corners checks find nothing
over a bar; its other checks have not been run.

The earlier RTL's run ``eco4-1``, three hand-made clean-up rounds on
release 1.0's final database, reads SIGNOFF PASS with the release bars and
without them, and its hand-off views, pinout, drop and current density
reports and the BIST run on its view netlist are the ones this page
describes where it names eco4-1. Releases 1.0 and 1.1 of that RTL were
made from fresh clones and are not signed off.

These deliverables have not been produced for the current RTL:

- A tagged release. ``make release`` builds every stage in a fresh clone,
  runs ``make signoff`` with the release bars, runs the hand-off and tags the
  commit only on SIGNOFF PASS.
- Hand-off views, the pinout and the timing views of a layout of the
  current RTL.

The drop and current density figures are estimates, for the reasons given
in the section "Drop and current density".
