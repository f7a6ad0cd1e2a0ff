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

Final database and sign-off
---------------------------

The flow's final and GDS steps made the final database of this result
(``FINAL_INPUT=8_eco4``, 13 s and 4 min 48 s), and the sign-off command ran
on it with the release bars on four jobs, in a clone of commit 9a4c1f6
(the same RTL and constraints; its later commits change only the clean-up
stage, the bench's latency run and documents), from 23:48 to 01:32 UTC::

    SIGNOFF FAIL funchal (not signed off): 25 passed; failed: rtl, antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

- slack, 58 of 60 items: setup -0.1146 ns at the slow corner in func and
  bist, ``flight[1]`` to ``deadline[22]``, 1 of 34,472 endpoints. Hold is
  met in every mode and corner (worst +0.0298 ns), the decision port's
  output hold among them.
- electrical, 19 of 28 items: 7 slew pins at slow, 4 at typical and 1 at
  fast, all data inputs of the background statistics SRAM behind the new
  delay cells (``B_DIN[14]`` 1.345 ns against 0.5952 at slow). No
  capacitance pin is over.
- antenna: no net over the ratio. The check fails only because the pending
  row of the earlier runs' antenna net no longer matches a failure.
- rtl, 4 of 6 items: 3,906 of 16,932 registers' next states and 908 of
  3,540 SRAM inputs differ from the RTL. Its points file lists 3,876
  registers and 908 SRAM inputs unmatched, 30 registers that differ, 147
  undecided and 839 registers on one side only. On release-1.2's final
  database the same check passed with 40 registers on one side only, 115
  undecided and none unmatched. That time it read the RTL once
  (``read_slang-written``). This time it also read it a second way
  (``read_slang-optimised``), and the result above is the second reading's.
  In this run equiv proves the final netlist equal to the synthesized one
  (6 of 6), the synthesized netlist is release-1.2's, and gatesim passes
  the bench's 24 runs on both netlists. The first reading's log is empty.
  Run again alone on the same final database, two jobs, from 01:36 UTC,
  the check passes (``PASS rtl 7 of 7 items passed, 902 s``), reading the
  RTL once, with 40 registers on one side only and 115 undecided, as on
  release-1.2. Why the first reading gave way in the full run, beside the
  fifth round on eight threads and the own checks, was not found.
- record: as before, ``runs/signoff.csv`` holds run eco4-1's figures of the
  earlier RTL (cell area 1.9949e+06 um2 here, power 81.135 mW).
- pass: LVS (26 of 26, 5,708 s), the kit's main DRC decks (3 of 3), routing,
  equiv, gatesim (24 of 24), bench (latency 252, interval 151.22, lost 0),
  coverage, mutants, crossings, clocks, sdc, constrained, exceptions, grid,
  ir, power, placement, structure, macros, parasitics, corners, size, goals
  and lock.

The own checks ran beside the sign-off and all seven pass:

============================ ===========================================================
Check                        Result
============================ ===========================================================
scan shift                   4 chains of 4,072 to 4,073 flops, 800 bits compared
reset simulation             no unknown control output after reset
gate-level BIST              ``bist_done`` 5,386 cycles after ``bist_en``, 1,795 s
floorplan and scan targets   utilization 55.94% of the core (56 +/- 1)
static drop, 1.25 x power    VDD 3.323 mV, VSS 3.774 mV against 24 mV
current density, 1.25 x      worst 48.4% of the bar (VDD Metal1 rail), none over
power map                    written
============================ ===========================================================
