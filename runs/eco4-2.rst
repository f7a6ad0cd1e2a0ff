eco4-2: the fourth clean-up round on eco3-2's result
====================================================

The fourth round of the clean-up stage ran on run eco3-2's result with the
``8_eco4`` rule's commands, in the same folder as eco2-2 and eco3-2, eight
threads, from 21:39 to 23:36 UTC on 2026-12-24 (6,624 s for the repairs and
the incremental route). Its clone held commit f703c2d, which adds three
steps to the round:

- Each endpoint that the one-corner timing of the round before lists below
  the hold margin, in any mode and corner, gets a delay cell
  (``sg13g2_dlygate4sd3_1``) in front of it, before the round's own hold
  repair. The three-corner session reads the decision port's output hold
  against the divided clock's slow latency at the fast corner
  (``dec_data[0]`` -4.94 ns there, -0.001 ns alone), and the fast miss at
  the third delay line's ``A_DIN[59]`` came through the third round.
- SRAM pins on a clock net that are over their slew limit hang on a buffer
  of their own, as register clock pins over the clock slew bar do. The
  background statistics SRAM's ``A_BIST_CLK`` and ``B_BIST_CLK`` read
  0.684 ns against 0.6 at slow, and the driver buffers leave clock nets
  alone.
- A third round of diodes.

A first start at commit e2562b1 stopped at the clock buffers: the round
named them ``clock_eco_0`` and ``clock_eco_1``, names that the first round
had already used, and the database made no cell (``invalid command name
"NULL"``). Commit f703c2d gives them the round's name.

What the round did
------------------

::

    clock slew: 1 nets with 2 pins over 0.150 ns at typ of 16307; 2 buffers on 1 nets
    clean-up: 2 nets over a slew or capacitance limit on their extraction given a buffer at the driver
    setup round 3: wns slow -0.117 tns -0.117 with the extraction on the unchanged nets
    useful skew: 0 buffers on the clocks of 0 registers
    report hold: 13 delay cells for hold misses of the round before's reports
    clean-up: legalization moved 301 cells, the furthest 27.90 um
    clean-up: 96 cells added, 502 nets to route again, 406 of them had wires
    antenna rounds 1
    antenna nets 0

The thirteen delay cells went to five data inputs of the background
statistics SRAM at slow, two of the third delay line's at fast, two scan
inputs and ``dec_data[0]`` and ``dec_data[7]`` at fast, each with more than
1.8 ns of setup left at slow. The round's own hold repair then found 36
endpoints at that SRAM's ``B_DIN`` pins (-0.312 ns) behind the new clock
buffers on its BIST clock pins, and 33 in the shift view at the pixel port
(-0.410 ns), and took both to the margin. The setup repair again hung a
string of ten buffers in each of its three rounds, each taken out again.

Guard
-----

::

    func   slow   setup          -0.117   -0.115      -0.117    -0.115
    func   slow   hold           -0.102    0.035      -0.188     0.000
    func   slow   slew        pins over 3 -> 7
    func   typ    hold            0.032    0.030       0.000     0.000
    func   typ    slew        pins over 0 -> 4
    func   fast   hold           -0.029    0.030      -0.036     0.000
    func   fast   slew        pins over 0 -> 1
    shift  slow   setup           2.506    1.920       0.000     0.000
    eco guard: PASS

Hold is met in every mode and corner, on the flow's extraction, and no
antenna net is left. Setup stays at -0.115 ns at the transform's
``deadline[22]``. The capacitance pins stay at none. Seven slew pins are
over at slow, all of them data inputs of the background statistics SRAM
(``B_DIN[14]`` 1.35 ns against 0.6). The new delay cells were placed at
the drivers of those nets, so that each weak delay cell drove the long wire
to the SRAM.

Cause of the setup miss
-----------------------

The path runs from ``flight[1]`` to ``deadline[22]`` in the transform.
``flight`` sits behind the transform's capture clock gate, whose own tree
brings its clock 4.96 ns after the clock pin at slow, against 3.15 ns at
``deadline[22]``. The useful skew step declined ``deadline[22]`` because
the scan hop into its ``SCD`` pin had 0.167 ns of hold at fast, under the
step's 0.18 ns bound, although that input has more than 6 ns of setup.

Fixes that followed
-------------------

- Commit 9a4c1f6 places each report hold cell at its load, so the driver
  keeps the long wire.
- Commit eadd1d2 bounds useful skew's hold only at inputs with less than
  1 ns of setup, leaving scan hops to the hold repair after it.
- The fifth round (run eco5-2) takes both on this result, with driver
  buffers for the seven slew pins.
