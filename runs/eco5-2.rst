eco5-2: the fifth clean-up round on eco4-2's result
===================================================

The fifth round of the clean-up stage ran on run eco4-2's result with the
``8_eco5`` rule's commands, in the same folder, eight threads, from 23:42
to 01:32 UTC (6,159 s for the repairs and the incremental route). Its clone
held commit 9a4c1f6, which adds two changes to the round that eco4-2 ran:
useful skew bounds hold only at a register's inputs with less than 1 ns of
setup (``eco_skew_hold_room``), and a hold delay cell from the round
before's reports goes at its load.

What the round did
------------------

::

    clean-up: sg13g2_buf_8 on report_hold_8_eco4_0_net45666, driven by report_hold_8_eco4_045666/X, 158.6 fF extracted
    clean-up: 7 nets over a slew or capacitance limit on their extraction given a buffer at the driver
    setup round 3: wns slow -0.115 tns -0.115 with the extraction on the unchanged nets
    useful skew: u_core.u_backend.u_transform.deadline[22]_reg, 2 buffers, slack -0.115 -> 0.076, launched paths 2.280 -> 2.081, hold 0.312
    setup wns slow after useful skew 0.014 tns 0.000
    report hold: 0 delay cells for hold misses of the round before's reports
    clean-up: 13 cells added, 66 nets to route again, 53 of them had wires
    antenna rounds 1

Six of the seven driver buffers went behind the delay cells that eco4-2 had
placed at the drivers of the background statistics SRAM's data nets. Useful
skew, now blind to the scan hop into ``deadline[22]``'s ``SCD`` pin, put two
``buf_2`` cells on that register's clock, and the hold repair after it
mended the one hold miss that this left. The incremental route ended with 0
violations, and one round of diodes left no antenna net.

Guard
-----

::

    func   slow   setup          -0.115    0.014      -0.115     0.000
    func   slow   hold            0.035    0.038       0.000     0.000
    func   slow   slew        pins over 7 -> 0
    func   typ    slew        pins over 4 -> 0
    func   fast   hold            0.030    0.030       0.000     0.000
    func   fast   slew        pins over 1 -> 0
    shift  slow   setup           1.920    2.412       0.000     0.000
    eco guard: PASS

On the flow's extraction every setup, hold, recovery and removal check is
met in every mode and corner, and no pin is over a slew or capacitance
limit.

Final database and sign-off checks
----------------------------------

The flow's final and GDS steps made the final database in a folder of its
own (``FINAL_INPUT=8_eco5``), and two runs of the sign-off command with
``--only`` judged it, in a clone of commit 9a4c1f6, six and four jobs,
without the release bars, from 01:41 to 02:21 UTC. Every check they ran
passes:

=============================================== ===============================================
Checks                                          Result
=============================================== ===============================================
slack                                           60 of 60 items, setup +0.0140 ns, hold +0.0298 ns
electrical                                      28 of 28 items, no slew, capacitance or fanout pin
antenna                                         no net over the ratio
clocks, routing                                 27 of 27, 6 of 6
parasitics, corners                             3 of 3, 15 of 15
rtl, equiv                                      7 of 7, 6 of 6
sdc, constrained, exceptions                    34 of 34, 26 of 26, 3 of 3
crossings, structure, placement, grid, size     10, 6, 3, 11 and 2 items
=============================================== ===============================================

Slack, electrical and antenna each still read FAIL, on one item alone::

    fail pending/*: nothing fails under the pending row funchal:slack: remove the row

The rows were written for eco4-2 and earlier, and are now gone. Goals
stopped with an error in the second run, because that run measured no
bench figure; its die area goal passed. A third run, four jobs, from 02:26
to 02:51 UTC, passed macros (15 of 15), power (5 of 5, 81.139 mW) and ir
(2 of 2), and on its drop folder the project's drop script (VDD 3.323 mV,
VSS 3.774 mV at 1.25 times the power, against 24) and current density
script (worst 48.4% of the bar, none of 1,425,172 items over) pass. LVS,
DRC, the bench, coverage, mutants, gatesim and record were not run on this
database, nor was the power map script.

The own checks that read only the netlist and database ran beside them and
pass: scan shift (800 bits compared), the reset simulation, the gate-level
BIST run (``bist_done`` 5,386 cycles after ``bist_en``, 2,108 s) and the
floorplan and scan targets (utilization 55.94%).
