# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Placed layout](doc/layout.png)

The picture is the placed design of the flow run recorded in
[runs/](runs/README.md) (run `route-3`): pads on all four sides, the twelve
SRAMs in facing pairs, and the logic in the channels between them.

## Status

The design is **not signed off**. The RTL, bench, model and the flow through
global routing run at full size. Global routing of the whole design, with its
clock trees and antenna diodes, reaches zero overflow, but setup on
global-route parasitics misses by 3.69 ns (run `route-5`). Detailed routing
was stopped in its second iteration (79,767 violations after the first), and the GDS and every
sign-off check that needs a routed database have not run. The table gives each
target against its measured result and the run that measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, last pixel of the closing line to decision | at most 256 cycles | 235 cycles | bench `test=latency`, run `func-3` |
| Decision interval, dense-stream workload | at most 160 cycles | 151.2 cycles | bench `test=dense_workload`, run `func-3` |
| Lost objects, dense-stream workload | 0 | 0 | bench `test=dense_workload`, run `func-3` |
| Bench on the RTL | 12 runs pass | 12 pass, also from all-ones and random power-up states | run `func-1`; 17 of 17 items in run `func-3` |
| RTL coverage | 90% lines and branches | 99.0% lines, 97.2% branches | run `func-3` |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% (28), 70.0% (14) | run `func-3` |
| Cells after synthesis | plan 32,000, ceiling 96,000 after synthesis | 73,577 with the pads (73,511 logic) at two lanes | run `func-3` |
| Core utilization, square core | 56% | 56.50% placed, 56.51% after repair, 2,298.24 um square | run `route-3` |
| Setup slack at placement, slow corner | better than -0.43 ns | 0.000 ns after repair (-0.484 ns before) | run `route-3` |
| Scan shift through every chain | all chains shift | 4 of 4 chains, 3,928, 3,928, 3,928 and 3,927 shift cycles | `make scan-sim` on run `route-3`'s placed netlist |
| No unknown control output after reset | none | none in 400 cycles | `make reset-sim` on run `route-3`'s synthesized netlist |
| BIST on a gate-level netlist | bench's BIST run passes | passes (a placed netlist of run place-4; not rerun on the final netlist) | `make bist-sim` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.52 to 0.80 ns | run `route-4` |
| Setup after the clock tree, slow corner | 0 or better | -0.014 ns | run `route-4` |
| Hold after the clock tree, fast corner | 0 or better | +0.026 ns on `clk`; `dec_clk` left to sign-off | run `route-4` |
| Global routing overflow | 0 | 0 | run `route-5` |
| Setup at global routing, slow corner | 0 or better | -3.69 ns (TNS -558) with no repair at global routing; -1.94 ns after three repair passes in route-4, whose legalization then left congestion | runs `route-5`, `route-4` |
| Detailed routing | no violation | 79,767 after the first iteration; stopped in the second | run `route-5` |
| IR drop, current density, DRC, LVS, sign-off in every mode | sign-off | not run (no routed database) | |

What is open, in order of work:

- Setup on global-route parasitics: -3.69 ns, TNS -558 (run `route-5`, no
  repair at global routing); repairs there reached -1.94 ns in route-4 but
  their legalization moved cells by up to 150 um and left congestion. The
  worst paths end on clock gate enables (the labeller's alias table, from
  `token3` registers that drive 0.32 pF at a 2.0 ns slew) and in the record
  control. The placement has too little room for what is added after it:
  the tree's 4,341 buffers, the hold buffers and the antenna diodes each
  moved cells by 120 to 160 um when legalized. The tree builder hangs every
  clock gate's clock pin on the SRAMs' tree, about 0.9 ns ahead of the registers, so every gate enable loses that
  much; the stage does not yet give the gates the registers' insertion delay.
  A trial script (not in the flow) that moved the gates' clock pins onto
  the register tree moved 63 gates by 0.15 ns on average, and setup after the
  tree went from -0.014 to +0.017 ns; it needs a wider choice of tree nets
  to matter.
  The record control's lowest-slot pick (`closing & (~closing + 1)`) and the
  `written` update from the command queue are the other deep paths.
- Detailed routing, the GDS, and every sign-off check that needs them
  (timing with parasitics in all three modes and corners, power, IR drop,
  DRC, LVS, equivalence, crossings, gate-level simulation). The detailed
  router's first iteration took 55 minutes on eight threads and left 79,767
  violations, two thirds of them shorts and spacing on Metal2, which carries
  2.12 m of the 6.69 m of wire against 0.96 m on Metal4 (run `route-5`,
  stopped in its second iteration). Global routing must leave Metal2 less of
  its capacity; a trial at 0.65 on Metal2 (0.5 on Metal3, 0.15 above) had not
  reached zero overflow after three rounds of extra iterations. The final database, GDS and `make signoff` stages exist but
  have not run on a routed database, so no sign-off check has a layout
  figure and `signoff/pending` does not exist yet.
- The fifth VDD/VSS pair is placed provisionally on the east side, until the
  power map of the dense-stream workload exists. Sign-off's power check runs
  the workload on the routed netlist with extracted parasitics: on the placed
  database it stops with "extraction found no routed net".
- Current density (`make current-density`) is written and seen to fail on a
  bad input, but has no real IR run to read yet.
- RTL freeze is not declared: the setup misses above may still call for RTL
  changes (the record control's deep paths).
- The hold misses that the two-corner flow session shows on the `dec_clk`
  domain (up to 4.4 ns at the fast corner) are left out of hold repair, as
  an artifact of loading both corners at once; only sign-off, one corner at a
  time, can show whether any of them is real.
- CI takes 23 minutes on a clean clone (commit e217822, empty HOME: 9 of 9
  checks passed in 1,387 s), over the 20-minute aim. Its build now places
  without the timing-driven mode (818 s for the placement stage there,
  against 28 minutes for the whole of CI before); the checks on the placed
  design then run one after another for about six minutes.
- Two overload cases found by the slot ownership model (a dropped object merge
  and a run dropped for want of a slot) are listed as open in the
  specification.
- Eight mutants survive. Seven are argued unreachable from the pins and the
  eighth, in the lane's split ellipse comparison, is shown unable to change
  an output, in [doc/verification.rst](doc/verification.rst). The control
  bar is met with no margin.

Closed in this pass: the scheduler's setup miss after the clock tree (the
gate engine registers `issue_ready`), the global routing overflow (the gate
table channel is wider and open at both ends, and the trunk gaps are 200 um),
the supply pad straps over the kit's 30 um width for unslotted top metal
(split into fingers; no DRC run has checked them yet), and the loss of setup to the clock tree stage's late
legalization (run `route-3`).

## Using the repository

Required tools, all on the machine image: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT` with the flow's platform files in `$FLOW_HOME`. The Murphi
models need Debian's `rumur` package.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: model tests, case check, sign-off function checks, the current density bad-input check, the flow through placement (without the timing-driven mode, `FLOW_PLACE_QUICK=1`), the floorplan check and early sign-off (23 minutes on a clean clone of commit e217822) |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make resize` | the timing repair after placement |
| `make droute` | the clock tree, global and detailed routing (`cts`, `groute`, `droute` for each stage) |
| `make gds` | the final database, netlist, DEF and the GDS with seal ring and fill |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC per mode, pinout |
| `make signoff` | every stage to GDS, then the full sign-off run and the own checks on the final database |
| `make bist-sim` | the bench's BIST run on a netlist (`NETLIST=`), the final one by default |
| `make unit-timing UNIT=name` | one RTL module synthesized alone and timed without wires |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make reset-sim` | four-state reset simulation of the synthesized netlist |
| `make scan-sim` | scan shift simulation of the placed netlist |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | the Murphi protocol models |

`build/` is a work folder and is never committed.

## Documents

- [Specification](doc/specification.rst): function, budgets and the record
  arithmetic.
- [Interface](doc/interface.rst): pins, SPI frames, registers, colliding
  requests.
- [Integration notes](doc/integration.rst), [implementation](doc/implementation.rst),
  [verification plan](doc/verification.rst), [protocol models](doc/models.rst),
  [design review](doc/design_review.rst).
