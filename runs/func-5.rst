func-5: closing-line latency over phase, line gap and arm heights
==================================================================

Session of 2026-12-24. The worst closing-line latency of the RTL of commit
9568e7b at two lanes was measured for three object shapes, each alone on the
stream, over 24 pixel-clock phases, line gaps of 1, 2 and 3 pixel clocks and
16 to 20 arm-height variants a shape. The worst figure is 249.81 cycles to
the launching edge and 252 at the pins, on shape 1 at a line gap of 3. That
is within the bound of 256, but three cycles above the bench's own latency
run, which plays its lines at a gap of 1 only.

The commands ran in a clone at commit 035b867, which adds
``scripts/latency_sweep.py`` to 9568e7b::

    signoff run signoff/funchal.toml --only bench --out build/signoff-bench -j 4
    python3 scripts/latency_sweep.py --phases 24 -j 4

What was played
---------------

The script builds each case with ``model/cases.py`` and plays it on the bench
binary as ``test=latency``, from a folder of its own under
``build/latency-sweep``. A case learns the background on 16 blank lines,
takes a small object at line 18 as the latency run does, then the measured
object at line 30 with a mark on the camera line during which its closing
line is labelled, and 18 blank lines. Every line of a case has the same gap.
``pix_clk`` is held low once after learning, by 0 to 23 steps of 354 ps, so
the marks fall at 24 phases spread over the core period. An exact window
gate takes each object, so the gate engine decides it unless it is lost.

The heights are counted in lines above the closing line. Shape 1 has arms at 241, 243, 245, 247, 249 and 255 of 8, 1,
6, 1, 4 and 7 lines, closed from 241 to 255. Shape 2 is the drawing over
columns 216 to 255, the first sweep shape of ``model/cases.py`` with its five
left arms two columns to the right. Shape 3 has arms at 233 to 243 and 249
of 1 to 7 lines, rising from left to right, closed from 233 to 255. The
height variants are the shape as drawn, every arm one line taller or shorter,
each arm alone one line taller or shorter, and the heights reversed, rotated
by one arm and shuffled. Shape 3 is also played with all arms of 7 lines, as
in ``SWEEP_LINES``. An arm of one line is never shortened.

The model decides every one of these objects by its gates, so a phase that
the RTL loses first fails the bench, as in this line of
``shape1/as_drawn/gap1/phase00/bench.log``::

    BENCH FAIL: decision 1 (c1) is not expected here (barrier group 1, 1 of its decisions still due)

The script then expects the abort and a ``LOST_OBJECTS`` of 1, and plays the
case again. It counts the object lost only when that replay passes, which
all 2,216 did. Their figures, near 53 cycles for the abort, are left out.

Results
-------

Cycles to the launching edge are the bench's nanoseconds divided by 8.51.
Pins are the bench's count with the 11.5 ns pin delay.

======= ====== ===== ====== ================== ================== ==========
Shape   Played Lost  Failed Edge, most         Edge, least        Pins, most
======= ====== ===== ====== ================== ================== ==========
1       1,152  1,032 0      249.81             247.91             252
2       1,440  1,184 0      248.65             246.69             251
3       1,440  0     0      247.49             245.50             249
======= ====== ===== ====== ================== ================== ==========

The figure grows with the line gap, by about 0.8 cycles a step on shape 1.
At each gap, the most cycles to the edge, with pins and lost objects in
brackets:

===== ======================= ======================= =======================
Gap   Shape 1                 Shape 2                 Shape 3
===== ======================= ======================= =======================
1     248.16 (250, 338 lost)  248.17 (250, 320 lost)  246.66 (249, 0 lost)
2     249.00 (251, 341 lost)  247.99 (250, 400 lost)  247.47 (249, 0 lost)
3     249.81 (252, 353 lost)  248.65 (251, 464 lost)  247.49 (249, 0 lost)
===== ======================= ======================= =======================

Each gap row holds 384 plays of shape 1 and 480 each of shapes 2 and 3. The
worst run is shape 1 with every arm one line shorter, at a gap of 3 and phase
7 (2,482 ps of pause, the pixel edge 1.638 ns after a core edge)::

    line 0  ....#..............
    line 1  ....#.............#
    line 2  ....#...#.........#
    line 3  ....#...#...#.....#
    line 4  ....#...#...#.....#
    line 5  ....#...#...#.....#
    line 6  ....#.#.#.#.#.....#
    line 7  ....###############

    latency of mark 1: 252 core cycles (2125.862 ns to the launching edge, pixel edge 1.638 ns after a core edge)

The same shape with only arm 241 shortened gives the same figure, and shape
1 as drawn gives 249.75 cycles and 252 at the pins at that gap. Arm heights
change which phases are lost, but not the latency of those decided. At the
same pixel edge, every decided height variant of a shape and gap gives the
same figure to the picosecond. At a gap of 1 the figures
agree with func-4, which gave up to 248.2 cycles for shapes 1 and 2 and
246.8 for shape 3 with all arms of 7 lines (246.66 here). Shape 2 as drawn is
lost at every phase at a gap of 3, and shape 1 as drawn is lost at 21 or 22
of 24 phases at each gap.

The sweep took 1,933 s on four jobs, 7,728 s of runs in all, and the bench
build took 43 s.

Failed checks
-------------

No run failed. The script was seen to fail on a bad input, a case of the
sweep with its mark word removed from ``stimulus.hex``, played with
``--play``. It exited 1 with these lines::

    FAILED, run failed: BENCH FAIL: the latency run holds no latency mark (test latency, 272403.205 ns, core cycle 32010) (exit 0)
    FAILED, no mark measured

The bench exits 0 after ``BENCH FAIL``, so the script reads its verdict line
rather than its exit code.

Larger line gaps
----------------

A second sweep in the session of 2026-12-24, at commit f703c2d (the same RTL),
played shapes 1 and 3 at line gaps of 1, 3, 6, 12, 24 and 48 pixel clocks
over 8 phases, with the same arm-height variants::

    python3 scripts/latency_sweep.py --shapes 31 --gaps 1,3,6,12,24,48 --phases 8 -j 3

It was stopped after 1,058 of its 1,728 plays, with every gap of shape 1
played and shape 3 played at every gap over part of its variants. The most
cycles to the edge, with pins and lost plays in brackets:

===== ========================= =========================
Gap   Shape 1 (128 plays)       Shape 3 (48 to 50 plays)
===== ========================= =========================
1     248.2 (250, 112 lost)     246.7 (249, 0 lost)
3     249.8 (252, 115 lost)     247.5 (249, 0 lost)
6     249.3 (251, 113 lost)     247.4 (249, 0 lost)
12    249.2 (251, 112 lost)     247.5 (249, 0 lost)
24    249.1 (251, 112 lost)     247.5 (249, 0 lost)
48    248.9 (251, 113 lost)     247.4 (249, 0 lost)
===== ========================= =========================

The figure rises from a gap of 1 to 3 and not beyond, so the worst case above
stands for longer gaps too, within this sweep's 8 phases.

Both sweeps spread their phases over one core period, while a decision
leaves only at a ``dec_clk`` edge, every other ``clk`` edge. They therefore
saw each pixel phase against one half of the ``dec_clk`` period. Run
``func-6`` played the worst shape over two core periods: its worst phase
gives the same 249.81 cycles, and the other half one cycle less. Shapes 2
and 3 were not played over two periods.

Not covered
-----------

Three lanes and the gate-level netlists were not played, and line gaps above
3 only by the partial sweep above.
Phases are 0.355 ns apart, so a worse point between two of them can be up
to about 0.04 cycles above these figures. Arm heights moved by more than one line,
other permutations and other arm columns were not tried. Background pixels
are the case generator's default background, not code 0 on every channel.
No object was played behind others waiting in the scheduler.
