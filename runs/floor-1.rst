floor-1: the cause of route-2's setup miss, and a floorplan trial at global routing
===================================================================================

Two questions from route-2: why setup fell from 0.000 ns at placement to
-3.38 ns after the clock tree, and whether a wider gate table channel and
trunk gap ease global routing.

Setup after the tree
--------------------

The worst path of route-2 (``report_checks -format full_clock_expanded`` on
its ``6_cts.odb``, with the platform's wire RC and placement parasitics) runs
from ``u_gate_engine.tick[0]_reg`` through 24 cells into the clock gate
enable of ``u_scheduler.g_entry[7]``. The same path on the ``5_resize.odb``
it started from took 5.94 ns; after the tree it took 10.58 ns. Its cells had
moved:

=========================== ====================== ======================
cell                        5_resize (um)          6_cts (um)
=========================== ====================== ======================
``_056167_`` (nand2_1)      2066.9, 1496.9         2117.3, 1345.7
``_056168_`` (nor2_1)       2056.3, 1508.2         2221.9, 1504.4
``_056170_`` (nand2_1)      2053.0, 1496.9         2235.4, 1496.9
=========================== ====================== ======================

They sat in the channel between the two gate table SRAMs (y 1,437 to 1,569
um), which was full. The legalization after the tree's buffers and the hold
repair pushed cells out by up to 180 um, and the nand2_1 that drove 0.016 pF
then drove 0.100 pF at a 0.96 ns slew. The clock gate's clock pin was also
clocked 0.87 ns before the launching register (2.12 against 2.99 ns of
latency): the tree builder hangs the clock gates on the SRAMs' tree. Of the
411 failing endpoints, 400 start at ``tick``.

Two changes follow: the gate engine registers ``issue_ready`` (it was
``!running || tick == LAST_TICK``, decoded from ``tick`` in the same cycle),
and the floorplan gives the gate table channel room. The clock gates' early
clock is left as it is for now; it is listed in the README.

Global routing trial
--------------------

The trial reused the place-6 netlist, ran the floorplan, scan, grid and a
placement without the timing-driven mode (the same for both, to save 15
minutes each), and then ``global_route`` on four threads, first with no
extra iterations and then with up to 30. No clock tree, no antenna diodes.

============================================= ================ ================
Figure                                        before           after
============================================= ================ ================
gate table channel (um)                       135, flush east  240, 120 from east
trunk gap in each macro row (um)              100              200
first-pass overflow                           21,092           22,041
extra iterations to reach 0                   9                5
global routing time, 30 iterations allowed    3 min 36 s       2 min 9 s
wire length (um)                              7,569,014        7,534,483
============================================= ================ ================

The first-pass overflow does not measure the floorplan: 95% of it lies in
global routing cells of zero vertical capacity inside the SRAMs, on nets that
the first pattern route draws straight across a macro (from the
congestion report's entries, sorted by whether they fall inside an SRAM:
16,775 of 22,041 inside, 697 on cells of nonzero capacity). Both floorplans reach
zero; the new one in fewer iterations with less wire. Route-2's trouble came
after the clock tree, with 4,600 clock nets and 4,692 antenna diodes, so the
main run is judged again at its own global routing. A third trial with
routability-driven placement gave 22,094 at the first pass and was not
carried further.
