# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Routed layout](doc/layout.png)

The picture is the final layout of run `route-7` on the frozen outline
([runs/](runs/README.md)), after its clean-up stage, drawn from its final DEF
by `make picture`: pads on all four sides, the twelve SRAMs in facing pairs,
and the logic, covered by its wiring, in the channels between them.

## Status

The design is **not signed off**. The outline is frozen with a core of
2,419.20 um and a die of 3,130 um square (the specification's section "RTL
freeze"). Run `route-7` built the RTL of the freeze (commit fc0b7e8) through
detailed routing, its clean-up stage and GDS, and sign-off ran on it; its
figures below name it. Its databases, GDS and views were lost with the
machine they were on, so none exists now. Since then the RTL has changed for
reasons that sign-off and the testbench gave (the specification's section
"RTL freeze" and the implementation notes): the SPI frame is captured in
core-clock registers, a record merge select no longer passes an unknown keep
decision, and the two overload cases are handled by their exact rules. Run
`route-8` builds that RTL with the flow's corner parasitics and its clean-up
stage guard; it is in detailed routing ([runs/route-8.rst](runs/route-8.rst)).
The RTL then changed once more, so that the worst closing line meets the
latency goal (the record merge holds its survivor's words), and run
`route-9` built it to global routing, where it reads -0.832 ns after repair
against route-8's -1.284 ns ([runs/route-9.rst](runs/route-9.rst)); its
detailed routing waits for the cores. Every check that failed stands in
[signoff/pending](signoff/pending) with its figure. The table gives each
target against its measured result and the run or commit that measured it.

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
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | sign-off `gatesim`, run `route-7` (final database, and before the clean-up stage) |
| Final netlist equals the synthesized one | proved | 6 of 6 items | sign-off `equiv`, run `route-7` (final database) |
| Final netlist matches the RTL | proved | passes, 7 of 7 items, on route-9's globally routed database (990 s; 117 of 53,948 compare points rest on 20,000 random cycles, as sign-off notes); no final database of the current RTL yet; failed on route-7, synthesized before the array mapping | sign-off `rtl`, runs `route-9` and `rtl-1` |
| Clock-domain crossings | every crossing listed with its scheme | 10 of 10 items on the final database, after the SPI counter's entry names its flops by output net too (8 of 10 before: one flop left unnamed by synthesis) | sign-off `crossings`, run `route-7` |
| Scan shift through every chain | all chains shift | passes, 4 of 4 chains, on the final netlist and on the one before the clean-up stage | `scripts/scan_shift_sim.sh`, run `route-7` |
| No unknown control output after reset | none | passes on the final netlist and on the one before the clean-up stage (chains end on flops with a reset); failed on route-6 | `scripts/reset_x_sim.sh`, run `route-7` |
| BIST on a gate-level netlist | bench's BIST run passes | passes on the synthesized netlists of route-8 and route-9, `dec_data` known throughout; a stuck and an inverted stored bit fail as they must; no final netlist of the current RTL yet (route-7's stopped on unknown `dec_data[7:4]`) | `scripts/bist_gate_sim.sh`, runs `route-8`, `route-9` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.51 to 0.72 ns | run `route-7` |
| Setup after the clock tree, slow corner | 0 or better | -0.065 ns (route-8: -0.468; route-7 +0.005 on nominal wires) | run `route-9`, corner parasitics |
| Hold after the clock tree | 0 or better | route-9: -0.659 ns on `clk` at fast after the tree, -0.04 ns after the global routing stage's repair (placement wires); `dec_clk` +0.277 ns slow, +0.134 ns fast after its own stage; shift hold +0.033 ns slow, +0.030 ns fast after its stage | run `route-9` |
| Global routing overflow | 0 | 0, after extra iterations | runs `route-8`, `route-9` |
| Setup at global routing, slow corner | 0 or better | -0.832 ns (TNS -43.0) after repair, -3.707 before, on corner parasitics; route-8 -1.284 (TNS -96.6) | run `route-9` |
| Detailed routing | no violation | 0 violations, no open net, 37 antenna nets (9,932 s on ten threads) | run `route-8` |
| Clock tree and timing, every mode and corner (sign-off) | no negative slack | route-8 before its clean-up stage: setup -2.125 ns func/bist slow (471 endpoints, TNS -439.5; a weak gate's 3.58 ns slew into the slot table's lost bits); hold -0.041 ns fast (16 endpoints, SRAM inputs), -0.029 ns typical (6); shift recovery -0.681 ns slow (544 endpoints, reset pad through the bypass). The flow's own checks gave the same figures to the picosecond. Route-7 final: setup -2.14 ns | sign-off `slack`, run `route-8` (routed database before the clean-up stage) |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's limits | route-8 before its clean-up stage: 57 slew and 37 capacitance misses at slow (worst 3.59 ns; gate table SRAM `A_DOUT[43]` 179 fF against 64), no fanout miss; clock slew 234.6 ps on 26 of 15,803 pins at typical (route-7: 298 ps on 55); shift port skew passes (route-7: 1.33 ns) | sign-off `electrical`, `clocks`, run `route-8` |
| Routing and antennas (sign-off) | no violation | routing passes 6 of 6; 37 antenna nets before the clean-up stage (worst ratio 306.4, limit 200) | sign-off `routing`, `antenna`, run `route-8` (before the clean-up stage) |
| Power, dense-stream workload | reported | 107.5 mW (58.2 mW clock, 5.4 mW SRAMs, 4.3 mW pads) | sign-off `power`, run `route-8` (before the clean-up stage) |
| Static IR drop at the workload's power | locked bar | 0.366% (4.39 mV), fed at the pads with the fifth pair on the north side | sign-off `ir`, run `route-8` (before the clean-up stage) |
| Static drop at 1.25 times the workload's power | 2% per rail (24 mV) | VDD 4.37 mV, VSS 5.86 mV (estimates: SRAM abstracts with typical-corner power) | `scripts/ir_drop.py`, run `route-7` (final database, [drop map](runs/route-7-ir.rst)) |
| Current density at 1.25 times the workload's power | under 70% of the LEF's DC limit | worst 50.4% of that bar (VSS Metal1 rail at the west VSS pad), none over; each net's five pads carry 100.9 mA, 11.8 to 29.2 mA each | `scripts/current_density.py`, run `route-7` (final database; 45.0% before the clean-up stage) |
| Placement, grid, macros, parasitics, corners, exceptions, constrained, structure, crossings | sign-off | pass | sign-off, run `route-8` (before the clean-up stage); `size` and `equiv` did not run there (synthesized netlist looked for under `build/flow`) |
| Port budgets, derates, drivers, loads (sign-off `sdc`) | the specification's | 34 of 34 | sign-off `sdc`, run `route-8` (before the clean-up stage); early sign-off in CI |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout | written and checked from route-7's final database by `make views` (the SPEF equals sign-off's but for the date line), then lost with that database; **none exists now**, and none of the current RTL | run `route-7` ([integration notes](doc/integration.rst)) |
| Release 1.0 | `make release VERSION=1.0`: SIGNOFF PASS with the release bars | **not made**: no final database of the current RTL, and sign-off has open items | none |
| DRC, LVS | sign-off | LVS finished for the first time on this die (4,903 s): 25 of 26 items pass, `shorts` fails with 1,165 shorts, from fill laid over 0.2 um wires (fixed in the fill script since); the density deck passes with no marker (Metal2 37.24%, at least 35%; 2,583 s), measured on that faulty fill; the main deck and the extra rules had not finished when this landed | sign-off `drc`, `lvs`, run `route-8` (GDS before the clean-up stage) |

What is open, in order of work:

- A final database of the current RTL. Route-8 (the RTL before the latency
  change) is in detailed routing; route-9 (the current RTL) reached global
  routing at -0.832 ns after repair and waits for its detailed routing.
  Every sign-off figure of a routed design below is still route-7's.
- Setup: on route-7's final database -2.14 ns at sign-off; at global routing
  on corner parasitics route-9 reads -0.832 ns (TNS -43.0). The worst paths
  there end in the labeller's alias table entries and slot states behind a
  weak gate after the bg_mask BIST check register, and in the transform's
  deadline register. The flow's estimates now use sign-off's corner RC.
- The clean-up stage: on route-8 its repairs took setup from -2.125 ns (TNS
  -439.5) to -0.334 ns (TNS -2.3) in its own session, by fixing the weak
  gates on long nets, but the incremental route of its 2,162 changed nets
  did not converge (1,311 router violations after ten iterations), so no
  final database came of it. Its guard has not yet judged a result.
- Hold and recovery: on route-7 `dec_data[1]` output hold missed by 0.026 ns
  at the fast corner, shift-mode scan paths into synchronizer stages by
  0.31 ns and shift recovery from `rst_n` by 0.69 ns. Stages now repair hold
  and the reset pad's paths under the shift constraints (route-9: shift hold
  +0.033 ns slow, +0.030 ns fast; shift setup +0.126 ns slow, before the
  tree's wires are routed).
- The hand-off has no final database of the current RTL: route-7's database
  and views are lost, the BIST run has never passed on a final netlist, and
  release 1.0 is not made. `make handoff RUN=name` takes every view and
  report from the next final database.
- Clock slew on route-7: 298 ps on 55 clock pins at the typical corner
  (limit 150), on gated branches 0.7 to 1.4 mm long; the shift mode's port
  skew 1.33 ns at `spi_miso_reg` (limit 1.2). The clock tree stage now splits
  leaf nets wider than 300 um and raises the SPI mux's test clock input, and
  placement puts each clock gate at the centre of its cells; not yet
  measured at sign-off.
- Antennas on route-7: 38 nets over the ratio after detailed routing, 12
  after the clean-up stage.
- DRC and LVS: LVS finished on route-8's routed GDS in 82 minutes with
  1,165 shorts, all from fill bars laid over 0.2 um wires: the fill script
  shrank its obstacles by 0.1 um, which erased those wires. It now never
  shrinks them; no GDS with the fixed fill has been through LVS yet. The
  density deck passed on the faulty fill only; on the fixed fill a trial of
  the kit's density deck finds one Metal2 window at the core's centre at
  23.38% against 25% (Metal2 36.11% of the die). The main deck and the
  extra rules have not finished on any GDS.
- CI takes 24 minutes on a loaded machine (1,428 s on commit 6d3197d, 21 of
  21 checks passing), over the 20-minute aim (see Continuous integration
  below).
- Survivors on the current RTL (three of all, six of control) are each
  argued in [doc/verification.rst](doc/verification.rst); the control bar is
  met with no margin, and the slot release scene that catches one more has a
  margin of about six cycles.

Closed in this pass: RTL freeze with the outline, which the finished layout
fills to 56.16%; detailed routing to no violation; the reset simulation and
scan shift on the routed netlist; the alias table's clock
gates replaced by load enables and the record merges' keep decision moved
after their adders (the two worst setup paths of route-6 are gone at global
routing); the `dec_clk` hold repaired one corner at a time (the decision registers
pass at sign-off); the fanout of the tree's leaf nets (no fanout miss at
sign-off); the cause of the rtl check's failure; scan_in hold and the
shift and BIST output bounds in the constraints.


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
last bad cases joined, took 1,202 s.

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
