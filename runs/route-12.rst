Route-12: the clean-up stage with detour estimates, on route-11's routed database
==================================================================================

``make -o build/route12/8_droute.odb FLOW_DIR=build/route12
build/route12/final.gds`` in a folder whose earlier stages are route-11's
(links to its databases and stamps), with the clean-up stage of commit
85426f2: each changed net whose pins lie on two sides of an SRAM is laid,
between the setup rounds, with a wire of its detour round the SRAM instead
of its straight placement estimate (``flow/eco.tcl``, ``write_detours``;
``flow/spef_subset.py`` writes such a net as two nodes joined by the wire's
resistance, half its capacitance at each).

Before the run the model was held against route-11's final extraction: over
every net of that database whose pins straddle an SRAM (1,069, of which 741
matched by name), the extracted capacitance is a median 0.93 of the model's
(10th percentile 0.74, 90th 1.34). The worst net of route-11,
``_030846_``, is modelled at 634 um (145 fF) and was extracted at 261 fF.

The rounds now read the detours: setup round 1 -0.216 ns on the repairs'
estimates, round 2 -0.020 on estimates and -0.628 (TNS -9.72) with the
extraction and 60 detours laid, round 3 -0.019 and -0.757 (TNS -9.28) with
61 detours. The repairs did not converge on them, and the stage went on with
more change than route-11's: 856 cells added, 7,225 moved (at most 81.54
um), 10,314 nets taken up. The detailed route ended with 4 violations after
its antenna rounds and their retry, 1 antenna net, no open net.

The session wrote its candidate database and report and then stopped with
``Error: eco.tcl, 628 can not find channel named "file4"``, a line past the
script's end; it had run two branches that route-11's session had not, the
useful skew step and the retry of the router's violations. The useful skew
step overwrote the stage's ``before`` figures, so its report line reads
``before wns slow -0.0585`` with the rest empty; both are fixed (commit
9df90ec, the retry now reads the report with ``cat``), and whether the exit
error is gone with them is seen on the next run that takes those branches.
The rest of the recipe (routed check, extraction, checks, guard) was run by
hand with the same commands:

======== ============================== ======================
corner   setup (ns, TNS, endpoints)     hold (ns, TNS, ends)
======== ============================== ======================
slow     -2.056, -81.07, 73             +0.042
typical  +2.280                         +0.008
fast     +4.129                         -0.076, -0.363
======== ============================== ======================

``eco guard: FAIL (2 figures worse)``, setup TNS -78.98 to -81.07 ns in func
and bist, so the result is not taken. The worst path runs through the same
net as route-11's, ``_086213_`` (``nand3_1``) now driving 0.322 pF with a
4.35 ns slew. The net's history explains why no round repaired it: on the
routed database it already carried 271 fF to pin A of ``_086214_``; the
first round's setup repair swapped that gate's inputs, so the net's pins
changed (A to B), and from then on it was read as a changed net, on its
straight estimate (route-11) or on the detour model's 145 fF (route-12),
each far below the routed wire. The clean-up stage's rounds now skip pin
swaps and buffer removal (commit 1ec2304), so that such a net keeps its
extraction until a repair really changes it; route-14 runs with that.

Route-13: hold delay cells taken out as well
--------------------------------------------

The same way on route-11's routed database (``build/route13``), with the
clean-up stage of commit 36ac369, which adds one step before the setup
rounds: every hold delay cell (``dlygate``) on a failing setup path is taken
out when each corner's hold slack through it, less its own delay there,
keeps the hold margin (0.03 ns). On route-11's final database a trial
session of that step took out 19 of 21 such cells and read setup -1.381 ns
(TNS -26.8) on the extraction against -1.696 (-38.5). The resizer's
``remove_buffers`` refused the delay cells (``RSZ-0097``) and, given no
instance it accepted, took out all 23,889 buffers of the trial session, so
the stage joins each cell's loads to its input net through the database
and checks nothing else goes.

The stage's log::

    clean-up: 14 of 36 hold delay cells on failing setup paths taken out; setup wns slow -2.945 tns -144.679
    setup round 1: wns slow -0.757 tns -12.341 with the extraction on the unchanged nets
    setup round 2: wns slow -0.392 tns -5.047 with the extraction on the unchanged nets
    setup round 3: wns slow -0.757 tns -5.527 with the extraction on the unchanged nets
    useful skew: 106 buffers on the clocks of 33 registers
    clean-up: 801 cells added, 10103 nets to route again, 9302 of them had wires
    clean-up: 2 violations left; routing 1 nets named in them again
    Error: eco.tcl, 651 wrong # args: should be "foreach varList list ?varList list ...? command"

The -2.945 ns after the step is the merged nets read with their detours
before any repair. The rounds again did not converge on the detour figures,
and the useful skew step, which had nothing to do on route-11, delayed the
clocks of 33 gate lane registers with 106 buffers. The detailed route left 2
violations after its antenna rounds, and the session stopped in the retry of
those, at the second ``global_route`` of the session, before it wrote a
database. Route-12's session had taken the same branch and stopped at its
exit. The retry now routes the named nets again in detail on the guides of
the stage's full global route (commit 8313dec). No result of route-13
exists.

Route-14: no pin swaps or buffer removal in the setup rounds
-------------------------------------------------------------

The same way again (``build/route14``), with the clean-up stage of commit
8313dec: route-13's stage, its setup rounds run with ``-skip_pin_swap
-skip_buffer_removal``, and the violation retry without a second global
route. The log::

    clean-up: 14 of 36 hold delay cells on failing setup paths taken out; setup wns slow -2.945 tns -144.679
    setup round 1: wns slow -0.891 tns -28.876 with the extraction on the unchanged nets
    setup round 2: wns slow -0.594 tns -14.973 with the extraction on the unchanged nets
    setup round 3: wns slow -0.670 tns -10.176 with the extraction on the unchanged nets
    useful skew: 138 buffers on the clocks of 40 registers
    clean-up: legalization moved 7365 cells, the furthest 96.00 um
    clean-up: 844 cells added, 10492 nets to route again, 9648 of them had wires
    clean-up: 6 violations left; routing 1 nets named in them again

The stage ran to its end this time and its guard passed. Its own extraction
and timing of the result (func; shift and bist alike where they apply):

======== ============================== ======================== ==============
corner   setup (ns, TNS, endpoints)     hold (ns, TNS, ends)     recovery (ns)
======== ============================== ======================== ==============
slow     -0.647, -8.44, 35              -0.245, -0.78, 6         +2.667 (shift +1.026)
typical  +2.982                         -0.190, -0.76, 7         +4.791
fast     +4.129                         -0.163, -1.00, 16        +5.918
======== ============================== ======================== ==============

Against route-11's final database (-1.696 ns, TNS -38.5, 55 endpoints) the
worst setup slack gained 1.05 ns and TNS 30 ns; the worst endpoints are
still gate lane 1's ``fa`` registers. Hold got worse at every corner (route-11:
+0.036, +0.051, -0.062 ns): the useful skew step delayed 40 capture clocks,
and the hold repair that follows it did not take all of that up. The retry
of the router's violations ended with 8 where it started with 6, all
Metal4 shorts of one clock net, ``clock_spread_net_160``, with VSS and the
SRAM obstruction at the west end of the gate table's second SRAM (x 1,877.7
um, y 1,379.7 to 1,444.1 um): without a new global route the net was routed
again on guides that cross the SRAM. The antenna rounds left no antenna net.
So route-14 is not a clean final database either: its routing fails, and
route-11 stays the database of record.

Sign-off of route-14's final database (``--only`` the logic, layout and
timing checks, without the function checks, the decks and ``record``; no
``--record``)::

    SIGNOFF FAIL funchal (not signed off): 17 passed; failed: routing, antenna, goals; open: slack, electrical

It reads the flow's figures to the picosecond: setup -0.64703 ns (35
endpoints, TNS -8.444), hold -0.24533 ns slow, -0.18964 typical, -0.16346
fast, the worst a scan data input (gate lane 1's ``word0[1]`` into lane 0's
``fb[1]`` ``SCD``, whose clock the useful skew step delayed). Routing fails
on the one Metal4 short of ``clock_spread_net_160`` with VSS at (1,879.68,
1,411.88) um. Antenna fails only on its pending row: no net breaks the
ratio. Electrical: 50 slew and 15 capacitance pins at slow (worst 414.5 fF
at ``place31182/X``). The ``goals`` check erred because the bench was not in
the run's ``--only`` list, so its latency, interval and lost-object figures
were not measured there; the die area goal passes. Clocks, rtl, equiv,
gatesim, crossings, structure, ir and the rest pass.

Route-15: useful skew bounded by hold, and no global-routing guide at an SRAM's edge
-------------------------------------------------------------------------------------

Two fixes to the clean-up stage followed route-14 (commit 5e731e6):

* The useful skew step adds a clock buffer only while hold into the
  register's data, scan and reset pins keeps the hold margin after one
  more buffer's delay (0.15 ns + 0.03 ns). On route-14 the unbounded step
  put 138 buffers on 40 registers and left hold at -0.21 ns at the fast
  corner on the same registers, where the hold repair could not add delay
  without breaking setup.
* Every routing cell that an SRAM touches is closed to the global router on
  Metal4 and Metal5 (``set_global_routing_region_adjustment``, 1.0, over the
  SRAM's outline rounded out to the routing cell grid). Route-14's short
  came from such a cell: the clock net ``clock_spread_net_160`` had a
  Metal4 guide in the 7.2 um column across the west edge of the gate
  table's second SRAM (x 1,864.8 to 1,872.0 um, the SRAM from 1,867.68),
  read from route-14's candidate database, and the detailed router laid the
  wire 10 um inside the SRAM.

``make -o build/route15/8_droute.odb FLOW_DIR=build/route15 FLOW_THREADS=4
FLOW_ROUTE_THREADS=4 build/route15/final.gds``, on route-11's routed
database as before, on four threads beside the release run. The stage's own
lines::

    setup round 3: wns slow -0.670 tns -10.176 with the extraction on the unchanged nets
    useful skew: u_core.u_backend.u_gate_engine.g_lane[0].u_lane.fa[2]_reg, 3 buffers, slack -0.343 -> -0.070, launched paths 2.536 -> 2.237, hold 0.152
    useful skew: 33 buffers on the clocks of 22 registers
    setup wns slow after useful skew -0.668 tns -7.178
    [INFO RSZ-0046] Found 546 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 69 hold buffers.        (functional hold: -0.240 -> +0.030 on estimates)
    shift hold wns fast -0.058 slow 0.059
    [INFO RSZ-0032] Inserted 25 hold buffers.        (shift hold: -0.058 -> +0.030 on estimates)
    clean-up: 727 cells added, 10188 nets to route again, 9461 of them had wires
    Total          4564192        200604            4.40%             0 /  0 /  0

The global router had 4,564,192 resources against route-14's 4,588,808
(the closed cells) and no overflow. Unlike route-14, the hold repairs
reached their margin on the stage's estimates. The run was stopped in its
detailed route (5,941 violations after the third iteration, at 50 minutes
on four threads) to free the cores for the release run, whose flow runs
the same stage on the same routed database; its result is in the
release's record.
