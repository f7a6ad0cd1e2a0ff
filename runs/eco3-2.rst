eco3-2: the third clean-up round, with driver buffers, on eco2-2's result
=========================================================================

The third round of the clean-up stage gives a buffer at the driver of each
net still over a slew or capacitance limit on its extraction. This run
takes it on run eco2-2's result with the ``8_eco3`` rule's commands, in the
same folder and clone as eco2-2 (commit 0ce2096, eight threads), from 17:50
to 20:14 UTC (8,109 s for the repairs and the incremental route), beside
eco2-2's sign-off.

What the round did
------------------

::

    clean-up: 17 nets over a slew or capacitance limit on their extraction given a buffer at the driver
    buffer strings: 0 of 4 buffers or more taken out, 0 cells; setup wns slow -0.720 tns -4.651
    setup round 1: wns slow -0.311 tns -1.430 with the extraction on the unchanged nets
    setup round 3: wns slow -0.115 tns -0.115 with the extraction on the unchanged nets
    clean-up: legalization moved 126 cells, the furthest 60.96 um
    clean-up: 29 cells added, 190 nets to route again, 161 of them had wires

The driver buffers cost 0.6 ns of setup on the estimates, which the setup
repair won back; it hung a string of ten buffers in each of its three
rounds, and each was taken out again. The hold repair read +0.030 ns after
two buffers. The incremental route ended with 0 violations after two diode
rounds and 1 antenna net (``net45569``).

Guard
-----

::

    func   slow   setup          -0.115   -0.117      -0.162    -0.117
    func   slow   hold            0.030   -0.102       0.000    -0.188
    func   slow   slew        pins over 11 -> 3
    func   slow   capacitance pins over 10 -> 0
    func   typ    slew        pins over 4 -> 0
    func   typ    capacitance pins over 7 -> 0
    func   fast   hold           -0.029   -0.029      -0.032    -0.036
    func   fast   slew        pins over 1 -> 0
    func   fast   capacitance pins over 6 -> 0
    eco guard: PASS

The capacitance misses are gone at every corner and the slew misses fall
from 11 to 3 at the slow corner (the background statistics SRAM's
``A_BIST_CLK`` and ``B_BIST_CLK``, 0.08 ns over, and ``B_DIN[9]``). Slow
hold now misses at that SRAM's ``B_DIN[14]`` (-0.102 ns), ``B_DIN[3]`` and
``B_DIN[6]``, which the round's own hold repair had read as met: the
guard holds setup TNS and recovery, not hold, so it passes. Setup stays at
-0.115 ns, now at one endpoint.

Not done: the final database, sign-off and own checks of this result, and
the fourth round, which the session's end left for later. The new slow
hold misses sit on the nets that the driver buffers and a 61 um
legalization move touched, which the fourth round's hold repair reads on
this round's extraction.
