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
