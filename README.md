# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Routed layout](doc/layout.png)

The picture is route-11's final layout ([runs/](runs/README.md)), drawn from
the DEF of its final database (`make picture FLOW_DIR=build/route11`): pads
on all four sides, the twelve SRAMs in facing pairs, and the logic, covered
by its wiring, in the channels between them.

## Status

The design is **not signed off**. Run `route-11` built the first final
database of the current RTL (commit 7f6dd01) from synthesis with the scripts
of commit ae56a3e, on twelve threads, in 2.6 hours
([runs/route-11.rst](runs/route-11.rst)). Sign-off of that database passes
22 checks and LVS; setup (-1.696 ns), hold at the fast corner (-0.062 ns),
electrical limits (52 slew and 7 capacitance pins) and one antenna net stay
open, and the DRC decks ran on the GDS of its routed database before the
clean-up stage. The BIST, scan shift and reset simulations pass on its final
netlist; the floorplan script fails on utilization (58.84% against 56 +/- 1).
Runs `route-12`, `route-13` and `route-14` repeat only its clean-up stage on
its routed database with fixes to that stage (route-14: setup -0.647 ns, but
hold and routing worse)
([runs/route-12.rst](runs/route-12.rst)). The outline is frozen with a
core of 2,419.20 um and a die of 3,130 um square (the specification's
section "RTL freeze"). Since the freeze the RTL has changed for reasons that
sign-off and the testbench gave (the specification's section "RTL freeze"
and the implementation notes): the SPI frame is captured in core-clock
registers, a record merge select no longer passes an unknown keep decision,
the two overload cases are handled by their exact rules, and the record
merge holds its survivor's words so that the worst closing line meets the
latency goal. Every check that failed stands in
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
| Cells after synthesis | plan 32,000, ceiling 96,000 after synthesis | 77,153 with the pads on the current RTL (74,586 on route-7's) | sign-off `size`, run `route-11` |
| Core utilization, square core | 56% of the finished layout | **58.84%** of the frozen 2,419.20 um core in the finished layout, fillers left out (SRAMs 21.85%, flops 17.58%, logic 10.45%, buffers and inverters 7.16%, hold delay cells 1.32%, diodes 0.47%); route-7, on the RTL of the freeze, 56.16% | `scripts/check_floorplan.py` (fails on this item, passes the others), run `route-11` |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 on route-11's final and synthesized netlists | sign-off `gatesim`, run `route-11` |
| Final netlist equals the synthesized one | proved | 6 of 6 items | sign-off `equiv`, run `route-11` |
| Final netlist matches the RTL | proved | passes, 7 of 7 items, on route-11's final database (570 s); failed on route-7, synthesized before the array mapping | sign-off `rtl`, runs `route-11` and `rtl-1` |
| Clock-domain crossings | every crossing listed with its scheme | 10 of 10 items | sign-off `crossings`, run `route-11` |
| Scan shift through every chain | all chains shift | passes, 4 chains of 4,049 (one 4,050), 800 bits compared, on route-11's final netlist | `scripts/scan_shift_sim.sh`, run `route-11` |
| No unknown control output after reset | none | passes on route-11's final netlist (chains end on flops with a reset); failed on route-6 | `scripts/reset_x_sim.sh`, run `route-11` |
| BIST on a gate-level netlist | bench's BIST run passes | passes on route-11's final netlist (`bist_done` 5,386 cycles after `bist_en`, `bist_fail` clear, 29 decisions and 9 registers checked), the first final netlist of the current RTL; a stuck stored bit fails as it must (cycle 32,707) | `scripts/bist_gate_sim.sh`, `make bist-sim-bad`, run `route-11` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.51 to 0.72 ns | run `route-7` |
| Setup after the clock tree, slow corner | 0 or better | -0.065 ns (route-8: -0.468; route-7 +0.005 on nominal wires) | runs `route-11`, `route-10`, corner parasitics |
| Hold after the clock tree | 0 or better | -0.660 ns on `clk` at fast after the tree, repaired at global routing; `dec_clk` and shift hold after their own stages | run `route-11` |
| Global routing overflow | 0 | 0, after extra iterations | run `route-11` |
| Setup at global routing, slow corner | 0 or better | -0.994 ns (TNS -73.2) at the stage's end, -0.954 after its setup repair; route-10 -1.591 | run `route-11` |
| Detailed routing | no violation | 0 violations, no open net, 42 antenna nets (2,606 s on twelve threads); route-10: 0 violations (10,927 s on eight, beside other runs) | run `route-11` |
| Clock tree and timing, every mode and corner (sign-off) | no negative slack | **setup -1.696 ns** func/bist slow (55 endpoints, TNS -38.5; gate lane 1's `fa[11]`, a `nand3_1` on a 0.263 pF wire round the gate table's first SRAM), **hold -0.062 ns** fast in every mode (4 endpoints); typical meets both; recovery and removal pass; the flow's checks read the same to the picosecond | sign-off `slack`, run `route-11` (final database) |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's limits | **52 slew and 7 capacitance pins** over at slow (worst 3.817 ns at the register file's `gate_data_hi[4]_reg/D`; `u_bg_stats` `A_DOUT[14]` 146.3 fF against 64), 4 and 3 at typical, 3 and 2 at fast; no fanout miss; clock slew at typical passes (route-10: 1,159.9 ps) | sign-off `electrical`, `clocks`, run `route-11` |
| Routing and antennas (sign-off) | no violation | routing passes (0 violations, no open net); **1 antenna net** (`_022583_`, Metal3, ratio 242.58 against 200) | sign-off `routing`, `antenna`, run `route-11` |
| Power, dense-stream workload | reported | 108.08 mW (57.5 mW clock, 5.3 mW SRAMs, 4.3 mW pads) | sign-off `power`, run `route-11` |
| Static IR drop at the workload's power | locked bar | 0.322% (3.86 mV) VDD, 0.313% VSS, fed at the pads with the fifth pair on the north side | sign-off `ir`, run `route-11` |
| Static drop at 1.25 times the workload's power | 2% per rail (24 mV) | VDD 4.83 mV, VSS 4.69 mV (estimates: SRAM abstracts with typical-corner power) | `scripts/ir_drop.py`, run `route-11` |
| Current density at 1.25 times the workload's power | under 70% of the LEF's DC limit | worst 67.2% of that bar (VSS Metal1 rail at the west VSS pad), none over; each net's five pads carry 108.1 mA, 12.6 to 31.0 mA each | `scripts/current_density.py`, run `route-11` |
| Placement, grid, macros, parasitics, corners, exceptions, constrained, structure, size, power, ir, goals | sign-off | pass | sign-off, run `route-11` (final database) |
| Port budgets, derates, drivers, loads (sign-off `sdc`) | the specification's | 34 of 34 | sign-off `sdc`, run `route-11`; early sign-off in CI |
| Hand-off views | GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pinout | written and checked from route-7's final database by `make views`, then lost with that database; none of the current RTL yet | run `route-7` ([integration notes](doc/integration.rst)) |
| Release 1.0 | `make release VERSION=1.0`: SIGNOFF PASS with the release bars | **not made**: sign-off has open items. At route-11's stage times (2.6 hours from synthesis to the final GDS on twelve threads with the machine otherwise idle, sign-off without the decks 13 minutes, LVS 42 minutes, the DRC decks about 2 hours on three jobs) a release run fits in one session | run `route-11` |
| DRC, LVS | sign-off | **LVS passes**, 26 of 26 items, on route-11's final GDS (2,529 s; the SRAMs, pads, fillers and bond pads are the kit's black boxes). **Every DRC deck passes** on the GDS of route-11's routed database before its clean-up stage (6,992 s on three jobs): the supply pad vias, the TopMetal2 notch and the Metal2 window of route-8's GDS are gone. No deck has finished on a final GDS | sign-off `lvs`, `drc`, run `route-11` |

What is open, in order of work:

- Setup: -1.696 ns (TNS -38.5) on route-11's final database, every failing
  endpoint a gate lane's feature product register. The worst path carries
  a `nand3_1` driving a 0.263 pF wire round the gate table's first SRAM.
  The clean-up stage's repairs work on placement estimates for every net
  they change; on route-11 a pin swap marked that already long net as
  changed, so it was read on a straight estimate and kept its weak driver,
  and a hold delay cell in front of the capture register adds 1.04 ns more.
  Three fixes to the stage followed: detour estimates for changed nets
  across an SRAM (route-12: no gain alone, -2.056 ns, its guard failed),
  taking out hold delay cells that hold does not need on failing setup
  paths (route-13), and no pin swaps or buffer removal in the setup rounds
  (route-14). With all three, route-14's stage reached -0.647 ns (TNS
  -8.4) on its own extraction, but its hold got worse (-0.245 ns slow,
  -0.163 ns fast, after 138 useful skew buffers) and its retry of the
  router's violations left 8 Metal4 shorts of one clock net across an SRAM,
  so it is not taken ([runs/route-12.rst](runs/route-12.rst)). Next: a full
  global route before the retry without the Tcl error, and hold repaired
  after the useful skew step until it meets.
- Hold at the fast corner: -0.062 ns on 4 endpoints of route-11 (readout
  buffer words into the transform's sums).
- Electrical: 52 slew and 7 capacitance pins at slow on route-11, among
  them the `u_bg_stats` SRAM's own output `A_DOUT[14]` (146.3 fF against
  64), whose routed wire no repair has shortened.
- Antennas: one net on route-11 after the clean-up stage's two diode
  rounds (ratio 242.58 on Metal3, limit 200).
- Utilization: 58.84% of the frozen core in the finished layout, against
  56 +/- 1. The outline and die are locked, so only less cell area brings
  it back; 27,415 buffers and inverters and 4,719 hold delay cells are the
  first place to look.
- DRC on a final GDS: every deck passes on route-11's routed database
  before its clean-up stage; the final GDS has not been through the decks.
- The hand-off views, the pinout and the integration notes still carry
  route-7's figures; `make handoff RUN=name` takes every view and report
  from a final database, and release 1.0 is not made. With the stage times
  of route-11 (2.6 hours from synthesis to the final GDS, sign-off without
  the decks 13 minutes, LVS 42 minutes, the DRC decks about 2 hours on
  three jobs) a release run now fits in one session.
- Survivors on the current RTL (three of all, six of control) are each
  argued in [doc/verification.rst](doc/verification.rst); the control bar is
  met with no margin, and the slot release scene that catches one more has a
  margin of about six cycles.

Closed so far: a final database of the current RTL (route-11), with LVS,
the rtl, equiv and gatesim checks, the BIST, scan shift and reset
simulations, static drop and current density passing on it; clock slew at
typical (route-11: passes); routing with no violation after the clean-up
stage; every DRC deck on a GDS of the current grid; the RTL freeze with the outline; the latency goal (252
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
