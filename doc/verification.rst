Funchal-SDE verification
========================

Funchal-SDE is verified against a Python reference model that was written
from :doc:`specification` and :doc:`interface` before the RTL. The model gives
the decision bytes and register values that the chip must produce, and its
case generator turns twelve scenes into stimulus and expected files for the
top-level testbench. The testbench plays each run against the RTL (or a
netlist) at the pins and fails on any missing, extra or wrong decision, any
wrong register value, an unknown output or a decision while a reset is in
force.

Reference model
---------------

``model/funchal_model.py`` holds the whole chip at line granularity. The
following parts are exact, bit for bit:

* pixel expansion, the background statistics and the mask of every pixel
  (12.4 fixed point, arithmetic shifts, the learning length with its minimum
  of 16 lines),
* the 16-line mask history and delay lines, with the delayed mask forced to 0
  while fewer than 16 lines have passed since a reset,
* the labeller: the window of three previous-line labels, the valid and
  parity rules, provisional labels, the alias table with re-pointing, the
  survivor of a merge, continuation from the line below, the close at the line
  end of the last line, freeing from the start of the second line after a
  close or an alias, the lowest free slot, oversize beyond 38 columns or lines
  and slot overflow,
* run sums with absolute columns, the combining of successive runs of one
  object, the record words and the merge translation modulo 2^32,
* the readout order (line, then ascending slot) and the tags (sequence number
  modulo 64 in readout order),
* the transform's features and deadline, the polygon and ellipse tests, the
  action of the lowest-numbered sampled-enabled gate that hits, and the abort
  action for oversize and lost objects,
* the register file, the gate table access through ``GATE_DATA_LO``, refused
  gate writes and every counter,
* the fate of every line at the pixel FIFO, which writes it whole, ends it
  early and marks it damaged, or drops it whole, with one count in ``PIXEL_ERRORS`` for
  each line that is short, long, damaged or dropped, and the ``lost`` mark on
  every object with a run on a damaged line or on the line taken before or
  after it. The damaged flags travel with the 16-line delay, so the labeller
  judges line n-16 while line n arrives.

Everything that depends on cycle timing is estimated from the pixel timing: a
line of 256 pixels plus its gap at 10 ns, the core at 8.51 ns, and ``t_close``
at the line-end cycle that follows the closing line's last pixel by 16 lines.
The pixel FIFO is timed word by word. Each line writes its pixels and a
line-end word, and the core reads one word a cycle at the earliest after the
front end's delay. It spends 257 cycles on every line whatever its length,
filling the columns after a short or damaged line's end word with zeros. The
camera side sees a read a few cycles late, through the pointer synchronizer.
The model holds the record port, the run data and command queues, the
transform's input buffer, the scheduler and the gate engine as event queues
with the durations below. It times SPI frames and reset events as the
testbench drives them.

=========================== ======= ====== ====== ==============================
Estimate (core cycles)      Nominal Slow   Fast   Source
=========================== ======= ====== ====== ==============================
pixel pins to labeller      6       10     4      FIFO crossing and front end
run end to run data queue   4       10     2      labeller
run update on port A        8       8      8      record merge pipeline
object merge on port A      16      16     16     record merge pipeline
readout of one object       8       11     8      record merge pipeline
transform of one object     56      64     40     latency budget
gate engine per object      134     140    128    8 x ceil(32 / LANES) + prefetch
issue to decision at pins   140     152    134    gate engine and decision port
deadline test threshold     144     144    144    ``EVAL_CYCLES`` at two lanes
FIFO read seen by camera    3       5      2      pointer synchronizer
pixel domain restart        12      12     12     reset handshake after ``pix_clk``
                                                  restarts
SPI frame and gap           599     635    597    testbench timing
read capture after bit 8    4       25     3      register file, interface bound
=========================== ======= ====== ====== ==============================

The port A times are those of the record merge at the freeze. The current
record merge takes 7 or 14 port A cycles for an object merge, 7 or none for a
run update and 7 for a readout, so the model's port times are upper bounds.

The transform is assumed to take one object at a time through an input buffer
of one object, so a line that closes more than two objects holds the record
port while the readout waits.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the model takes the reading below.
A difference in the RTL shows as a failing run.

* ``STATUS.learning`` is 1 while fewer than the learning length of lines have
  passed since a reset, so ``STATUS`` reads 0x10 after ``rst_n`` although the
  register table gives 0 as its reset value.
* Oversize and lost objects are read out, take a tag and count in
  ``OBJECTS_CLOSED``. An object that is both counts in ``ABORTED_OVERSIZE``.
* The tag sequence restarts at 0 after ``rst_n``, a stream reset and BIST.
* An object merge clears the absorbed slot's ``written`` bit, as a readout
  does. A merge that the command queue drops leaves the bit set, so the model
  keeps a stale flag on the absorbed slot and marks every object that takes
  the slot ``lost`` until a readout or a queued merge of that slot clears it.
* An overflow column is remembered for one line only, beside the labels, and
  a run reads it in the same window of three columns as a label. A run that
  takes a label after starting without a slot marks its object ``lost`` even
  where no later line shows the difference.
* The model frees a run's entry from the run data queue when its update
  starts on port A. The RTL frees it at step 4 of its translation, five
  cycles later, so it drops an
  entry one run earlier than the model in a burst of one-pixel runs one
  column apart (six such runs in a row on an empty queue). Every run keeps
  at least one run clear of that edge.
* ``dy`` of a merge and ``y`` of a run are differences of 8-bit line numbers,
  taken modulo 256.
* Scheduler entries with equal deadlines leave in either order, so their
  decisions are never checked for order.
* A line that starts while ``rst_n`` is asserted, or whose ``pix_lval`` rose
  before the pixel domain left reset, is not taken.
* A short line is completed with zeros but is not damaged, so it marks no
  object ``lost``. Only a line that the FIFO ended early, and the line
  written after one dropped whole, are damaged.
* The line that ``pix_clk`` stops in is dropped by a stream reset while the
  clock stands and counts nowhere. Without a reset it would end as a short
  line when the clock restarts, which no run plays.
* March C- leaves every memory at 0. The BIST run is also checked with every
  memory left at all ones, and gives the same decisions.
* The kit's SRAM models start at 0 in the simulator. The background run is
  checked from both 0 and all ones at power-up.

Bench cases
-----------

``model/cases.py`` builds each run as a list of camera lines, SPI accesses,
waits and events. It first plays the run once to learn the features of its
objects and places the gate windows from them. It then plays the run under the
three timing variants of the table above (and the memory contents noted under
the readings), and writes the files only when every variant gives the same
decisions, register reads and final counters. In addition it checks that no
object closes within 600 cycles and no decision leaves within 200 cycles
before any reset, and that every deadline test passes or fails by at least 200
cycles.

Decisions go into ``expected.hex`` in groups. Within a group they may arrive
in any order, and a barrier is placed between two groups only where their
objects closed at least two lines apart and every variant keeps them apart.
In the deadline run every decision up to its last part has its place in
the order. A register
count that depends on cycle timing (the scheduler overflow count) is read over
SPI with a mask that accepts the aligned range the variants give, and then
cleared. The testbench reads every counter and ``STATUS`` after each run.

Case files
~~~~~~~~~~

Each file holds one 32-bit word per line in hex. ``stimulus.hex`` is a list of
records:

============= ============================================================================
First word    Record
============= ============================================================================
``A0000GGG``  a line of 256 pixels and ``GGG`` gap cycles, then a background word and
              pairs of segment word (``0x5E``, length in 16:8, start column in 7:0) and
              codes word, channel k in bits 8k+7:8k
``A1NNNGGG``  a short line of ``NNN`` pixels, followed as above
``A2NNNGGG``  a long line of 256 + ``NNN`` pixels, followed as above
``E1000000``  SPI write: address, data
``E2000000``  SPI read: address, mask, value, passing when ``(read & mask) == value``
``E3CCCCCC``  wait ``CCCCCC`` core cycles with the pixel port idle
``E4000CCC``  ``rst_n`` pulse at column ``CCC`` of the next line
``E5000CCC``  ``CONTROL`` = 1 taking effect at column ``CCC`` of the next line, restored after it
``E6000CCC``  the same with ``CONTROL`` = 2
``E7000CCC``  ``bist_en`` at column ``CCC`` of the next line, then ``rst_n``
``E8000CCC``  an SPI frame aborted after 13 bits, starting at column ``CCC`` of the next line
``E9000BBB``  latency mark on the last pixel of the next line, with a budget of ``BBB`` cycles
              at the pins (0: the bound of 256 alone)
``EA000000``  start of the decision interval window
``EB000000``  end of the decision interval window
``EC00000S``  SPI frames from here at the bench's spacing (``S`` = 0) or at the interface's
              shortest (``S`` = 1): ``spi_cs_n`` 40 ns ahead of the first rising edge and
              after the last falling edge, and 200 ns high between frames
``EDPPPPPP``  ``pix_clk`` held low ``PPPPPP`` ps longer once, between lines, which shifts its
              phase against the core clock
``EE000NNN``  ``pix_clk`` stops after ``NNN`` pixels of the next line, with ``pix_lval`` high
``EE100000``  ``pix_clk`` restarts, with ``pix_lval`` low
``EF000000``  wait for every expected decision
``FFFFFFFF``  end
============= ============================================================================

``expected.hex`` holds ``D00000XX`` (a decision byte within its group),
``D1NN00XX`` (the decision that arrives as number ``NN``, counting from 0),
``D2000000`` (a barrier), ``C00000AA`` followed by a value (a register read
after the run) and ``FFFFFFFF``.

Runs
----

The lines and core cycles are those of the stimulus. The testbench adds the
drain, 2,000 quiet cycles and nine register reads, about 7,500 cycles a run.
All twelve runs take about 1,020,000 core cycles of stimulus.

============== ====== =========== ========= ================================================
Run            Lines  Core cycles Decisions Checks
============== ====== =========== ========= ================================================
dense_workload 110    47,000      130       two closes a line for 56 lines, no lost object,
                                            decision interval, power activity
latency        446    172,000     33        latency at the pins of four closing lines,
                                            of two more at 12 phases each and of the
                                            worst shape found at a line gap of three at
                                            four phases, the worst against the bound of
                                            256 cycles
shapes         187    84,000      74        merges, aliases, slot reuse, tilted ellipses,
                                            four closes on one line, readouts held past
                                            the next line ends
limits         223    117,000     191       slot, run data queue, scheduler and command
                                            queue overflow, objects marked lost by the
                                            overflow rules, alias of slot 22, largest object
                                            and oversize
deadline       221    78,000      118       deadline aborts, earliest-deadline order,
                                            fourteen objects pending, late aborts as a
                                            result reaches the scheduler
gates          116    77,000      71        polygon and ellipse gates, gate rewrite in
                                            traffic, refused writes, threshold change
reset_rst_n    106    48,000      22        ``rst_n`` in mid-line with objects open
reset_stream   250    103,000     40        pixel reset and pipeline reset, each alone
                                            and during a run update, a pipeline reset
                                            with ``pix_clk`` stopped, FIFO overrun after
                                            a short line
reset_spi      82     42,000      38        aborted SPI frames, a good frame and a read
                                            right after
bist           111    64,000      29        BIST during traffic and its duration, a
                                            timed ``STATUS`` read, then ``rst_n`` and
                                            reload
background     148    52,000      38        wrong background at power-up, illumination step
registers      48     136,000     4         reset values, read and write, counters,
                                            frames at the shortest spacing
============== ====== =========== ========= ================================================

Every run starts with SPI writes that load its thresholds and gates. All runs
except background set ``BACKGROUND.learn_lines`` to 16, so objects can appear
on line 16 and close 16 lines later. Lines have a gap of one pixel, which makes
a line 302 core cycles long. Only the slots at the end of the latency run
have a gap of three pixels. Object codes on the trigger channel are 0xC0 or
brighter unless a run says otherwise.

dense_workload
    Thirteen nests sit side by side, 19 columns apart. A nest is a cap of
    17 x 12 pixels (a bar on its top line and arms three columns wide) around
    a block of 7 x 9 pixels with a varying code. The nests repeat every 13
    lines with spread phases, so on the 56 lines from 43 to 98 exactly two
    objects close on every line. Because the block lies between the arms, a
    line queues up to 30 entries, and the port budget stays between 240 and
    8 x 30 + 8 x 2 = 256 cycles of 301. At most two run entries wait in the model and at most 23 slots are
    busy. All four channels carry object codes. The window marks enclose 96
    decisions, and the model gives a mean interval of 151 cycles, which is
    the rate of two closes in a 302-cycle line. The testbench prints the
    mean interval and ``LOST_OBJECTS``, and fails when the interval exceeds
    160 cycles or ``LOST_OBJECTS`` is not 0.

latency
    Four closing lines follow one another five lines apart, each ending the
    only object on the stream at column 255, with an exact window gate on
    each object and a mark on the line that closes it. The testbench counts
    from the ``pix_clk`` edge that takes the last pixel of each marked line
    to ``dec_valid`` settled at the pins. It measures to the ``dec_clk``
    edge that launches the decision and adds ``DECISION_PIN_DELAY``
    (11.5 ns, the slowest clock to output of the slow timing view at the
    largest load), so a mark takes ceil((launch + 11.5 ns - start) / period)
    cycles. It prints each mark with the phase of its pixel edge after the
    last core clock edge, reports the largest as ``bench_latency_cycles``
    and fails when that exceeds 256. A mark record may carry a budget of its
    own in its low twelve bits (``E9000BBB``), and the closing line without
    merges carries the specification's 223 cycles, so a path that slows by a
    few cycles fails there although the worst line stays under 256. It also fails if a mark gets no
    decision or a second mark arrives first, and the generator refuses a
    mark whose first decision is not that of the object it closes.

    The first closing line is the worst case of the specification's section
    "Latency". Nine one-column objects at columns 218 to 254 run down seven
    lines, and the closing line joins them with eight object merges in five
    runs. A tenth object or a fifth gap makes the object lost, and its abort
    then leaves within about 150 cycles. The second is one object 38 columns
    wide with no merge on its closing line. In the third, four pockets hang
    between the teeth of a comb, and each run of the closing line starts on a
    pocket and absorbs the survivor so far, so the survivor changes at each
    of four merges. In the fourth, two nested cups and a stalk inside them
    are joined in the first columns, the outer cup's own run is queued as an
    entry before a later run absorbs it, and four teeth on the right are
    joined after that. The last two are the cases that the section argues
    cost less than the first.

    A line of 257 pixel cycles is almost exactly 302 core cycles, so the
    phase between the clocks hardly moves during a run. Two more closing
    lines are therefore each played 12 times, one blank line apart, and on
    the line after each mark ``pix_clk`` is held low once for a few
    nanoseconds (record ``ED``), chosen so that the next mark falls 1/12 of
    a core period later. In the first, seven one-column arms hang down up to
    nine lines at columns 232, 234, 236, 238, 240, 249 and 251, and the
    closing line joins them in three runs (232 to 235, 237 to 250 and 252 to
    255). The second joins arms at 233, 235, 237, 239, 241, 243 and 249 with
    one run from 233 to 255. The first shape's five left arms stand at 232 to
    240. With them at 234 to 242 beside the arm at 251, the shape exceeds the
    bound of the run data queue (five objects with one-column gaps, then one
    every seven columns), and its object is lost at most phases instead of
    decided.

    The run ends with the worst closing line that run ``func-5`` found, at a
    line gap of three ``pix_clk`` cycles. It is one object with one-column
    arms at columns 241, 243, 245, 247, 249 and 255 of 7, 1, 5, 1, 3 and 6
    lines, joined by a closing line from 241 to 255. Each copy is played in
    a slot of 28 lines of its own, all with a gap of three: three blank
    lines, the object's eight lines, 16 lines up to the camera line during
    which the closing line is labelled (the mark) and the line that carries
    the decision. ``pix_clk`` may be held low once ahead of a slot, and
    never inside one. The object exceeds the run data queue's bound at most
    phases and is then lost, which the model cannot predict, so the run
    plays it only at the phases at which the RTL decides it by its gate.
    These slots are listed in ``model/latency_gap_slots.py``.

    ``scripts/latency_slots.py`` writes that list from the bench. It plays
    48 candidate slots 354 ps apart, over two core periods rather than one,
    because a decision launches only at every other ``clk`` edge, where
    ``dec_clk`` falls, and the same pixel edge after a core edge then costs
    one cycle more or less depending on that edge. It first holds
    ``pix_clk`` low ahead of the first candidate so that its pixel edge
    falls 1.638 ns after a launching edge, where ``func-5`` measured its
    worst. It then plays the run, blanks the slot whose object the bench
    aborts (same lines, no object, so that the later slots keep their
    phases) and plays again until the run passes. Last, it drops the blank
    slots, holds ``pix_clk`` low instead for their time modulo two core
    periods, and checks that every mark of the shorter run measures what it
    measured before, to the picosecond. The script exits 1 when a play has
    no verdict line, fails for any other reason than an aborted slot, or
    runs over 900 s, when no slot is decided, or when the shorter run
    measures differently.

    Of the 48 candidates, the RTL decides four, at pixel edges 1.638 and
    1.992 ns after a launching edge and 8.51 ns later. They take 249.81,
    249.77, 248.81 and 248.77 cycles to the launching edge, and 252, 252,
    251 and 251 at the pins, so the run's figure is 252. Any change of the
    RTL or of the run ahead of the slots moves or changes these phases. You
    then build the bench with ``signoff run signoff/funchal.toml --only
    bench``, run ``python3 scripts/latency_slots.py`` (about 16 minutes),
    ``make cases`` and ``make latency-bad-case``, and commit the list with
    the cases. A slot that the RTL loses fails the bench on its abort
    decision.

    ``make latency-bad-case`` writes the run with a second mark on the line
    after its first one into ``tests/cases/latency_bad``. Played from that
    folder as ``test=latency``, the bench must fail with "a latency mark
    before the decision of the mark ahead of it". ``make bench-bad``, which
    CI runs after ``make test``, plays it with the bench that ``make test``
    built, together with two bad cases of the dense workload (the model's
    scenes ``dense_slow`` and ``dense_lost``): a pause of 12,000 core cycles
    in the window must fail the interval check (277.52 cycles) and the FIFO
    overrun scene in a window must fail on ``LOST_OBJECTS`` (1).

shapes
    Two ellipses with semi-axes of 9.5 and 4 pixels, tilted +30 and -30
    degrees, both hit an exact window gate on their axes (f5, f6). A cup and a
    V merge their arms. In a hook, a run absorbs an object whose label was
    written earlier on the same line, so the next line reads that label
    through the alias table. Two new objects start two lines after the hook
    and cup merges and take the absorbed slots (4 and 3), one of them with an
    exact window gate. The run also holds a run that starts five columns left
    of its parent, a column of one-pixel runs, a comb whose teeth are one-pixel
    runs of one object, a diagonal chain and four objects that close on one
    line.

    A second scene holds a readout past the next line end. A dot in slot 4 is
    the last object read out before it. Four bars and a new object in slot 4
    are then absorbed into a collector, so slots 0 to 4 are free again two
    lines later, when four dots take slots 0 to 3 and a run 40 columns wide
    takes slot 4. On the same line one run joins 26 dots to the collector and
    queues 26 object merges up to the line end, so the oversize object is read
    out after the four dots. Four new objects start on the line after next,
    each closing on its own line so that their slots never order their
    tags, and the oversize object must get its abort decision. With the held
    words of the record merge the 26 merges keep pace with the comb, so the
    readout now comes before that line starts.

    A third scene holds a readout past the start of the line after next.
    Four dots take slots 0 to 3 a line early, and a run 40 columns wide
    takes slot 4 as 14 one-pixel objects in slots 5 to 18 start and close on
    the same line. Their readouts hold port A through the next line, on
    which the dots and the oversize object close, so slot 4 is still unread
    when the line after next starts. A new object on that line must take
    slot 5, and the oversize object must get its abort decision, which shows
    that slot 4 stayed closed until its own readout while other slots were
    read out.

    A fourth scene holds slot 4's readout past the start of the line after
    next with no readout at all between it and the previous object's in slot
    4. Five objects close together, the last in slot 4. Bars taller than 38
    lines fill slots 5 to 31, so their runs queue nothing, and 13 runs on one
    line each join a pair of them that the record merge does not hold, so
    each merge reads both slots on port A. Four objects in slots 0 to 3 and
    an oversize object in slot 4 close on that line, behind the merges and
    the four objects' run updates. Five new objects start on the line after
    next, and the fifth must not take slot 4, whose readout starts about six
    cycles after that allocation on the RTL. The oversize object must get its
    abort decision.

limits
    32 one-pixel bars at columns 0, 8 and so on to 248 open together, so a dot
    at column 4 finds no slot (``SLOT_OVERFLOW`` = 1), and a run at columns 10
    to 16 that starts without a slot joins the bar at column 16. The bars are
    shorter to the right, so the high slots free first. Ten lines later slots
    0 to 21 are still busy, and a run of three pixels left of bar 10 takes
    slot 22 before it joins the bar. Two pixels on the next line, under the
    first columns of that run, find bar 10 only through the alias table. An
    exact window gate catches bar 10 with these pixels, and another catches
    the bars in slots 24 and 25 (eight pixels in one column). Fourteen
    one-pixel objects two columns apart on one line overflow the run data
    queue, and exactly five are lost in every variant. Four one-pixel objects
    then close on every line for 24 lines with ``FLIGHT`` at 0x100000, and
    24 to 29 of them overflow the scheduler in the variants. The read accepts
    24 to 31. During these two bursts ``CONTROL`` makes the abort action equal
    to the default action, so every decision byte is the same whichever path
    the object took. Last come a 38 x 38 object at code 0xFF in every channel
    (an exact window gate on f0 and f5), a 39 x 4 object and a 2 x 39 object,
    which abort as oversize. The largest object is placed last because its
    columns keep a raised background for tens of lines.

    Before it come two scenes for the overflow rules, with the abort action 3
    and an exact window gate (action 2) on every object that a rule marks
    lost, set on the features that the model gives it as it stands. A design
    that misses a rule therefore decides that object by its gate. In the
    first, 31 bars close one a line and a short bar at column 248 closes
    first, so all 32 slots are busy for two lines. The bar at column 0 widens
    under a dropped dot at column 4, the bar at column 24 widens under the
    second of two dropped dots in a chain (columns 21 and 22), a run from
    column 42 starts without a slot and joins the bar at column 48, and a new
    object at columns 253 and 254 takes slot 31 under a dropped dot at column
    252. All four are lost, and four dots count in ``SLOT_OVERFLOW``. In the
    second, a nine-line object in slot 0 and 31 one-pixel objects share one
    line. Ten of them close there, and their readouts hold the record port
    through the next line, on which one run of 169 columns absorbs the other
    21. The last five merges find the command queue full in every variant,
    among them the one of slot 0. Two lines later a 3 x 3 object takes slot 0
    and is lost, and after its readout a 3 x 2 object in the same slot is
    decided whole. The oversize survivor aborts as oversize.

deadline
    ``FLIGHT`` is 3,500 cycles and ``LINE_TIME`` 302. Six lone objects are 2,
    8, 14, 20, 25 and 32 lines tall. The first four are issued with at least
    406 cycles in hand, and the last two abort at their deadline, at least 349
    cycles short. Then eight blockers of ten lines close on two lines and keep
    the gate engine busy while four objects of five lines close together.
    Their centroids are arranged so that the last one read out has the
    earliest deadline, and they are decided in reverse readout order. Then
    ``FLIGHT`` is raised to 0x8000, and one-pixel objects close four a line
    for eight lines and two a line for six more. This keeps 14 to 16 objects
    pending in the scheduler while new ones arrive, with no overflow, and the
    generator refuses the run if any variant stays below 14. Every decision up
    to here is checked for its place in the order.

    The last part has ``FLIGHT`` at 900 and eight pairs of lines. On the
    first line of a pair four dots close and keep the gate engine busy back to
    back. On the second, two objects whose deadline has passed close and wait
    behind them, and a dot after them reaches the scheduler in the cycle in
    which the engine frees and the first of the two late aborts takes the
    decision port. The gap after the first line differs from pair to pair (92
    to 99 pixels), so the dot's arrival moves against the engine in steps of
    about 1.2 cycles, and on the RTL one pair lands it in that cycle. A
    transform that took the early abort path's ready signal for the dot would
    then hand it over twice. The timing variants order the late aborts
    differently against the gates' decisions, so this part is checked by
    groups.

gates
    Gate 0 is a concave 8-vertex polygon on (f2, f3), gate 1 a tilted ellipse
    on (f0, f5), gate 2 a triangle (last vertex repeated) on (f3, f4) and gate
    3 an exact window. Gate 5, in the second lane, is an ellipse on f1 alone
    (``A`` = 1, ``R`` = 16) whose centre lies 66 below the largest f1 among the
    objects that no other gate takes, so that object lies one unit outside its
    edge. Blobs in eight column bands keep up to four closes a line. Gate 3 is
    disabled, rewritten with one SPI frame between lines, and enabled again:
    one object is decided by its old contents and ten by its new contents. A
    header write to enabled gate 0 is refused, the flag is read, the header is
    unchanged and the flag is cleared. A ``GATE_DATA_LO`` write to enabled gate
    1 is refused while ``GATE_ADDR`` still advances. ``THRESHOLD.offset`` is
    raised to 512 from line 56 to line 75, so dimmer objects (code 0xA0) on
    lines 60 to 67 are not detected, while those on lines 40 to 47 are.

reset_rst_n
    ``rst_n`` pulses at column 120 of line 46. Four objects are open in the
    labeller and four more lie in the delay line, and none of them is
    decided. A line follows at once, then the thresholds, ``CONTROL``, gate
    headers and enables are reloaded. The gate table words are not rewritten,
    because ``rst_n`` keeps SRAM contents. The counters count only the objects
    after the reset.

reset_stream
    The pixel reset at column 60 and the pipeline reset at column 170 of line
    46 each drop open objects and objects in the delay line. After each,
    ``CONTROL`` is rewritten, six objects on the first line taken are learned
    as background and never decided, and five objects on the first line whose
    mask is used (line 16) are decided. Seven objects of 4 x 3 pixels, eight
    columns apart, end a few columns before each reset column on the labelled
    line, so a run update is in progress when the reset arrives.

    Then ``BACKGROUND.learn_lines`` is set to 20 and, after three lines,
    ``pix_clk`` stops after five pixels of a line with ``pix_lval`` high
    (record ``EE``). While it stands, ``CONTROL.pipeline_reset`` is set and
    cleared 300 cycles later, and ``STATUS`` must read 0x18, because the core
    stays in reset until the pixel domain acknowledges. ``pix_clk`` then
    restarts with ``pix_lval`` low, and the new stream has a zero background.
    ``STATUS.learning`` must still be 1 after 19 lines and 0 after 20, and
    ``PIXEL_ERRORS`` must read 0, since the cut line is dropped by the reset.

    The FIFO overrun follows on the zero background, with an exact window
    gate (action 2) on a block of 6 x 9 pixels with trigger codes 230 to
    255. One such block is decided by the gate. Then a line of 81 pixels
    and a blank line come, and the core lags the camera by about 1,490 ns
    at the blank line, 383 ns less at each later line. The blank line and
    the next three lines lose their ends, and the core is ready about 40 ns
    ahead of the fourth, which is whole. The second block lies on the nine lines after the blank line at
    columns 112 to 117, beyond the columns the damaged lines keep, so its
    runs start on the line after the last damaged line. It must be aborted
    as ``lost`` with a single decision. A third block far below is decided
    by the gate again. ``PIXEL_ERRORS`` reads 5 at the end and
    ``LOST_OBJECTS`` 1. The lag at the last damaged line (about 340 ns,
    against the 160 ns that fill the FIFO) and at the first whole line keep
    every line's fate clear of the timing variants.

reset_spi
    Frames aborted after 13 bits start at columns 5, 100 and 240 of three lines
    during traffic. A good write follows each line, and reads right after show
    ``FLIGHT``, ``CONTROL``, ``GATE_ENABLE``, ``THRESHOLD`` and ``STATUS``
    with the values written. Every decision also shows that the aborted
    ``CONTROL`` write had no effect.

bist
    The dense nests run with their closes paused for four lines, and
    ``bist_en`` rises at column 100 of line 50. The testbench counts the core
    clock edges from ``bist_en`` to ``bist_done`` and requires 5,387, give or
    take one, which shows the length of every March element and of the port B
    pass. During the BIST the testbench reads ``STATUS`` with the frame's 8th
    rising edge placed 5.5 core cycles ahead of the earliest edge that this
    tolerance allows for ``bist_done``. A read captures a register within
    five core cycles of its 8th rising edge, so the read must show
    ``bist_done`` at 0, and the testbench judges it by the distance it
    measures to the rise at the pin. A second read after the BIST must show
    ``bist_done`` without ``bist_fail``.
    After BIST and ``rst_n`` a line follows, then the thresholds and the
    whole gates are reloaded, because BIST overwrote the gate table, and
    traffic is decided as usual.

background
    ``BACKGROUND`` is 0x6420: learning stays at 32 lines, and ``mask_shift`` is
    6 so that a masked column recovers in a few lines. The background (code
    0x70) differs from the power-up state, and objects from line 32 on are
    decided the same from zero and from all-ones memories. At line 84 the
    background steps to code 0x80. Every settled column is masked for 17 lines
    and then recovers. Columns crossed by the early objects keep a higher
    deviation and stay clear, so the masked areas close as seven objects, one
    of them 42 columns wide and aborted as oversize. Objects that start 20
    lines after the step are decided as usual.

registers
    Every register is read at its reset value, except ``GATE_DATA_LO``, whose
    read returns a gate table word. Each RW register is written with a pattern,
    mostly all ones (``CONTROL`` with its reset bits clear), and read back
    with its unused bits at 0, and every gate header with its own pattern. Writes to ``ID``,
    ``BIST_FAIL`` and ``STATUS`` change nothing. A gate word is written and
    read back through ``GATE_DATA_LO``, which advances ``GATE_ADDR`` and loads
    ``GATE_DATA_HI``. Then frames run at the interface's shortest spacing: each
    RW register is read right after a write of a new value, another register
    is read between a write and its read back, reads follow reads, and a gate
    word is written and read back through ``GATE_DATA_LO``.
    ``CONTROL`` = 0xC3 sets ``STATUS.stream_in_reset``. A
    long and a short line by one pixel, an oversize object and a deadline
    abort then move the counters, which are read, cleared by a write and read
    as 0 at the end. A dark patch with trigger codes 0x1E to 0x21, in the two
    lowest segments of the expansion, stays within the threshold and is never
    detected.

Figures
-------

======================================= ================ ======== =================
Figure                                  Model estimate   Limit    Run
======================================= ================ ======== =================
``bench_decision_interval_cycles``      151              160      dense_workload
``bench_latency_cycles``                310 and the FIFO 256      latency
``bench_lost_objects``                  0                0        dense_workload
======================================= ================ ======== =================

The latency run measures each of its closing lines, counted at the pins with
the pin delay (Verilator, the bench's own build):

===================== ============== ===========================
Closing line          Model estimate Bench, over its phases
                      (no FIFO)      where played
===================== ============== ===========================
eight merges          310            245
no merge              225            223
survivor changes      248            229
part joined later     288            241
seven arms, drawn     294            246 to 248
six close arms        295            247 to 249
gap of three          289            251 to 252
===================== ============== ===========================

The testbench measures these figures on the RTL. The model's figures are
estimates from the timing table, and the decision interval in dense_workload
is set by two closes a line, not by the gate engine, which runs back to back
only in the scheduler overflow burst of the limits run.

What is not covered
-------------------

* Cycle timing is estimated, so decision order is checked only where the
  variants agree, and the exact latency and interval come from the RTL.
* The expected files are made for two gate lanes. With three lanes you must
  regenerate them with ``LANES=3``, and the generator then refuses the limits
  and deadline runs as they stand, because the faster gate engine leaves too
  few objects pending. Those two scenes need more closes a line first.
* The latency run plays its lines with one ``pix_clk`` cycle of
  ``pix_lval`` low after each, except the slots of the worst shape, which
  have three. Other gaps, and the other shapes at a gap of three, are not
  played in the bench. Run ``func-5`` measured those over one core period
  only, which reaches half the phases between the pixel edge and the
  launching edge of the decision.
* A long line is played only one pixel over. A line dropped whole at the
  FIFO, which takes a run of short lines, is checked in the model's tests
  but not played in the bench.
* The latency run moves the phase of the pixel clock only, at the bench's
  core period, for its two sweep closing lines and the slots of the worst
  shape. The four others are measured at one phase each. The slots hold
  only the phases at which the RTL decides the object, so a change that
  makes it decided elsewhere with a longer latency goes unseen until
  ``scripts/latency_slots.py`` runs again.
* Object merges are dropped only while the command queue is full and the
  labeller's queue of merges and line ends (``command_issue``) drains. A
  merge that finds that four-entry queue itself full, behind a line end held
  for want of room, is not provoked. The one object that is both oversize and
  lost is the survivor of the dropped merges in the limits run.
* A provisional object that takes a stale slot and is then aliased to an
  older object is not played, nor is a stale slot whose next object is
  absorbed by a queued merge.
* The 24-bit deadline arithmetic never wraps within a run.
* Power-up memory contents other than 0 are checked only in the background
  run, and BIST results other than zeros only in the bist run.
* The decision FIFO never fills, because decisions leave every two cycles.
* No SPI frame arrives while the core still copies the previous one. At the
  shortest spacing the next frame's ``spi_cs_n`` falls 290 ns (34 core
  cycles) after the 48th rising edge, and its 8th rising edge comes
  1,030 ns (121 core cycles) after it, while the copy takes at most four
  core cycles and a gate table access at most eight more. A read whose data are not
  ready at the 16th rising edge, and a frame longer than 48 bits, cannot be
  provoked within the interface's rules either.
* The five-cycle read capture bound is checked for ``STATUS`` alone, in the
  bist run. The 25-cycle bound of a ``GATE_DATA_LO`` read that waits for the
  lanes and the six-cycle bound of a write show at no pin and are not
  checked. A write is seen by a read in the next frame at the shortest
  spacing.
* Scan shift, the clock muxes and ``test_mode`` are outside these runs; the
  scan shift simulation below covers shift alone.
* A gate write refused only because the object in evaluation sampled the
  gate's enable cannot be provoked. The write that clears the enable and the
  next write are at least one SPI frame apart (about 5 us, 590 core cycles),
  while an object holds its sampled enables for at most 140 cycles. The
  mutants that drop a sampled enable from the header lock
  (``register_file.sv``, ``gate_in_use[header_gate]`` held at 0, and
  ``gate_engine.sv``, bit 8 of the fetched enables held at 0) survive for
  this reason.
* For the same reason no frame ends while a gate table access is in flight.
  An access follows the end or the eighth bit of a frame and takes at most
  about ten cycles, because the lanes read the gate table in four cycles of
  every eight, while the next frame end is at least 4 us later. The mutant
  that serves a frame end during an access (``register_file.sv``,
  ``~host_req`` held at 1 in ``serve_end``) survives for this reason.
* The register file's ``end_seen`` flop without its reset cannot be told
  apart at the pins. The reset synchronizer holds the core reset for two
  ``clk`` edges after ``rst_n`` rises, and the request synchronizer holds 0
  throughout, so the flop loads 0 before the reset ends. That mutant
  survives sign-off's one-minute proof.
* A stream reset always lasts hundreds of cycles (a ``CONTROL`` frame, or
  BIST until ``rst_n``), so no sweep in progress outlives it. For the same
  reason the mutant that keeps the translation steps running through a
  stream reset (``record_control.sv``, ``step_shift`` not cleared) changes
  no output. Its steps run out within ten cycles, while the run data queue,
  the port B write enables and the held slot are still held in reset, and
  the next operation loads every translation word at its own step before
  it uses it. In the reset_stream run both resets arrive in step 3 of a
  run's translation, so the mutant's extra pop falls inside the reset.
* The BIST sees fault-free memories only, so a memory group that the March
  skips shows only where a later function reads it. No function reads a
  record word before its slot's first update has written it, so the mutant
  that takes records 2 and 3 out of the March (``mbist_stage.sv``,
  ``in_range`` held at 0 in their stage) changes no output. The mutant that
  removes the reset of that stage's read enable changes the register only
  until the first clock edge in reset, when it takes the idle controller's
  0, and its readers (the SRAMs' BIST read enables while their BIST enable
  is reset, and the checkers, held in reset) ignore it. A fault injected in
  the record memories is not played.
* A slot is read out only after its line end closed it, and it stays closed
  until that readout or a stream reset, which also empties the command
  queue. The mutant that lets a readout of slot 1 mark it releasable in any
  state (``slot_table.sv``, ``state == CLOSED`` held at 1) therefore changes
  no output.
* After a stream reset the labeller reads column 0 of the line above with a
  prefetch token, whose word it does not take, and no run can start on the
  16 lines after a reset, while the line end token reloads the window
  before every line. At column 255 nothing is read ahead, and the word held
  is column 255's own, which the window already holds as its middle column.
  The mutant that takes the right-hand word on its parity alone
  (``labeller.sv``, ``token3.line_end`` held at 1 in ``right_current``)
  therefore changes no output.
* The lane's ellipse comparison, split over several cycles for timing, has a
  surviving mutant that no test can kill: the load condition of the low
  borrow register in lane 0 held at 1 (``gate_lane.sv``, ``term_stage[4]``).
  The borrow is then written in every cycle, but the first term of every
  evaluation starts from a borrow of 0 without reading it, and each later
  term reads the value written one cycle before, which the mutant writes
  equally. Its extra writes fall after the result is registered, or in idle
  and polygon cycles, and are overwritten before the next first term. The
  lane's raw hit output does differ while its valid output is low, and the
  gate engine masks it with valid. A lane-level comparison of the two
  versions in Verilator (500,000 random gates for each of three seeds, the
  engine's load pattern with random gaps and stream resets) found the
  borrow register different in about 873,000 cycles a seed, none of them on
  a cycle that reads it, and no output mismatch. Sign-off's proof of this
  mutant stopped at its time limit without a verdict.

Checks of the netlists
----------------------

Three simulations of the project's own cover what the bench cannot see.
Each compiles the kit's cell models through ``scripts/cell_models.sh``,
which writes a run-time copy (never committed) with 0.1 ns on every flip-flop
and latch output. The kit's models drive ``Q`` with no delay, and behind a
clock tree of zero-delay buffers Icarus clocks a flop on a deeper branch in a
later delta cycle than its neighbour, which then passes its new bit on at
once: on the netlist of run route-6's global routing database the scan shift
simulation failed (298 of 801 bits wrong) with the kit's models and passed
with the copy. Clock gate outputs get no delay, so that gated and free
branches stay level.

``make reset-sim`` runs the synthesized netlist in Icarus with the kit's cell,
pad and SRAM models, holds ``rst_n`` low for 20 cycles, and checks that no
control output (``dec_clk``, ``dec_valid``, ``dec_data``, ``spi_miso``,
``scan_out``, ``bist_done``, ``bist_fail``) is unknown in any of the 400
cycles after release. ``make reset-sim-bad`` runs it without a reset, where
every cycle has an unknown output, and passes only if the check fails.

``make scan-sim`` writes the placed netlist, holds ``test_mode`` and
``scan_en`` at 1, shifts a pseudo-random stream into all four chains at
25 MHz, driving each bit 10 ns after the rising edge as the tester does, and
compares each ``scan_out`` with the stream delayed by the chain's shift
length from the placement report. The SPI output register is the one flop on
the falling edge. It heads chain 3, where it takes its bit in the same cycle
that ``scan_in`` changes, so that chain shifts in one cycle fewer than it has
flops, and pattern tools must be given the same count. ``make scan-sim-bad`` takes chain 0 one flop longer than
it is and passes only if the check fails. Capture and the ATPG patterns are
not simulated.

``make bist-sim`` runs the bench's BIST run (``+test=bist``) on a netlist in
Icarus, by default the final one (``NETLIST=`` names another), with the kit's
cell, pad and SRAM models. The SRAM arrays start at 0, since the kit's models
start unwritten words as unknown; other power-up contents are not simulated.
``make bist-sim-bad`` forces one read data bit of the first delay line's SRAM
to 1 while ``bist_en`` is high, and passes only if the bench reports that
``bist_fail`` is set after the BIST. On the placed netlist of the first
column of run place-4 (placement without timing repair), the run passed (``bist_done`` 5,386 core cycles after ``bist_en``) in
about 9 minutes, and the forced bit failed it as it must.

A stuck read bit fails every read of one bit position, so ``make
bist-sim-flip`` adds an error in one stored word instead. It inverts bit 13
of word 10 in channel 0's record SRAM 1,000 core cycles after ``bist_en``,
while the March is in its second element, and passes only if the bench
reports that ``bist_fail`` is set after the BIST.

On the netlist written from run route-6's global routing database (its
logic is that of the routed design: detailed routing adds no cell, and the
final netlist leaves the diodes and fillers out):

================ ============================================================
check            result
================ ============================================================
scan shift       passes, 801 bits compared on chains of 3,928, 3,928, 3,928
                 and 3,927 shift cycles
reset            **fails**: all four ``scan_out`` pins are unknown in all 400
                 cycles after reset, since each chain ends on a data register
                 without a reset; every other control output is known.
                 Placement now ends each chain on a flop with a reset; on the
                 placed netlist of CI's build of commit df4eb2a the
                 simulation passes, but no routed design has the change yet,
                 so the miss stands
BIST             passes, ``bist_done`` 5,386 core cycles after ``bist_en``
================ ============================================================

Run route-8's synthesized netlist has the register file that copies the SPI
frame header and the record merge whose step 6 takes a run's product alone.
Each BIST run below took about 17 minutes in Icarus:

======================== ======================================================
check                    result
======================== ======================================================
BIST, bench of 82b30a6   passes, 29 of 29 decisions and 9 registers,
                         ``bist_done`` 5,386 core cycles after ``bist_en``, no
                         unknown output (``dec_data`` included) at any core
                         clock edge after reset
BIST, timed read bench   passes as above, and ``STATUS`` reads 0x18 with its
                         8th rising edge 5.5 core cycles ahead of ``bist_done``
                         and 0x19 after the BIST
``make bist-sim-bad``    fails as it must, ``bist_fail`` set after the BIST
``make bist-sim-flip``   fails as it must, ``bist_fail`` set after the BIST
======================== ======================================================

On the synthesized netlist of run route-9, whose RTL is that of commit
a9c2ec2 with the held words of the record merge, both simulations in
Icarus passed. The reset simulation found no unknown control output in the
400 cycles after reset, and the BIST run decided all 29 objects and read
all 9 registers with ``dec_data`` known throughout (``bist_done`` 5,386
core cycles after ``bist_en``, 1,144 s). The held words have no reset, and
no unknown from them reached an output in either run. On route-7's netlists
the same BIST run had stopped on unknown ``dec_data[7:4]`` at core cycle
25,626. ``make bist-sim-bad`` on the same netlist failed as it must, with
``bist_fail`` set after the BIST.

Running
-------

From the top of the repository:

=========================== =============================================
Command                     Does
=========================== =============================================
``make model-test``         runs the model's own tests with pytest
``make cases``              writes ``tests/cases`` from the model
``make cases-check``        fails when ``tests/cases`` differs from the model
=========================== =============================================

The generator prints each run with its lines, cycles and decisions and the
facts quoted above. The two overflow scenes of the limits run can also be
written alone, each with its own gates, for a look at one rule at a time:
``python3 model/cases.py --out build/scenes slot_overflow merge_overflow``
writes them under ``build/scenes``, and the testbench plays one from a
folder whose ``tests/cases`` holds it. They are not bench runs, since the
bench takes twelve at most. It needs Python 3.11 with numpy, and the tests need
pytest.

The FIFO overrun scene can be written alone in the same way, learned on the
zero background, as ``fifo_overrun``.
