func-6: the worst closing line at a line gap of three in the latency run
========================================================================

Session of 2026-12-24. The bench's latency run now also plays the worst
closing line of run ``func-5`` (shape 1 with every arm one line shorter) at
a line gap of three ``pix_clk`` cycles, at the four of 48 pixel phases at
which the RTL decides it by its gate. The run's figure rises from 249 to 252
at the pins, which matches ``func-5``'s worst of 249.81 cycles to the
launching edge, and the bench passes. The RTL is that of commit 385ee6f,
unchanged at f703c2d.

The commands ran in a clone of commit f703c2d, with the changes that
commits dab45f0 and d0962c5 hold. ``make test`` ran on commit d0962c5, and
``make bench-bad`` on d24f06d, which leaves the cases as they were::

    signoff run signoff/funchal.toml --only bench --out build/signoff-bench -j 4
    python3 scripts/latency_slots.py
    make cases latency-bad-case cases-check model-test
    signoff run signoff/funchal.toml --only bench --out build/signoff-bench -j 4
    make test TEST_THREADS=4
    make bench-bad

What was played
---------------

The object has one-column arms at columns 241, 243, 245, 247, 249 and 255
of 7, 1, 5, 1, 3 and 6 lines, joined by a closing line from 241 to 255, with
the codes of ``func-5``. Each copy sits in a slot of 28 lines of its own
after the latency run's sweep, all with a gap of three: three blank lines,
the object's eight lines, 16 lines up to the camera line during which the
closing line is labelled, where the mark sits, and the line that carries
the decision. ``pix_clk`` is held low only ahead of a slot. One more exact
window gate takes the object.

``scripts/latency_slots.py`` played 48 candidate slots 354 ps apart, over
two core periods. It first played the candidates as they stood and found
the first one's pixel edge 1.974 ns after a launching edge of the decision
(every other ``clk`` edge, where ``dec_clk`` falls). It then held
``pix_clk`` low for 16,684 ps ahead of that slot, so that the candidates
start 1.638 ns after a launching edge, where ``func-5`` measured its worst.
Each later play blanked the slot whose object the bench aborted, keeping
its lines, until the run passed. A play that loses a slot fails as in::

    BENCH FAIL: decision 31 (df) is not expected here (barrier group 31, 1 of its decisions still due)

The calibrated run held 1,678 lines. The script then dropped the 44 blank
slots, held ``pix_clk`` low instead ahead of the next kept slot for their
time modulo 17,020 ps, and played the shorter run of 446 lines. All its 32
marks measured the same as in the calibrated run, to the picosecond. The
script made 47 plays in 960 s on one job, and wrote the slot list that
``model/latency_gap_slots.py`` holds. Run again, it wrote the same slots
after the same 47 plays, in 822 s.

Results
-------

The RTL decides four slots and loses the other 44. The phases are the
pixel edge after a core edge and after a launching edge:

==== ================ ====================== ===================== ====
Slot After core edge  After launching edge   Edge, cycles (ns)     Pins
==== ================ ====================== ===================== ====
0    1.638 ns         1.638 ns               249.81 (2,125.862)    252
1    1.992 ns         1.992 ns               249.77 (2,125.508)    252
24   1.624 ns         10.134 ns              248.81 (2,117.366)    251
25   1.978 ns         10.488 ns              248.77 (2,117.012)    251
==== ================ ====================== ===================== ====

Slot 0 repeats ``func-5``'s worst to the picosecond. Whether the object is
lost depends on the phase after a core edge alone, since the slots 24 core
phases apart are decided or lost alike. The latency depends on the launching
edge as well, by one whole cycle. The other four closing lines and the
sweep measure as before, so the run's figure, and ``bench_latency_cycles``
in sign-off, is 252.

A first calibration spread 24 candidates over one core period, starting
1.638 ns after a core edge. It kept two slots, at 1.638 and 1.992 ns, which
took 248.81 and 248.77 cycles to the edge and 251 at the pins. Their pixel
edges lay 10.148 and 10.502 ns after a launching edge, one core period away
from ``func-5``'s, so the candidates were spread over two core periods.

Run time
--------

The latency run grows from 334 to 446 lines, from 132,774 to 171,659 core
cycles of stimulus and from 29 to 33 decisions, and it simulates 1.524 ms
instead of 1.193 ms, 28% more. Its walltime grows less, by 18%, since the
added lines are mostly blank. Other jobs loaded the machine during this
session (load average 2 to 9), so the walltimes below are longer and more
scattered than on a quiet machine.

========================================= =============== ===============
Walltime                                  Before          After
========================================= =============== ===============
latency run alone, three pairs in a row   4.25 to 4.93 s  5.29 to 5.42 s
latency run in the bench's sign-off run   6.13 s          8.83 s
twelve runs in that sign-off run, sum     48.32 s         47.55 s
twelve runs in ``make test``, sum                         49.89 s
========================================= =============== ===============

The two sign-off runs were a minute apart, and their noise exceeds the
change. The medians of the pairs, 4.54 and 5.37 s, give 18% more. Applied to
the quiet machine's 37.7 s, of which the latency run took 6.0 s, that is
about 38.8 s, under the limit of 40 s. No part of the run was shortened.

Failed input
------------

The script was seen to fail on a bench log without a verdict line, with
``/bin/true`` as the bench. It exited 1 after its first play::

    python3 scripts/latency_slots.py --bench /bin/true --out build/latency-slots-bad --module build/scratch/latency_slots_bad.py
    latency_slots: FAILED, 0 BENCH verdict lines in build/latency-slots-bad/01-align/bench.log (exit 0)

It wrote no module.

Function checks
---------------

``make cases-check`` and ``make model-test`` (55 tests) pass. ``make test
TEST_THREADS=4`` passed lock, design, bench (17 of 17 items), coverage and
mutants, with ``SIGNOFF PARTIAL`` for the checks it does not run. ``make
bench-bad`` then failed each bad case as it must, the latency case with a
second mark on "a latency mark before the decision of the mark ahead of
it". ``python3 scripts/latency_sweep.py --help`` still works.

========================= =============== ===============
Figure                    func-4          func-6
========================= =============== ===============
bench_latency_cycles      249             252
decision interval         151.22          151.22
lost objects              0               0
lines covered             99.03%          99.03%
branches covered          97.29%          97.29%
mutants, all              90% (27 of 30)  90% (27 of 30)
mutants, control          70% (14 of 20)  70% (14 of 20)
========================= =============== ===============

The three survivors of all and the six of the control draw are the ones
that the verification plan argues, as in ``func-4``.

Not covered
-----------

The other shapes of ``func-5`` and gaps other than one and three are not
played in the bench. ``func-5`` swept them over one core period, which
reaches half the phases between the pixel edge and the launching edge, so a
shape or gap may decide one cycle later at the other half than it showed
there. The slots hold only the phases at which the RTL decides the object
today. Any change of the RTL or of the latency run ahead of the slots needs
``scripts/latency_slots.py`` run again. Three lanes and the gate-level
netlists were not played.
