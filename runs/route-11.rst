Route-11: the whole flow again on twelve threads
=================================================

``make FLOW_DIR=build/route11 FLOW_THREADS=12 FLOW_ROUTE_THREADS=12
build/route11/final.gds``, from synthesis on an empty build folder, with the
scripts of commit 9f1418e and the global routing stage of commit ae56a3e,
which landed before that stage started. The RTL is route-9's and route-10's
(commit 7f6dd01). Route-10's databases were lost with the machine at the end
of the last session, during its clean-up stage. What changed since route-10:

- the tree stage splits a leaf net whose registers lie on both sides of an
  SRAM by those sides before it splits by span (commit 68e6151; route-10's
  worst clock pin, 1,160 ps, was such a net);
- the clean-up stage gives every clock sink still over 150 ps at typical a
  buffer of its own, and repairs setup in three rounds with the extraction
  laid back over the unchanged nets after each (commits 68e6151, 7e2bc27);
- the global routing stage notes setup and its worst endpoints after each
  of its repair steps (commit ae56a3e);
- placement and routing run on twelve threads, pinned in the Makefile, with
  nothing else on the machine but CI's run during placement.

Stages
------

============================================= ============================= =============================
Figure                                        route-11                      route-10
============================================= ============================= =============================
synthesis, floorplan, scan, grid (s)          58, 7, 2, 31                  139, 17, 4, 53
global placement (s)                          476                           1,014
detailed placement, repair (s)                114, 98                       186, 179
tree stage                                    263 s; 450 wide leaf nets     596 s, 364 leaf buffers moved
                                              split (982 buffers, SRAM
                                              sides first), 338 leaf
                                              buffers moved
setup after the tree, slow (ns)               -0.065                        -0.065
hold on clk after the tree, fast (ns)         -0.660                        -0.660
hold stages (s)                               32, 81, 53, 25                in its record
global routing stage (s)                      1,408                         3,028
setup after its setup repair (ns)             -0.954 (TNS -57.4)            -0.864
after its hold repair (5 buffers)             -0.954 (TNS -72.3)            not noted
after its second slew and capacitance repair  -0.994 (TNS -75.0)            not noted
and legalization (moves up to 88.5 um)
setup at the end of the stage (ns)            -0.994 (TNS -73.2)            -1.591 (TNS -94.9)
overflow                                      0                             0
antenna nets after its repair                 0                             0
============================================= ============================= =============================

Up to the tree stage the figures repeat route-10's; the tree differs in its
split of leaf nets at the SRAMs' sides. In the global routing stage the steps
after the setup repair lost 0.04 ns of worst slack and 15.8 ns of TNS, most
of the TNS in the hold repair step (its fresh estimate), where route-10 lost
0.73 ns; route-10's steps were not noted one by one, so where its loss arose
stays unknown. The worst endpoints at the stage's end are the record merges'
sum and write data registers (-0.99 ns at record merge 2's
``held_sum[31]``), the transform's deadline and a register file read data
register.

Detailed routing took 2,606 s on twelve threads with the machine otherwise
idle (route-10: 10,927 s on eight, beside other runs). Violations after each
iteration (route-10's in brackets)::

    55636 (55981)  15968 (16424)  15005 (14703)  711 (654)  75 (111)
    18 (34)  14 (16)  14 (16)  0

Its report reads ``drc 0``, ``antenna nets 42``, ``open nets 0``. The clean-up
stage's extraction and timing of the routed database:

======== ============================ ====================== ==============
corner   setup (ns, TNS, endpoints)   hold (ns, TNS, ends)   recovery (ns)
======== ============================ ====================== ==============
slow     -1.946, -78.98, 117          -0.220, -7.16, 50      +1.963 (shift +0.485)
typical  +2.365                       -0.240, -7.87, 70      +4.471
fast     +4.129                       -0.240, -10.66, 151    +5.899
======== ============================ ====================== ==============

The worst setup endpoint is the register file's ``read_data[6]`` (-1.946 ns),
then gate lanes 0 and 1's ``fa`` and ``fb`` registers (-1.40 to -1.70 ns),
which were not among the twenty worst on global-routing estimates at the end
of the previous stage (worst -0.99 ns there): as on routes 9 and 10, the
routed wires of the gate lanes' product nets are far longer than their
estimates. The worst hold endpoints are the transform's ``last_y`` registers
(-0.240 ns at ``last_y[0]``).

``report_checks`` on the routed database with its slow extraction (func
mode) shows the same cause on both worst paths: a one-input load driven by
a weak cell over a long routed wire. To ``read_data[6]``, ``_076320_``
(``a21oi_1``) drives 0.265 pF with a 3.39 ns slew (2.73 ns of delay) into a
single ``nand2b_1``; to gate lane 1's ``fb[14]``, ``_085823_`` (``nand3_1``)
drives 0.265 pF with a 3.57 ns slew (2.80 ns) into a single ``nand3_1``::

     1    0.265    3.389    2.731   10.123 ^ _076320_/Y (sg13g2_a21oi_1)
     1    0.265    3.570    2.797    7.930 v _085823_/Y (sg13g2_nand3_1)

Route-9's record found the same on its worst path, a net whose ends lie on
either side of an SRAM and whose wire runs round the SRAM's end. The
clean-up stage's rounds see these nets on their extraction.

The clean-up stage
------------------

The stage took 3,302 s (route-10's was cut after more than three hours):

============================================== =========================================
step                                           figure (slow corner, flow's timing)
============================================== =========================================
before the stage (extraction)                  setup -1.946 ns, TNS -78.99; 139
                                               electrical misses
clock step                                     2 pins over 150 ps at typical on 2 nets
                                               (route-10: 12 on 9), 2 buffers
setup round 1                                  -0.216 on estimates
setup rounds 2, 3                              +0.004 on estimates and with the
                                               extraction laid back
legalization                                   35 cells off SRAM halos first; 4,533
                                               moved, at most 56.28 um; 426 cells
                                               added, 7,035 nets taken up
first detailed route                           0 violations
antenna rounds                                 two (111 pins, then 6 and 9 diodes);
                                               each reroute ended with 0 violations
result                                         0 violations, 1 antenna net, 0 open nets
============================================== =========================================

The stage's own extraction and timing of its result, against the routed
database (``8_eco_guard``: PASS, no mode's setup TNS or recovery worse):

======== ============================== ======================
corner   setup (ns, TNS, endpoints)     hold (ns, TNS, ends)
======== ============================== ======================
slow     -1.696, -38.51, 55             +0.036
typical  +2.489                         +0.051
fast     +4.129                         -0.062, -0.093, 4
======== ============================== ======================

Setup read +0.004 ns before routing and -1.696 ns routed. The worst path is
again a weak driver on a net across an SRAM: ``_086213_`` (``nand3_1``) at
(2,046.7, 1,814.4) um drives one load, ``_086214_`` at (2,086.1, 1,617.8)
um, with the gate table's first SRAM (y 1,682 to 1,746 um) between them;
its routed wire has 0.261 pF and 1,650 ohm, about 1.1 mm, and its slew is
3.58 ns. That net was among the 213 whose pins the stage had changed, so
the repairs read it on its placement estimate, a straight wire over the
SRAM. A hold delay cell in front of the capture register adds 1.04 ns to
the same path.

Sign-off of the final database
------------------------------

``signoff run signoff/funchal.toml -D flow=build/route11 -j 8 --only`` every
check but ``drc`` and ``lvs``, ``--record`` (figures into
``runs/signoff.csv``); LVS ran beside it in an ``--out`` of its own. The
status lines and each open check's first lines are in
``runs/route-11-signoff.txt``::

    SIGNOFF FAIL funchal (not signed off): 22 passed; failed: routing, clocks,
      record; open: antenna, slack, electrical; not applicable: frozen,
      rebuilt, levels, faults; not run: drc, lvs

The three failed checks failed only on their pending rows, which sign-off
asks to remove since nothing fails under them: routing (0 violations, no
open net), clocks (the clock slew at typical now passes: the split of leaf
nets at the SRAMs' sides and the clean-up stage's two clock buffers) and
record (the first row of ``runs/signoff.csv``). The rows are gone. What
stays open:

=========== ==================================================================
check       figure
=========== ==================================================================
slack       setup -1.6963 ns func/bist slow (55 endpoints, TNS -38.51), hold
            -0.0623 ns fast in every mode (4 endpoints, TNS -0.093); the flow's
            checks read the same to the picosecond
electrical  slow: 52 slew pins (worst 3.817 ns at the register file's
            ``gate_data_hi[4]_reg/D``, limit 2.507) and 7 capacitance pins
            (``u_bg_stats`` ``A_DOUT[14]`` 146.3 fF, limit 64); typical 4 and 3;
            fast 3 and 2
antenna     1 net, ``_022583_`` on Metal3 at ``_076892_/A1``, ratio 242.58
=========== ==================================================================

The other checks pass: rtl (7 of 7, 570 s), equiv, gatesim (24 of 24),
crossings, structure, placement, macros, grid, power (108.08 mW), ir,
parasitics, corners, sdc, constrained, exceptions, goals, and the function
checks.

Own checks on the final netlist and database
--------------------------------------------

=============================== ========================================================
script                          result
=============================== ========================================================
``scripts/scan_shift_sim.sh``   PASS, four chains of 4,049 (one of 4,050), 4,000 cycles
                                shifted, 800 bits compared
``scripts/reset_x_sim.sh``      PASS, no unknown control output after reset
``scripts/bist_gate_sim.sh``    PASS, ``bist_done`` 5,386 core cycles after ``bist_en``,
                                ``bist_fail`` clear, 29 decisions and 9 registers
                                checked (364 s); the first pass on a final netlist of
                                the current RTL
``make bist-sim-bad``           fails as it must: ``bist_fail is set after the BIST``
                                at core cycle 32,707
``scripts/check_floorplan.py``  FAIL on utilization: 58.84% of the core in the finished
                                layout, against 56 +/- 1; every other item passes
=============================== ========================================================

By cell class the finished layout holds the SRAMs (21.85% of the core),
flops (17.58%), logic (10.45%), 27,415 buffers and inverters (7.16%), 4,719
hold delay cells (1.32%) and 5,093 diodes (0.47%). Route-7, on the RTL of
the freeze, had 56.16%; since then the RTL has grown (77,153 cells after
synthesis against 74,586) and the repairs and diodes have been added.

Decks
-----

LVS on the final GDS (``--only lvs``, one job, an ``--out`` of its own):
``PASS lvs 26 of 26 items passed, 2529 s``. The SRAMs, pads, corner,
fillers and bond pads are the kit's black boxes, as sign-off notes.

DRC ran on the GDS of the routed database before the clean-up stage
(``build/r11pre``: ``flow/final.tcl`` and ``flow/gds.py`` on
``8_droute.odb``, fill in 192 s), on three jobs from the end of detailed
routing: every deck passes in 6,992 s, and the check failed only on its
pending row, since nothing fails under it. So the supply pad vias
(``Pad.kR``, ``Pad.gR``), the TopMetal2 notch (``TM2.b``) and the Metal2
density window found on route-8's GDS are gone. Sign-off notes 891 markers
inside black boxes, where a bond pad meets its I/O cell, which it does not
count. The decks on the final GDS were stopped with the session that
started them.

In the next session the decks ran again on route-11's final GDS
(``signoff run signoff/funchal.toml -D flow=build/route11 --only drc --out
build/so-r11final-drc -j 3``, beside the release run)::

    FAIL  drc          3 of 4 items passed, 7202 s
            fail pending/*: nothing fails under the pending row funchal:drc: remove the row
            note: not counted: 891 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

Every deck passes on the final GDS too; the check fails only on its
pending row. The longest deck took 1 h 48 min of the 2 h (``extra0``, as on
the routed database's GDS).

Static drop and current density
-------------------------------

From sign-off's ``ir`` folder of the final database, at 1.25 times the
workload's power (108.08 mW on the typical corner; 104.0 mW in the drop
solver's core): ``scripts/ir_drop.py`` VDD 4.83 mV and VSS 4.69 mV against 24
mV (PASS); ``scripts/current_density.py`` PASS, none of 1,554,657 items over
70% of the LEF's DC limit, the worst the VSS Metal1 rail at the west VSS pad
(67.2% of the bar) and the VDD Metal1 rail at the west VDD pad (54.5%); the
five VDD pads carry 16.5 to 27.5 mA and the five VSS pads 12.6 to 31.0 mA.
These rest on the SRAMs' abstracts and typical-corner power, so they are
estimates.

Hand-off
--------

``make -k handoff FLOW_DIR=build/route11 RUN=route-11
IR_DIR=build/so-r11final/ir`` with the scripts of commit 7767ec4 wrote the
views into ``build/route11/views`` (not committed) and passed every step::

    check_views: funchal_slow.lib, 1.08 V 125.0 C, 68 pins, slowest output dec_data[0] 11.471 ns at the largest load
    check_views: funchal_typ.lib, 1.2 V 25.0 C, 68 pins, slowest output dec_data[0] 7.132 ns at the largest load
    check_views: funchal_fast.lib, 1.32 V -40.0 C, 68 pins, slowest output dec_data[1] 4.851 ns at the largest load
    check_pinout: PASS (80 pads, 64 ports, 5 VDD 5 VSS 3 IOVDD 3 IOVSS)
    check_views: PASS (13 views)
    ir drop: PASS (2 rails within 2% at 1.25 times the workload's power)
    current density: PASS (1554657 items, none over 70% of the DC limit)
    bist_gate: PASS, bist_done rose 5386 core cycles after bist_en

``make pinout-table`` then wrote ``doc/pinout.csv``, its page and picture
from route-11's pinout view; the table equals route-7's but for the line
that names the run. The drop map is ``runs/route-11-ir-map.png``. These
views are of a database that sign-off has not passed, so they are not a
release.
