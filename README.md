# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Routed layout](doc/layout.png)

The picture is run eco4-1's final layout ([runs/](runs/README.md)),
drawn from the DEF of its final database (`make picture
FLOW_DIR=/var/cache/funchal/build/eco4`): pads on all four sides, the
twelve SRAMs in facing pairs, and the logic, covered by its wiring, in the
channels between them.

## Status

**The RTL changed after the last layouts.** Commits 3fd619a and 385ee6f
mend four faults of the RTL of commit 119082c, and commits 005f468 and
c3789b2 the SPI input budgets ([runs/func-4.rst](runs/func-4.rst)):

- After a short line the pixel FIFO dropped pixels without a mark of their
  column, so the objects of the next lines were decided as if whole. A line
  is now written whole or ended at the first pixel that finds the FIFO full,
  and every object beside a damaged line is aborted as lost.
- A stream reset set and cleared while `pix_clk` stood let the core leave
  reset at once and take a stale line. The request now waits for the pixel
  domain's acknowledge.
- Closing lines with object merges in their last columns took up to 256.7
  cycles to the launching `dec_clk` edge, over the bound once the 11.5 ns to
  the pins is added. A readout of the held slot now takes the held words, and
  the worst shape found takes 249.8 cycles to the edge and 252 at the pins
  (run `func-5`, over pixel phase, line gap and arm heights).
- `spi_mosi` and `spi_cs_n` are both timed 0 to 40 ns after a falling edge
  of `spi_sclk`, as a mode-0 host drives them (commit c3789b2).

The bench counts the latency at the pins over the pixel clock's phase and
fails on the latency bound, the decision interval and lost objects (commits
60fee4d, 698c5b0, dbfd987). On the current RTL all twelve runs pass:
latency 249 cycles at the pins, interval 151.22 cycles, no lost object.

**No finished layout of the current RTL exists yet.** Release 1.2, `make
release VERSION=1.2` from a fresh clone of commit c3789b2 (the repaired RTL,
the SPI budgets and the lighter clock tree of run route-17 as the flow's
default), started on 2026-12-24 at 06:16 UTC after a first start whose SPI
constraint was wrong ([runs/release-1.2.rst](runs/release-1.2.rst)). This
machine runs every stage about three times slower than release 1.1's, so
the flow needs about 13 hours and does not finish in one session. Its
placement fills 51.05% of the core with setup met on the placement
estimates, and early sign-off passes on its global placement. Global
routing ended without overflow at -1.194 ns of setup; detailed routing
ended with 0 violations and 31 antenna nets, at -0.739 ns of setup (TNS
-4.19 ns, 21 endpoints) and -0.255 ns of hold at the slow corner on the
flow's extraction, against route-17's -0.679 and -0.233 ns. Its first
clean-up round passed its guard: setup -0.793 ns (TNS -1.24 ns), hold
-0.323, -0.065 and -0.095 ns at slow, typical and fast, 10 slew and 11
capacitance pins and 1 antenna net left. The later rounds, the final
database, sign-off, the own checks and the hand-off are not reached yet. Everything below about layouts, sign-off, drop, current density and
hand-off is of the RTL before commit 3fd619a, and none of it holds for the
current RTL until release 1.2 or a later run repeats it.

### Layouts of the earlier RTL

**Release 1.1** is run `release-1.1`: `make release VERSION=1.1` from a
fresh clone of commit 4e68dd9 built every stage with the four clean-up
rounds to the final GDS in 4 h 37 min on twelve threads
([runs/release-1.1.rst](runs/release-1.1.rst)). It is **not signed off**
and has no tag: sign-off with the release bars fails on one antenna net
(`place36002/A`, Metal2 ratio 206.39 against 200) and on one slew pin and
one capacitance pin of the gate table's first SRAM (`A_MEN` 0.698 ns
against 0.595, `A_DOUT[13]` 72.5 fF against 64), which its fourth clean-up
round made and no check of the round read then (the rounds count them
since commit 3809a9c, and the last round's guard fails on them). Setup (+0.0803 ns) and hold
(+0.0265 ns) are met in every mode and corner. Its first two clean-up
rounds repeat release-1.0 and eco2-1 exactly; the third parts from the
hand-made eco3-1. On its final database the scan shift, reset, gate-level
BIST, drop and current density scripts pass and the floorplan script fails
on utilization (58.97%).

**Run `eco4-1`'s final database is signed off with the release bars:**
`signoff run signoff/funchal.toml --release` on it reads `SIGNOFF PASS
funchal: 30 passed; not applicable: frozen, rebuilt, levels, faults`
([runs/eco4-1-signoff.txt](runs/eco4-1-signoff.txt)): setup +0.0989 ns and
hold +0.0250 ns in every mode and corner, no slew, capacitance or fanout
miss, LVS, DRC (the kit's main decks), antennas, routing, clocks, rtl,
equiv, gatesim, bench, coverage, mutants, goals, ir, power and record all
pass. What that verdict does not cover, plainly:

- The database was made by hand, not by `make release`: three more rounds
  of the clean-up stage (runs `eco2-1`, `eco3-1`, `eco4-1`,
  [runs/eco2-1.rst](runs/eco2-1.rst)) on release 1.0's clean-up result, each
  run with the commands of its committed make rule in a folder of its own;
  eco3-1's driver buffer names were repaired by hand, and the settings of
  the fourth round were given by a trial file before they were committed.
  The committed flow's defaults follow that path (four rounds); its
  `make` run from an empty folder, release 1.1, parted from eco3-1 in the
  third round and did not sign off.
- The floorplan script fails on utilization: 58.97% of the frozen core
  against 56 +/- 1 (signoff/pending).
- (Closed after the first landing.) The plain sign-off run without the
  release bars, which runs the kit's extra DRC rule decks, also reads
  `SIGNOFF PASS funchal: 30 passed` on eco4-1 (863 KLayout rules, DRC
  7,175 s; [runs/eco4-1-signoff-plain.txt](runs/eco4-1-signoff-plain.txt)).

On eco4-1 the scan shift, reset, gate-level BIST, drop and current density
scripts pass, and its hand-off views, pinout, drop map and BIST on the view
netlist are written and checked (`make views`, `make ir-drop
current-density handoff-bist`, `make pinout-table`, each with
`RUN=eco4-1`). The runs before it: eco3-1 read setup +0.0986 ns and hold
+0.0291 ns with one slew and three capacitance pins over; eco2-1 read setup
-0.0989 ns, hold met, 54 and 7 pins.

**Release 1.0** is run `release-1.0`: `make release VERSION=1.0` from a
fresh clone of commit 5e731e6, with an empty build folder, built every stage
to the final GDS in 2 h 47 min on twelve threads, signed it off with the
release bars, ran the own checks and wrote the hand-off views
([runs/release-1.0.rst](runs/release-1.0.rst)). It is **not signed off**:
sign-off with the release bars read `SIGNOFF FAIL`, on setup (-1.3155 ns),
hold at the fast and typical corners (-0.154 and -0.078 ns), slew and
capacitance limits (64 and 19 pins at slow), and three checks that failed
only on the project's own bookkeeping (stale pending rows, since removed,
and the record of route-11's figures). No tag was made.

Release-1.0 repeats run `route-11` exactly up to detailed routing (equal
netlist and equal extraction) and differs in the clean-up stage, which
gained 0.38 ns of setup and 18 ns of TNS, removed the last antenna net and
routed clean, but left hold at the fast corner and the electrical limits
worse than route-11's ([runs/route-12.rst](runs/route-12.rst) for the
stage's fixes, routes 12 to 15). The outline is frozen with a core of
2,419.20 um and a die of 3,130 um square (the specification's section "RTL
freeze"). Since the freeze the RTL has changed for reasons that sign-off and
the testbench gave (the specification's section "RTL freeze" and the
implementation notes): the SPI frame is captured in core-clock registers, a
record merge select no longer passes an unknown keep decision, the two
overload cases are handled by their exact rules, and the record merge holds
its survivor's words so that the worst closing line meets the latency goal.
Every check that fails stands in [signoff/pending](signoff/pending) with
its figure. The table gives each target against its measured result and the
run or commit that measured it. Rows marked (current RTL) are of the RTL of
commit 3fd619a and later; every other row is of a layout of the earlier RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, from the `pix_clk` edge at the pins that takes the last pixel of the closing line's camera line to `dec_valid` at the pins (current RTL) | at most 256 cycles | 252 cycles at the pins (249.81 to the launching edge), the worst of three closing-line shapes over 24 pixel phases, line gaps of 1 to 3 `pix_clk` cycles and arm heights; the bench's latency run, whose lines have a gap of 1, reads 249 and fails above 256; the closing line without merges 223 against its budget of 223 | run `func-5` ([runs/func-5.rst](runs/func-5.rst)); bench `test=latency`, commit dbfd987 |
| Decision interval, dense-stream workload (current RTL) | at most 160 cycles | 151.22 cycles; the bench fails above 160 | bench `test=dense_workload`, commit dbfd987 |
| Lost objects, dense-stream workload (current RTL) | 0 | 0; the bench fails above 0 | bench `test=dense_workload`, commit dbfd987 |
| Bench on the RTL (current RTL) | 12 runs pass | 17 of 17 items; its three bad cases fail as they must (`make bench-bad`) | sign-off `bench`, commit dbfd987 |
| RTL coverage (current RTL) | 90% lines and branches | 99.03% lines, 97.29% branches | sign-off `coverage`, commit dbfd987 |
| Mutants caught (current RTL) | 85% of 30, 70% of 20 control | 90%, 70% (three survivors of all and six of control, each argued in the verification plan; the control bar is met with no margin) | sign-off `mutants`, commit dbfd987 |
| Cells after synthesis (current RTL) | plan 32,000, ceiling 96,000 after synthesis | 77,547 with the pads (77,153 on the RTL of commit 119082c, 74,586 on route-7's) | synthesis log of release 1.2, commit c29c62a |
| Die area | at most 9,797,000 um2 | 9,796,900 um2 | sign-off `goals`, run `release-1.0` |
| Core utilization, square core | 56% of the finished layout | **58.97%** of the frozen 2,419.20 um core in the finished layout, fillers left out (eco4-1 and eco3-1; release-1.0 58.92%); route-11 58.84% (SRAMs 21.85%, flops 17.58%, logic 10.45%, buffers and inverters 7.16%, hold delay cells 1.32%, diodes 0.47%); route-7, on the RTL of the freeze, 56.16% | `scripts/check_floorplan.py` (fails on this item, passes the others), runs `eco4-1`, `eco3-1` and `release-1.0` |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | sign-off `gatesim`, runs `release-1.0` and `eco3-1` |
| Final netlist equals the synthesized one | proved | 6 of 6 items | sign-off `equiv`, runs `release-1.0` and `eco3-1` |
| Final netlist matches the RTL | proved | passes, 7 of 7 items; sign-off notes that 115 of 53,948 compare points (gate lane multiplier products) rest on 20,000 random cycles, not a proof; failed on route-7, synthesized before the array mapping | sign-off `rtl`, runs `release-1.0`, `eco3-1` and `rtl-1` |
| Clock-domain crossings | every crossing listed with its scheme | 10 of 10 items | sign-off `crossings`, runs `release-1.0` and `eco3-1` |
| Scan shift through every chain | all chains shift | passes, 4 chains of 4,049 (one 4,050), 800 bits compared, on the final netlist | `scripts/scan_shift_sim.sh`, runs `release-1.0`, `eco2-1`, `eco3-1` |
| No unknown control output after reset | none | passes on the final netlist (chains end on flops with a reset); failed on route-6 | `scripts/reset_x_sim.sh`, runs `release-1.0`, `eco2-1`, `eco3-1` |
| BIST on a gate-level netlist | bench's BIST run passes | passes on the final netlist (release-1.0, eco2-1, eco3-1) and on release-1.0's hand-off view netlist (`bist_done` 5,386 cycles after `bist_en`, `bist_fail` clear, 29 decisions and 9 registers checked); a stuck stored bit fails as it must (cycle 32,707, route-11's netlist) | `scripts/bist_gate_sim.sh`, runs `release-1.0`, `eco2-1`, `eco3-1`; `make bist-sim-bad`, run `route-11` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.51 to 0.72 ns | run `route-7` |
| Setup after the clock tree, slow corner | 0 or better | -0.065 ns (route-8: -0.468; route-7 +0.005 on nominal wires) | runs `route-11` and `release-1.0` (equal), corner parasitics |
| Hold after the clock tree | 0 or better | -0.660 ns on `clk` at fast after the tree, repaired at global routing; `dec_clk` and shift hold after their own stages | runs `route-11` and `release-1.0` |
| Global routing overflow | 0 | 0, after extra iterations | runs `route-11` and `release-1.0` |
| Setup at global routing, slow corner | 0 or better | -0.994 ns (TNS -73.2) at the stage's end | runs `route-11` and `release-1.0` |
| Detailed routing | no violation | 0 violations, no open net (2,950 s on twelve threads) | run `release-1.0` |
| Clean-up stage | no violation, TNS and recovery no worse, in each round | four rounds: the first (release-1.0) 727 cells added, 10,188 nets routed again (3,563 s); the second (eco2-1) 71 cells, 1,223 nets (2,733 s); the third (eco3-1) 55 cells with 38 driver buffers, 1,053 nets (3,065 s); the fourth (eco4-1) 9 cells, 227 nets; each round 0 violations, no antenna net, its guard passes | runs `release-1.0`, `eco2-1`, `eco3-1`, `eco4-1` |
| Clock tree and timing, every mode and corner (sign-off) | no negative slack | **met**: setup +0.0989 ns (func and bist, slow; shift +0.742 ns), hold +0.0250 ns (shift, fast; func +0.0346 slow, +0.0615 typical, +0.0313 fast), recovery and removal pass, 60 of 60 items. Eco3-1: +0.0986 and +0.0291 ns; eco2-1: setup -0.0989 ns; release-1.0: setup -1.3155 ns (49 endpoints), hold -0.154 ns fast | sign-off `slack`, run `eco4-1` (final database); runs `eco3-1`, `eco2-1`, `release-1.0` |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's limits | **none over** at any corner (28 of 28 items); clock slew passes (141 ps at typical, 27 of 27 clock items). Eco3-1: 1 slew and 3 capacitance pins at slow; eco2-1: 54 and 7; release-1.0: 64 and 19 | sign-off `electrical`, `clocks`, run `eco4-1`; runs `eco3-1`, `eco2-1`, `release-1.0` |
| Routing and antennas (sign-off) | no violation | routing passes (6 of 6), no antenna net | sign-off `routing`, `antenna`, runs `release-1.0`, `eco2-1`, `eco3-1`, `eco4-1` |
| Power, dense-stream workload | reported | 108.14 mW (82.66 mW internal, clock 57.47 mW); release-1.0 108.18 mW | sign-off `power`, run `eco4-1` |
| Static IR drop at the workload's power | locked bar | 0.322% (3.86 mV) VDD, 0.314% (3.76 mV) VSS, fed at the pads with the fifth pair on the north side | sign-off `ir`, runs `eco4-1` and `eco3-1` |
| Static drop at 1.25 times the workload's power | 2% per rail (24 mV) | VDD 4.826 mV, VSS 4.702 mV (estimates: SRAM abstracts with typical-corner power); release-1.0 4.830 and 4.712 mV | `scripts/ir_drop.py` on the release bars' drop folder, runs `eco4-1` and `eco3-1` (equal) |
| Current density at 1.25 times the workload's power | under 70% of the LEF's DC limit | worst 67.2% of that bar (VSS Metal1 rail at the west VSS pad), none of 1,559,018 items over | `scripts/current_density.py`, runs `eco4-1` and `eco3-1` (release-1.0 the same worst item) |
| Placement, grid, macros, parasitics, corners, exceptions, constrained, structure, size, power, ir, goals, record | sign-off | pass | sign-off, run `eco4-1` (final database) |
| Port budgets, derates, drivers, loads (sign-off `sdc`) | the specification's | 34 of 34 | sign-off `sdc`, run `eco4-1`; early sign-off in CI |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout | written and checked (13 views, pinout 80 pads) by `make views RUN=eco4-1 FLOW_DIR=/var/cache/funchal/build/eco4`, then `make ir-drop current-density handoff-bist` on its sign-off's drop folder (drop and current density pass, BIST on the view netlist passes, 5,386 cycles) and `make pinout-table`; eco3-1's and release-1.0's the same way | runs `eco4-1`, `eco3-1` and `release-1.0` ([integration notes](doc/integration.rst)) |
| Release 1.1 | `make release VERSION=1.1`: SIGNOFF PASS with the release bars | **made, not signed off**: commit 4e68dd9, `SIGNOFF FAIL` with the release bars on antenna (1 net) and electrical (1 slew and 1 capacitance pin), slack passes; no tag; flow 4 h 37 min | run `release-1.1` |
| Release 1.0 | `make release VERSION=1.0`: SIGNOFF PASS with the release bars | **made, not signed off**: commit 5e731e6, `SIGNOFF FAIL` with the release bars, no tag; flow 2 h 47 min, sign-off with the release bars 3,522 s | run `release-1.0` |
| DRC, LVS | sign-off | **LVS passes**, 26 of 26 items (the SRAMs, pads, fillers and bond pads are the kit's black boxes; 3,253 s). **Every DRC deck passes** on eco4-1's final GDS (863 rules, 7,175 s, in the plain sign-off run; the main decks alone 1,610 s with the release bars); the main decks pass on eco3-1's, eco2-1's and release-1.0's GDS; its extra rule decks were not run on them (the release bars skip them above 10,000 cells); **every deck passes** on route-11's final GDS (7,202 s on three jobs) | sign-off `lvs`, `drc`, runs `eco4-1`, `eco3-1`, `eco2-1`, `release-1.0` and `route-11` |

What is open, in order of work:

- Release 1.2, the first layout of the current RTL: its flow, sign-off with
  the release bars, own checks and hand-off. Its clean-up rounds may still
  end with items left, as release 1.1's did: each round counts slew and
  capacitance misses on its own extraction, and the last round's guard
  fails on any of them or on an antenna net (commit 3809a9c). Since commit
  f4e47a8 the flow has two more rounds, each of which runs only while the
  round before left something; release 1.2 runs from the commit before them
  with four rounds, and no run has used the fifth and sixth yet.
- The pin delay that the bench adds to the latency (11.5 ns) is the slow
  view's slowest clock to output of run route-11 at its largest load; it is
  to be read again from release 1.2's views.
- Utilization: 58.97% of the frozen core in the finished layout (eco4-1),
  against 56 +/- 1. The outline and die are locked, so only less cell area
  brings it back. Placement gave every tied pin its own tie cell (13,656
  `sg13g2_tiehi`, 1.7 points); it now shares one among up to eight nearby
  pins (commits 152da7a and cfe9311, after release 1.1). Run route-17, the
  shared ties with route-16's lighter clock tree on release-1.0's global
  placement (four threads), reads 55.76% at global routing and on the
  routed database, with routed setup -0.679 ns and hold -0.233 ns against
  release-1.0's -1.946 and -0.240, -0.232 ns and -0.069 ns after its
  first clean-up round, and -0.145 ns with hold met at every corner after
  its second (release-1.0 and eco2-1: -0.099 ns, hold met); its third round
  failed its guard (setup -0.442 ns, TNS -1.314, at the transform's
  `deadline` registers, after 11 driver buffers) and the run stopped, with
  no final database or sign-off; its third round's database fills 55.87% ([runs/route-17.rst](runs/route-17.rst)). The lighter tree
  and the margin repair are the flow's defaults since commit c29c62a, so
  release 1.2 is the first full run with them.
- DRC: the kit's extra rule decks were not run on the GDS of release-1.0,
  eco2-1 and eco3-1; they pass on eco4-1's and route-11's.
- Survivors on the current RTL (three of all, six of control) are each
  argued in [doc/verification.rst](doc/verification.rst); the control bar is
  met with no margin.

Closed so far on the current RTL: the four faults above, each with a bench
scene that fails on the RTL of commit 119082c (the latency check at two
lanes) and passes on the current RTL at two and three lanes; the bench's
own checks of the latency, interval and lost-object limits, each seen to
fail on a bad case.

Closed so far on the earlier RTL: SIGNOFF PASS with the release bars on eco4-1's final
database, with setup, hold, slew and capacitance met in every mode and
corner after the later clean-up rounds; release 1.0 made from a fresh clone, with its hand-off
views, pinout, drop and current density reports and the BIST run on its
view netlist; on its final database LVS, routing with no violation, no
antenna net, the kit's main DRC decks, the rtl, equiv and gatesim checks,
and the scan shift, reset and BIST simulations; every DRC deck on
route-11's final GDS; clock slew; the RTL freeze with the outline; shift-mode recovery
from `rst_n`; the LVS shorts from fill over wires; the flow's timing equals
sign-off's to the picosecond on routed databases (routes 8 to 11); the
`dec_clk` hold repaired one corner at a time; the fanout of the tree's leaf
nets; the shift port skew; the flow repeats exactly at twelve threads
(release-1.0 against route-11).


## Using the repository

Required tools, all on the machine image: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT` with the flow's platform files in `$FLOW_HOME`. The Murphi
models need Debian's `rumur` package.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command (see Continuous integration below) |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make resize` | the timing repair after placement |
| `make droute` | the clock tree, the `dec_clk` hold stage, global and detailed routing (`cts`, `hold`, `groute`, `droute` for each stage) |
| `make eco` | the clean-up stage's first round on the routed database: extraction, repairs, antenna diodes and an incremental route; `make eco2` to `make eco6` its later rounds, each on the round before's result; a round whose input left nothing (`flow/eco_left.py`) copies it, and the final database reads the sixth |
| `make gds` | the final database, netlist, DEF and the GDS with seal ring and fill |
| `make handoff RUN=name` | every hand-off step of the final database as it stands, into `build/flow/views/`, each naming the run (`FLOW_DIR=` names another folder); the steps one at a time: |
| `make views RUN=name` | GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout, their check and a manifest of sums |
| `make ir-drop RUN=name`, `make current-density RUN=name` | static drop with its map, and current density with each supply pad's current, at 1.25 times the workload's power, from sign-off's power and drop checks on the database, which they run first unless `IR_DIR=` names the ir folder of a finished sign-off run |
| `make handoff-bist RUN=name` | the bench's BIST run on the view netlist |
| `make pinout-table RUN=name` | the pinout table, its page and the pad ring picture in `doc/` from the pinout view |
| `make release VERSION=1.0` | a fresh clone of the committed tree (`RELEASE_BUILD=` an empty folder that its `build/` links to), every stage to GDS, `make signoff` with the release bars, the hand-off, and the tag on SIGNOFF PASS alone; each step printed with its time |
| `make signoff` | every stage to GDS, then the full sign-off run and the own checks on the final database (`SIGNOFF_RELEASE=1`: the sign-off run with the release bars, into `build/signoff-release`) |
| `make bist-sim` | the bench's BIST run on a netlist (`NETLIST=`), the final one by default |
| `make unit-timing UNIT=name` | one RTL module synthesized alone and timed without wires |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make reset-sim` | four-state reset simulation of the synthesized netlist (`scripts/reset_x_sim.sh NETLIST` for another) |
| `make scan-sim` | scan shift simulation of the placed netlist (`SCAN_NETLIST=` names a later one) |
| `make picture` | the README's layout picture from the final DEF |
| `make power-map` | the power map of a sign-off run and the side nearest its centroid |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi protocol models |

`build/` is a work folder and is never committed.

### Continuous integration

`bash .ci/run` is the CI test command. It installs what its checks use beyond
the machine image (make, Icarus Verilog and Tcl from Debian when they are
missing, pytest and NumPy, and the KLayout module when it can't be imported),
finds the kit through `$PDK_ROOT` and `$FLOW_HOME`, works with an empty HOME,
and builds everything from the sources into `build/`. Its own build stops
after global placement and scan stitching (`make gplace`, `5_gplace.odb`) and
places without the timing-driven mode (`FLOW_PLACE_QUICK=1`), and the checks
of the placed design read that database (`FLOW_PLACED=5_gplace`). The stage
fails on a constraint that matches nothing, an SRAM outside the core, off the
grid, turned, not fixed or overlapping, or a supply pin on no net, and the mode checks fail on
an endpoint that no mode constrains (`make check-placed-bad` shows each of
these fail). On this database the floorplan check takes the placed design's
utilization target as a ceiling (48.81% against at most 51.91%) and does not
judge the keep-outs, because 206 cells still reach into the SRAM halos before
detailed placement. `make place` and the flow's runs judge both on
`5_place.odb`. Placement runs in two sessions, and with CI's settings they
give the same `5_place.odb`, byte for byte, as the single session before
them; in one session the placement stage alone took 1,365 s of CI's time.

The run shares six cores between two lanes and prints each check's time at
the end. The times below are from its run on commit 6d3197d, with an empty
HOME and an empty build folder, while other runs kept the 15 cores at a load
average of 14 to 20. An earlier run at a load average near 10, before the
last bad cases joined, took 1,202 s. On commit c471ecf, in a fresh clone
with an empty HOME beside a routing run on eight threads (load average about
10), the whole run passed 21 of 21 checks in 1,198 s: synthesis 155 s, the
flow to global placement 378 s, the function checks 792 s, scan shift and
its bad case 494 and 484 s, early sign-off 384 s. On commit 86aa594, in a
fresh clone with an empty HOME beside a detailed routing run on eight
threads, it passed 21 of 21 in 1,235 s: synthesis 177 s, the flow to global
placement 438 s, the function checks 885 s, scan shift and its bad case 502
and 459 s, early sign-off 326 s. On commit ae56a3e, in a fresh clone with
an empty HOME beside route-11's placement and clock tree stages (load
average about 4), it passed 21 of 21 in 606 s: synthesis 59 s, the flow to
global placement 152 s, the function checks 445 s, scan shift and its bad
case 243 and 228 s, early sign-off 152 s. On commit 3e06d40 (release 1.0's records), in a fresh clone with
an empty HOME on an otherwise idle machine, it passed 21 of 21 in 617 s:
synthesis 62 s, the flow to global placement 159 s, the function checks
446 s, scan shift and its bad case 260 and 257 s, early sign-off 163 s. On
commit 0a4bc85 (eco4-1's records), in a fresh clone with an empty HOME
beside a sign-off run on twelve jobs, it passed 21 of 21 in 618 s:
synthesis 72 s, the flow to global placement 185 s, the function checks
460 s, scan shift and its bad case 217 and 218 s, early sign-off 150 s. On
commit d5b2089 (release 1.1's records), in a fresh clone with an empty HOME
beside release 1.1's own checks and route-17's clean-up on four threads, it
passed 21 of 21 in 731 s: synthesis 81 s, the flow to global placement
205 s, the function checks 519 s, scan shift and its bad case 327 and 301 s,
early sign-off 204 s. On commit 61e7fff, with the last round's guard case
added, in a fresh clone with an empty HOME beside route-17's clean-up on
four threads, it passed 22 of 22 in 682 s. On commit c84a66c, with the
bench's bad cases added, in a fresh clone with an empty HOME beside release
1.2's placement on a machine about three times slower per core, it passed
23 of 23 in 1,316 s: synthesis 187 s, the flow to global placement 454 s,
the function checks 897 s, scan shift and its bad case 598 and 668 s, early
sign-off 342 s. On commit 00d4107, with the clean-up round check added, in
the same setting beside release 1.2's detailed routing on twelve threads,
it passed 24 of 24 in 1,396 s.

| Lane | Part | Cores | Time |
|---|---|---|---|
| flow | synthesis | 1 | 179 s |
| flow | floorplan, scan replacement, power grid, global placement and scan stitching | 2 | 445 s |
| flow | scan shift simulation and its bad case, side by side | 2 | 605 s |
| function | model tests and case check | 1 | 14 s |
| function | sign-off lock, design, bench, coverage and mutants (`make test`) | 4 | 982 s |
| function | bad cases of the clean-up guard, current density, supply pads, drop, pinout and GDS | 1 | 5 s |
| function | early sign-off on `5_gplace.odb` | 3 | 423 s |
| function | beside it: reset simulation and its bad case, mode checks, floorplan check and its bad cases, placement checks' bad cases | 1 | 357 s |
| | whole run: 21 of 21 checks pass (22 of 22 since commit 61e7fff) | 6 | 1,428 s |

The function checks pass with the mutants' control draw at 14 of 20 caught
(70%, at least 70%). `make bench-bad` follows them and plays the bench's
three bad cases with the bench that `make test` built. Early sign-off ends
the run, since it can start only when the function checks free their cores.

Some checks with bad cases stay out of CI. On one core and the synthesized
netlist of commit 82b30a6, the gate-level BIST run (`make bist-sim`) took 14.7 minutes and
passed, and its stuck-bit case (`bist-sim-bad`) took 6.9 minutes and failed
as it must, so neither they nor `bist-sim-flip` fit. `make views-bad` needs
the views of a final database, which CI never builds.

## Documents

- [Specification](doc/specification.rst): function, budgets and the record
  arithmetic.
- [Interface](doc/interface.rst): pins, SPI frames, registers, colliding
  requests.
- [Integration notes](doc/integration.rst), [implementation](doc/implementation.rst),
  [verification plan](doc/verification.rst), [protocol models](doc/models.rst),
  [design review](doc/design_review.rst).
