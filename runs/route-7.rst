route-7: the frozen RTL and outline
===================================

``make gds`` on commit 46e509c, from synthesis, four threads to the end of
placement and eight from the clock tree on. The clean-up stage and the
constraints that sign-off reads come from later commits (f779631 and after),
which change nothing that the earlier stages read. What changed against
route-6, each for a cause that route-6 showed:

- RTL: the label alias table loads through enables instead of 32 clock
  gates, and the record merges let the keep decision select after their
  adders (route-6's two worst setup paths);
- the core is frozen at 2,419.20 um (die 3,130 um), sized from route-6's
  finished cell and SRAM area for 56%;
- the tree's leaf nets over the fanout limit are split (10 buffers);
- a stage of its own repairs hold in the ``dec_clk`` domain, one corner a
  session;
- the flow constraints give ``scan_in`` the hold side of its shift budget;
- detailed routing runs to ten iterations, and a clean-up stage follows it.

Placement and the clock tree
----------------------------

============================================= ============== ==============
Figure                                        route-7        route-6
============================================= ============== ==============
cells after synthesis, with the pads          74,586         73,577
placement (timing driven), s                  1,204          1,177
setup WNS / TNS before repair, slow (ns)      -1.871 / -189  -0.640 / -10.0
setup after repair at placement (ns)          0.000          0.000
utilization after repair                      51.18%         56.53%
clock tree stage, s (eight threads)           433            639 (four)
setup WNS after the tree, slow (ns)           +0.005         -0.268
hold WNS on clk, fast (ns)                    +0.028         +0.029
SRAM clock lead (ns, slow)                    0.51 to 0.72   0.56 to 0.79
hold buffers of the tree stage                1,947          1,811
============================================= ============== ==============

The worst path before repair at placement ran from the record control's
``add_word`` through the contribution select and the adder into a record
merge's write data.

The ``dec_clk`` hold stage: the slow session found the domain at -1.434 ns
and left it at +0.107 ns with 36 buffers (65 s); the fast session found
-0.094 ns on the ``dec_data`` outputs' path and left the domain at
+0.138 ns with 7 more (212 s). Its report line for the whole design's hold
(-1.690 ns slow, -1.066 ns fast) is wrong: lifting the stage's own
exceptions with ``unset_path_exceptions -to clk pix_clk spi_sclk`` lifted the
constraints' hold exceptions between those clocks as well. A fresh session on
the same database reads +0.040 ns at the slow corner, and the stage now reads
the constraints again (commit d195fa1).

Global routing (1,818 s)
------------------------

Zero overflow at once (4 min 36 s), without extra iterations; 16.3% of the
adjusted capacity in use, 8.51 m of global wire.

======================================= ===================================
step                                    result
======================================= ===================================
repair_design                           185 buffers in 190 nets, 11 resized
setup, two passes (worst endpoint)      -2.020 ns before, -1.097 after
hold (``dec_clk`` domain left out)      777 endpoints
antenna repair                          248 and 16 diodes, 227 and 13
                                        jumpers; 0 nets left
setup WNS / TNS at the end, slow        -1.114 / -36.39 ns (route-6:
                                        -2.420 / -97.67 ns)
======================================= ===================================

The stage's report gives hold -4.889 ns at the fast corner: that is the
``dec_clk`` domain in a two-corner session, which the hold stage repaired
one corner at a time.

The worst paths on global-route parasitics (``report_checks`` on
``7_groute.odb``, slow corner alone):

=========================================================== ========
path                                                        slack
=========================================================== ========
gate lane 1 ``step`` to multiplier input ``p_b[14]``        -1.114
gate lane 1 ``step`` to ``p_a[14]``                         -1.04
record control to ``record_merge3.sram_write_data[31]``     -0.84
``mbist`` to ``delay2`` SRAM BIST data inputs               -0.61
``bist_fail``, ``bist_done``, ``scan_out[1:2]`` bounds      -0.50 to -0.23
=========================================================== ========

On the first path an ``xnor2_1`` drives 0.136 pF at a 1.75 ns slew and takes
1.40 ns, inside the 2.5 ns slew limit, so no repair took it up; the clean-up
stage now repairs slew with a 50% margin. The output bounds counted the
clock tree and the output pad (6.9 ns) against the 8.5 ns bound; they now
leave out the launching clock's latency, as the tester samples none of these
pins at speed (commit f779631). The alias table and the keep decision, the
worst paths of route-6, no longer appear.

Detailed routing (9,744 s)
--------------------------

=========== ============ ==========
iteration   violations   route-6
=========== ============ ==========
1           51,962       53,070
2           14,922       16,552
3           13,638       14,793
4           737          973
5           136          170
6           105          70
7           17           21 (end)
8           10
9           10
10          0
=========== ============ ==========

The first three iterations took about 33 minutes each on eight threads, as
in route-6, with CI and trial runs beside them; the eighth to the tenth took
about 20 minutes each, with 10 violations left until the last. The router
ends with no violation, 38 nets over the antenna ratio and no open net, 6.41 m
of wire and 789,249 vias.

The routed database went two ways from here: the clean-up stage (``make
gds``), and, as a fallback, its final database and GDS without the clean-up
(``flow/final.tcl`` and ``flow/gds.py`` in a scratch folder), on which
sign-off started at once.

Sign-off on the routed database before the clean-up stage
---------------------------------------------------------

``flow/final.tcl`` and ``flow/gds.py`` wrote the final database, netlist,
DEF and GDS from ``8_droute.odb`` in a scratch folder (2 minutes), and
sign-off ran on them with ``-D flow=`` that folder, in parts, each with its
own ``--out``: layout, power and timing on six cores (17 minutes for the
timing checks, 23 for routing), the logic checks on three, the decks on
three. Excerpts are in ``route-7-signoff.txt``.

=================== ======== =================================================
check               verdict  figure (route-6 in brackets)
=================== ======== =================================================
size, structure     pass
equiv               pass     6 of 6
gatesim             pass     24 of 24
crossings           fail,    8 of 10: synthesis left one flop of the SPI
                    then     counter unnamed (``_115559_``), so the entry's
                    pass     ``edge_count[*]_reg`` missed it; with the entry
                             naming ``edge_count*`` (output nets too), 10 of 10
rtl                 fail     4,312 registers, 919 SRAM inputs; synthesized
                             before the fix of run ``rtl-1``
placement, grid,    pass
macros, parasitics,
corners, sdc,
constrained,
exceptions
routing             pass     (9 spacing, 2 shorts)
antenna             fail     38 nets, worst ratio 240.65 (43, 299.9)
power               pass     101.2 mW, 52.2 mW of it clock (101.5)
ir                  pass     0.39%, 4.7 mV (0.36%)
electrical          fail     slow: 153 slew (worst 5.01 ns), 52 capacitance,
                             no fanout miss (151, 107, 5)
clocks              fail     clock slew 290 ps on 53 pins at typical (317 ps
                             on 165); shift port skew 1.32 ns, limit 1.2
slack               fail     setup -3.58 ns slow, TNS -523.5, 1,015
                             endpoints (-7.13, -1,082, 1,475); hold -0.16 ns
                             fast on scan data paths, shift -0.31 ns;
                             ``dec_data[1]`` output hold -0.026 ns fast
drc, lvs            running  not finished when this was written
=================== ======== =================================================

The worst setup path runs from the SPI frame address register into the
register file's read data, a path bounded to one core period; it and the
others miss behind slews of up to 5 ns (a register file header clock gate
enable), which the repairs at global routing did not reach, since those
slews lie inside the limit on global-route parasitics. The decision registers'
hold, -0.96 ns in route-6, now passes at every corner, and so does ``scan_in``.

Own checks on the netlist and database: scan shift passes on all four
chains, the four-state reset simulation passes (every chain now ends on a
flop with a reset), current density passes (worst 45.0% of the bar, a VDD
Metal1 rail), the floorplan check passes with 56.16% utilization of the
finished layout, fillers left out, and the power map's centroid lies nearest
the north side's middle third again (1,448 um; west 1,523). The gate-level
BIST simulation fails: the decision port's bits 7:4 turn unknown at core cycle
25,626, after the first decision, where sign-off's gatesim, which starts from
known random states, passes the same bench run on the same netlist. The same
simulation of route-7's synthesized netlist fails the same way at the same
cycle, so the layout is not the cause; route-6's netlist passed it. A netlist
synthesized (commit d195fa1's synthesis) from the frozen RTL with the record
merge of commit 7453cab, which masks the stored word ahead of its adders,
passes the whole run (29 decisions, 9 registers checked, ``bist_done`` 5,386
cycles after ``bist_en``). The unknowns therefore enter through the record
merges' adders, which now take the stored word unmasked and select by the
keep decision after them: in silicon the selected value is the same, and
the rtl check of run ``rtl-1`` proves the synthesized logic equal to the RTL,
but in four-state simulation an unknown stored word gets past the synthesized select. Which
word is unknown there, and why, is not yet found.

The clean-up stage (4,038 s)
----------------------------

On the extracted wires the stage read setup -2.517 ns (TNS -97.5) at the slow
corner. ``repair_design`` with its margins found 768 slew, 48 capacitance and
17 fanout misses and inserted 456 buffers in 582 nets (268 resized); the
setup repair then reached +0.014 ns with no failing endpoint (40 resized, 25
pin swaps), and hold repair added 218 buffers (+0.030 ns). 674 cells were
added and 2,199 nets routed again (1,525 had wires). The first detailed route
went from 12,395 violations to none in about 25 minutes; the antenna check
then found 83 nets, 165 diodes went in, and the second detailed route went
from 3,999 to none in 18 minutes.

=============================== ============== ==============
figure                          before         after
=============================== ============== ==============
setup WNS / TNS, slow (ns)      -2.517 / -97.5 +0.014 / 0.0
router violations               0              0
antenna nets                    38             12
open nets                       0              0
=============================== ============== ==============

The stage's own hold and electrical lines read the design after rerouting
without parasitics on the rerouted nets, and its hold line includes the
``dec_clk`` domain of a two-corner session, so they say little; sign-off
extracts the whole design again. ``make gds`` then wrote the final database
and GDS (133 s for the GDS).

Density deck on the GDS before the clean-up stage
-------------------------------------------------

The kit's density deck finished in 32 minutes on that GDS, with the new fill
(bars along each layer's routing direction, 0.6 um from the wires, squares
after the bars):

========== ========= ================= ==============================
layer      density   global bar        800 um windows under 25%
========== ========= ================= ==============================
Activ      40.75%    35 to 55%
GatPoly    19.05%    at least 15%
Metal1     38.23%    35 to 60%
Metal2     33.12%    35 to 60% (M2.j)  10 (route-6: 19)
Metal3     44.75%    35 to 60%         7 (route-6: 10)
Metal4     47.95%    35 to 60%         0 (route-6: 8)
Metal5     50.46%    35 to 60%         0 (route-6: 3)
TopMetal1  43.00%    25 to 70%
TopMetal2  38.64%    25 to 70%
========== ========= ================= ==============================

Metal2 is still under its global bar and, with Metal3, under the window bar
in 17 windows; the fill's spacing to other fill (1.2 um, the platform's) is
the next lever, since the deck asks 0.42 um. The other decks and LVS were
stopped unfinished after 70 minutes, to give the final GDS's decks the cores.

Sign-off after the clean-up stage
---------------------------------

Sign-off on the final database and GDS of ``make gds`` (layout, power and
timing on eight cores, the logic checks on four, the decks on three):

=================== ======== =================================================
check               verdict  figure (before the clean-up stage in brackets)
=================== ======== =================================================
size, structure,    pass     gatesim 24 of 24, equiv 6 of 6, crossings 10 of
equiv, gatesim,              10
crossings
placement, grid,    pass
macros, parasitics,
corners, power, ir,
routing, sdc,
constrained,
exceptions
antenna             fail     12 nets, worst ratio 467.25 on ``px_data[17]``
                             (38, 240.65)
electrical          fail     slow: 98 slew (worst 3.21 ns at the gate table
                             SRAMs' ``A_DIN[22]``, limit 0.595), 21
                             capacitance (153, 52)
clocks              fail     clock slew 298 ps on 55 pins at typical (290 ps,
                             53); shift port skew 1.33 ns (1.32)
slack               fail     setup -2.14 ns slow, TNS -2,068, 2,128 endpoints
                             (-3.58, -523.5, 1,015), worst from the labeller's
                             ``token3`` into an alias table entry; hold passes
                             in func and bist but for ``dec_data[1]`` output
                             hold -0.026 ns fast; shift hold -0.31 ns (26
                             endpoints); new: shift recovery -0.69 ns from
                             ``rst_n`` (106 endpoints)
=================== ======== =================================================

The stage improved the worst setup slack, hold, the electrical misses and the
antenna nets, and made the total negative slack four times worse. The reason
shows on the new reset recovery path: ``repair_design`` split the reset net's
fanout with ``buf_1`` cells (``fanout52995``) that drive 100 to 220 fF at
slews up to 1.39 ns. In the clean-up session the resizer had extracted
parasitics only for the nets that existed (``EST-0027``, no estimate for new
nets), so it sized every buffer it added, and every net it split, as if their
wires had no capacitance. The stage needs an estimate for new nets (global-
route parasitics for the nets it touches) before its figures can be trusted;
until then the database before the clean-up stage has the better setup
total, and the one after it the better worst slack, hold and antennas.

Hand-off views and supply pads
------------------------------

``make views`` on the final database (copied into a folder of its own, two
views at a time on two threads each) wrote every view, and the view check
passed. The three SPEF files equal those of sign-off's run on the same
database, apart from the date line.

=========================== ================= ====================================
view                        time              note
=========================== ================= ====================================
GDS (with its check)        8 s               seal ring closed, fill on every layer
abstract LEF                19 s
SPEF, three corners         60 s              one extraction
Liberty slow, typ, fast     48, 50 and 60 s   slowest output ``dec_data[2]``:
                                              11.03, 6.86 and 4.67 ns at the
                                              largest load
SDC func, shift, bist       70, 72 and 74 s
pinout                      6 s               80 pads
=========================== ================= ====================================

The pinout holds the 80 pads of the settings' side lists, with the fifth VDD
and VSS pair between ``pix_data[20]`` and ``pix_data[21]`` on the north side.

At 1.25 times the workload's power the static drop is 4.37 mV on VDD and
5.86 mV on VSS (bar 24 mV), the worst grid item is at 50.4% of the current
density bar, and each net's five pads carry 100.9 mA, from 11.8 mA
(``u_pad_n_vss``) to 29.2 mA (``u_pad_e_vss``). The figures and the drop map
are in the record "route-7: drop and current density at 1.25 times the
workload's power".

The final database was lost afterwards, and its views with it. The pinout
table, its page and picture in ``doc/``, the drop map and the figures in
these records are all that remain of route-7's hand-off, and the BIST run on
its final netlist failed as described above.
