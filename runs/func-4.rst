func-4: the pixel FIFO, stream reset and closing-line latency repairs
=====================================================================

Session of 2026-12-24. Four faults of the RTL of commit 119082c were mended
together and laid out once, by release 1.2: lines after a short line were
damaged, a closing line with merges in its last columns exceeded the latency
bound, a stream reset while ``pix_clk`` stood let the core leave reset at
once, and the SPI inputs were timed against a budget that a mode-0 host does
not give. The bench's own checks of the latency, interval and lost-object
limits were put back at the same time.

Causes and fixes
----------------

Short line.
    The core completes a short line with zeros, one column a cycle, while
    the next line arrives at 100 MHz. The 16-word FIFO filled and dropped
    pixels without a mark of their column, the core's column counted only
    the pixels it received, and the damage repeated for about eight lines
    with every object on them decided as if whole. The pixel port now writes
    a line whole or ends it at the first pixel that finds the FIFO full, and
    writes its end word, marked damaged, as soon as there is room. A line
    that cannot store its first pixel is dropped whole and marks the next
    line stored. The labeller taints every run on a damaged line and on the
    lines taken before and after it (commit 3fd619a).

Stream reset with ``pix_clk`` stopped.
    The request to the pixel domain followed the control bit alone, so a
    reset set and cleared while ``pix_clk`` stood never saw the acknowledge
    and the core left reset with its read pointer at 0, beside the pixel
    domain's stale write pointer. The request is now held until the
    acknowledge returns (commit 3fd619a).

Closing-line merges.
    Object merges are served one at a time on record port A, seven cycles
    each, and the closing run's update waits behind them. Port A, the
    translation multiplier and the port B update stage each take seven
    cycles a merge, so the merges cannot be packed tighter without more
    hardware. The cycles come out after the last update: a readout of the
    held slot takes the held words with no port A sweep and may start three
    cycles before the update's writes land, and the transform's input buffer
    offers the object once words 0 and 1 are in (commit 385ee6f). A scheduler
    bypass for an empty list was tried and left out: it saved one cycle, and
    its mutant on the issue tag changes no output that a run can see.

SPI budgets.
    ``spi_mosi`` is now timed from the falling edge (0 to 40 ns) and
    ``spi_cs_n`` 60 ns after the rising edge ahead of the first
    (commit 005f468).

Tests
-----

The bench counts the latency at the pins (11.5 ns from the launching
``dec_clk`` edge to ``dec_valid`` settled, the slow view's slowest clock to
output of run route-11) and plays two closing lines with merges in their
last columns at 12 pixel-clock phases each. It fails above 256 cycles, on a
decision interval above 160 and on ``LOST_OBJECTS`` above 0. Two scenes were
added to ``test=reset_stream``: a pipeline reset while ``pix_clk`` is
stopped in mid-line, and a short line followed by an object (commit 60fee4d).
Results of the bench at two and three lanes on the RTL of commit 119082c and
on the repaired RTL, with the new cases:

========================================= ============ ============ ============ ============
Check                                     119082c, 2   repaired, 2  119082c, 3   repaired, 3
========================================= ============ ============ ============ ============
latency at the pins, at most 256          fails, 257   passes, 249  passes, 217  passes, 208
dense_workload, interval and lost         151.2, 0     151.2, 0     150.3, 0     150.3, 0
reset_stream, stopped ``pix_clk``         fails        passes       fails        passes
reset_stream, FIFO overrun                fails        passes       not reached  passes
the other ten runs                        pass         pass         pass         pass
========================================= ============ ============ ============ ============

At three lanes the cases come from ``model/cases.py --lanes 3``, which
refuses the limits and deadline runs as before, so those two were not run.
On 119082c the stopped-clock scene read ``STATUS`` 0x10 while the clock
stood, ended learning after 19 of 20 lines and counted 8 in
``PIXEL_ERRORS``; the FIFO overrun scene gave six pieces of the lost block,
each decided as if whole, with ``LOST_OBJECTS`` 0. At three lanes on
119082c the bench stopped at the stopped-clock scene, before the overrun.
The latency check fails on 119082c at two lanes but not at three, where the
gate engine is about 40 cycles faster.

The closing lines, to the launching edge, over 20 phases of a scratch copy
of the bench (bench figures add 11.5 ns and round up):

==================================================== ============= =============
Closing line                                         119082c       repaired
==================================================== ============= =============
arms at 234 to 242 (step 2), 249, 251; three runs     255.9-256.2   up to 248.2
arms at 233 to 243 (step 2), 249; closed 233 to 255   253.7-254.8   up to 246.8
arms at 241 to 249 (step 2), 255; closed 241 to 255   256.1         up to 248.2
``test=latency``, eight merges                        250.6-251.7   242.6-243.7
``test=latency``, no merge                            227.2-229.1   219.2-221.2
==================================================== ============= =============

The first and third shapes are lost to the run data queue at most phases on
both RTLs (14 and 18 of 20 on the repaired RTL), as the specification
allows; the figures are those of the phases where they are decided.

The bench's new checks were each seen to fail: the latency check on the RTL
of commit 119082c (257 cycles), and ``make bench-bad`` on the repaired RTL
with the dense workload paused in its window (interval 277.52) and the FIFO
overrun scene in a window (``LOST_OBJECTS`` 1), beside the latency case with
a second mark (commit 698c5b0).

The control draw of the mutants then caught 13 of 20 (at least 14): the
new survivor stuck the held readout's early start at 0, which only slows the
path by three cycles. The latency run's closing line without merges now
carries the specification's budget of 223 cycles at the pins (commit
dbfd987); with that mutant applied by hand the run fails at 225, and the
unchanged RTL takes 223. ``signoff run signoff/funchal.toml --only
lock,design,bench,coverage,mutants`` on commit dbfd987:

========================= =============== ===============
Figure                    119082c         dbfd987
========================= =============== ===============
bench items               17 of 17        17 of 17
bench_latency_cycles      252 (to edge)   249 (at pins)
decision interval         151.22          151.22
lost objects              0               0
lines covered             99.23%          99.03%
branches covered          97.3%           97.29%
mutants, all              90%             90% (27 of 30)
mutants, control          70%             70% (14 of 20)
========================= =============== ===============

The six control survivors and three of all are the ones argued in the
verification plan. The gate-level bench on release 1.2's synthesized netlist (commit c3789b2;
``signoff run signoff/funchal.toml --only gatesim`` in its clone, three
jobs) passed every run from the netlist's four starts, 12 of 13 items in
304 s; the thirteenth is the final netlist, which did not exist yet.

Not run here: the gate-level bench on a final netlist and the layout checks, which release 1.2
runs on its netlists; a line dropped whole at the FIFO is checked in the
model's tests only.
