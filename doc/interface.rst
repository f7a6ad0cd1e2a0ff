Funchal-SDE interface
=====================

This page gives what you see at the pins and in the registers of Funchal-SDE,
and what happens when two requests meet on one address or resource. The
function behind it is in :doc:`specification`.

Ports
-----

Every signal passes through a pad cell: ``sg13g2_IOPadIn`` for inputs and
``sg13g2_IOPadOut16mA`` for outputs, timed into 5 pF.

=============== ===== ========== ===== ================================================
Port            Dir   Clock      Side  Function
=============== ===== ========== ===== ================================================
pix_clk         in               north pixel clock, 100 MHz, forwarded by the camera
pix_data[31:0]  in    pix_clk    W, N  four 8-bit channels, channel k in bits 8k+7:8k
pix_lval        in    pix_clk    west  line valid
pix_dval        in    pix_clk    west  pixel valid
dec_clk         out              east  ``clk`` divided by 2, forwarded
dec_valid       out   dec_clk    east  one decision byte in this ``dec_clk`` cycle
dec_data[7:0]   out   dec_clk    east  ``{action[1:0], tag[5:0]}``
spi_sclk        in               east  SPI clock, at most 10 MHz, mode 0
spi_cs_n        in    spi_sclk   east  frame select, active low
spi_mosi        in    spi_sclk   east  data in, sampled on rising edges
spi_miso        out   spi_sclk   east  data out, changes on falling edges
clk             in               south core clock, 117.5 MHz
rst_n           in    async      south chip reset, active low
test_mode       in    static     south scan and clock-mux control
scan_en         in    clk        south scan shift enable
scan_in[3:0]    in    clk        south scan chain inputs
scan_out[3:0]   out   clk        south scan chain outputs
bist_en         in    async      south starts the memory BIST
bist_done       out   clk        south BIST finished
bist_fail       out   clk        south BIST found a fault
=============== ===== ========== ===== ================================================

``pix_data[15:0]``, ``pix_lval`` and ``pix_dval`` are on the west side.
``pix_clk`` is at the west end of the north side, followed by
``pix_data[31:16]``.

Pixel port
~~~~~~~~~~

The camera drives ``pix_data``, ``pix_lval`` and ``pix_dval`` from the rising
edge of ``pix_clk``, valid from 4.5 ns after it. A line is the run of pixels
with ``pix_dval`` high while ``pix_lval`` is high. ``pix_lval`` must be low
for at least one ``pix_clk`` cycle between lines. Lines of exactly 256 pixels
are expected. A longer line loses its pixels after the 256th, and a shorter
line is completed with zero pixels. Each such line counts once in
``PIXEL_ERRORS``. The chip completes a short line at its own pace, so the lines
after it may lose their ends or be dropped while it catches up (about five
lines after a line of 43 pixels). Those lines count in ``PIXEL_ERRORS`` too,
and every object beside them gets the abort action as ``lost``, so that none
is decided on part of its pixels. A ``pix_lval`` pulse without a pixel makes
no line and counts once in ``PIXEL_ERRORS``. A line that a stream reset cuts
or drops is not counted.

Decision port
~~~~~~~~~~~~~

``dec_valid`` and ``dec_data`` change after a rising edge of ``dec_clk`` at
the pins and settle no later than 9.32 ns after it, so the driver samples them
on the next rising edge with 7.7 ns of setup.
Each decision occupies one ``dec_clk`` cycle with ``dec_valid`` high. While
any reset is in force ``dec_valid`` is low.

SPI
~~~

A frame is 48 bits, most significant bit first, in SPI mode 0 (``spi_sclk``
idles low, data are sampled on the rising edge and change on the falling edge).

===== ======================================================================
Bits  Content
===== ======================================================================
47    1 for a write, 0 for a read
46:40 register address
39:32 turnaround, ignored
31:0  write data (``spi_mosi``) or read data (``spi_miso``)
===== ======================================================================

``spi_cs_n`` must fall at least 40 ns before the first rising edge of
``spi_sclk`` and rise at least 40 ns after the last falling edge, and stay
high for at least 200 ns between frames. A frame that ends before its 48th
bit is discarded and has no effect. A write takes effect in the core within
six core cycles after the 48th rising edge. A read captures the register
within 25 core cycles after the 8th rising edge (five for a register, more for
a gate-table word that waits for a free cycle), and ``spi_miso`` carries it
from the falling edge after the 16th rising edge. ``spi_miso`` is 0 outside the
data bits, and throughout a write frame. Frames need ``rst_n`` to have been released at least 1 us earlier.

Registers
---------

All registers are 32 bits. Unused bits read 0 and ignore writes. "Count"
registers are unsigned, saturate at all ones, and are cleared by a write of
any value.

======= ==================== ====== =========== ==========================================
Address Name                 Access Reset       Fields
======= ==================== ====== =========== ==========================================
0x00    ID                   R      0x46534445  identifies the chip
0x01    CONTROL              RW     0x000000C0  0 pixel_reset, 1 pipeline_reset,
                                                3:2 trigger channel, 5:4 default_action,
                                                7:6 abort_action
0x02    STATUS               R/W1C  0x00000010  0 bist_done, 1 bist_fail,
                                                2 gate_write_refused (write 1 to clear),
                                                3 stream_in_reset, 4 learning
0x03    THRESHOLD            RW     0x0000C040  11:0 offset, 15:12 k
0x04    BACKGROUND           RW     0x00008420  7:0 learn_lines, 11:8 clear_shift,
                                                15:12 mask_shift
0x05    FLIGHT               RW     0x00004000  23:0 flight time from the imaging line
                                                to the charging point, in core cycles,
                                                less 16 * LINE_TIME
0x06    LINE_TIME            RW     0x0000012D  9:0 core cycles per line (301)
0x07    GATE_ENABLE          RW     0x00000000  bit g enables gate g
0x08    GATE_ADDR            RW     0x00000000  6:2 gate, 1:0 word
0x09    GATE_DATA_HI         RW     0x00000000  bits 63:32 of a gate word
0x0A    GATE_DATA_LO         RW     0x00000000  bits 31:0 of a gate word (see below)
0x10    OBJECTS_CLOSED       count              objects read out of the records
0x11    DECISIONS            count              decision bytes sent
0x12    ABORTED_OVERSIZE     count              objects larger than 38 x 38
0x13    LOST_OBJECTS         count              objects that lost a run or a merge
0x14    SLOT_OVERFLOW        count              runs dropped for want of a slot
0x15    SCHED_OVERFLOW       count              objects aborted with the scheduler full
0x16    DEADLINE_ABORTS      count              objects aborted at their deadline
0x17    PIXEL_ERRORS         count              lines that were long, short or
                                                lost a pixel
0x18    BIST_FAIL            R      0x00000000  bit per SRAM: 0 bg_stats, 1 bg_mask,
                                                2-5 delay lines 0-3, 6-9 records 0-3,
                                                10-11 gate table banks 0-1
0x20+g  GATE_HEADER[g]       RW     0x00000000  0 type (0 polygon, 1 ellipse),
                                                3:1 feature a, 6:4 feature b, 8:7 action
======= ==================== ====== =========== ==========================================

Addresses not in the table read 0 and ignore writes.

``STATUS.stream_in_reset``
    1 from a stream reset until the pixel domain has left reset after its
    release, which needs ``pix_clk`` edges.

Gate table access
    Write ``GATE_ADDR``, then for each word write ``GATE_DATA_HI`` and then
    ``GATE_DATA_LO``. The write of ``GATE_DATA_LO`` stores the 64-bit word
    ``{GATE_DATA_HI, GATE_DATA_LO}`` at ``GATE_ADDR`` and increments
    ``GATE_ADDR``. A read of ``GATE_DATA_LO`` reads the word at ``GATE_ADDR``,
    returns bits 31:0, loads bits 63:32 into ``GATE_DATA_HI`` and increments
    ``GATE_ADDR``.

Changing a gate
    Clear its bit in ``GATE_ENABLE``, write its header and words, then set the
    bit again. A write to the header or a word of a gate whose enable is set,
    or that the object in evaluation sampled as enabled, is refused: nothing is
    stored, ``GATE_ADDR`` still increments, and ``STATUS.gate_write_refused``
    is set.

Requests that meet
------------------

============================================ ==================================================
Requests                                     Outcome
============================================ ==================================================
Run update and run update of one slot        Served in queue order. Each sweeps words 0 to 7,
                                             so a read never meets a write in flight. No
                                             forwarding is needed.
Run update and object merge of one slot      Served in queue order. Runs of the absorbed
                                             object queued before the merge are in its
                                             record when it is read, and later runs go to
                                             the survivor.
Object merge and readout                     A slot closes only after its line end, which is
                                             queued after every run and merge of that line.
Readout and reuse of a slot                  The slot is free only from the start of the
                                             second line after its close and after its
                                             readout. The first update after reuse writes
                                             instead of adding.
Host write to the gate table and lane reads  Lanes win. The host write waits for a cycle
                                             in which no lane reads that bank (at most
                                             eight cycles).
Host write and a gate in use                 Refused, as above.
BIST and functional access                   BIST entry stops functional traffic first (the
                                             stream reset) and holds functional memory
                                             enables at 0 around the switch. Functional
                                             access returns only after ``rst_n``.
Host read of a counter and its increment     The read returns the value before or after the
                                             increment (order free); no count is lost.
Host write (clear) of a counter and its      The clear wins; that increment is lost.
increment in the same cycle
Host write of CONTROL and a line in flight   The stream reset acts in the next core cycle
                                             wherever the line is; the line is dropped.
Scheduler insert, issue and abort together   Issue or abort acts on the old head; the new
                                             entry is placed among the others in the same
                                             cycle.
Two aborts in one cycle (full scheduler and  Both are sent, the insertion abort first.
head at its deadline)
Decision FIFO full                           The gate engine and the scheduler wait; no
                                             decision is dropped.
Stream reset and a line in flight            The line is dropped. The first line taken is
                                             the first whose ``pix_lval`` rises after the
                                             pixel domain has left reset.
``rst_n`` and an SPI frame in flight         The frame is lost.
``spi_cs_n`` rise in mid-frame               The frame is discarded.
============================================ ==================================================
