Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Findings R1 to R16 come from
that review. Cases S1 to S6 come from the second review, after the
specification had been written. Each fix is now in :doc:`specification`,
except where the table says it is open. The bench runs are named by their
``test=`` argument (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A cell 8 columns wide and 40 lines tall sent run sums without y terms,
       so its height, centroid line, mu02 and mu11 never reached the record,
       and cells tilted at +30 and -30 degrees gave the same record.
     - serious
     - Records hold sum y v, sum y y v and sum x y v relative to the origin,
       formed by the record merge from each run's line.
     - test=shapes (tilted ellipses of both signs)
   * - R2
     - Four cells closing on one line at two lanes left three transformed
       objects with nowhere to wait for up to about 420 cycles.
     - serious
     - The transform runs at close in close order. The scheduler holds 16
       entries of deadline and features in registers.
     - test=shapes (four closes on one line)
   * - R3
     - In a cup-shaped cell, arm slot 4 was merged into arm slot 7. Kept, it
       leaked the pool. Freed at once and reused on the same line, it took a
       run of the cup whose label 4 was still in ``bg_mask``.
     - serious
     - An alias table redirects every label read. An absorbed slot is free
       from line L + 2, once the next line has been labelled.
     - ``make model`` (slots), test=shapes (U and V shapes, freed-slot reuse)
   * - R4
     - A polygon reload over SPI spans about 3,000 cycles, and a lane
       prefetches the next object's first gate early, so about 20 objects met
       a half-written gate.
     - serious
     - A gate is written only while its enable is clear. Enables are sampled
       at the object's first prefetch.
     - test=gates
   * - R5
     - A run's eight words are eight cycles apart and the write lands three
       cycles after the read, so the planned forwarding path could never
       fire.
     - minor
     - Every operation sweeps words 0 to 7 and the next starts after the last
       read, so no read meets a write in flight. There is no bypass, and an
       assertion checks every read.
     - ``make model`` (merge pipeline), test=shapes (one-pixel runs back to
       back)
   * - R6
     - Shifting 0101 through the chains set the pipeline reset bit and drove
       0 through the ``rst_n`` synchronizers, which cleared whole domains
       and the chains with them.
     - serious
     - With ``test_mode`` at 1 the synchronizers pass the ``rst_n`` pad
       through, and the stream reset and ``spi_cs_n`` reset are held off.
     - ``make scan-sim``
   * - R7
     - Raising ``bist_en`` mid-traffic let the merge write a record SRAM in
       the cycle ``BIST_EN`` changed, overflowed the FIFO within 160 ns, and
       left March data in gates and labels.
     - serious
     - ``bist_en`` asserts the stream reset, clears every gate enable and
       holds functional memory enables at 0 around each ``BIST_EN`` change.
       Leaving BIST needs ``rst_n`` and a reload.
     - test=bist
   * - R8
     - After a pipeline reset released at column 100, a run at columns 120
       to 130 read label 7 left from before the reset and added into an
       unallocated slot. Power-up contents and BIST do the same.
     - serious
     - A stored label is used only if its parity matches the previous line
       and a line has been labelled since the reset. The stream restarts at
       a line start.
     - test=reset_stream
   * - R9
     - A column that starts with mean 200 against a background of 40 is
       masked on every line, never learns, and becomes an object that never
       closes. 32 such columns stop all decisions.
     - serious
     - The background learns on every pixel for the learning length after
       every reset and adapts slowly under the mask afterwards. Objects
       taller than 38 lines are aborted.
     - test=background
   * - R10
     - A 20 x 20 object at columns 236 to 255 gave sum x x v = 6.15e9 with
       absolute columns, above 2^32, so its features and gate result were
       wrong.
     - serious
     - Record words are relative to the object's origin. The largest object
       is 38 x 38, set by word 6, and larger objects are aborted.
     - test=limits (38 x 38 and 39)
   * - R11
     - ``spi_sclk`` runs only inside a frame, so a two-flop release of the
       ``spi_cs_n`` reset lost the first two bits of every frame.
     - serious
     - ``spi_cs_n`` is timed to ``spi_sclk`` as an input and resets the SPI
       shift logic asynchronously, with no synchronizer.
     - test=reset_spi (shortest ``spi_cs_n`` setup, frame aborted mid-byte)
   * - R12
     - Launched on ``clk``, the decision data were also timed from the
       ``clk`` edge where ``dec_clk`` falls, leaving 0.555 ns of setup while
       hold needed 0.62 ns of added delay.
     - serious
     - The ``dec_*`` registers are clocked by the divided clock that drives
       the ``dec_clk`` pad, which leaves 9.07 ns for setup.
     - timing of ``dec_*`` in sign-off, slow and fast corners
   * - R13
     - 37 runs a line use 296 of 301 port A cycles, and the closes that keep
       both lanes busy add 16 more.
     - serious
     - The port budget is 8 x entries + 8 x closes + 16 x merges below 301
       cycles a line, and the dense workload is sized to it.
     - test=dense_workload
   * - R14
     - A ceiling of 64,000 cells let synthesis reach 96,000, and no locked
       goal held 56% utilization or a square core.
     - serious (limits unchanged)
     - The ceiling stays at twice the estimate, because synthesis settings
       alone move the count by half. The count is steered by ``LANES``, and
       the project's own check holds 56% of a square core.
     - ``make check-floorplan``
   * - R15
     - The units added to 35,200 cells, not 34,000, and about 2,000 hold
       cells at the SRAM inputs were missing.
     - minor
     - The estimate is about 40,000 cells with the scheduler's feature store,
       and the SRAM clock pins run 0.5 to 0.8 ns early.
     - first synthesis and placement reports
   * - R16
     - With 70 um bond pads and a 70 um seal-ring offset, the die is about
       2,770 um square, not 2,380 um.
     - serious
     - The die is derived from the core, core ring, I/O cell, bond pad and
       seal-ring offset.
     - ``make check-floorplan``, first placement report
   * - S1
     - Run sums relative to the origin need the origin before the object is
       known, and merged records were never moved to the survivor's origin.
     - serious
     - Runs are summed with absolute columns and moved to the origin when
       added. An object merge translates the absorbed record by ``dx`` and
       ``dy``.
     - test=shapes (origin case)
   * - S2
     - A lone object whose last line has a mask bit at every second column
       over 40 columns took more than 256 cycles from its last pixel to its
       decision.
     - serious
     - Runs of one object on a line are added together before queueing,
       which fixes the ragged line. Object merges in the last columns of the
       closing line are followed by a readout of the held slot from the held
       words, and the transform's buffer offers the object once words 0 and
       1 are in, so the worst closing lines found stay within the bound at
       the pins (figure and shape in the specification's section
       "Budgets").
     - test=latency (ragged last line, two closing lines with merges in
       their last columns at 12 pixel phases, and the worst shape found at a
       line gap of three); runs ``func-5`` (three shapes over phase, line gap
       and arm heights) and ``func-6``
   * - S3
     - A pixel reset in mid-line left open objects that never closed, and a
       pipeline reset let the pixel port take data while the logic behind it
       was held.
     - serious
     - Either control bit resets the whole stream, which restarts at the
       next ``pix_lval`` rise.
     - test=reset_stream
   * - S4
     - Mask bits written to ``bg_mask`` before a reset survived it and made
       false objects.
     - serious
     - The mask is forced to 0 for at least 16 lines after every reset.
     - test=reset_stream
   * - S5
     - The asynchronous pipeline reset changed decision pins and SRAM inputs
       at untimed moments.
     - serious
     - The stream reset is applied synchronously in the core, as timed data.
     - test=reset_stream
   * - S6
     - The scan chains broke at the SPI shift logic, whose ``spi_cs_n``
       reset was active during shift, and at the decision registers, which
       shifted on ``clk / 2``.
     - serious
     - The ``spi_cs_n`` reset is held off in test mode, and a clock mux moves
       the decision registers onto ``clk``.
     - ``make scan-sim``

Each reset case in test=reset_stream asserts one reset bit alone in
mid-traffic, with objects on the first line after the release. The findings
of the protocol models, with the changes they propose, are in :doc:`models`.
