# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Routed layout](doc/layout.png)

The picture is run eco5-2's final layout, the best of the current RTL
([runs/](runs/README.md)), drawn from the DEF of its final database (`make
picture FLOW_DIR=/var/cache/funchal/eco5-2/flow`): pads on all four sides,
the twelve SRAMs in facing pairs, and the logic, covered by its wiring, in
the channels between them.

## Status

**Not signed off.** The best layout of the current RTL is run `eco5-2`:
release 1.2's routed database after five clean-up rounds, run with the make
rules' commands in a trial folder. On its final database every sign-off
check that was run passes but goals, which a run without the bench could
not judge: slack, electrical and antenna find nothing over a bar in any
mode or corner (setup +0.014 ns, hold +0.030 ns; each read FAIL only on
a pending row of the earlier runs that no longer matched a miss, since
removed), and clocks, routing,
rtl, equiv, sdc, power, ir and ten more pass, as do the project's scan,
reset, BIST, floorplan, drop and current density scripts. LVS, DRC, the
bench, gatesim, coverage, mutants and record were not run on it. The full sign-off with the release bars of
the round before it, run `eco4-2`, reads `SIGNOFF FAIL` on slack (setup
-0.115 ns at one endpoint), electrical (7 slew pins), rtl (which passes
when run alone) and record, with
LVS, the kit's main DRC decks and 21 more checks passing and all seven of
the project's scripts passing. Every miss stands in
[signoff/pending](signoff/pending) with its figure and cause.

### Function of the current RTL

The RTL mends four faults of the RTL of commit 119082c: a short line no
longer damages the lines after it unmarked (a line is written whole or ended
at the first pixel that finds the FIFO full, and the objects beside a
damaged line are aborted as lost), a stream reset waits for the pixel
domain's acknowledge, a readout of the held slot takes the held words so
that closing lines with merges in their last columns meet the latency bound,
and the SPI inputs are timed as a mode-0 host drives them. Each has a bench
scene that fails on the RTL of commit 119082c and passes on the current RTL
at two and three lanes ([runs/func-4.rst](runs/func-4.rst)). The bench fails
on the latency bound, the decision interval and lost objects, and `make
bench-bad` shows each of those checks fail on a bad case. The bench's twelve
runs pass: latency 252 cycles at the pins (249.81 to the launching edge),
interval 151.22 cycles, no lost object. The latency figure is the worst
closing line found over pixel phase, line gap and arm heights (run `func-5`,
[runs/func-5.rst](runs/func-5.rst)), which the bench's latency run plays at
a line gap of three at the four of 48 pixel phases over two core periods at
which the RTL decides it (run `func-6`, [runs/func-6.rst](runs/func-6.rst)).

### Layout of the current RTL

Release 1.2 (`make release VERSION=1.2` from commit c3789b2, run
`release-1.2`) reached the clean-up stage's first round with placement at
51.05% of the core, global routing without overflow and detailed routing
with 0 violations. Its second round failed its guard on a string of 40
buffers that the setup repair had added (-3.298 ns), so `make` stopped and
made no tag. Every later run took that first round's result further, each
round with the make rule's commands on eight threads in a clone of the
commit named, and judged it by the round's guard and by sign-off:

| Run | Round and change | Guard, flow's extraction | Sign-off of its final database | Own scripts | Record |
|---|---|---|---|---|---|
| release-1.2 | first round (commit c3789b2; final steps at 9568e7b) | passes | release bars: `SIGNOFF FAIL`, 26 pass; setup -0.793 ns, hold -0.323/-0.065/-0.095 ns, `dec_data[0]` output hold -1.6 ps, 10 slew and 11 capacitance pins, 1 antenna net, record | 7 of 7 | [release-1.2](runs/release-1.2.rst) |
| eco2-2 | second, buffer strings taken out (0ce2096) | passes | release bars: `SIGNOFF FAIL`, 26 pass; setup -0.115 ns, hold -0.029 ns at fast, `dec_data[0]` -2.2 ps, 11 slew and 10 capacitance pins, 1 antenna net, record | 6 of 7, gate-level BIST over its time-out | [eco2-2](runs/eco2-2.rst) |
| eco3-2 | third, driver buffers (0ce2096) | passes; setup -0.117 ns, slow hold -0.102 ns, 3 slew pins, 1 antenna net | not run | not run | [eco3-2](runs/eco3-2.rst) |
| eco4-2 | fourth, delay cells from the one-corner timing, SRAM clock pins on buffers, three diode rounds (f703c2d) | passes; hold met everywhere, no antenna net, setup -0.115 ns, 7 slew pins | release bars: `SIGNOFF FAIL`, 25 pass; setup -0.1146 ns (1 endpoint), 7 slew pins at the background statistics SRAM, rtl in that run (3,876 registers unmatched; 7 of 7 when run alone), record; LVS and the main DRC decks pass | 7 of 7 | [eco4-2](runs/eco4-2.rst) |
| eco5-2 | fifth, useful skew past scan hops, delay cells at their loads (9a4c1f6) | passes; every check met, setup +0.014 ns | 21 checks run, 20 pass (slack, electrical, antenna, clocks, routing, rtl, equiv, sdc, power, ir and more), goals unjudged without the bench; LVS, DRC, bench, gatesim, coverage, mutants and record not run | 6 of 6 run pass (scan, reset, BIST, floorplan, drop, current density) | [eco5-2](runs/eco5-2.rst) |

The figures in the table of targets below are from these runs, each row
naming its own.

### Layouts of the earlier RTL

Every layout before release 1.2 is of the RTL before commit 3fd619a and is
kept for its record. Run `eco4-1`'s final database, three hand-made clean-up
rounds on release 1.0's, reads `SIGNOFF PASS funchal: 30 passed` with the
release bars and without them
([runs/eco4-1-signoff.txt](runs/eco4-1-signoff.txt),
[runs/eco2-1.rst](runs/eco2-1.rst)); the floorplan script fails on it on
utilization (58.97% against 56 +/- 1). Release 1.1 (commit 4e68dd9,
[runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 (commit
5e731e6, [runs/release-1.0.rst](runs/release-1.0.rst)) are not signed off
and have no tag. Rows of the table below that name those runs are of the
earlier RTL.

The table gives each target against its measured result and the run or
commit that measured it. Rows that name only runs eco4-1, eco3-1, eco2-1,
release-1.0, route-11 or route-7 are of layouts of the earlier RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, from the `pix_clk` edge at the pins that takes the last pixel of the closing line's camera line to `dec_valid` at the pins | at most 256 cycles | 252 cycles at the pins (249.81 to the launching edge), measured by the bench's latency run, which fails above 256, on the worst of three closing-line shapes found over 24 pixel phases, line gaps of 1 to 3 `pix_clk` cycles (6, 12, 24 and 48 in a partial sweep) and arm heights, played at a gap of three over two core periods; the closing line without merges 223 against its budget of 223 | runs `func-5` and `func-6`; bench `test=latency`, commit 9797eef |
| Pin delay that the bench adds to the latency | at least the layout's | 11.5 ns; `dec_valid` settles 10.13 ns and `dec_data` up to 10.67 ns after the `clk` edge at its pin (slow corner, release-1.2's first clean-up round, the flow's extraction) | run `release-1.2` |
| Decision interval, dense-stream workload | at most 160 cycles | 151.22 cycles; the bench fails above 160 | bench `test=dense_workload`, commit dbfd987 and run `release-1.2` |
| Lost objects, dense-stream workload | 0 | 0; the bench fails above 0 | bench `test=dense_workload`, commit dbfd987 and run `release-1.2` |
| Bench on the RTL | 12 runs pass | 17 of 17 items; its three bad cases fail as they must (`make bench-bad`) | sign-off `bench`, commit 9797eef (run `func-6`) and run `eco4-2` |
| RTL coverage | 90% lines and branches | 99.03% lines, 97.29% branches | sign-off `coverage`, runs `func-6` and `eco4-2` |
| Mutants caught | 85% of 30, 70% of 20 control | 90%, 70% (three survivors of all and six of control, each argued in the verification plan; the control bar is met with no margin) | sign-off `mutants`, runs `func-6` and `eco4-2` |
| Cells after synthesis | plan 32,000, ceiling 96,000 after synthesis | 77,519 as sign-off counts them (77,547 with the pads in the synthesis log) | sign-off `size`, run `eco4-2` |
| Die area | at most 9,797,000 um2 | 9,796,900 um2 | sign-off `goals`, run `eco4-2` |
| Core utilization, square core | 56% of the finished layout | 55.94% of the frozen 2,419.20 um core in the finished layout, fillers left out (release-1.2: 55.91%; the earlier RTL's eco4-1: 58.97%, which failed) | `scripts/check_floorplan.py`, runs `eco4-2`, `eco5-2` and `release-1.2` |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | sign-off `gatesim`, run `eco4-2` |
| Final netlist equals the synthesized one | proved | 6 of 6 items | sign-off `equiv`, run `eco4-2` |
| Final netlist matches the RTL | proved | 7 of 7 items on eco4-2's final database, run alone; in the full sign-off run beside other loads the check read the RTL a second way and failed (4 of 6, 3,876 registers unmatched), cause not found | sign-off `rtl`, runs `eco4-2` and `eco5-2` (7 of 7) |
| Clock-domain crossings | every crossing listed with its scheme | 10 of 10 items | sign-off `crossings`, run `eco4-2` |
| Scan shift through every chain | all chains shift | passes, 4 chains of 4,072 and 4,073 flops, 800 bits compared, on the final netlist | `scripts/scan_shift_sim.sh`, runs `eco4-2` and `eco5-2` |
| No unknown control output after reset | none | passes on the final netlist | `scripts/reset_x_sim.sh`, runs `eco4-2` and `eco5-2` |
| BIST on a gate-level netlist | bench's BIST run passes | passes on the final netlist (`bist_done` 5,386 cycles after `bist_en`, 1,795 s); a stuck stored bit fails as it must (route-11's netlist) | `scripts/bist_gate_sim.sh`, run `eco4-2`; `make bist-sim-bad`, run `route-11` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.51 to 0.72 ns | run `route-7` |
| Setup after the clock tree, slow corner | 0 or better | -0.423 ns (TNS -1.55) on `clk`, repaired later; `dec_clk` hold -5.479 ns at fast before its own stage | run `release-1.2` |
| Global routing overflow | 0 | 0 | run `release-1.2` |
| Setup at global routing, slow corner | 0 or better | -1.194 ns (TNS -38.1) at the stage's end | run `release-1.2` |
| Detailed routing | no violation | 0 violations, no open net, 31 antenna nets left to the clean-up stage (6,047 s on twelve threads) | run `release-1.2` |
| Clean-up stage | no violation, TNS and recovery no worse, in each round | first round: 595 cells added, 4,701 nets routed again with 0 violations, guard passes (6,694 s); the release's second round failed its guard on setup (-3.298 ns); rounds two to five again (eco2-2 to eco5-2): each guard passes with 0 routing violations, the fifth with every check met (13 cells added, 66 nets routed again, 6,159 s) | runs `release-1.2`, `eco2-2`, `eco3-2`, `eco4-2` and `eco5-2` |
| Timing, every mode and corner (sign-off) | no negative slack | **met on eco5-2** (60 of 60 items; only the stale pending row fails); eco4-2 setup -0.1146 ns at `deadline[22]` (func and bist, slow), hold met everywhere (+0.0298 ns), the decision port's output hold among them; release-1.2 setup -0.793 ns | sign-off `slack`, runs `eco5-2`, `eco4-2` and `release-1.2` |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's limits | **met on eco5-2** (28 of 28 items); eco4-2: 7 slew pins at slow, 4 at typical, 1 at fast, at the background statistics SRAM's data inputs, no capacitance pin; clock slew passes (27 of 27 clock items, eco4-2) | sign-off `electrical`, `clocks`, runs `eco5-2` and `eco4-2` |
| Routing and antennas (sign-off) | no violation | routing passes (6 of 6, eco4-2); no antenna net on eco4-2 or eco5-2 | sign-off `routing`, `antenna`, runs `eco4-2` and `eco5-2` |
| Power, dense-stream workload | reported | 81.135 mW (eco4-1, the earlier RTL with the heavier clock tree: 108.14 mW) | sign-off `power`, run `eco4-2` |
| Static IR drop at the workload's power | locked bar | passes (2 of 2 items) | sign-off `ir`, run `eco4-2` |
| Static drop at 1.25 times the workload's power | 2% per rail (24 mV) | VDD 3.32 mV, VSS 3.77 mV (estimates: SRAM abstracts with typical-corner power) | `scripts/ir_drop.py` on the release bars' drop folder, run `eco4-2` |
| Current density at 1.25 times the workload's power | under 70% of the LEF's DC limit | worst 48.4% of that bar (a VDD Metal1 rail at the west edge), none of 1,424,997 items over | `scripts/current_density.py`, run `eco4-2` |
| Placement, grid, macros, parasitics, corners, exceptions, constrained, structure, size, goals | sign-off | pass | sign-off, run `eco4-2` (parasitics and corners also eco5-2) |
| Port budgets, derates, drivers, loads (sign-off `sdc`) | the specification's | 34 of 34, with the SPI inputs from the falling edge | sign-off `sdc`, run `eco4-2`; early sign-off in CI |
| DRC, LVS | sign-off | **LVS passes**, 26 of 26 items (the SRAMs, pads, fillers and bond pads are the kit's black boxes; 5,708 s). The kit's main DRC decks pass (3 of 3); its extra rule decks were not run (the release bars skip them above 10,000 cells); neither was run on eco5-2; on the earlier RTL every deck passed on eco4-1's and route-11's GDS | sign-off `lvs`, `drc`, runs `eco4-2`, `eco4-1` and `route-11` |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout | not written for the current RTL (no layout of it is signed off); written and checked for eco4-1's final database | run `eco4-1` ([integration notes](doc/integration.rst)) |
| Release 1.2 | `make release VERSION=1.2`: SIGNOFF PASS with the release bars | **not made**: commit c3789b2, the flow stopped at the second clean-up round's guard; no tag | run `release-1.2` |
| Release 1.1 | the same | **made, not signed off**: commit 4e68dd9, `SIGNOFF FAIL` with the release bars on antenna (1 net) and electrical (1 slew and 1 capacitance pin); no tag | run `release-1.1` |
| Release 1.0 | the same | **made, not signed off**: commit 5e731e6, `SIGNOFF FAIL` with the release bars; no tag | run `release-1.0` |

What is open, in order of work:

- The full sign-off with the release bars of run eco5-2's final database
  (LVS, DRC, the bench, gatesim, coverage, mutants and record were not run
  on it) and its power map.
- In the full sign-off of eco4-2's final database the rtl check read the
  RTL a second way and failed with 3,876 registers unmatched; run alone on
  the same database it passes (7 of 7). Why the first reading gave way
  beside other runs is not found.
- A release of the current RTL with the clean-up stage as it now stands
  (commits 0ce2096 to 9a4c1f6): the whole flow again (about 13 hours on
  this machine, more than one session, which `RELEASE_RESUME=1` allows
  for), with the hand-off views and a renewed record of figures
  (`runs/signoff.csv` still holds run eco4-1's, of the earlier RTL).
- The bench's latency run plays its other closing lines at a gap of one
  only, and run `func-5` swept pixel phases over one core period, which
  reaches half of the phases against the decision's launching edge (every
  other `clk` edge); only the worst shape was played over two periods (run
  `func-6`). A change of the RTL or of the latency run ahead of its
  gap-of-three slots needs `scripts/latency_slots.py` run again, or the
  bench fails on a lost slot.
- The mutants' control bar is met with no margin (14 of 20); the survivors
  are argued in [doc/verification.rst](doc/verification.rst).
- The bench ends with exit status 0 after `BENCH FAIL`; sign-off and the
  project's scripts read its verdict line.
- The transform's capture clock gate brings its registers' clock 1.8 ns
  after the ungated registers' at slow; the clean-up's useful skew makes
  up for it at `deadline[22]` (run eco5-2), and the clock tree stage does
  not balance it.

Closed on the current RTL: the four faults above, each with a bench scene
that fails on the RTL of commit 119082c and passes on the current RTL; the
bench's own checks of the latency, interval and lost-object limits, each
seen to fail on a bad case; the latency bound at the pins over pixel phase,
line gap and arm heights (runs `func-5` and `func-6`), played by the bench;
on eco5-2's final database every timing, electrical and antenna check in
every mode and corner; on eco4-2's final database LVS, the kit's main DRC
decks, routing, equiv, gatesim, crossings, clocks, sdc, ir, power and the
project's seven scripts, the floorplan's utilization among them.

Closed on the earlier RTL, and kept for its record: SIGNOFF PASS with the
release bars on run eco4-1's hand-made final database, with its hand-off
views, pinout, drop and current density reports, and every DRC deck on the
GDS of runs eco4-1 and route-11.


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
| `make release VERSION=1.0` | a fresh clone of the committed tree (`RELEASE_BUILD=` an empty folder that its `build/` links to), every stage to GDS, `make signoff` with the release bars, the hand-off, and the tag on SIGNOFF PASS alone; each step printed with its time; `RELEASE_RESUME=1` goes on in the clone that an earlier start of the same commit left, keeping every finished stage |
| `make signoff` | every stage to GDS, then the full sign-off run and the own checks on the final database (`SIGNOFF_RELEASE=1`: the sign-off run with the release bars, into `build/signoff-release`) |
| `make bist-sim` | the bench's BIST run on a netlist (`NETLIST=`), the final one by default |
| `make unit-timing UNIT=name` | one RTL module synthesized alone and timed without wires |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make reset-sim` | four-state reset simulation of the synthesized netlist (`scripts/reset_x_sim.sh NETLIST` for another) |
| `make scan-sim` | scan shift simulation of the placed netlist (`SCAN_NETLIST=` names a later one) |
| `make picture` | the README's layout picture from the final DEF |
| `make power-map` | the power map of a sign-off run and the side nearest its centroid |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `python3 scripts/latency_sweep.py --phases 24` | the closing-line latency of three shapes over pixel phase, line gap and arm heights, on the bench that `signoff run signoff/funchal.toml --only bench --out build/signoff-bench` builds (run `func-5`; outside CI) |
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
the end. The times below are from its run on commit 1fb8ec7, in a fresh
clone with an empty HOME and an empty build folder, beside the clean-up
rounds of runs eco4-2 and eco5-2 on eight threads and eco4-2's final
steps: 24 of 24 checks passed in 1,284 s.

| Lane | Part | Cores | Time |
|---|---|---|---|
| flow | synthesis | 1 | 157 s |
| flow | floorplan, scan replacement, power grid, global placement and scan stitching | 2 | 388 s |
| flow | scan shift simulation and its bad case, side by side | 2 | 656 s |
| function | model tests and case check | 1 | 15 s |
| function | sign-off lock, design, bench, coverage and mutants (`make test`) | 4 | 876 s |
| function | the bench's bad cases; bad cases of the clean-up guard and rounds, current density, supply pads, drop, pinout and GDS | 1 | 19 s |
| function | early sign-off on `5_gplace.odb` | 3 | 370 s |
| function | beside it: reset simulation and its bad case, mode checks, floorplan check and its bad cases, placement checks' bad cases | 1 | 269 s |
| | whole run: 24 of 24 checks pass | 6 | 1,284 s |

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
