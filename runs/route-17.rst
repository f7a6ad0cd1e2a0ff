Route-17: shared tie cells and the lighter clock tree, for the core's utilization
===============================================================================

Session of 2026-12-23, beside the release 1.1 run. The floorplan script fails
on utilization alone: eco4-1's finished layout fills 58.97% of the frozen
2,419.20 um core, against 56 +/- 1. This run is the second attempt at that
miss. Route-16 (lighter clock tree, record eco2-1) was the first.

Cause
-----

A count of eco4-1's final database by cell (`sg13g2_*` masters, fillers
left out) shows where the area went beyond the plan's estimate:

======================================== ======== ===========
cells                                    count    area (um2)
======================================== ======== ===========
scan flops (``sg13g2_sdfrbpq_1/2``)      16,197   1,028,928
clock tree (all ``sg13g2_buf_16`` and    6,662    263,337
``clkload`` dummy loads)
tie cells, ``sg13g2_tiehi``              13,656   99,110
hold delay cells                         4,990    81,350
other logic and repair buffers           74,708   671,000
antenna diodes                           5,229    28,462
SRAMs                                    12       1,278,988
======================================== ======== ===========

Placement ran ``repair_tie_fanout``, which gives every tied pin a tie cell of
its own. On release-1.0's global routing database the 13,656 ``sg13g2_tiehi``
drove 12,098 flop ``RESET_B`` pins (flops without a reset in the RTL), 1,554
SRAM mask and delay pins, 1,554 antenna diodes beside those pins and 4 flop
data pins: 1.7 points of the core in tie cells. The Liberty allows a fanout
of 8 on any net.

Fix
---

``flow/place.tcl`` now gives each tie net's pins one tie cell for each group
of at most ``tie_fanout`` (8) pins in a ``tie_tile`` (40 um) square, placed at
the group's centre and legalized with the rest (commit 152da7a). The
floorplan's area estimate counts tie cells the same way.

Route-17 ran the committed placement on release-1.0's global placement, with
route-16's clock tree options and margin repair at global routing given by a
trial settings file, on four threads, beside the release 1.1 run:

.. code-block:: tcl

   set cts_buffer_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
       -root_buf sg13g2_buf_16 -tree_buf sg13g2_buf_8
       -sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load}
   set groute_slew_margin 50
   set groute_cap_margin 20

The placement stage's lines::

    tie cells: 31 sg13g2_tielo
    tie cells: 2459 sg13g2_tiehi
    utilization 50.93 %          (release-1.0: 52.34 %, with 13,656 and 212)

Results at global routing
-------------------------

======================================= ============= ============= =============
at the end of global routing            release-1.0   route-16      route-17
======================================= ============= ============= =============
setup, slow (ns)                        -0.994        -0.983        -0.781
setup TNS, slow (ns)                    -73.2         -45.5         -44.7
overflow                                0             0             0
antenna nets                            0             1             0
clock tree cells (um2)                  263,246       167,395       167,117
hold delay cells (um2)                  71,899        69,622        72,959
all standard cells (um2)                2,155,626     2,063,371     1,984,251
cells and SRAMs, share of the core      58.69%        57.11%        55.76%
======================================= ============= ============= =============

The clean-up rounds added 0.28 points to release-1.0 (58.69% at global
routing, 58.97% after four rounds on eco4-1). The stage times were 86 s
(placement), 268 s (clock tree), 173 s (hold stages) and 1,022 s (global
routing) on four threads.

Global routing puts an antenna diode beside every SRAM input, tied pins
included, so 214 of route-17's shared tie nets reached 13 to 16 pins, over
the fanout of 8 (the counts of loads per tie net at global routing: 839 with
8, 3 with 13, 211 with 16). The stage now counts an SRAM pin twice (commit
cfe9311); on release-1.0's global placement it then makes 2,652
``sg13g2_tiehi`` and 56 ``sg13g2_tielo``, no tie net has more than 8 pins,
and the placed design reads 50.96%. Route-17 itself keeps the first version's
214 nets.

Detailed routing
----------------

Detailed routing took 5,864 s on four threads (release-1.0: 2,950 s on
twelve) and ended with 0 violations, no open net and 33 antenna nets, which
the clean-up stage's diode rounds take. On the flow's extraction of the
routed database (``reports/8_droute_*.tsv``, worst slack, TNS, endpoints):

========================= ======================== ======================== ========================
routed database           release-1.0              route-16                 route-17
========================= ======================== ======================== ========================
setup, func slow          -1.946, -78.98, 117      -1.678, -41.87, 70       -0.679, -10.93, 43
hold, func slow           -0.220, -7.16, 50        -0.360, -29.47, 227      -0.233, -3.50, 49
hold, func typical        -0.240, -7.87, 70        -0.210, -16.27, 211      -0.142, -2.05, 46
hold, func fast           -0.240, -10.66, 151      -0.146, -9.68, 225       -0.114, -2.35, 66
hold, shift fast          -0.240, -10.91, 163      -0.146, -9.69, 228       -0.114, -2.51, 72
cells and SRAMs, share    58.23%                   56.66%                   55.76%
of the core
========================= ======================== ======================== ========================

The worst setup endpoints are gate lane 1's feature registers
(``u_lane.fb[13]_reg/D`` -0.679 ns, ``fb``, ``fa`` and ``q_b`` bits), all
of the 43 in the one lane. Route-17 is better than release-1.0 on every line
at the routed database. Route-16's hold misses (227 endpoints at slow) are
not seen here (49). The two runs differ only in the tie cells, which freed
rows and so changed every later stage's placement; which of those changes
took the hold misses away was not read.

Clean-up rounds
---------------

The rounds ran with the make rules' commands on four threads. Each round's
guard table on its own extraction (worst slack, ns):

====================== ============ ============ ============ ============ ============
after                  setup slow   hold slow    hold typical hold fast    cells added
====================== ============ ============ ============ ============ ============
routed database        -0.679       -0.233       -0.142       -0.114
first round (5,709 s)  -0.232       -0.027       -0.056       -0.069       276
second round (4,644 s)  -0.145       +0.022       +0.024       +0.018       93
third round (4,163 s,  -0.442       +0.032       +0.024       +0.015       57
rejected)
release-1.0, first     -1.316       +0.034       -0.078       -0.154       727
release-1.0, second    -0.099       +0.009       +0.062       +0.022       71
(eco2-1)
====================== ============ ============ ============ ============ ============

The first round's legalization moved 1,350 cells (the furthest 35.8 um) and
routed 2,650 nets again, with 0 violations and no antenna net.

The third round put driver buffers on the 11 nets over a limit on the second
round's extraction, added 57 cells, moved 137 (the furthest 29.5 um) and
routed 232 nets again, with 0 violations and no antenna net. Its checks ran
with the new slew and capacitance counts (commit 3809a9c), and its guard
failed::

    func   slow   setup          -0.145   -0.442      -0.377    -1.314
    func   slow   slew        pins over - -> 1
    eco guard: worse, func slow setup TNS -0.377 -> -1.314
    eco guard: worse, bist slow setup TNS -0.377 -> -1.314
    eco guard: FAIL (2 figures worse, 0 left over)

The new misses are the transform's ``deadline`` registers (``deadline[9]``
-0.442 ns, ``deadline[13]`` -0.339 ns, six more), the endpoint that is also
release-1.1's worst (+0.080 ns there); the one slew pin left is the gate
table's first SRAM's ``A_DIN[59]`` (0.1007 ns over at slow). Which of the
round's buffers or moves lengthened the ``deadline`` paths was not read. The
run stopped there, so it has no fourth round, final database or sign-off.
The trial shows the utilization fix holding through three rounds (55.76% at
routing, 55.87% on the third round's database, which is within 56 +/- 1;
the three rounds added 426 cells) and the later rounds' timing as
fragile as on release-1.0's path.
