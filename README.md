# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Routed layout](doc/layout.png)

The picture is route-9's layout after detailed routing, before its clean-up
stage ([runs/](runs/README.md)), drawn from the DEF that `flow/final.tcl`
wrote of that routed database (`make picture FLOW_DIR=build/r9pre`): pads on
all four sides, the twelve SRAMs in facing pairs, and the logic, covered by
its wiring, in the channels between them.

## Status

The design is **not signed off**, and no final database of the current RTL
exists. The outline is frozen with a core of 2,419.20 um and a die of 3,130
um square (the specification's section "RTL freeze"). Since the freeze the
RTL has changed for reasons that sign-off and the testbench gave (the
specification's section "RTL freeze" and the implementation notes): the SPI
frame is captured in core-clock registers, a record merge select no longer
passes an unknown keep decision, the two overload cases are handled by their
exact rules, and the record merge holds its survivor's words so that the
worst closing line meets the latency goal. Runs `route-9` and `route-10`
build that RTL (commit 7f6dd01) and were routed in detail; sign-off, LVS and
the own checks ran on route-10's routed database before its clean-up stage,
and that stage was cut by the end of a session in its last reroute, with the
machine and every database
([runs/route-10.rst](runs/route-10.rst)). Run `route-11` rebuilds the same
RTL from synthesis with the current scripts (the tree stage's split of leaf
nets by the sides of an SRAM is its first change over route-10), on twelve
threads, and was running when this landed. Figures from route-8 (the RTL
before the latency change) and route-7 (the RTL of the freeze) are named as
such. Every check that failed stands in [signoff/pending](signoff/pending)
with its figure. The table gives each target against its measured result
and the run or commit that measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, last pixel of the closing line to decision | at most 256 cycles | 252 cycles, the worst of four closing lines (nine objects joined by eight object merges; 347 on the RTL of the freeze) | bench `test=latency` and sign-off `goals`, commit 3593ae7 (record merge with held survivor words) |
| Decision interval, dense-stream workload | at most 160 cycles | 151.2 cycles | bench `test=dense_workload`, commit 7f6dd01 |
| Lost objects, dense-stream workload | 0 | 0 | bench `test=dense_workload`, commit 7f6dd01 |
| Bench on the RTL | 12 runs pass | 17 of 17 items, the two overflow scenes of the limits run included | sign-off `bench`, commit 3593ae7 |
| RTL coverage | 90% lines and branches | 99.2% lines, 97.3% branches | sign-off `coverage`, commit 3593ae7 |
| Mutants caught | 85% of 30, 70% of 20 control | 90.0%, 70.0% (three survivors of all and six of control, each argued in the verification plan) | sign-off `mutants`, commit 3593ae7 |
| Cells after synthesis | plan 32,000, ceiling 96,000 after synthesis | 77,181 with the pads on the current RTL (75,321 on route-8's; 74,586 on route-7's) | runs `route-9`, `route-8`, `route-7` |
| Core utilization, square core | 56% of the finished layout | 56.16% of the frozen 2,419.20 um core on the routed layout, fillers left out; 51.18% placed | `scripts/check_floorplan.py` (passes), run `route-7`; CI on commit f779631: 51.24% placed |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 on route-9's routed netlist (before the clean-up stage) and synthesized one | sign-off `gatesim`, run `route-9` (routed database before the clean-up stage); route-7 final database: 24 of 24 |
| Final netlist equals the synthesized one | proved | 6 of 6 items | sign-off `equiv`, run `route-9` (routed database before the clean-up stage), and route-7 (final database) |
| Final netlist matches the RTL | proved | passes, 7 of 7 items, on route-9's routed database (3,153 s; 117 of 53,948 compare points rest on 20,000 random cycles, as sign-off notes) and on its globally routed one; no final database of the current RTL yet; failed on route-7, synthesized before the array mapping | sign-off `rtl`, runs `route-9` and `rtl-1` |
| Clock-domain crossings | every crossing listed with its scheme | 10 of 10 items | sign-off `crossings`, run `route-9` (routed database before the clean-up stage; also on its globally routed database) |
| Scan shift through every chain | all chains shift | passes, 4 of 4 chains of 4,049, on route-10's routed netlist before its clean-up stage, and on route-7's final netlist | `scripts/scan_shift_sim.sh`, runs `route-10`, `route-7` |
| No unknown control output after reset | none | passes, 400 cycles after reset, on route-10's routed netlist before its clean-up stage and on route-7's final netlist (chains end on flops with a reset); failed on route-6 | `scripts/reset_x_sim.sh`, runs `route-10`, `route-7` |
| BIST on a gate-level netlist | bench's BIST run passes | passes on route-10's routed netlist before its clean-up stage (`bist_done` 5,386 cycles after `bist_en`, `bist_fail` clear, 29 decisions and 9 registers checked), the first routed netlist of the current RTL; a stuck stored bit fails as it must (cycle 32,707); no final netlist of the current RTL yet | `scripts/bist_gate_sim.sh`, `make bist-sim-bad`, run `route-10` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.51 to 0.72 ns | run `route-7` |
| Setup after the clock tree, slow corner | 0 or better | -0.065 ns (route-8: -0.468; route-7 +0.005 on nominal wires) | run `route-9`, corner parasitics |
| Hold after the clock tree | 0 or better | route-9: -0.659 ns on `clk` at fast after the tree, -0.04 ns after the global routing stage's repair (placement wires); `dec_clk` +0.277 ns slow, +0.134 ns fast after its own stage; shift hold +0.033 ns slow, +0.030 ns fast after its stage | run `route-9` |
| Global routing overflow | 0 | 0, after extra iterations | runs `route-8`, `route-9` |
| Setup at global routing, slow corner | 0 or better | -0.832 ns (TNS -43.0) after repair, -3.707 before, on corner parasitics; route-8 -1.284 (TNS -96.6) | run `route-9` |
| Detailed routing | no violation | route-10: 0 violations, no open net, 39 antenna nets (10,927 s on eight threads); route-9: one Metal1 short with VSS, 25 antenna nets (10,491 s); route-8: 0 violations, 37 antenna nets (9,932 s) | runs `route-10`, `route-9`, `route-8` |
| Clock tree and timing, every mode and corner (sign-off) | no negative slack | route-10 before its clean-up stage: setup -1.447 ns func/bist slow (131 endpoints, TNS -88.6; gate lane 1's `fa[4]`), hold -0.167 ns slow, -0.092 typical, -0.078 fast, the flow's checks the same. route-9 before its clean-up stage: setup -1.743 ns func/bist slow (92 endpoints, TNS -91.2; gate lane 0's feature products); hold -0.251 ns slow (30 endpoints), -0.161 ns typical (19), -0.111 ns fast (51), all SRAM data inputs first; shift recovery passes (route-8: -0.681 ns). The flow's own checks gave the same figures to the picosecond. The clean-up stage's own checks after its repairs: setup +0.015 ns, hold +0.031 ns at three corners (not signed off) | sign-off `slack`, runs `route-10` and `route-9` (routed databases before the clean-up stage) |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's limits | route-10 before its clean-up stage: 64 slew and 20 capacitance misses at slow, clock slew 1,159.9 ps on 11 pins at typical. route-9 before its clean-up stage: 80 slew and 26 capacitance misses at slow (worst 4.39 ns at a register file clock gate's enable; `u_bg_stats` `A_DOUT[14]` 131 fF against 64), no fanout miss; clock slew 265 ps on 64 of 16,197 pins at typical (register file header groups spread over 360 um); shift port skew passes | sign-off `electrical`, `clocks`, runs `route-10` and `route-9` |
| Routing and antennas (sign-off) | no violation | route-9 before its clean-up stage: routing 4 of 6 (the one Metal1 short); 25 antenna nets (worst ratio 342.7, limit 200) | sign-off `routing`, `antenna`, run `route-9` |
| Power, dense-stream workload | reported | 107.55 mW (57.0 mW clock, 5.3 mW SRAMs, 4.3 mW pads) | sign-off `power`, run `route-9` (routed database before the clean-up stage) |
| Static IR drop at the workload's power | locked bar | 0.319% (3.83 mV), fed at the pads with the fifth pair on the north side | sign-off `ir`, run `route-9` (routed database before the clean-up stage) |
| Static drop at 1.25 times the workload's power | 2% per rail (24 mV) | VDD 4.37 mV, VSS 5.86 mV (estimates: SRAM abstracts with typical-corner power) | `scripts/ir_drop.py`, run `route-7` (final database, [drop map](runs/route-7-ir.rst)) |
| Current density at 1.25 times the workload's power | under 70% of the LEF's DC limit | worst 50.4% of that bar (VSS Metal1 rail at the west VSS pad), none over; each net's five pads carry 100.9 mA, 11.8 to 29.2 mA each | `scripts/current_density.py`, run `route-7` (final database; 45.0% before the clean-up stage) |
| Placement, grid, macros, parasitics, corners, exceptions, constrained, structure, size, power, ir | sign-off | pass | sign-off, run `route-9` (routed database before the clean-up stage) |
| Port budgets, derates, drivers, loads (sign-off `sdc`) | the specification's | 34 of 34 | sign-off `sdc`, run `route-9` (routed database before the clean-up stage); early sign-off in CI |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout | written and checked from route-7's final database by `make views` (the SPEF equals sign-off's but for the date line), then lost with that database; **none exists now**, and none of the current RTL | run `route-7` ([integration notes](doc/integration.rst)) |
| Release 1.0 | `make release VERSION=1.0`: SIGNOFF PASS with the release bars | **not made**: no final database of the current RTL, and sign-off has open items. At the measured stage times (synthesis to global routing 1.6 h on route-10, detailed routing about 3 h on eight threads, the clean-up stage over 3 h on route-10, sign-off without the decks 0.9 h, the DRC decks 4.2 h) a release run takes about 12 hours, more than one session on this machine | runs `route-9`, `route-10`, `route-8` (decks) |
| DRC, LVS | sign-off | LVS on route-10's routed GDS before its clean-up stage: 0 opens and 0 shorts over 306,585 instances and 115,917 nets (3,850 s), 26 of 27 items, the 27th asking for route-9's stale router short row to go, which is done. Every DRC deck finished once, on route-8's GDS (15,068 s on three jobs): one Metal2 density window at 23.38%, 9,367 `Pad.kR` and 1,164 `Pad.gR` markers (TopVia2 inside the supply pads' openings) and one TopMetal2 space; the other rules pass. The decks on route-10's GDS, with the vias out and the notch closed, were cut by the session's end unread | sign-off `lvs`, run `route-10`; sign-off `drc`, run `route-8` |

What is open, in order of work:

- A final database of the current RTL. Route-10's clean-up stage, the
  first with every fix of route-9's two failed runs, routed its repairs
  with 0 violations, then added 13 antenna diodes and was in that reroute
  when the session ended. Run route-11 repeats the way on twelve threads.
- Setup: -1.447 ns (TNS -88.6) on route-10's routed database, gate lane 1's
  feature products. The clean-up stage repairs in three rounds and lays the
  extraction back over every unchanged net after each: on route-10 the
  rounds read -0.615, -0.054 and +0.042 ns, where route-9's single round
  had read +0.015 ns on estimates and -1.603 ns routed. Nets that the
  repairs split keep placement estimates until they are routed, so a detour
  round an SRAM on such a net is not seen by the repair. The global routing
  stage lost 0.73 ns on route-10 after its setup repair (-0.864 to -1.591
  ns), in the hold and electrical repairs and their legalization (moves up
  to 79 um) and the antenna repair; which paths lost it is not read yet.
- Hold at SRAM data inputs at every corner (-0.167 ns slow, -0.092 ns
  typical, -0.078 ns fast on route-10's routed database); the clean-up
  stage repairs hold on the extraction.
- Electrical: 64 slew and 20 capacitance pins at slow on route-10's routed
  database, among them an SRAM's own output pin (`u_bg_stats` `A_DOUT[14]`
  143.7 fF against 64), which no repair can buffer inside the SRAM.
- Clock slew at typical: 11 pins over 150 ps on route-10's routed database,
  the worst 1,159.9 ps at `g_header[9].header[4]_reg/CLK`, a register
  placed across the gate table's first SRAM from the two others of its leaf
  net, whose routed wire runs 1.49 mm round the SRAM row. The tree stage now
  splits such a net by the sides of the SRAM (first in route-11), and the
  clean-up stage gives each sink still over the limit a buffer of its own
  (route-10: 12 pins on 9 nets, 10 buffers).
- Antennas: 39 nets on route-10's routed database; the clean-up stage adds
  diodes and routes again, which made route-10's stage longer than a
  session's remainder.
- DRC: the supply pad vias and the TopMetal2 notch found on route-8's GDS
  are fixed in the grid stage, but the decks on a GDS with those fixes
  (route-10's) were cut by the session's end, so no deck has confirmed
  them.
- Release run time: `make signoff` from a fresh clone, then the hand-off and
  sign-off with the release bars, adds up to about 12 hours at the stage
  times measured here, and a session ends at eight. The clean-up stage and
  the first DRC rule set (3.9 hours alone) are the longest steps; the
  thread counts are now pinned at twelve for placement and routing.
- The hand-off has no final database of the current RTL: route-7's database
  and views are lost, and release 1.0 is not made. `make handoff RUN=name`
  takes every view and report from the next final database.
- CI's time depends on the machine's load: 606 s on commit ae56a3e (21 of
  21 checks passing, in a fresh clone with an empty HOME, beside route-11's
  placement and clock tree stages at a load average of about 4), 1,235 s on
  commit 86aa594 beside a detailed routing run on eight threads (see
  Continuous integration below).
- Survivors on the current RTL (three of all, six of control) are each
  argued in [doc/verification.rst](doc/verification.rst); the control bar is
  met with no margin, and the slot release scene that catches one more has a
  margin of about six cycles.

Closed so far: the RTL freeze with the outline; the latency goal (252
cycles on the worst closing line); shift-mode recovery from `rst_n` (passes
on route-9's routed database, -0.681 ns on route-8's); the LVS shorts from
fill over wires (LVS passes on route-8's GDS with the fixed fill); the flow's
timing equals sign-off's to the picosecond on routed databases (routes 8, 9
and 10); LVS with no open and no short on route-10's routed GDS; the BIST
run on a routed netlist of the current RTL (route-10); every DRC deck now runs to the end on this die (4.2 hours on three
jobs); the `dec_clk` hold repaired one corner at a time; the fanout of the
tree's leaf nets; the shift port skew; the cause of the rtl check's failure
(passes on route-9's globally routed database).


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
| `make eco` | the clean-up stage on the routed database: extraction, repairs, antenna diodes and an incremental route |
| `make gds` | the final database, netlist, DEF and the GDS with seal ring and fill |
| `make handoff RUN=name` | every hand-off step of the final database as it stands, into `build/flow/views/`, each naming the run (`FLOW_DIR=` names another folder); the steps one at a time: |
| `make views RUN=name` | GDS, abstract LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout, their check and a manifest of sums |
| `make ir-drop RUN=name`, `make current-density RUN=name` | static drop with its map, and current density with each supply pad's current, at 1.25 times the workload's power, from sign-off's power and drop checks on the database, which they run first unless `IR_DIR=` names the ir folder of a finished sign-off run |
| `make handoff-bist RUN=name` | the bench's BIST run on the view netlist |
| `make pinout-table RUN=name` | the pinout table, its page and the pad ring picture in `doc/` from the pinout view |
| `make release VERSION=1.0` | `make signoff` in a fresh clone of the committed tree, the hand-off, sign-off with the release bars, and the tag on SIGNOFF PASS alone |
| `make signoff` | every stage to GDS, then the full sign-off run and the own checks on the final database |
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
case 243 and 228 s, early sign-off 152 s.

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
| | whole run: 21 of 21 checks pass | 6 | 1,428 s |

The function checks pass with the mutants' control draw open, 12 of 20
caught (60%, at least 70%), as its row on the pending list allows; on the
commit before that row, the same run failed there. Early sign-off ends the
run, since it can start only when the function checks free their cores.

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
