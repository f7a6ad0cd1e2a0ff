Implementation
==============

This page gives the sizes that synthesis and the floorplan derive, the
floorplan itself, the power grid, the clocks and scan, and the state of
timing. The flow is Yosys and OpenROAD Tcl in ``flow/``, one script per stage,
each writing a database under ``build/flow/``. Figures name the run in
``runs/`` that produced them.

Synthesis and the lane count
----------------------------

Synthesis maps the flat design with ABC's area script, which maps for delay
on this kit, less its buffering step. Run ``synth-1`` counted both lane
settings with that step still in, and the floorplan removed its buffers
again:

============ ============ ========== ======= ===========================
``LANES``    Cells        Of which   Flops   Standard cells without
                          buffers            buffers, pads and SRAMs
============ ============ ========== ======= ===========================
2            155,044      80,236     15,037  74,716
3            165,375      85,767     15,671  79,516
============ ============ ========== ======= ===========================

Two lanes come nearer the planned 32,000 cells, so ``LANES`` is 2. The design
is about 2.3 times the plan's estimate. The largest parts are the labeller's
32-slot tables, the scheduler's 16 entries of eight features, the record
merge's queues and multiplier, and the transform's divider, square roots
and multiplier. The planned size is corrected to about 75,000 cells, still below
the ceiling of 96,000 that the locked cell limit allows after synthesis.
Without the buffering step, the netlist of run ``place-5`` holds 73,842
cells, logic only, at two lanes.

Die and core
------------

The outline is frozen with the RTL (see the specification's section "RTL
freeze"). The core is 2,419.20 um square, 80 steps of 30.24 um, so that its
side is a whole number of rows and of sites at once, and the die is 3,130 um
square. The die adds, on each side, 35 um of core ring, 180 um of I/O cell,
70 um of bond pad and 70 um of seal-ring offset. Each side keeps 2,490 um for
its pads, room for 31 at 80 um, and the longest side has 22.

The core was sized from the finished layout of run ``route-6``, which held
3,290,627 um2 of standard cells and SRAMs, fillers left out. That was 62.30%
of its 2,298.24 um core, and is 56.2% of the frozen one. The placed design
fills about a tenth less than the finished layout, because the clock tree,
the hold buffers, the antenna diodes and the repairs join after placement
(run ``route-6``: 56.52% placed, 62.30% finished, with 1,811 hold buffers and
5,008 diodes). ``scripts/check_floorplan.py`` therefore expects 56 / 1.10 =
50.9% +/- 1 on a placed design and 56% +/- 1 on a finished one, which it
tells by its filler cells.

Earlier runs sized the core from the synthesized cell area plus a 5% allowance
for repair buffers, which put the placed design at 56%: run ``place-5`` gave
a 2,298.24 um core, 56.67% full after placement, and the finished layout of
run ``route-6`` came out at 62.30%.

Floorplan
---------

The data flow runs from the pixel pads on the west and north through the
threshold and delay lines to the record merge, the transform and the gate
lanes, and out of the decision pads on the east. The SRAMs are placed by
``flow/floorplan.tcl`` from queries on their instance names, in pairs that
face each other across a logic channel, and only in R0 or MX so that their
Metal4 supply pins stay vertical.

============ =================== =========== ======================
SRAM         Role                Orientation Lower left (um)
============ =================== =========== ======================
delay0, 1    delay lines 0, 1    R0          678, 2502 / 1663, 2502
record0, 1   records 0, 1        MX          760, 2230 / 1663, 2230
bg_stats     background          R0          354, 1629
bg_mask      mask and labels     MX          354, 1357
gate_table0  gate table bank 0   R0          1868, 1682
gate_table1  gate table bank 1   MX          1868, 1380
record2, 3   records 2, 3        R0          760, 760 / 1663, 760
delay2, 3    delay lines 2, 3    MX          678, 435 / 1663, 435
============ =================== =========== ======================

The positions are those of the frozen outline (run ``route-7``).

Every SRAM has a 20 um halo. A 200 um gap in each macro row lets the clock
trunk, reset, test and strip nets cross the bands below Metal5. The plan's
first floorplan had 100 um gaps and the gate table pair flush with the core's
east edge, facing a 135 um channel. In run ``route-2`` the first global
routing pass put 22,000 of its 29,298 overflow in that channel, which then
had one mouth only 92 um of rows high for the 690 pins of its two SRAMs, and
8,600 in the southern gap. The channel is now 240 um high and stands 120 um
from the core's east edge, so that it opens at both ends (run ``floor-1``).
Signal routing uses Metal1 to Metal5, with tracks at 0.48 um in x and 0.42 um
in y.

The pads follow the plan's side lists. Each side has its VDD and VSS pair in
the middle and its IOVDD and IOVSS near the quarter points. The fifth VDD and
VSS pair stands on the north side, between ``pix_data[20]`` and
``pix_data[21]``, for the reason given in the specification's section "Fifth
VDD and VSS pair".

Power grid
----------

A core ring on TopMetal1 and TopMetal2 joins the five VDD and VSS pad pairs. A
mesh of 4 um straps every 50 um covers the core, TopMetal1 vertical and
TopMetal2 horizontal. Metal1 rails follow the rows. Over each SRAM, Metal5
straps 2 um wide cross its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins
every 20 um, VDD and VSS 8 um apart, which leaves most Metal5 tracks over the
macros to signals. The straps from the supply pads to the ring are split into
fingers of at most 25 um with 4 um gaps, since the kit's top metals need slots
above 30 um of width; drawn whole, they were 42 to 65 um wide. When pdngen
joins the two top metals it also puts a 70 um square TopVia2 array under each
core supply pad's bond pad, whose pin covers every metal; the kit's
recommended rules allow no TopVia2 under a pad opening (route-8's DRC run:
9,367 ``Pad.kR`` and 1,164 ``Pad.gR`` markers), and the bond pad joins its
metals with its own vias, so the stage takes those ten arrays out again.

Scan
----

Every flop is replaced by its scan twin before the grid is built, and four
chains are stitched by location after global placement. The flops are cut
into four strips of equal count from west to east; each chain runs up the
west half of its strip and down the east half, along bands 50 um high that
alternate direction, so that a step of the chain is a short horizontal hop.
Run ``route-1`` found the order sorted the other way round, with every chain
crossing the core vertically at each step, which overflowed global routing
on the vertical layers. Run ``place-5`` has chains of 3,927, 3,928, 3,928 and 3,928 flops.
The stitching script keeps a synchronizer's first stage off the end of every
chain, and puts the one falling-edge flop (the SPI output register) at the
head of chain 3, where it takes ``scan_in`` in the cycle it changes, so chain 3
shifts in 3,927 cycles.
Each chain also ends on a flop with a reset, so that ``scan_out`` is known
once ``rst_n`` has acted: in run ``route-6`` the chains ended on data
registers without one, and the reset simulation of its netlist found all
four ``scan_out`` pins unknown after reset. No placement has run with this
rule yet.

Timing
------

Placement is timing driven: the placer runs the resizer virtually at its
overflow checkpoints and keeps its buffering. The stage after it
(``flow/resize.tcl``) buffers the test strap nets, repairs setup, legalizes,
repairs again, and removes the chains of rebuffers that the repair leaves on
side paths. The flow stages read ``constraints/flow.sdc``, the functional
clocks with ``scan_en`` left free, so that the scan enable net is buffered and
the scan data paths get hold repair. Run ``place-5`` meets setup at the slow
corner with ideal clocks (0.000 ns, from -2.52 ns before repair), against the
trial netlist's target of -0.43 ns.

The SPI crossings are bounded to 8.5 ns without clock latency, so each of them
must run from a register straight into a register. The register file copies a
frame's address, direction and write data into its request registers
(``request_addr``, ``request_write`` and ``request_data``) in the cycle after
the synchronized request or end toggle shows the frame, and the address decode
and read select start from those copies. In run ``route-7`` the decode still
started at the SPI side's ``frame_addr`` and missed the bound by 3.58 ns at
sign-off.

Clock tree
----------

The clock tree stage (``flow/cts.tcl``) builds the trees of ``clk``,
``pix_clk``, ``spi_sclk`` and ``dec_clk`` through the test clock muxes and
the clock gates, with leaf clusters of at most 8 sinks (the kit's fanout
limit) and root buffers every 200 um. Each SRAM's clock pins must lead the
mean clock arrival at the registers wired to its pins by 0.5 to 0.8 ns at the
slow corner, which gives the SRAM inputs their hold time and leaves the read
path most of the cycle. The stage measures each lead, moves an SRAM's clock
pins up the tree where the lead is short and adds a buffer ahead of them
where it is long. It then repairs setup within a pass budget and hold, and
legalizes.

The tree builder puts the clock gates' clock pins on the SRAMs' tree, about
0.9 ns before the registers, so that every clock gate enable loses that much
of its cycle. Route-2 missed setup by 3.38 ns on the scheduler's entry gate
enables, decoded from the gate engine's tick through 24 cells; the gate
engine now registers ``issue_ready`` a cycle ahead, and those paths pass
(run ``route-3``). The gates' early clock stays, and is listed as open in the
README.

The stage legalizes the tree's buffers right after building it, so that the
leads and the repairs are measured on legal places. In run ``route-3`` it
legalized only at its end: the cells around the tree's 4,341 buffers moved by
up to 159 um after setup had been repaired, and setup fell from +0.06 to
-2.36 ns. The dec_clk domain is left out of hold repair, because the
two-corner session gives the divided clock the slow latency at the fast corner
too and shows hold misses of up to 4.4 ns that one corner alone does not have;
sign-off times that domain a corner at a time. After the last legalization the
stage repairs setup once more. The leads then lie between 0.52 and 0.80 ns,
setup is -0.014 ns at the slow corner and hold on ``clk`` +0.026 ns at the fast
corner (run ``route-4``).
In run ``route-6``, on the spread placement with the diodes placed ahead of
the tree, the leads lie between 0.56 and 0.79 ns, setup is -0.268 ns (TNS
-2.25) and hold on ``clk`` +0.029 ns, with 1,811 hold buffers.

The tree builder left some leaf nets over the fanout limit, with 16 to 32
registers behind one buffer at the gate engine's and the gate table's clock
gates (run ``route-6``). The stage now splits each such net into parts of at
most 8 sinks, in order of x, each with a buffer like the leaf's own at the
part's centre (10 buffers in run ``route-7``).

Decision clock hold
-------------------

The ``dec_clk`` domain gets its hold repair in a stage of its own
(``flow/hold.tcl``), one corner a session, because only a session with one
corner gives the divided clock its true latency. The slow session repairs
to a margin of 0.1 ns. A buffer there delays about twice as much as at the
fast corner, so the fast session has little left to add. Its last step puts
delay cells between the decision output registers and their pads wherever the
output hold still misses, since the repair cannot buffer the net from a pad to
its port. In run ``route-7`` the slow session took the domain from -1.434 to
+0.107 ns with 36 buffers and the fast one reached +0.138 ns with 7 more; no
output needed a delay cell. On run ``route-6``'s database, the same stage
reached +0.109 ns at the fast corner only after adding 8 delay cells ahead of
the pads (``dec_data`` output hold was -0.094 ns).

Routing
-------

Signals route on Metal1 to Metal5. The global router's layer adjustments are
0.5 on Metal1 and Metal2, 0.35 on Metal3 and 0.15 on Metal4 and Metal5. At
0.3, 0.3, 0.2, 0.1 and 0.1 (runs ``route-3`` to ``route-5``) Metal2 carried
2.12 m of 6.69 m of wire and two thirds of the detailed router's 79,767
first-iteration violations; at 0.65, 0.65 and 0.5 on the lower three (run
``route-1``) the router could not remove the overflow. An antenna diode
stands beside each SRAM input and beside each gate that an SRAM output
drives, because the SRAM abstracts carry no antenna figures. The clock tree
stage places these 4,683 diodes before it builds the tree, so that the tree's
legalization places them and every repair after it sees them: placed at
global routing, their legalization moved cells by up to 122 um and setup went
from -0.014 ns after the tree to -3.69 ns at global routing (run
``route-5``). Filler cells without decap fill the rows before detailed
routing.

Placement aims at a density of 0.60. The cells fill 48% of the free area, and
at 0.70 they packed into clusters that every later cell (the tree's buffers,
hold buffers, diodes) disturbed, by 120 to 160 um at each legalization.

Run ``route-2``'s first global routing pass overflowed by 29,298, nearly all
on Metal2 and Metal4, in the gate table channel and the southern trunk gap;
with the floorplan above, global routing of the full design with its clock
tree and antenna diodes reaches zero overflow (runs ``route-3`` to
``route-6``). Most of the first pass's overflow lies on global routing cells
inside the SRAMs, on nets that the first pattern route draws straight across a
macro, and goes in the extra iterations (run ``floor-1``). On run ``route-6``'s
spread placement it reaches zero after 11 extra iterations, in 4 minutes.

The global routing stage repairs slew and capacitance on global-route
parasitics, then setup in two passes and hold, and legalizes again. In run
``route-6`` setup read -5.70 ns before those repairs and -2.42 ns (TNS -97.7)
after them; hold repair took 30 of the stage's 39 minutes. The worst paths
are RTL-deep: the alias table's clock gate enables, computed from a lookup
of all 32 entries and compared in all 32 (spread over 450 um, and clocked
1.17 ns ahead of the launching registers), and the record control's
``update_keep`` register, which masks the stored word in all four record
merges ahead of a 32-bit sum. They are listed as open in the README.

Detailed routing runs on Metal1 to Metal5 with at most ten iterations. In run
``route-6`` it took 2 h 08 min on eight threads with six and left 21
violations (19 Metal2 spacing, 2 shorts), 43 nets over the antenna ratio and
no open net; the first iteration left 53,070, the fourth 973.

Clean-up on the routed database
-------------------------------

The last stage (``flow/eco_extract.tcl`` and ``flow/eco.tcl``) works on the
routed database as an ECO. A session of its own extracts the wires, since
extraction drops the router's patches from the database in memory. The
clean-up session reads that SPEF for both corners, removes the fillers, and
repairs slew and capacitance with margins of 50% and 20% below the limits,
setup in at most ten passes, and hold (the ``dec_clk`` domain left out, as in
every two-corner session). It legalizes only the new and resized cells, with
every other cell locked in place, takes the wires off each net whose pins
changed or moved, and routes those nets again, globally and in detail. One
round of antenna diodes follows, with another detailed route, and the rows
are filled again.

Rebuffering fails on the extracted wires (``makeBufferedNet failed``), since
the resizer then has no placement estimate for the new nets, so the setup
repair resizes and swaps pins only; ``repair_design`` still inserts buffers.
On run ``route-6``'s routed database the stage took setup at the slow corner
from -5.90 to -3.10 ns (TNS -439 to -218, 571 to 35 failing endpoints), with
194 cells resized and 264 hold buffers, and rerouted 1,068 nets; its detailed
route reached zero violations in 41 minutes on six threads, and a round of
143 diodes took the antenna nets from 86 to 3.

On run ``route-7`` the stage took the antenna nets from 38 to 12 and sign-off's
worst setup slack from -3.58 to -2.14 ns, and hold passed in func and bist,
but the total negative slack went from -523.5 to -2,068 ns. The resizer had
parasitics only for the nets that were extracted, so it sized the buffers it
added, and the nets it split, as if they had no wire (``buf_1`` cells on the
reset net then drove 100 to 220 fF). The stage is to estimate those nets
from their global routes before it is trusted again.

Since run ``route-8`` the stage estimates every net from its placement and
reads the extraction over that, so that only new and changed nets rest on
estimates, and it times the typical corner beside slow and fast (sign-off's
typical hold check found SRAM data inputs that the other two pass). After
the setup repair it gives useful skew to the registers whose endpoints still
fail: buffers (``sg13g2_buf_2``, at most six) on the register's own clock pin,
one at a time while the endpoint fails and the paths that the register
launches keep 0.15 ns plus a margin. On route-8's routed database the setup
repair stopped at -0.334 ns with three endpoints, two transform multiplier
products and a gate lane product, whose logic it could not speed up; eight
buffers on those three registers took the slow corner to +0.016 ns, and the
hold repair that follows inserted the same 109 buffers as without them.

Route-8's incremental route left 1,311 violations after ten iterations, every
one of them over an SRAM: it laid the touched nets across the gate table
SRAMs on Metal4, between the SRAMs' own supply pins, and under the SRAM
grid's Metal5 straps, where the full detailed route lays no signal wire (two
Metal5 segments on route-8, none on Metal4). The stage now puts routing
obstructions on Metal4 and Metal5 over each SRAM for its incremental route,
gives the global router the routing stage's layers and capacities, routes
the nets that a violation names once more from new global routes, and takes
the obstructions away before it writes the database. It also leaves the
nets on SRAM pins out of the repair with margins. On route-8's database the
obstructions took the incremental route from 1,311 to 242 violations, 226 of
them still at the gate table SRAMs; on route-9's, with the SRAM nets left
out, 126 remained after the first route, 113 of them Metal4 shorts over the
gate table's second SRAM on nets whose drivers the setup repair had resized.
The router reports them against the obstruction itself. The global routes
of those nets do not cross the SRAM (route-9's record); what the detailed
router does there is not yet read, and the misses are not solved.

The stage runs in four rounds (``8_eco`` to ``8_eco4``; one make rule each,
``flow/flow.mk``), each on the round before's result and its
extraction, each with its own guard. The first frees every cell within
15 um of a new or resized cell for legalization; on release-1.0 that moved
7,062 cells and routed 10,188 nets again, and nets whose pins had not
changed came back up to 435 fF longer, so that the round undid part of its
own repair. The later rounds free only the cells within 4 um of a repair
(again with 15 um, every cell put back first, where the legalizer finds no
site) and reroute a few hundred to a thousand nets. The third and fourth
rounds also put a buffer
(``sg13g2_buf_8`` above 150 fF, else ``sg13g2_buf_4``) at the driver of each
net that is still over a slew or capacitance limit on its extraction: the
resizer plans its repairs on a net's straight placement estimate and reads
a net routed round an SRAM as mended. On release-1.0's result the second
round took setup from -1.316 to -0.099 ns and fast hold from -0.154 to
+0.022 ns (run ``eco2-1``), the third setup to +0.099 ns and every
corner's hold to +0.029 ns or better, leaving four electrical pins at
sign-off (run ``eco3-1``), and after the fourth sign-off's electrical check
read none (run ``eco4-1``; runs/eco2-1.rst).

Every round's checks count the pins over a slew or capacitance limit on its
extraction at each mode and corner, pads left out, and the guard of the
last round fails when any such pin or any antenna net is left. Release 1.1's
fourth round, run straight through by ``make``, left one antenna net and two
SRAM pins over their limits that only sign-off saw (runs/release-1.1.rst);
on that round's database the counts equal sign-off's (one slew and one
capacitance pin at slow, one capacitance pin at typical) and the guard
fails. Rounds that go on until nothing is left are not written yet.

RTL changes after the freeze
----------------------------

The overflow rules of the specification (section "Labelling", paragraph
"Overflow") were added after the freeze, because the limits run's two
overflow scenes failed on the frozen RTL. Each change is listed with the
scene that fails without it.

Bit 23 of the ``bg_mask`` word marks an overflow column. The labeller writes
it for every column that a run covers without a label, and reads it in the
window of three columns with the label's parity and reset checks. It is
needed by the slot overflow scene, in which the bar at column 0 widens under a
dropped dot, the bar at column 24 widens under the second of two dropped dots,
and a new object in slot 31 starts under a dropped dot.

Each run carries a taint flag, set when its window finds an overflow column
or when the run has no label at one of its columns. At the run end the slot
table marks the run's object lost. The slot overflow scene needs it for the
run from column 42, which starts without a slot and joins the bar at column
48.

The slot table keeps a stale bit per slot. The command issue sets it for the
absorbed slot of a dropped merge and clears it when a merge of that slot is
queued, and a readout clears it too. An object that takes a stale slot is
marked lost. The command queue overflow scene needs it for the 3 x 3 object
that takes slot 0 two lines after the dropped merges, and checks that the
3 x 2 object after that object's readout is decided whole.

With any one of the three left out, the scene named, played alone, decides
the object by its gate (action 2) instead of aborting it, and fails. The stale marks pass through one
register in the command issue, since an absorbed slot is not allocated again
before two line ends. The overflow bit and the taint flag feed registers only,
so no new path reaches the label alias table.

The record merge and the line entry rule were changed after the freeze
because the bench run ``test=latency`` measured 347 cycles from the last
pixel to the decision, over the specification's bound of 256. On the frozen
RTL the closing line held port A for 168 cycles from its first merge to the
readout (eight merges of 16 cycles and five run updates of 8), and the
readout started 129 cycles after the labeller's line end.

Three changes remove most of that time. An object merge no longer queues the
line entry, so the closing line queues one run entry instead of five. Each
record merge keeps the words of the slot it updated last in registers, and
an update of that slot adds to them and writes the sums on port B without a
port A sweep. Port A sweeps read words 0 to 6 only, and the translations of
two operations overlap from seven cycles apart, with the shifts and the
origin taken over at step 0. A merge that absorbs the held slot takes the
absorbed words from the registers while a fill reads the survivor, and the
entry of the absorbed object moves to the survivor. Without these two, a
closing line whose survivor changes at every merge became the worst case.

You can compare the figures in the table. The first two rows are bench runs.
The other three closing lines were first played as cases outside the bench's
case set: a 38-column object with no merge, a comb whose survivor changes at
each of four merges, and a comb with a separate part that is joined later in
the line. Their "Now" column is from those cases. Each is now a closing line
of the latency run, which reports the worst of its four lines, and the last
column gives the figures that the run measures with all four in one stream
(the bench on commit da21d34).

================================== ====== ===== ============
Run or closing line                Freeze Now   Latency run
================================== ====== ===== ============
``test=latency`` (cycles)          347    251   252
``test=dense_workload`` (interval) 151.22 151.2 151.2
no merge (cycles)                  235    229   228
survivor changes (cycles)          291    235   236
part joined later (cycles)         307    247   246
================================== ====== ===== ============

Every bench run passes, the bench cases from the reference model are
unchanged, and ``make model`` passes with the slot model's new entry rule.
Synthesized alone at the slow corner without wires, the record merge group
has 15,624 cells instead of 13,969. Its worst path between flip-flops has
2.88 ns of slack instead of 3.05 ns, and the new paths through the held words
into the adders and the translation have at least 2.93 ns. The labeller's worst such path, which
holds the command issue, went from 2.96 to 2.94 ns. No layout or formal
check has been run on this RTL, and the merge-pipeline Murphi model still
describes the pipeline of the freeze. The reset and BIST simulations pass on
the synthesized netlist of run route-9 (:doc:`verification`, section "Checks
of the netlists").

Sign-off's mutant check failed on this RTL with the bench of the freeze: 12
of the 20 mutants drawn in the control logic were caught, against a bar of
70% (the frozen RTL's own draw caught 14 of 20). One survivor frees slot 4
while the last readout was slot 4's. The shapes run catches it on the frozen
RTL, whose slower merges hold slot 4's readout past the next line start, and
no longer did. Another takes the early abort path's ready signal for every
transform result. Two new scenes catch them (commits 157ccbc and eaaba43,
described in :doc:`verification`): a shapes scene whose merges of oversize
bars hold slot 4's readout past that line start with no other readout, and a
deadline part in which a result reaches the scheduler as two late aborts
take the decision port. The other survivors are argued in the same
document, section "What is not covered".

========================== ============== ==============
Sign-off figure            Commit 7f6dd01 Commit 157ccbc
========================== ============== ==============
control mutants caught     12 of 20, 60%  14 of 20, 70%
all mutants caught         90%            90%
lines covered              98.8%          99.2%
branches covered           96.9%          97.3%
bench simulation           31.6 s         33.6 s
``bench_latency_cycles``   251            252
========================== ============== ==============

The draw is the same in both runs.
