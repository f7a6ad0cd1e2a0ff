Eco2-1 to eco4-1: later clean-up rounds on release-1.0's result, to SIGNOFF PASS with the release bars; route-16: a lighter clock tree
======================================================================================================================================

Session of 2026-12-23. Four runs, all on this machine:

* ``eco2-1``: a second round of the clean-up stage on release-1.0's clean-up
  result (``8_eco.odb``) and its extraction, then the final database, GDS,
  sign-off with the release bars and the own checks.
* ``eco3-1``: a third round on eco2-1's result (see below for its two
  failed starts).
* ``eco4-1``: a fourth round on eco3-1's result, whose final database
  reads SIGNOFF PASS with the release bars.
* ``route-16``: the flow from the clock tree stage on, with a clock tree on
  smaller buffers and a margin repair at global routing, on release-1.0's
  placement; stopped at the start of its clean-up stage.

Why: what the release-1.0 clean-up stage did to its own nets
----------------------------------------------------------------

Read on release-1.0's databases (``8_droute.odb`` and its extraction,
``final.odb`` and the extraction after the clean-up stage, which equals
sign-off's to the figure: -1.316 ns against -1.3155 ns):

* The clean-up stage freed every cell within 15 um of a new or resized cell
  (48,339 cells), legalization moved 7,062 of them, and 10,188 nets were
  routed again. Of the nets whose pins stayed the same (114,897 found in
  both extractions), 110 grew by more than 50 fF and 292 shrank by more than
  20 fF. The worst setup path's net ``_000128_`` (an ``o21ai_1`` into the
  register file's ``gate_data_hi[13]``) went from 188 fF to 362 fF
  (extraction before wire scaling) after its driver moved by 2.4 um and
  3.8 um; ``_000037_`` (a ``mux2_1`` upsized to ``mux2_2`` by the stage)
  went from 196 fF to 631 fF, from 1.0 mm of wire to 4.1 mm. Of the 86
  grown nets read by name, 82 had a cell that legalization had moved or the
  repairs had resized.
* A guess that the Metal4/Metal5 closure round the SRAMs (commit 5e731e6)
  forced the detours was tested and does not hold: 12 of those 86 grown
  nets, and 5 of the 40 most shrunk, had Metal4 or Metal5 wire in the
  closed routing cells before the stage.
* At global routing the same ``o21ai_1`` drove 155 fF at a 1.55 ns slew,
  inside the 2.507 ns limit, so no repair touched it; routed it drove
  213 fF at 2.15 ns, and after the clean-up 408 fF at 6.05 ns.
* Fast hold (-0.154 ns): the capture register ``data[42]`` of the BIST
  checker hangs on ``clock_eco_0``, a ``buf_16`` that the clean-up stage put
  on a clock sink for clock slew; routed, its input wire gave it 0.49 ns of
  delay at the fast corner, more than the stage's estimate, and the scan
  path into it has no delay cell.

Eco2-1: the second round
------------------------

``flow/eco.tcl`` of commit 7db49b1, run by hand with the commands of the
``8_eco2`` make rule (``/var/cache/funchal/eco2.sh``) in a folder holding
links to release-1.0's ``8_eco.odb``, its extraction and its check reports,
twelve threads, started 02:40:35 UTC beside the route-16 run and probes; the
round frees only cells within 4 um of a repair. The stage's lines::

    before: setup wns slow -1.316 tns -20.604, ... electrical misses 133
    RSZ-0034 Found 158 slew violations / RSZ-0036 Found 12 capacitance violations
    clean-up: 3 of 3 hold delay cells on failing setup paths taken out; setup wns slow -1.069 tns -2.923
    setup round 1: wns slow -0.376 tns -1.480 with the extraction on the unchanged nets
    setup round 2: wns slow -0.284 tns -0.391 with the extraction on the unchanged nets
    setup round 3: wns slow -0.116 tns -0.116 with the extraction on the unchanged nets
    useful skew: 4 buffers on the clocks of 2 registers
    RSZ-0046 Found 22 endpoints with hold violations / RSZ-0032 Inserted 19 hold buffers
    clean-up: 3191 unchanged cells near new or resized ones free to move, 117934 locked
    clean-up: legalization moved 599 cells, the furthest 54.96 um
    clean-up: 71 cells added, 1223 nets to route again, 1152 of them had wires
    drc 0 / antenna rounds 2 / antenna nets 0 / open nets 0
    eco guard: PASS

The round took 2,733 s, its extraction and checks 157 s, the final database
and GDS 92 s. The flow's checks on its extraction, before and after:

=============================== ======================= ========================
item (every mode where it says)  release-1.0 final       eco2-1 final
=============================== ======================= ========================
setup, slow                      -1.316 ns, TNS -20.6     -0.099 ns, TNS -0.187
                                                          (3 endpoints, gate lane
                                                          ``fb`` registers)
hold, slow / typical / fast      +0.034 / -0.078 /        +0.009 / +0.062 / +0.022
                                 -0.154 ns
shift recovery, slow             0.418 ns                 0.762 ns
=============================== ======================= ========================

Sign-off with the release bars on eco2-1's final database
(``scripts/full_signoff.sh`` with ``SIGNOFF_RELEASE=1``, ``SIGNOFF_JOBS=3``,
``FLOW_DIR`` at the trial folder; 5,124 s on three jobs beside other runs;
excerpt in `eco2-1-signoff.txt <eco2-1-signoff.txt>`_)::

    SIGNOFF FAIL funchal (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

* slack: setup -0.0989 ns at slow in func and bist (3 of 34,286 endpoints,
  TNS -0.187; ``flight_gate[2][2]`` into gate lane 0's ``fb[4]``), the same
  figure as the flow's check; hold passes at every corner (+0.009 ns slow).
* electrical: 54 slew and 7 capacitance pins over at slow (release-1.0: 64
  and 19), 11 and 5 at typical, 7 and 2 at fast. The worst are the same
  kind of net, now left by the resizer: the ``o21ai_1`` into
  ``gate_data_hi[13]`` at 373 fF and 5.56 ns, the background SRAM's
  ``A_DOUT[14]`` at 153 fF (limit 64), the gate table's ``A_DIN[53]`` at
  1.86 ns (limit 0.595).
* record: only the setup figure, recorded from release-1.0.
* antenna, drc (the kit's main decks; its extra decks are not run with the
  release bars at this size), LVS (26 of 26), routing, clocks, rtl, equiv,
  gatesim, bench, coverage, mutants, goals, ir and power pass.

Own checks on the same database: scan shift, reset, gate-level BIST
(``bist_done`` 5,386 cycles after ``bist_en``), drop (VDD 4.83, VSS 4.70 mV
at 1.25 times the workload's power) and current density (1,558,056 items,
none over 70% of the DC limit) pass; the floorplan script fails on
utilization, 58.95%.

Why the resizer left those nets: ``repair_design`` counts the violations on
the extracted wires (158 slew found) but plans each repair on the net's
straight placement estimate, and then reads the net as mended ("Remaining
0"), so a net whose wire goes round an SRAM keeps its weak driver. The stage
now gives each net still over a limit on its extraction a buffer at its
driver (commit 7c5451d, with the lookup fixed in 69b4c60, below).

Eco3-1: the third round
-----------------------

Three starts, on eco2-1's result, each with ``flow/eco.tcl`` as committed at
its start:

1. 03:31, commit 5ee4376. Stopped by hand at 04:49: ``flow/eco.tcl`` was
   edited (the driver buffers) while the session ran, and OpenROAD reads its
   script as it goes, so the session ran a part of the new file a second
   time (a second "cells added" line, a second full route). Its log is kept
   outside the repository; its result was not used. Flow scripts are not to
   be edited while a stage that reads them runs.
2. 04:52, commit 7c5451d. The driver buffers went on 34 nets, the worst
   ``_000037_`` at 687 fF; the SRAM output nets were missed, because their
   names carry brackets that the database escapes (the lookup by name found
   nothing). Legalization with the round's 4 um failed: ``DPL-0036``, three
   BIST checker registers (``u_check_gate_table0.data[31:33]``) found no
   site. The session stopped at 05:05.
3. 05:11, commit 69b4c60: nets are found from the timer's own objects, and
   legalization runs again with the first round's 15 um, every cell put back
   first, when the round's own radius fails.

The third start's lines::

    before: setup wns slow -0.099 tns -0.187, ... electrical misses 102
    RSZ-0034 Found 85 slew violations / RSZ-0036 Found 10 capacitance violations
    clean-up: sg13g2_buf_8 on _000128_, driven by _076924_/Y, 373.0 fF extracted
    clean-up: sg13g2_buf_8 on _000037_, driven by _077023_/X, 687.2 fF extracted
    clean-up: sg13g2_buf_8 on u_core.bg_stats_bist_dout\[14\], driven by u_core.u_threshold.u_bg_stats.u_macro/A_DOUT[14], 153.4 fF extracted
    clean-up: 38 nets over a slew or capacitance limit on their extraction given a buffer at the driver
    setup round 1: wns slow 0.096 tns 0.000 with the extraction on the unchanged nets   (rounds 2 and 3 alike)
    useful skew: 0 buffers on the clocks of 0 registers
    RSZ-0046 Found 4 endpoints with hold violations / RSZ-0032 Inserted 4 hold buffers
    clean-up: 1391 unchanged cells within 4 um of new or resized ones free to move, 119932 locked
    clean-up: legalization with 4 um failed (DPL-0036); every cell back to its place
    clean-up: 7218 unchanged cells within 15 um of new or resized ones free to move, 113952 locked
    clean-up: legalization moved 769 cells, the furthest 43.56 um
    clean-up: 55 cells added, 1053 nets to route again, 998 of them had wires
    drc 0 / antenna rounds 2 (16, then 2, then 0 antenna nets) / antenna nets 0 / open nets 0
    eco guard: PASS

The round took 3,065 s alone on the machine but for a sign-off on three
jobs, its extraction and checks 184 s. Its 38 driver buffers (31
``sg13g2_buf_8``, 7 ``sg13g2_buf_4``) came out named ``8_eco3_drive_*``, and
the final netlist that ``flow/final.tcl`` wrote from that database did not
compile in the scan shift simulation (``wire 8_eco3_drive_net_060304``: a
name may not start with a digit). The stage now names them ``drive_ROUND_*``
(commit 740ed41); eco3-1's database was repaired by hand in the same way
(a Tcl session that renamed the 38 cells and 38 nets from
``8_eco3_drive_`` to ``drive_8_eco3_`` and from ``8_eco3_drive_net_`` to
``drive_net_8_eco3_``, checked that no name starting with a digit is left,
and wrote ``8_eco3.odb`` again), and the final database and GDS were written
again from it. Nothing but those names changed.

The flow's checks on its extraction, before and after:

=============================== ======================= ========================
item (every mode where it says)  eco2-1 final            eco3-1 final
=============================== ======================= ========================
setup, slow                      -0.099 ns, TNS -0.187    +0.099 ns, no endpoint
                                                          failing
hold, slow / typical / fast      +0.009 / +0.062 /        +0.035 / +0.061 / +0.029
                                 +0.022 ns
shift hold, slow                 +0.009 ns                +0.035 ns
shift recovery, slow             0.762 ns                 0.742 ns
=============================== ======================= ========================

Sign-off with the release bars on eco3-1's final database
(``scripts/full_signoff.sh`` with ``SIGNOFF_RELEASE=1``, ``SIGNOFF_JOBS=8``;
3,253 s, LVS the longest, beside a record run and the hand-off views;
excerpt in `eco3-1-signoff.txt <eco3-1-signoff.txt>`_)::

    SIGNOFF FAIL funchal (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults

* slack: every timing item passes, 60 of 61: setup +0.0986 ns (func and
  bist, slow; shift +0.742 ns), hold +0.0346 ns slow, +0.0615 ns typical,
  +0.0291 ns fast, recovery and removal pass. The one failed item is the
  pending row ``funchal:slack`` ("nothing fails under the pending row"),
  which the run read at its start; the row is now removed.
* electrical: at slow, one slew pin (the gate table's first SRAM
  ``A_DIN[59]``, 0.6162 ns against 0.5952) and three capacitance pins
  (``fanout60303/X``, a fanout buffer that the third round's repair added,
  317.2 fF against 300; that SRAM's ``A_DOUT[13]`` and ``A_DOUT[28]``, 70.38
  and 68.78 fF against 64); typical and fast pass.
* record: passes, 18 of 18; a run of its own (``--only
  size,placement,exceptions,slack,power --record --out
  build/signoff-record``) had written eco3-1's figures to
  ``runs/signoff.csv`` first.
* LVS 26 of 26, the kit's main DRC decks (its extra decks not run, as
  above), antenna, routing, clocks (clock slew 141 ps at typical), rtl,
  equiv, gatesim, bench, coverage, mutants, goals, ir (0.322% VDD, 0.314%
  VSS) and power (108.14 mW) pass.

Own checks on eco3-1's final database (``scripts/full_signoff.sh``, beside
the fourth round): scan shift (800 bits compared), reset (no unknown control
output) and the gate-level BIST run (``bist_done`` 5,386 core cycles after
``bist_en``, 980 s) pass; drop passes (VDD 4.826 mV, VSS 4.702 mV at 1.25
times the workload's power, against 24 mV) and current density passes
(1,559,018 items, the worst 67.2% of the bar, the VSS Metal1 rail at the west
VSS pad); the floorplan script fails on utilization, 58.97% of the frozen
core against 56 +/- 1, and passes every other item. ``make views RUN=eco3-1
FLOW_DIR=/var/cache/funchal/build/eco3`` wrote and checked the hand-off views
(``check_views: PASS (13 views)``, ``check_pinout: PASS (80 pads, 64 ports,
5 VDD 5 VSS 3 IOVDD 3 IOVSS)``); ``make ir-drop current-density handoff-bist``
with ``IR_DIR=build/signoff-release/ir`` followed.

Eco4-1: the fourth round
------------------------

On eco3-1's result, with ``flow/eco.tcl`` of commit 740ed41 and, through
``FLOW_SETTINGS_TRIAL``, the settings that ``flow/settings.tcl`` now holds (4 um for ``8_eco4``, driver buffers in rounds 3
and 4); the renamed ``8_eco3.odb`` was extracted again first, so that the
extraction's names match it (48 s). Run by hand with the rule's commands
(``/var/cache/funchal/eco4.sh``), twelve threads, beside eco3-1's own checks
and hand-off. Its lines::

    before: setup wns slow 0.098 tns 0.000, ... electrical misses 41
    RSZ-0034 Found 50 slew violations / RSZ-0036 Found 1 capacitance violations   (with the margins)
    RSZ-0034 Found 2 slew violations / RSZ-0036 Found 4 capacitance violations / RSZ-0038 Inserted 4 buffers in 6 nets   (at the limits)
    clean-up: sg13g2_buf_4 on net34576, driven by place34576/X, 140.7 fF extracted
    clean-up: 1 nets over a slew or capacitance limit on their extraction given a buffer at the driver
    setup round 1: wns slow 0.098 tns 0.000 with the extraction on the unchanged nets   (rounds 2 and 3 alike)
    clean-up: legalization with 4 um failed (DPL-0036); every cell back to its place
    clean-up: 2690 unchanged cells within 15 um of new or resized ones free to move, 118711 locked
    clean-up: legalization moved 141 cells, the furthest 64.44 um
    clean-up: 9 cells added, 227 nets to route again, 218 of them had wires
    drc 0 / antenna rounds 2 / antenna nets 0 / open nets 0
    eco guard: PASS

The flow's checks on its extraction: setup +0.099 ns, hold +0.035 ns slow,
+0.061 ns typical, +0.031 ns fast (func and bist), shift hold +0.025 ns fast.

Sign-off with the release bars on eco4-1's final database (``signoff run
signoff/funchal.toml -D flow=/var/cache/funchal/build/eco4 -j 8 --release
--out build/signoff-eco4``), first start at 07:39: slack passed, 60 of 60;
electrical passed every item but one, 28 of 29, and that one was
``pending/*: nothing fails under the pending row funchal:electrical: remove
the row``. The run was stopped at 07:46 after those two checks, the row was
removed, and the sign-off was started again on the same database.

The second start (07:46 to 08:32, ``-j 10``; excerpt in
`eco4-1-signoff.txt <eco4-1-signoff.txt>`_)::

    SIGNOFF PASS funchal: 30 passed; not applicable: frozen, rebuilt, levels, faults

* slack 60 of 60: setup +0.0989 ns (func and bist, slow; shift +0.742 ns),
  hold +0.0250 ns (shift, fast; func +0.0346 ns slow, +0.0615 ns typical,
  +0.0313 ns fast);
* electrical 28 of 28: no slew, capacitance or fanout pin over at any
  corner (the 18 listed pad pins held to their tables' range);
* LVS 26 of 26, DRC 3 of 3 (the kit's main decks, 1,610 s; its extra decks
  not run, as the release bars skip them above 10,000 cells), antenna,
  routing, clocks (141 ps at typical), rtl, equiv, gatesim, bench,
  coverage, mutants, goals, ir (0.322% VDD, 0.314% VSS), power
  (108.14 mW) and record (18 of 18, against eco3-1's recorded figures)
  pass.

The plain sign-off run (no release bars, so the kit's extra DRC decks run;
``-j 12 --out build/signoff-plain``, started 08:33 beside CI) also reads
``SIGNOFF PASS funchal: 30 passed``: DRC ran 863 KLayout rules in 7,175 s
with no marker outside the black boxes; excerpt in
`eco4-1-signoff-plain.txt <eco4-1-signoff-plain.txt>`_.

A run of its own then wrote eco4-1's figures to ``runs/signoff.csv``
(``--only size,placement,exceptions,slack,power --record --out
build/signoff-record``).

Own checks on eco4-1's final database, run by hand with
``scripts/full_signoff.sh``'s commands beside that sign-off: scan shift (800
bits compared), reset and the gate-level BIST run (``bist_done`` 5,386 core
cycles after ``bist_en``, 331 s) pass; the floorplan script fails on
utilization, 58.97%, and passes every other item; on the sign-off's drop
folder (``build/signoff-eco4/ir``, ``make ir-drop current-density
handoff-bist RUN=eco4-1``) drop passes (VDD 4.826 mV, VSS 4.702 mV at 1.25
times the workload's power) and current density passes (the worst item
67.2% of the bar). ``make views RUN=eco4-1`` wrote and checked 13 views,
``make pinout-table RUN=eco4-1`` the pinout (80 pads, the same ring as
release-1.0's), and the drop map is
`eco4-1-ir-map.png <eco4-1-ir-map.png>`_.

Route-16: the clock tree on smaller buffers and a margin repair at global routing
--------------------------------------------------------------------------------

The tree builder, left to itself, took ``sg13g2_buf_16`` for every buffer:
on release-1.0 the tree's cells (``clkbuf*``, ``clkload*``, ``clock_*``)
held 263,246 um2 after the clock tree stage, an eighth of the standard cell
area. Three trials of the stage on release-1.0's ``5_resize.odb``
(``FLOW_SETTINGS_TRIAL``, one or two threads), read at the stage's end:

============ ================================================ ========= ============ =========== =============
trial        tree builder options                             clk skew  setup slow   hold clk    tree cells,
                                                              slow (ns) (ns, TNS)    fast (ns)   all cells
                                                                                                 (um2)
============ ================================================ ========= ============ =========== =============
release-1.0  its own choice (buf_16 everywhere)               1.738     -0.065,      -0.660      263,246;
                                                                        -0.074                   2,096,370
a            buf_4/8/16 list, root buf_16, leaves buf_4       1.858     -0.147,      -0.644      218,187;
                                                                        -0.227                   2,057,648
b            as a, no dummy loads                             1.861     -0.057,      -0.636      202,402;
                                                                        -0.168                   2,041,877
c            as b, buf_8 inside the tree                      1.992     -0.201,      -0.642      167,395;
                                                                        -0.524                   2,007,655
============ ================================================ ========= ============ =========== =============

On trial c's and release-1.0's tree no clock pin was over 150 ps at the
typical corner on placement estimates (a session with
``set_max_transition 0.150 -clock_path``; only the 17 pad pins that are over
in both). Trial c went into commit 7db49b1 (``cts_buffer_options``), with
the margin repair at global routing (slew 50%, capacitance 20%, nets on
SRAM pins at the limits only), whose reason is the ``o21ai_1`` above.

Route-16 ran ``make FLOW_DIR=/var/cache/funchal/build/route16
.../final.gds`` on twelve threads in a folder whose stages up to
``5_resize`` are release-1.0's (their databases linked and their stamps made
for the current inputs, which differ from release-1.0's only in settings
that later stages read). It ran beside eco2-1, eco3-1 and a sign-off.

========================= ============================ ============================
stage                     release-1.0                  route-16
========================= ============================ ============================
clock tree (s)            295                          349
global routing (s)        1,786                        2,352
detailed routing (s)      2,950                        3,759 (beside other runs)
global routing repairs    111 slew, 31 cap found;      436 slew, 14 cap found with
                          135 buffers                  the margins; 319 buffers and
                                                       257 resized, then 97 buffers
setup at global routing   -0.994 ns, TNS -73.2         -0.983 ns, TNS -45.5
hold repair there         1,548 endpoints found, 5     964 endpoints found, 8 hold
                          hold buffers, RSZ-0064       buffers, RSZ-0064 (unable to
                                                       repair within margin)
routed setup, slow        -1.946 ns, TNS -79.0, 117    -1.678 ns, TNS -41.9, 70
routed hold slow / typ /  -0.220 (50) / -0.240 (70) /  -0.360 (227) / -0.210 (211) /
fast (ns, endpoints)      -0.240 (151)                 -0.146 (225)
routed violations,        0, 33 antenna nets           0, 33 antenna nets
antenna nets
cell area, routed (um2)   2,129,075                    2,037,226 (-91,849: 1.57
                                                       points of the core)
========================= ============================ ============================

Route-16 was stopped at 05:06, one minute into its first clean-up round, to
give the cores to eco3-1 and so that ``flow/eco.tcl`` could be changed
without touching a running session. Judged at the routed database: the
lighter tree takes 1.57 points off the core's utilization and setup is
better; routed hold is worse at the slow corner (-0.360 against -0.220 ns,
227 endpoints against 50) and better at the fast one (-0.146 against
-0.240 ns). The hold repair at global routing stops on its margin in both
runs (RSZ-0064), so the clean-up rounds repair hold, and on route-16 they
would add hold delay cells back. Whether the clean-up rounds
bring it to sign-off, and at what utilization, is not known.

Not done
--------

* A ``make release`` of the committed flow from an empty folder: eco4-1's
  SIGNOFF PASS is on a database made by hand from release-1.0's, as above.
* The floorplan script's utilization item, which fails on every database
  of this record (58.95 to 58.97%).

* The kit's extra DRC decks on eco2-1's GDS (the release bars skip them at
  this size).
* Route-16 past its detailed routing.
* A ``make`` run of the committed flow from an empty folder with the three
  clean-up rounds (the eco runs were run by hand with the rules' commands on
  release-1.0's databases).
