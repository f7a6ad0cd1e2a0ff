route-10: supply pad vias, the pad strap notch and the clock tree's leaf moves
==============================================================================

``make FLOW_DIR=build/route10 FLOW_THREADS=6 FLOW_ROUTE_THREADS=8
build/route10/8_droute.odb``, from synthesis, with the scripts of commit
2348251. The RTL is route-9's (commit 7f6dd01). The stages up to global
placement started before that commit landed, with a settings file that
differed from it only in the clean-up stage's two legalization values, which
those stages do not read. What changed since route-9:

- the power grid stage takes out the TopVia2 arrays that pdngen put under the
  ten core supply pads' bond pads (commit 8bbb8ec; route-8's ``Pad.kR`` and
  ``Pad.gR`` markers), and draws a supply pad strap finger up to a stripe of
  its own net when the two would lie less than 2 um apart (commit a39f845;
  route-8's one ``TM2.b`` marker, a 0.32 um TopMetal2 notch at (332.24,
  1540.66) um between a west VDD pad finger and the VDD mesh stripe);
- the clock tree stage moves each leaf buffer more than 60 um from the centre
  of its registers to that centre (commit 75027aa; route-9's 265 ps clock
  slew);
- the global placement stage joins the supply pins of the buffers that the
  timing-driven mode keeps (commit a6be6eb). The first start of this run
  stopped there: its own check found 25,346 supply pins on no net. Route-9
  placed in one session, which joined them before its check.

The first start also ran synthesis to the power grid on commit a39f845; the
run was started again from synthesis after the fix, since the settings file,
an input of every stage, had changed.

Stages
------

============================================= ============================= =============================
Figure                                        route-10                      route-9
============================================= ============================= =============================
synthesis, floorplan, scan, grid (s)          139, 17, 4, 53                in its record
global placement (s)                          1,014                         in its record
detailed placement, repair (s)                186, 179                      in its record
setup before / after repair at placement (ns) -1.219 / 0.000                -1.219 / 0.000
utilization after repair                      52.36%                        52.36%
tree stage                                    596 s, 364 leaf buffers moved no leaf moves
setup after the tree, slow (ns)               -0.065                        -0.065
hold on clk after the tree, fast (ns)         -0.660                        -0.659
global routing stage (s)                      3,028                         in its record
setup at global routing before repair (ns)    -2.638 (TNS -644, 1,354 ends) -3.707 (TNS -572, 1,243 ends)
setup after its setup repair (ns)             -0.864                        -0.762
setup at the end of the stage (ns)            -1.591 (TNS -94.9)            -0.832 (TNS -43.0)
overflow                                      0                             0
============================================= ============================= =============================

Up to the tree stage the run repeats route-9 to the picosecond. At global
routing the setup repair reached -0.864 ns, and the stage ended at -1.591 ns:
after the hold and electrical repairs, legalization moved cells by up to 79
um (68,376 um in all), and the antenna repair added 170 diodes and 292
jumpers with two more legalizations. Route-9's stage lost 0.07 ns the same
way; this one lost 0.73 ns. Which paths lost it has not been read yet.

Detailed routing started at the end of global routing, on eight threads,
beside the clean-up stage's second run on route-9 (eight threads) and CI.
Violations after each iteration (route-9's in brackets)::

    55981 (53513)  16424 (16515)  14703 (14899)  654 (729)  111 (278)
    34 (135)  16 (39)  16 (27)

The ninth iteration ended with none: detailed routing took 10,927 s, and
its report reads ``drc 0``, ``antenna nets 39``, ``open nets 0`` (route-9:
one Metal1 short and 25 antenna nets).

The clean-up stage's extraction and timing of the routed database (the flow's
checks, which equalled sign-off's to the picosecond on routes 8 and 9):

======== ============================ ====================== ==============
corner   setup (ns, TNS, endpoints)   hold (ns, TNS, ends)   recovery (ns)
======== ============================ ====================== ==============
slow     -1.447, -88.57, 131          -0.167, -0.58, 12      +0.492 (shift +0.126)
typical  +2.597                       -0.092, -0.40, 15      +3.488
fast     +4.133                       -0.078, -1.84, 76      +5.158
======== ============================ ====================== ==============

Route-9's were -1.743 (TNS -91.2), and hold -0.251, -0.161 and -0.111 ns.
The worst setup endpoints are gate lane 1's ``fa`` and ``fb`` registers
(-1.447 ns at ``fa[4]``), the worst hold an SRAM data input again (delay line
2's ``A_DIN[28]``). The clean-up stage started on it at the end of detailed
routing with the scripts of commit f67e5d6 (full global route, the routed
check) and was in its repairs when this was written; a session ends before
such a stage can finish (3.5 hours on route-9).

Sign-off on the routed database, before the clean-up stage
-----------------------------------------------------------

``flow/final.tcl`` wrote a final database and netlist from route-10's
``8_droute.odb`` in a folder of its own (``build/r10pre``, no GDS), and
``signoff run signoff/funchal.toml -D flow=build/r10pre -j 4 --only
clocks,slack,electrical,antenna,routing`` ran there beside the clean-up
stage:

=========== ======= ==================================================================
check       result  figure
=========== ======= ==================================================================
slack       open    setup -1.4472 ns func/bist slow (131 endpoints, TNS -88.57;
                    ``flight_gate[2][2]`` to gate lane 1's ``fa[4]``); hold -0.16731
                    slow (12), -0.09227 typical (15), -0.07793 fast (76); the flow's
                    checks read the same to the picosecond
electrical  open    slow: 64 slew pins over (worst 3.992 ns at
                    ``gate_data_hi[5]_reg/D``), 20 capacitance (worst 540.7 fF at
                    ``place36606/X``; ``u_bg_stats`` ``A_DOUT[14]`` 143.7 fF, limit 64)
clocks      open    24 of 27: clock slew 1,159.9 ps at typical at
                    ``g_header[9].header[4]_reg/CLK``, 11 of 16,197 pins over (route-9:
                    265.3 ps, 64 pins)
antenna     open    39 nets, worst ratio 246.70 on Metal3 at ``_113143_/A1``
routing     fail    6 of 7: every rule item passes; the seventh asks for the pending
                    row of route-9's router short to go
=========== ======= ==================================================================

The leaf buffer moves took the clock pins over the slew limit from 64 to 11,
but the worst grew to 1,159.9 ps at a register file header register. The checks' first lines are in ``runs/route-10-signoff.txt``. The run's figures line::

    figures: wire_length_um=6.826e+06 period_ns=8.51 setup_slack_ns=-1.4472
      hold_slack_ns=-0.16733

The worst clock pin
-------------------

``report_checks -through`` the pin on route-10's routed database with its
typical extraction: the header group's gate ``g_header[9].u_cg_header`` feeds
two tree levels and ``clock_spread_182`` (``buf_16``), whose net
``clock_spread_net_182`` carries three registers, ``header[1]`` and
``header[5]`` at y 1,586 to 1,609 um and ``header[4]`` at y 1,788 um. The gate
table's first SRAM (x 1,868 to 2,652 um, y 1,682 to 1,746 um) lies between
them. The buffer at (2,155, 1,656) drives 0.555 pF with a 42 ps edge, and
``header[4]_reg/CLK`` sees 1,160 ps. The routed wire (the net in the DEF of
the routed database) is 1,491 um long: 874 um of Metal3, 493 of Metal2, 110 of
Metal4 and 14 of Metal5, reaching x 1,275 um, round the west end of the SRAM
row; its extraction has 2,983 ohm and 546 fF. The register stood there at the
tree stage already (``6_cts.odb``: the same place, ``sdfrbpq_1``), so the
placement put one register of the group across the SRAM and the tree's split
by span (300 um, Manhattan) did not see the SRAM. The other 11 pins over 150 ps
(160 to 310 ps) are register file header registers, three gate table read
data registers, an SRAM BIST check register and record merge 3's SRAM clock.

Fixes (commit 68e6151): the tree stage splits a leaf net by the sides of an
SRAM that lies between its registers before splitting by span
(``flow/clock_groups.tcl``; not yet in a routed run), and the clean-up stage
gives every clock sink over 150 ps at typical, on the extraction, a buffer
of its own, grouped the same way. A trial of that step on this routed
database found the 12 pins on 9 nets and made 10 buffers; ``header[4]``'s
edge became 17 ps on placement estimates, and setup went from -1.447 to
-1.567 ns before any repair (the new arrivals).

Repairs on global-routing estimates: trial
------------------------------------------

A trial session on this routed database ran ``global_route`` (it routed no
net: every net has wires) and ``estimate_parasitics -global_routing``, which
took the stored guides (setup -1.592 ns, the global routing stage's end
figure, against -1.447 on the extraction), laid the extraction over it and
ran ``repair_timing -setup`` with three passes. The resizer's incremental
global route warned ``EST-0026 Missing route to pin`` on the nets of each
resized driver and the session crashed (signal 11) at its 30th move. The
clean-up stage therefore stays on placement estimates for the nets it
changes, and repairs setup in three rounds: after each, every net is
estimated again and the extraction is laid over each net whose pins did not
change (``flow/spef_subset.py`` copies the extraction without the changed
nets, 3 s a corner), so a resized driver's net has its routed wire again in
the next round. Nets that the repairs split keep placement estimates; a
detour round an SRAM on such a net is still not seen before it is routed.

The first start of the stage with these fixes stopped at its first repair
with ``EST-0104 inconsistent parasitics state``: the clock buffers were
made through the database, which invalidated their nets' parasitics. The
stage now estimates every net again after them and lays the extraction back.

Decks on the routed database's GDS
----------------------------------

``flow/gds.py`` wrote the GDS of ``build/r10pre`` (the routed database before
the clean-up stage: supply pad vias out, the pad strap finger drawn up to the
stripe; fill in 276 s, 297 MB), and the decks ran on it at the start of the
session, each in an ``--out`` of its own: ``--only lvs`` on one job and
``--only drc`` on three.

LVS: 26 of 27 items pass in 3,850 s; ``top/funchal`` compared 306,585
instances, 115,917 nets and 68 ports with 0 opens and 0 shorts. The one
failing item is the pending row of route-9's router short, which sign-off
asks to remove; the row is gone. The SRAMs, pads, corner, fillers and bond
pads are black boxes (the kit's cells), as sign-off notes.

Own checks on the routed netlist
--------------------------------

On ``build/r10pre/final.v`` (the netlist of the routed database before the
clean-up stage), each in a folder of its own:

- ``scripts/bist_gate_sim.sh``: the bench's BIST run in the four-state
  gate-level simulation passes (``bist_done`` 5,386 core cycles after
  ``bist_en``, ``bist_fail`` clear, 29 decisions and 9 registers checked,
  1,028 s); the first pass on a routed netlist of the current RTL (route-7's
  final netlist stopped on unknown ``dec_data[7:4]``).
- ``make bist-sim-bad`` on the same netlist (``A_DOUT[5]`` of delay line 0
  stuck at 1 during the March): fails as it must, ``bist_fail is set after
  the BIST`` at core cycle 32,707.
- ``scripts/scan_shift_sim.sh``: passes, four chains of 4,049, 4,000 cycles
  shifted, 800 bits compared.
- ``scripts/reset_x_sim.sh``: passes, no unknown control output in 400 cycles
  after reset.

These are not the final netlist's checks; the clean-up stage changes the
netlist.

The clean-up stage on the routed database
-----------------------------------------

``make -o build/route10/8_droute.odb FLOW_DIR=build/route10 FLOW_THREADS=6
FLOW_ROUTE_THREADS=8 build/route10/final.gds`` started the stage with the
scripts of commit 7e2bc27. Its log was read while it ran, and the session
ended during its antenna reroute, which stopped the run and lost its
databases with the machine. What the log showed by then:

============================================== =========================================
step                                           figure (slow corner, flow's timing)
============================================== =========================================
before the stage (extraction)                  setup -1.447 ns, TNS -88.6
clock step                                     12 pins on 9 nets, 10 buffers; setup -1.567
setup round 1                                  +0.007 on estimates; -0.615 (TNS -7.76)
                                               with the extraction laid back
setup round 2                                  +0.040 on estimates; -0.054 (TNS -0.122)
                                               with the extraction laid back
setup round 3                                  +0.040 on estimates; +0.042 laid back
useful skew                                    no buffer needed
shift hold                                     +0.005 fast, +0.058 slow
legalization                                   37 cells off SRAM halos first; 33,461 cells
                                               free, 86,141 locked; 2,755 moved, at most
                                               68.76 um; 239 cells added, 4,500 nets
                                               taken up
first detailed route                           0 violations (about 2 h 20 min from the
                                               stage's start)
antenna check                                  14 pins over; one round of diodes (13)
second detailed route                          1,163 violations after its first
                                               iteration, still converging at the cut
============================================== =========================================

So the rounds with the extraction laid back brought the setup figure from
-1.447 to +0.042 ns before routing, where route-9's single round had read
+0.015 ns on estimates and -1.603 ns routed. The routed result was never
extracted, so the stage's end figures, its guard and sign-off of a final
database are missing. The stage takes longer than the room left in a session
after detailed routing on eight threads; run route-11 routes on twelve.

DRC on the routed database's GDS
--------------------------------

``signoff run signoff/funchal.toml -D flow=build/r10pre -j 3 --only drc``
started at 06:44 beside the clean-up stage, and the session ended before it
finished (route-8's decks took 15,068 s). No marker of it was read, so the
supply pad via and TopMetal2 notch fixes have not been through the decks.
