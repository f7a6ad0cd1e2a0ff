# Funchal-SDE

Funchal-SDE is the sort decision ASIC of an imaging cell sorter. It takes four
8-bit pixel channels from a line-scan camera, finds objects in a trigger
channel, sums their moments, forms a feature vector for every closed object,
tests it against up to 32 ellipse and polygon gates, and sends one decision
byte per object to the droplet charging driver. It is built in IHP SG13G2 at
117.5 MHz as one flat level, `funchal`, with 12 SRAMs in an 80-pad ring.

![Routed layout](doc/layout.png)

The picture is the routed design of run `route-7` on the frozen outline
([runs/](runs/README.md)), drawn from the DEF of its routed database before the
clean-up stage by `scripts/layout_picture.py` (`make picture` draws the final
DEF): pads on all four sides, the twelve SRAMs in facing pairs, and the logic,
covered by its wiring, in the channels between them.

## Status

The design is **not signed off**. The RTL is frozen at commit fc0b7e8 with a
core of 2,419.20 um and a die of 3,130 um square (the specification's section
"RTL freeze"). Run `route-6` is the last design with sign-off figures: it was
routed to a GDS, and every check that failed on it stands in
[signoff/pending](signoff/pending) with its figure. Run `route-7` builds the
frozen RTL and outline with the new stages (hold of the `dec_clk` domain one
corner at a time, a clean-up stage on the routed database); its detailed
routing ended with no violation, and its clean-up stage and sign-off were
running when this was written. The table gives each target against
its measured result and the run that measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Latency, last pixel of the closing line to decision | at most 256 cycles | 235 cycles | bench `test=latency`, on the frozen RTL (sign-off `bench`, 17 of 17 items) |
| Decision interval, dense-stream workload | at most 160 cycles | 151.2 cycles | bench `test=dense_workload`, frozen RTL |
| Lost objects, dense-stream workload | 0 | 0 | bench `test=dense_workload`, frozen RTL |
| Bench on the RTL | 12 runs pass | 17 of 17 items | sign-off `bench` on the frozen RTL; CI on commit f779631 |
| RTL coverage | 90% lines and branches | 99.0% lines, 97.2% branches | sign-off `coverage` on the frozen RTL (commit fc0b7e8); in CI |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3%, 70.0% | sign-off `mutants` on the frozen RTL (commit fc0b7e8); in CI |
| Cells after synthesis | plan 32,000, ceiling 96,000 after synthesis | 74,586 with the pads (74,619 with the array mapping of commit d195fa1) | run `route-7`, run `rtl-1` |
| Core utilization, square core | 56% of the finished layout | frozen core 2,419.20 um; 51.18% placed (target 50.9 +/- 1 before the tree and repairs), finished layout not yet measured | run `route-7`; CI on commit f779631: 51.24% |
| Gate-level bench, synthesized and final netlists | every run passes | 24 of 24 | sign-off `gatesim`, run `route-6` |
| Final netlist equals the synthesized one | proved | 6 of 6 items | sign-off `equiv`, run `route-6` |
| Final netlist matches the RTL | proved | **fails** on route-6 (4,309 registers differ); cause found: synthesis named array flops after merged memory words; with arrays mapped first, 7 of 7 items pass on the synthesized netlist | sign-off `rtl`, runs `route-6` and `rtl-1` |
| Clock-domain crossings | every crossing listed with its scheme | 10 of 10 items | sign-off `crossings`, run `route-6` |
| Scan shift through every chain | all chains shift | 4 of 4 chains on the final netlist (801 bits compared) | `make scan-sim` with `SCAN_NETLIST`, run `route-6` |
| No unknown control output after reset | none | **fails** on route-6's final netlist (chains ended on registers without a reset); passes on CI's placed netlist, whose chains end on flops with a reset | `scripts/reset_x_sim.sh`, run `route-6`, CI |
| BIST on a gate-level netlist | bench's BIST run passes | passes on the final netlist | `make bist-sim`, run `route-6` |
| SRAM clock lead over its registers | 0.5 to 0.8 ns | 0.51 to 0.72 ns | run `route-7` |
| Setup after the clock tree, slow corner | 0 or better | +0.005 ns | run `route-7` |
| Hold after the clock tree | 0 or better | +0.028 ns on `clk` (fast); `dec_clk` +0.107 ns slow, +0.138 ns fast after its own stage | run `route-7` |
| Global routing overflow | 0 | 0, without extra iterations | run `route-7` |
| Setup at global routing, slow corner | 0 or better | -1.114 ns (TNS -36.4) after repair (-2.02 before); route-6: -2.42 | run `route-7` |
| Detailed routing | no violation | 0 violations, no open net, 38 antenna nets (route-6: 21 violations) | run `route-7` |
| Clock tree and timing, every mode and corner (sign-off) | no negative slack | route-6: setup -7.13 ns func/bist slow, hold -1.09 slow (pixel inputs), -0.96 (decision registers); shift: setup -0.62 (spi_miso), hold -2.34 (scan_in) | sign-off `slack`, run `route-6` |
| Slew, capacitance, fanout; clock slew | Liberty's and the SDC's limits | route-6: 151 slew, 107 capacitance and 5 fanout misses at slow; clock slew 317 ps on 165 pins at typical (limit 150) | sign-off `electrical`, `clocks`, run `route-6` |
| Routing and antennas (sign-off) | no violation | route-6: 9 Metal2 spacing, 2 Metal2 shorts to VSS; 43 antenna nets | sign-off `routing`, `antenna`, run `route-6` |
| Power, dense-stream workload | reported | 101.5 mW (53.1 mW clock, 5.4 mW SRAMs, 4.5 mW pads) | sign-off `power`, run `route-6` |
| Static IR drop at the workload's power | locked bar | 0.36% (4.3 mV) on VDD, 0.29% on VSS, fed at the pads | sign-off `ir`, run `route-6` |
| Current density at 1.25 times the workload's power | under 70% of the LEF's DC limit | worst 49.2% of that bar (VDD Metal1 rail) | `scripts/current_density.py`, run `route-6` |
| Placement, grid, macros, parasitics, corners, exceptions, constrained | sign-off | pass | sign-off, run `route-6` |
| Port budgets, derates, drivers, loads (sign-off `sdc`) | the specification's | 34 of 34 on route-7's placed database with the constraints of commit f779631 | early sign-off, run `route-7`; CI |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, pinout | written from route-6's final database by the view scripts | run `route-6` |
| DRC, LVS | sign-off | route-6: density deck fails (Metal2 to Metal5 coverage); other decks and LVS not finished | sign-off `drc`, `lvs`, run `route-6` |

What is open, in order of work:

- Run `route-7`: the clean-up stage, the GDS and sign-off on the frozen
  design. Its detailed routing ended with no violation and 38 antenna nets
  (2 h 42 min on eight threads).
- Setup: -1.11 ns at global routing on route-7, on a gate lane's multiplier
  (`p_a`, `p_b`), where an `xnor2_1` drives 0.136 pF at a 1.75 ns slew,
  inside the 2.5 ns limit; the clean-up stage now repairs slew with a 50%
  margin. Then a record merge's write data (-0.84 ns) and the BIST data into
  `delay2` (-0.61 ns).
- The rtl check's cause is fixed in synthesis (run `rtl-1`), but no layout
  has the fix yet: route-7 was synthesized before it.
- Clock slew: gated clock branches of the record control's run queue and the
  readout buffer span 0.7 to 1.4 mm (route-7 after the tree), since their
  registers lie near all four record merges; route-6 missed the 150 ps clock
  slew limit on 165 pins at the typical corner.
- Utilization of the finished layout is to be measured on route-7 (56% +/- 1
  wanted).
- DRC and LVS: the fill now runs along each layer's routing direction at
  0.6 um from the wires, with small squares after the bars; no GDS has it
  yet. The decks take hours on this die and have not finished on any routed
  GDS.
- The four-state reset simulation and the scan chains ending on flops with a
  reset: passes on CI's placed netlist, not yet on a routed one.
- CI takes 28 minutes beside other runs (1,655 s on a clean clone of commit
  f779631, with an empty HOME, while route-7's detailed routing ran), over
  the 20-minute aim.
- Two overload cases found by the slot ownership model (a dropped object merge
  and a run dropped for want of a slot) are listed as open in the
  specification.
- Eight mutants survive. Seven are argued unreachable from the pins and the
  eighth, in the lane's split ellipse comparison, is shown unable to change
  an output, in [doc/verification.rst](doc/verification.rst). The control
  bar is met with no margin.

Closed in this pass: RTL freeze with the outline; the alias table's clock
gates replaced by load enables and the record merges' keep decision moved
after their adders (the two worst setup paths of route-6 are gone at global
routing); the `dec_clk` hold repaired one corner at a time; the fanout of the
tree's leaf nets; the cause of the rtl check's failure; scan_in hold and the
shift and BIST output bounds in the constraints.


## Using the repository

Required tools, all on the machine image: `signoff` (the project's sign-off
command; only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2
kit in `$PDK_ROOT` with the flow's platform files in `$FLOW_HOME`. The Murphi
models need Debian's `rumur` package.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test command: model tests, case check, sign-off function checks, the current density bad-input check, the flow through placement (without the timing-driven mode, `FLOW_PLACE_QUICK=1`), the floorplan check and early sign-off, the last three side by side (28 minutes on a clean clone of commit f779631, beside other runs) |
| `make test` | sign-off's lock, design, bench, coverage and mutant checks |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make resize` | the timing repair after placement |
| `make droute` | the clock tree, the `dec_clk` hold stage, global and detailed routing (`cts`, `hold`, `groute`, `droute` for each stage) |
| `make eco` | the clean-up stage on the routed database: extraction, repairs, antenna diodes and an incremental route |
| `make gds` | the final database, netlist, DEF and the GDS with seal ring and fill |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC per mode, pinout |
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

## Documents

- [Specification](doc/specification.rst): function, budgets and the record
  arithmetic.
- [Interface](doc/interface.rst): pins, SPI frames, registers, colliding
  requests.
- [Integration notes](doc/integration.rst), [implementation](doc/implementation.rst),
  [verification plan](doc/verification.rst), [protocol models](doc/models.rst),
  [design review](doc/design_review.rst).
