Funchal-SDE specification
=========================

Funchal-SDE is the sort decision chip of an imaging cell sorter. It receives
four 8-bit companded pixel channels from a line-scan camera, finds objects in a
trigger channel, sums their moments in all four channels, forms a feature
vector for each closed object, tests it against up to 32 gates and sends one
decision byte per object to the droplet charging driver. The chip is built in
IHP SG13G2 with the kit's standard cells, SRAMs and I/O pads, as one flat level
named ``funchal``. The core clock is 117.5 MHz (period 8.510 ns).

Ports, registers and the outcome of colliding requests are given in
:doc:`interface`. This page gives the function, the budgets, the floorplan and
the clocking.

Data flow
---------

A line is 256 pixels. The pixel port captures each pixel beside the pads and
hands it to the core clock through an asynchronous FIFO. The core takes at
most one pixel (all four channels) per cycle.

#. The threshold unit expands the trigger channel, compares it with the
   column's background and produces one mask bit per pixel.
#. Each channel is delayed by 16 lines. The mask bit joins a 16-line history
   held per column, so when a delayed pixel comes out of the delay line its own
   mask bit and the mask bit of the line below it are known.
#. The labeller finds runs of mask bits on the delayed line, joins them to the
   objects of the line above (8-connected) and decides when an object closes.
#. The accumulators sum each run's pixels in every channel. Successive runs of
   one object on a line are added together before they are queued.
#. The record merge adds each queued entry into the object's record, one
   record SRAM per channel, and merges records when two objects join.
#. When an object closes, its records are read out. The transform forms the
   feature vector and the deadline.
#. The scheduler holds up to 16 transformed objects in deadline order. The gate
   lanes test the earliest one against every gate. The decision unit sends the
   result on the half-rate decision port.

Every unit boundary is registered on both sides.

Clocks and modes
----------------

========== ============================ ============ ===================================
Clock      Source                       Period       Use
========== ============================ ============ ===================================
clk        pad ``clk``                  8.510 ns     core (func, bist), 40 ns in shift
pix_clk    pad ``pix_clk``              10 ns        pixel capture and FIFO write side
spi_sclk   pad ``spi_sclk``             100 ns       SPI shift logic, mode 0
dec_clk    ``clk`` divided by 2         17.02 ns     decision output registers and pad
========== ============================ ============ ===================================

``pix_clk`` and ``spi_sclk`` are asynchronous to ``clk``. ``dec_clk`` is made
by a toggle register on ``clk``. Its output drives the ``dec_clk`` pad and,
through a clock mux, the clock pins of the ``dec_valid`` and ``dec_data``
registers, so data leave on the same edge that the pad forwards.

===== ========== ========= ========= ==========================================
Mode  test_mode  scan_en   bist_en   Purpose
===== ========== ========= ========= ==========================================
func  0          0         0         normal operation (power and IR drop use it)
shift 1          1         0         scan shift at 25 MHz
bist  0          0         1         memory BIST at the core clock
===== ========== ========= ========= ==========================================

When ``test_mode`` is 1, three clock muxes move the ``pix_clk`` domain, the
``spi_sclk`` domain and the decision registers onto ``clk``, so every scan
flop shifts on one clock. Clock gates are ``sg13g2_slgcp_1`` cells behind the
``clock_gate`` wrapper, with the test enable on ``scan_en``.

Resets
------

Every reset asserts and releases as stated below. No port accepts a transfer
while the logic behind it is in reset.

``rst_n`` (pad)
    Asserts asynchronously in every domain and releases through a two-flop
    synchronizer in each domain (``clk``, ``pix_clk``, ``spi_sclk`` and the
    decision registers). Every register, counter and configuration value goes
    to its reset value. SRAM contents are not cleared.

Stream reset (``CONTROL.pixel_reset``, ``CONTROL.pipeline_reset``, BIST)
    Either control bit, and BIST entry, holds the whole stream in reset: the
    pixel port, the FIFO and every unit of the object pipeline. Open and closed
    objects are dropped, the scheduler and decision FIFO are emptied and the
    decision port goes idle at its next ``dec_clk`` edge. Registers,
    thresholds, gate headers and the gate table are kept. The reset is applied
    synchronously in the core, as ordinary timed data, so SRAM inputs and the
    decision pins change only at clock edges. It reaches the ``pix_clk`` domain
    through a synchronizer, and the core leaves reset only after the pixel
    domain has acknowledged, through a second synchronizer, that its FIFO
    pointer is cleared. The request is held until that acknowledgement, so
    while ``pix_clk`` is stopped the core stays in reset, with
    ``STATUS.stream_in_reset`` at 1, however briefly the control bit was set.
    After release, the first line taken is the first whose ``pix_lval`` rises
    after the pixel domain has left reset.

``spi_cs_n`` high
    Resets the SPI shift logic asynchronously and discards a frame in
    progress. ``spi_cs_n`` is timed to ``spi_sclk`` as an input, so it needs
    no synchronizer. In test mode this reset is held off.

``bist_en`` rising
    Asserts the stream reset and clears every gate enable, then runs the
    memory BIST. The stream reset stays asserted after ``bist_en`` falls, until
    ``rst_n``. The host then reloads thresholds and gates.

With ``test_mode`` at 1, every reset synchronizer passes the ``rst_n`` pad
straight through and the stream reset and ``spi_cs_n`` reset are held off, so
scan shift and capture never fire an internal reset.

The two control bits have the same effect. A reset of the pixel port alone
would leave objects open that never receive their next line, and a reset of
the pipeline alone would let the pixel port accept data while the logic behind
it is held, so neither is offered.

Pixel input
-----------

The pixel domain samples ``pix_data``, ``pix_lval`` and ``pix_dval`` on the
rising edge of ``pix_clk``. A line starts at the first pixel with ``pix_dval``
high after ``pix_lval`` rises. Pixels 0 to 255 of the line are written into the
FIFO, with a line-start flag on pixel 0, and a line-end word follows when
``pix_lval`` falls. Further pixels of the same line are dropped. The FIFO holds
16 words and uses Gray pointers.

The core reads at most one word per cycle. A line whose line-end word comes
before pixel 255 is completed by the core with zero pixels, one column a
cycle, before the next line starts. After column 255 the core inserts one idle
cycle, the line-end cycle, in which the labeller finishes the line. The line
counter (``line``, 8 bits, counting from 0 after the stream reset) advances at
each line end, and ``lines_since_reset`` counts the same lines and saturates
at 255.

A line at 100 MHz lasts at least 257 pixel cycles with its gap (2.57 us, 302
core cycles), and the core needs 257 whatever the line's length, so the core
keeps 15% in hand. After a short line it lags the camera, and the FIFO
overflows while it catches up. A line is then never split: it is written from
its first pixel or not at all, and the first pixel that finds the FIFO full
ends it. Its line-end word is written, marked damaged, as soon as there is
room, and the core completes it with zeros. A line whose first pixel finds the
FIFO full, or finds the previous line-end word still waiting, is dropped whole
and never reaches the core, and the next line written is marked damaged. Every
line that is short, long, cut or dropped counts once in ``PIXEL_ERRORS``.
The labeller marks ``lost`` the objects beside a damaged line, by the overflow
rules of the labeller. One line of 43 pixels followed by full lines damages about five
lines.

Pixel expansion
---------------

Every 8-bit code ``c`` is expanded to a 12-bit linear value ``v`` with a
segment ``s = c[7:5]`` and mantissa ``m = c[4:0]``::

    v = m                       for s = 0
    v = (32 + m) << (s - 1)     for s = 1 to 7

So ``v`` runs from 0 to 4032. The trigger channel (``CONTROL.trigger``,
default channel 0) feeds the threshold. All four channels feed the
accumulators.

Background and mask
-------------------

The ``bg_stats`` SRAM holds, for each column, the background mean ``mean`` and
mean absolute deviation ``dev``, both unsigned 12.4 fixed point (16 bits). For
each pixel of the trigger channel, with ``v16 = v << 4``::

    diff  = |v16 - mean|
    limit = ((dev * k) >> 2) + (offset << 4)
    raw   = diff > limit

``k`` and ``offset`` come from ``THRESHOLD``. The mask bit is ``raw``, forced
to 0 while ``lines_since_reset`` is below the learning length ``L``
(``BACKGROUND.learn_lines``, default 32, and values below 16 act as 16).

The statistics are updated on every pixel with a shift ``r``::

    r     = 2                 while learning
    r     = clear_shift       if raw is 0 (default 4)
    r     = mask_shift        if raw is 1 (default 8)
    mean' = mean + ((v16 - mean) >>> r)
    dev'  = dev  + ((diff - dev) >>> r)

The shifts are arithmetic (rounding towards minus infinity) on 18-bit signed
differences. While learning, the background follows every pixel quickly, so a
column whose contents start wrong (power-up, reset, BIST) is learned within
``L`` lines. Afterwards it still adapts slowly under the mask, so a column that
is masked on every line after an illumination step recovers.

Because the mask is forced to 0 for at least 16 lines after every reset, no
history bit written before the reset is ever read as a mask bit.

Mask history and delay lines
----------------------------

The ``bg_mask`` SRAM holds one 32-bit word per column:

======= ====================================================================
Bits    Field
======= ====================================================================
15:0    mask history: bit 0 is the newest line, bit 15 the line 15 lines older
20:16   label of the column on the last labelled line
21      label valid
22      line parity of the last labelled line
23      overflow column on the last labelled line
31:24   0
======= ====================================================================

At column ``c`` of new line ``n`` the word is read once and written once. Bit
15 of the word read is the mask of the delayed line ``n - 16`` at column
``c``, and bit 14 the mask of the line below it (``n - 15``). The word written
is ``{label fields, history[14:0], new mask bit}``.

Each channel's delay line is a 512x64 single-port SRAM that holds 16 lines of
256 pixels, eight pixels a word, at address ``(line mod 16) * 32 + c / 8``. In
every group of eight pixels the word is read (the delayed pixels) before the
new eight pixels are written to the same address. The delayed pixel of column
``c`` reaches the accumulators in the same cycle as the labeller's decision for
column ``c``.

The labeller treats the delayed mask as 0 while ``lines_since_reset`` is below
16, and a stored label is used only if its valid bit is set, its parity equals
the parity of ``line - 1``, and ``lines_since_reset`` is at least 1.

Labelling
---------

The labeller works on the delayed line, one column per pixel, with a window of
the previous line's labels at columns ``c - 1``, ``c`` and ``c + 1``.

Slots
    There are 32 object slots. Each has a state (free, live, closed, retired),
    an origin ``(ox, oy)`` (column and line of its first pixel), a bounding box
    (``xmin``, ``xmax``, ``ymin``), and the flags ``seen``, ``cont``,
    ``oversize`` and ``lost``. A free slot is allocated as the lowest-numbered
    free slot.

Runs
    A run is a maximal sequence of mask bits on the delayed line. At its first
    column, the run takes the first valid label found at ``c - 1``, ``c``,
    ``c + 1`` (in that order), and any other valid label in that window is
    joined as below. If there is none, a slot is allocated and the run is
    provisional. Every label read passes through the alias table, which
    always points at a live slot.

Joining
    When a column of the run finds a label ``X`` that differs from the run's
    label ``R``:

    * if ``R`` is provisional, ``R`` is aliased to ``X`` and the run takes
      ``X``. ``R`` holds no record, so nothing is merged.
    * otherwise ``X`` is absorbed into ``R``: ``X`` is aliased to ``R``, every
      alias that pointed at ``X`` is moved to ``R``, ``R`` takes the union of
      both bounding boxes and flags, and an object merge ``X`` into ``R`` is
      queued.

    Each column is written to ``bg_mask`` with the run's label as known at that
    column. Columns written with a label that is later aliased are redirected
    by the alias table when the next line reads them.

Continuation and close
    A run continues if any bit of the line below (history bit 14) is set at a
    column from its first column minus one to its last column plus one. At the
    run's end its label ``R`` gets ``seen`` and, if it continues, ``cont``. At
    the line-end cycle every live slot that is not both ``seen`` and ``cont``
    closes, and ``seen`` and ``cont`` are cleared. An object therefore closes at
    the end of its last line, not one line later.

Freeing
    A slot that closes at the end of line ``L``, or is aliased during line
    ``L``, is free again from the start of line ``L + 2``, or from the first
    line start after its record has been read out if that is later. Its label
    can still be read from ``bg_mask`` during line ``L + 1``.

Largest object
    An object whose bounding box grows beyond 38 columns or 38 lines is marked
    ``oversize``. Its further runs are not queued, and it gets an abort
    decision when it closes. The 38 by 38 limit follows from the record words
    in the next section.

Overflow
    If no slot is free for a new run, the run is labelled invalid in
    ``bg_mask``. If it ends without touching a labelled object, it is dropped
    and ``SLOT_OVERFLOW`` counts it. If the run data queue or the command queue
    is full when an entry must be queued, the entry is dropped and its object
    is marked ``lost``. If
    the command queue cannot take an object merge, the alias is still made and
    the survivor is marked ``lost``. A ``lost`` or ``oversize`` object gets an
    abort decision at its close and is counted once, at its readout, in
    ``ABORTED_OVERSIZE`` if it is oversize and otherwise in ``LOST_OBJECTS``.
    A line end that finds the command queue full is held
    in the labeller, the closes of later line ends are added to it, and it is
    queued first when a place frees, with the line and ``t_close`` of the
    first line end it holds.

    Both overflows can be reached from the pins, the slots by more than 32
    objects open at once and the command queue by more object merges on one
    line than it holds while the record port is busy. An object is then marked
    ``lost`` by the following rules whenever it may lack pixels or hold stale
    words, so that it is never decided as if whole.

    * A column that a run covers while the run has no label is an overflow
      column of its line, and is read on the next line under the same parity
      and reset rules as a stored label. A run that starts without a slot and
      later joins a labelled object marks that object ``lost`` at the run's
      last column, because the next line may start a separate object below
      the columns before the join.
    * A run that finds an overflow column of the line above at ``c - 1``,
      ``c`` or ``c + 1`` of any of its columns ``c`` marks ``lost`` the object
      that holds the run at its last column, whether that object is old,
      joined on this line or allocated at this run. A run that finds one and
      ends without a label is dropped and counted like any other, and its own
      columns are overflow columns for the next line.
    * A run on a damaged line, or on the line taken just before or just
      after it, marks ``lost`` the object that holds the run at its last
      column, because the object may have had pixels in the part of the
      damaged line that the FIFO dropped, or in lines dropped whole.
    * An object merge that the command queue cannot take leaves the absorbed
      slot's words in its record with the ``written`` bit set. From then on,
      every object that takes that slot is marked ``lost`` as it is
      allocated, until an object in the slot is read out or is absorbed by an
      object merge that is queued.

    Each object marked by these rules is counted once, at its readout, as
    above. ``SLOT_OVERFLOW`` counts every run that ends without a label.

Run sums
--------

Each accumulator expands its channel and sums every run with absolute columns
``c`` (0 to 255)::

    n  = number of pixels        S0 = sum v
    S1 = sum c * v               S2 = sum c * c * v        (all modulo 2^32)

Successive runs on one line with the same label are added into one entry. The
entry is queued when a run with another label ends and at the line end. An
object merge leaves the entry pending, and when it absorbs the entry's object
the entry moves to the survivor, with the survivor's origin. A record is a sum,
so the order of its updates does not matter. Absolute columns make this an
addition, and no object needs to be known when a run starts.

Records
-------

Each channel has a two-port 256x32 record SRAM with 32 slots of eight words.
Word ``w`` of slot ``s`` is at address ``8 * s + w``. Coordinates are relative
to the origin of the object, ``x = c - ox`` and ``y = line - oy``.

==== =========================== =======================================
Word Content                     Range for a 38 x 38 object at v = 4032
==== =========================== =======================================
0    n                           1,444
1    sum v                       5.8e6
2    sum x v (signed)            1.1e8
3    sum y v (signed)            1.1e8
4    sum x x v                   2.7e9 (unsigned)
5    sum y y v                   2.7e9 (unsigned)
6    sum x y v (signed)          2.0e9 (below 2^31 = 2.15e9)
7    origin                      ox in 7:0, oy in 15:8
==== =========================== =======================================

Only channel 0's shape reaches the features, so the records of channels 1 to
3 keep word 1 (sum v) alone, and their run sums S1 and S2 are not stored.

The origin lies inside the bounding box, so ``|x|`` and ``|y|`` are at most 37.
Word 6 binds: for a box of side ``a``, its largest magnitude is
``4032 * (a (a - 1) / 2)^2``, which is below 2^31 for ``a = 38`` and above it
for ``a = 39``. That sets the 38 by 38 limit. All arithmetic is modulo 2^32, so
every word is exact whenever its true value fits.

A queued run entry (``n``, ``S0``, ``S1``, ``S2``, label, ``y``) is added to
the record as::

    w0 += n       w1 += S0      w2 += S1 - ox*S0       w3 += y*S0
    w4 += S2 - 2*ox*S1 + ox*ox*S0                       w5 += y*y*S0
    w6 += y*(S1 - ox*S0)        w7  = {oy, ox}

An object merge of ``B`` into ``A`` translates ``B`` by ``dx = oxB - oxA`` and
``dy = oyB - oyA`` (signed) and adds it::

    w0 += n             w1 += S
    w2 += Sx + dx*S     w3 += Sy + dy*S
    w4 += Sxx + 2*dx*Sx + dx*dx*S
    w5 += Syy + 2*dy*Sy + dy*dy*S
    w6 += Sxy + dx*Sy + dy*Sx + dx*dy*S

The record merge keeps one ``written`` bit per slot. The first update of a
slot whose bit is clear writes instead of adding. A readout clears the bit, and
so does an object merge for the absorbed slot, so slots never need clearing.

Record merge pipeline
---------------------

The four record merges run in lock step on one command stream. The labeller
issues three commands: run (slot, ``y``, ``ox``, and an entry of the run data
queue), object merge (absorbed slot, survivor, ``dx``, ``dy``), and line end
(with the mask of slots that closed on that line). The command queue holds 16
commands and the run data queue 4 entries. A run's entry leaves the run data
queue at step 4 of its translation.

Each record merge holds words 0 to 6 of one slot in registers, the held
words. Every update adds to the held words, writes each sum on port B and
keeps it, so the held words are always those of the slot updated last, equal
to its record once the writes are done. Port A serves three sweeps, each of
words 0 to 6 in order, one per cycle, registered three cycles after the read:

========= ==========================================================
Sweep     Use
========= ==========================================================
source    the absorbed slot's words, to the translation
fill      a survivor's words, into the held words
readout   a closed slot's words, to the transform's input buffer
========= ==========================================================

Word 7, the origin, is written by every run update and read by no sweep.

A run translates its entry from the cycle after it starts. If its slot is not
the held slot, a fill reads the slot's words first. An object merge whose
survivor is held reads the absorbed words in a source sweep. One that absorbs
the held slot fills the survivor instead and takes the absorbed words from the
held words, which the fill replaces one word at a time after reading it. One
that finds neither slot held reads the source and then fills. The translation
uses one 16 x 32-bit multiplier. The update adds word ``w`` in step ``5 + w``
of the translation (step 0 is the first word), or after the fill, and writes
it on port B a cycle later. Words 0 to 7 of a run and 0 to 6 of a merge are
updated, so a run's update takes eight cycles and a merge's seven.

Steps 0 of two operations are at least seven cycles apart, and eight behind
a merge that fills after its source, so a word of the translation is reloaded
only after the update has taken it, and the multiplier is never asked twice
in one cycle. The translation shifts and the origin are taken over at step 0.
A merge therefore takes seven port A cycles, or 14 with both a source and a
fill, a run seven with a fill and none without, and a readout seven, or none
when the slot read out is the held slot. A line-end command reads out the
closed slots in ascending slot order into the transform's input buffer,
waiting while the buffer is full.

A sweep that reads a slot waits until every update of that slot ordered
before it has written its words, and a port A readout waits for the last
update in all cases. A readout of the held slot takes each word from the held
words instead, one a cycle, a cycle after the last update has added that
word, so it may start three cycles before that update has written its words.
The transform's input buffer offers the object once words 0 and 1 are in,
and the transform takes words 2 to 6 five cycles after it accepts, by which
time they are in. A fill never overwrites held words that an update has
still to add to. An assertion in the record merge checks, at every source or
readout read on port A, that no update of the same slot is queued or in
flight, and at every read that no write to the same address lands in that
cycle. For a readout of the held words it checks that the update has added
each word taken and that no other slot's update is in flight. The merge-pipeline model
in ``model/murphi`` follows the pipeline of the freeze, with a survivor
sweep on port A and no held words, and does not cover this one.

Port budget
    Per line, ``8 * entries + 8 * closes + 16 * merges`` cycles of the record
    merge must stay below 301. The budget counts every operation at its
    longest, and a held slot makes an update or a merge shorter. Entries are
    counted after runs of one object on a line are added together. A burst is
    absorbed by the queues. The transform's input buffer holds one object and
    the transform takes about 56 cycles, so more than two closes on one line
    hold the record port beyond this budget while the readouts wait.

Transform
---------

The transform takes closed objects in readout order, gives each the next
sequence number modulo 64 as its tag (oversize and lost objects too, and the
sequence restarts at 0 after any reset), and forms eight 16-bit features. From
channel 0's record (``S``, ``Sx``, ``Sy``, ``Sxx``, ``Syy``, ``Sxy``)::

    r    = floor((2^32 - 1) / S)                 (0 if S = 0)
    mx   = (Sx  * r) >>> 24      my  = (Sy  * r) >>> 24      (signed, 8 fraction bits)
    mxx  = (Sxx * r) >>  24      myy = (Syy * r) >>  24
    mxy  = (Sxy * r) >>> 24
    vxx  = max(mxx - ((mx * mx) >> 8), 0)
    vyy  = max(myy - ((my * my) >> 8), 0)
    vxy  = mxy - ((mx * my) >>> 8)
    t    = (vxx + vyy) >> 1
    d    = (vxx - vyy) >>> 1
    q    = isqrt(d * d + vxy * vxy)
    l1   = t + q             l2 = max(t - q, 0)

``isqrt`` is the integer square root (floor). The features are:

=== ================================================= ==========================
f   Feature                                           Unit
=== ================================================= ==========================
0   area ``n`` (channel 0 word 0)                     pixels
1-4 ``(sum v) >> 7`` of channels 0 to 3               1/128 of linear units
5   major axis ``isqrt(l1 << 4)``                     1/16 pixel (four sigma)
6   minor axis ``isqrt(l2 << 4)``                     1/16 pixel (four sigma)
7   tilt ``vxy + 32768``                              1/256 pixel squared
=== ================================================= ==========================

Features saturate at 0 and 65,535. Feature 7 is the intensity-weighted
covariance of x and y, offset by 32,768, so it is above 32,768 for an object
whose long axis runs from the top left to the bottom right and below it for
the mirror image. The deadline, in core cycles modulo 2^24, is::

    depth    = max((last_y << 8) - my, 0)            (last_y = close line - oy)
    deadline = t_close + FLIGHT - ((depth * LINE_TIME) >> 8)

``t_close`` is the cycle counter at the line-end cycle of the closing line, and
``FLIGHT`` and ``LINE_TIME`` are registers. The close is the labeller's line
end of the delayed line, 16 lines after the camera sent it, so the centroid
line passed the imaging line ``depth / 256 + 16`` lines before the close.
``FLIGHT`` is therefore the flight time from the imaging line to the
charging point less ``16 * LINE_TIME``.

An object marked ``oversize`` or ``lost`` skips the scheduler and gets the
abort action at once.

Scheduler
---------

The scheduler holds 16 entries of tag, deadline and features in registers,
sorted by deadline (earliest first, compared as signed 24-bit differences). A
new object waits one cycle in an intake register, where it is compared with
all 16 entries, and is then inserted in place, behind any entry with an equal
deadline. If all
16 are taken, the new object gets the abort action and ``SCHED_OVERFLOW``
counts it.

When the gate engine can take an object, the head entry is issued if
``deadline - now`` is at least ``EVAL_CYCLES``, the longest time from issue to
the decision at the pins. ``EVAL_CYCLES`` is ``8 * ceil(32 / LANES) + 16``
(144 at two lanes, 104 at three). Otherwise the head is
aborted, counted in ``DEADLINE_ABORTS``, and the next head is tried in the
next cycle. Because entries are sorted, a head that can finish means that
every entry behind it can too if started now. Insert, issue and abort can all
happen in one cycle: the abort or issue acts on the old head, and the new entry
is placed among the remaining ones.

Gate evaluation
---------------

There are 32 gates. Each has a header in registers (type, feature selectors
``a`` and ``b``, action) and four 64-bit words in the gate table, two
single-port 64x64 SRAMs. Words 0 and 1 of gate ``g`` are in bank 0 at
addresses ``2g`` and ``2g + 1``, words 2 and 3 in bank 1 at the same
addresses. The point tested is ``(fa, fb)``, the selected features.

Polygon (type 0)
    Word ``k`` holds vertices ``2k`` and ``2k + 1`` as ``{y1, x1, y0, x0}``,
    16 bits each. Edges run from vertex ``i`` to ``i + 1`` (modulo 8). An edge
    with ``(yi > fb) != (yj > fb)`` crosses when
    ``(fa - xi) * (yj - yi) < (fb - yi) * (xj - xi)`` for ``yj > yi``, or ``>``
    for ``yj < yi``. The point is inside when the number of crossings is odd.
    A polygon with fewer vertices repeats its last vertex.

Ellipse (type 1)
    Word 0 holds ``cx`` (15:0) and ``cy`` (31:16), word 1 the signed
    coefficients ``A`` (15:0), ``B`` (31:16), ``C`` (47:32), and word 2 a
    signed 48-bit ``R`` in bits 47:0. With ``dx = fa - cx`` and
    ``dy = fb - cy``, the point is inside when
    ``A * ((dx*dx) >>> 8) + B * ((dx*dy) >>> 8) + C * ((dy*dy) >>> 8) <= R``.
    An ellipse ignores bits 63:48 of words 1 and 2, and word 3.

Vertices and centres are unsigned.

A gate takes eight cycles in a lane, one edge or ellipse term per cycle, with
two pipelined multipliers. Gate ``g`` runs in lane ``g mod LANES``, and each
lane prefetches its next gate's four words while it evaluates the current one.
One object takes ``8 * ceil(32 / LANES)`` cycles, whatever the enables.

The enables are sampled at the object's first prefetch. A gate whose live or
sampled enable is set cannot be written, so no object sees a gate half
written.

Decision
--------

The action is that of the lowest-numbered sampled-enabled gate that hits, or
``CONTROL.default_action`` if none hits. Aborted objects get
``CONTROL.abort_action``. Each decision is the byte ``{action[1:0],
tag[5:0]}``. Decisions enter a 16-entry FIFO in the order they are made and
leave on the decision port, at most one per ``dec_clk`` cycle, with
``dec_valid`` high for one ``dec_clk`` cycle per byte. The driver samples
``dec_valid`` and ``dec_data`` on the rising edge of ``dec_clk``.

Memory BIST
-----------

On ``bist_en`` the sequencer stops functional traffic, holds every functional
memory enable at 0 from a cycle before to a cycle after the change of the
SRAMs' ``BIST_EN``, and runs March C- on all 12 SRAMs in parallel through
their BIST ports::

    up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

with all-zero and all-one data on every bit, at the core clock. Two-port SRAMs
are written and read on port A, then read on port B in a last up(r0) pass.
Address, data and enables reach each SRAM group through a registered local
stage, and each group's compare result returns through a register. At the end
every word of every SRAM holds 0, ``bist_done`` rises, ``bist_fail`` shows
the OR of the twelve fail bits, and
``BIST_FAIL`` holds each one. Both pins stay until ``rst_n``. The March
elements run in lock step over 512 addresses (the smaller SRAMs sit out the
addresses they lack), then port B is read over 256 addresses, so ``bist_done``
rises with the 5,387th rising edge of ``clk`` after ``bist_en`` rises at its
pin, give or take one.

Budgets
-------

Latency
    The bound is counted from the ``pix_clk`` edge at the pins that takes
    pixel 255 of the camera line during which the closing line is labelled,
    to ``dec_valid`` at the pins, and must be at most 256 core cycles with
    nothing else pending, that is, no other object has a command in the
    record merge's queues or is in the transform, the scheduler or the gate
    engine. The bench takes ``dec_valid`` to settle at the pins 11.5 ns (1.35
    cycles) after the ``dec_clk`` edge that launches it, above the 10.1 ns
    of run ``release-1.2`` at the slow corner, so the path to that edge must
    stay below about 254.6 cycles.

    With two lanes and no merge on the closing line, the pixel crossing and
    the labeller queue the closing run and the line end about 17 cycles after
    the pin edge. The run's update adds its words from six cycles after it
    starts, and the readout of the held slot takes each word from the held
    words a cycle after the update has added it. The transform accepts the
    object once words 0 and 1 are in, nine cycles after the run starts, and
    takes the other words five cycles later. The transform then takes 50
    cycles, the scheduler 3 when its list is empty, the gate engine 140 from
    issue to result, and the decision FIFO and half-rate output 2 or 3 to the
    launching edge. That makes 219 to 221.2 cycles to the launching edge over
    the pixel clock's phase, and at most 223 at the pins, which is the
    budget of a closing line without merges at two lanes. Three lanes take
    about 40 cycles less.

    Object merges queued in the last columns of the closing line come on top,
    because the closing run's update waits behind them. The first takes 14
    port A cycles when it reads the absorbed slot and fills the survivor, and
    each later one seven, because the survivor is then held. The run's update
    follows the last merge's without a port A sweep. Each merge joins an
    object that ended a run on the line above, and the run data queue takes
    those runs' entries without a loss for at most about five objects with
    one-column gaps. A further object is ``lost`` and aborted without the gate
    engine.

    The worst shape found takes 249.8 cycles to the launching edge and 252
    at the pins: one object with one-column arms at columns 241, 243, 245,
    247, 249 and 255, joined by a closing line from 241 to 255, with
    ``pix_lval`` low for three ``pix_clk`` cycles after each camera line.
    Run ``func-5`` found it over 24 pixel phases of one core period, line
    gaps of 1 to 3 cycles and arm heights changed by a line, with two other
    shapes that take up to 248.7 and 247.5 cycles to the edge. Longer gaps,
    up to 48 cycles, take no more. The arm heights change only the pixel
    phases at which the object is lost. A decision leaves only at a
    ``dec_clk`` edge, every other ``clk`` edge, so the same pixel phase costs
    one cycle less on the other half of the ``dec_clk`` period. The bench's
    latency run plays this shape at a gap of three at the four of 48 phases
    over two core periods at which the object is decided, and measures 252
    at the pins (run ``func-6``).

Decision interval
    One object takes 128 cycles of the gate engine at two lanes, and the
    transform of the next object overlaps it, so the engine finishes one object
    every 128 to 134 cycles, below the 160 allowed.

SRAM read timing
    Clock to output at the slow corner is 5.3 ns (256x32), 5.2 ns (64x64) and
    6.5 ns (512x64) of 8.51 ns. Every output bus goes straight into a register
    at the macro's pin edge, and every SRAM input comes from a register beside
    it.

Decision port
    Data launch on the ``dec_clk`` edge that the pad forwards, so they have
    17.02 - 7.7 - 0.255 = 9.07 ns for setup, and the equal pad delays cancel.

Cell count
    The plan estimates about 40,000 cells at two lanes. ``LANES`` is set from
    the first synthesis to the value whose count comes nearest 32,000; the
    figures are in :doc:`implementation`.

RTL freeze
----------

The RTL is frozen at commit fc0b7e8, together with this outline:

==================== =====================================================
Item                 Value
==================== =====================================================
Core                 2,419.20 um square, lower left at (354.24, 355.32) um
Die                  3,130 um square
Core utilization     56% of the core with the finished layout, fillers
                     left out, and about 51% after placement
SRAMs                12, at the places listed in :doc:`implementation`
==================== =====================================================

The core is sized from the cell and SRAM area of the first finished layout
(run ``route-6``), so that the finished layout fills 56% of it. The
derivation is in :doc:`implementation`, section "Die and core".

The last changes before the freeze came from the setup paths of that run.
The label alias table loads its 32 entries through enables instead of 32
clock gates, whose enables came from the label lookup 1.17 ns ahead of the
registers' clock. The record merges add the stored word unmasked and let the
keep decision select after each adder, instead of masking the adders'
operands from one register that drives all four merges.

A later RTL change needs a reason from a report, a review or a failing test.
The changes since the freeze are listed below with the section that
specifies each and the run record that gives its reason.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Change
     - Specified in
     - Reason
   * - The register file copies an SPI frame's address, direction and write
       data into ``clk`` registers once the synchronized request or end
       toggle shows the frame, and decodes only the copies. A read takes one
       core cycle more.
     - :doc:`interface`, "SPI"
     - sign-off setup, run ``route-7``
   * - The sum of a run's step 6 in the record merge is the product alone,
       and the keep decision selects after the adders.
     - "Record merge pipeline"
     - gate-level BIST simulation, run ``route-7``
   * - The record merge holds the words of the slot it updated last, reads
       words 0 to 6 in each port A sweep and overlaps the translations of two
       operations. An object merge moves the line entry to the survivor.
     - "Record merge pipeline", "Run sums"
     - bench ``test=latency``, run ``route-9``
   * - The pixel port writes a line whole or ends it at the first pixel that
       finds the FIFO full and marks the line damaged. The labeller marks
       ``lost`` the objects beside a damaged line.
     - "Pixel input", "Overflow"
     - bench ``test=reset_stream``, run ``func-4``
   * - The stream reset request is held until the pixel domain acknowledges
       it.
     - "Stream reset"
     - bench ``test=reset_stream``, run ``func-4``
   * - A readout of the held slot takes its words from the held words, and
       the transform's input buffer offers an object once words 0 and 1 are
       in.
     - "Record merge pipeline", "Budgets"
     - bench ``test=latency``, run ``func-4``

Supply pads and power integrity
-------------------------------

Power workload
    The dense-stream workload (an object on every line in all four channels,
    the merge loops busy every cycle, both lanes back to back; bench
    ``test=dense_workload``) is the peak-current mode, and static drop is
    signed off at it. This follows "Chip-Level Power Integrity: Trend and
    Challenge for On-chip PDN Design" (Junho Lee, Hynix, Ansoft Workshop
    2007), section "Voltage Drop @PERI", which sets its static and dynamic
    drop targets at the peak-current operation (IDD4R) of its example.

Drop and current density
    Static drop must stay within 2% per rail at 1.25 times the workload's
    power, which is 1.6% at the workload's own power (the locked IR bar).
    Current in every grid wire, via and pad connection must stay under 70% of
    the technology LEF's DC current density limit at 1.25 times that power;
    ``scripts/current_density.py`` checks it from sign-off's per-segment IR
    currents. Sign-off feeds each supply net at its block pins, which lie on
    the bond pads of the VDD and VSS pad cells, so the drop is taken from the
    real pad positions.

Fifth VDD and VSS pair
    Four pairs stand in the middle of the four sides. The fifth goes on the
    side whose middle third is nearest the current centroid of the
    dense-stream workload, judged from the power map of the routed design
    (``make power-map``, from sign-off's per-instance power). This follows the
    same document's sections "How to Optimize On-chip PDN?" and
    "Circuit-Pad Location Optimization", which name circuit-to-pad location as
    a lever on static drop.

    On run ``route-6``'s routed design, sign-off's power check gives 97.0 mW in
    the core on the workload (4.5 mW more in the pads). The power-weighted
    centroid lies at (1,461, 1,595) um on the 3,009 um die, 47 um west and
    90 um north of its middle (the map is in ``runs/route-6-power-map.png``;
    the bin of most power, 2.99 mW, lies in the west half at y = 1,045 to
    1,275 um). The middle
    thirds of the sides lie 1,415 um (north), 1,461 um (west), 1,548 um (east)
    and 1,595 um (south) from it, so the pair stands on the north side, in its
    middle third between ``pix_data[20]`` and ``pix_data[21]``, west of the
    mid-edge pair. North leads west by only 47 um, so the choice changes
    little: the static drop with the pair on the east side, where it stood for
    that run, was within the bar (run ``route-6``). CI's placement of commit
    df4eb2a places the pair there; no routed design has it yet.
