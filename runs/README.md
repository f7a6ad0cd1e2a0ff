# Runs

One row for each run that decided something. Slack is at the slow corner in
ns, before any timing repair unless the row says otherwise. Records of the
runs follow the table.

| Run | Date | Stage reached | WNS (ns) | TNS (ns) | Hold | Overflow | DRC | Core area (mm2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| synth-1 | 2026-12-20 | synthesis, LANES 2 and 3 | not timed | | | | | | [synth-1](synth-1.rst) |
| place-1 | 2026-12-20 | detailed placement | -12.41 | -22,581 | not timed | not routed | not run | 5.28 | [place-1](place-1.rst) |
| place-2 | 2026-12-20 | detailed placement | -8.25 | -18,809 | not timed | not routed | not run | 5.30 | [place-2](place-2.rst) |
| place-3 | 2026-12-20 | detailed placement | -8.94 | -18,192 | not timed | not routed | not run | 5.28 | [place-3](place-3.rst) |
| func-1 | 2026-12-20 | sign-off function checks on RTL | | | | | | | [func-1](func-1.rst) |
| place-4 | 2026-12-20 | timing repair after placement (trial) | -0.67 after repair (-1.17 before) | -6.4 | not timed | not routed | not run | 5.28 | [place-4](place-4.rst) |
| place-5 | 2026-12-20 | timing repair after placement | 0.000 after repair (-2.52 before) | 0.0 | not timed | not routed | not run | 5.28 | [place-5](place-5.rst) |
| func-2 | 2026-12-20 | sign-off lock, design, bench, coverage and mutants on the pipelined transform (CI on a clean clone of commit 9f3667c) | | | | | | | latency 235, interval 151.22, lost 0; coverage 99.0% lines, 97.2% branches; mutants 93.3%, control 70.0% |
| route-1 | 2026-12-20 | clock tree, global routing (in progress) | -3.49 after the tree (propagated clocks) | -1,707 | -0.04 on clk at fast | open | not run | 5.28 | [route-1](route-1.rst) |
| place-6 | 2026-12-20 | timing repair after placement, scan bands fixed | 0.000 after repair (-1.59 before) | 0.0 | not timed | not routed | not run | 5.28 | [place-6](place-6.rst) |
| route-2 | 2026-12-20 | clock tree, global routing (stopped while removing overflow) | -3.38 after the tree (propagated clocks) | -1,531 | -0.07 on clk at fast | 29,298 before extra iterations | not run | 5.28 | [route-2](route-2.rst) |
| floor-1 | 2026-12-20 | diagnosis of route-2's setup; floorplan trial at global routing (quick placement, no clock tree) | 5.94 ns path on 5_resize became 10.58 ns after the tree (cells pushed out of the gate table channel) | | | 0 after 5 extra iterations (9 before the change) | not run | 5.28 | [floor-1](floor-1.rst) |
| route-3 | 2026-12-20 | placement, clock tree, global routing (stopped at zero overflow) | 0.000 after repair at placement (-0.484 before); -2.36 after the tree, legalized at the end of the stage | -193.7 | -0.051 on clk at fast | 0 in the second round of extra iterations | not run | 5.28 | [route-3](route-3.rst) |
| func-3 | 2026-12-20 | sign-off lock, design, size, bench, coverage and mutants on the RTL with the registered `issue_ready` | | | | | | | latency 235, interval 151.22, lost 0; 73,577 cells; coverage 99.0% lines, 97.2% branches; mutants 93.3%, control 70.0% |
| route-4 | 2026-12-20 | clock tree (legalized at once), global routing with repairs (stopped by the stage's own error) | -0.014 after the tree; -4.318 on global-route parasitics before repair, -1.944 after | -83.8 after repair | +0.026 on clk after the tree; -0.289 at global routing | 0, then congestion after the repairs' legalization | not run | 5.28 | [route-4](route-4.rst) |
| route-5 | 2026-12-20 | global routing without repairs; detailed routing stopped in its second iteration | -3.687 on global-route parasitics | -558.1 | -4.49 at fast, dec_clk domain included | 0 | 79,767 after the router's first iteration (68,531 at 30% of the second) | 5.28 | [route-5](route-5.rst) |
| route-6 | 2026-12-20 | placement at density 0.60, clock tree with the diodes, global and detailed routing, GDS, sign-off in parts | -0.268 after the tree; -2.42 at global routing after repair (-5.70 before); -7.127 at sign-off, slow | -97.7 at global routing; -1,082 at sign-off | -0.956 slow, -0.407 fast at sign-off (decision registers) | 0 | 21 after detailed routing; sign-off: 11 router violations, 43 antenna nets | 5.28 (utilization 62.3% finished) | [route-6](route-6.rst) |
| rtl-1 | 2026-12-21 | sign-off `rtl` on the synthesized netlist (unplaced), with and without arrays mapped to flops first | | | | | | | fails without (4,314 registers differ), passes 7 of 7 with; [rtl-1](rtl-1.rst) |
| route-7 | 2026-12-21 | frozen RTL and outline: placement, clock tree, `dec_clk` hold stage, global and detailed routing, clean-up stage, GDS; sign-off on the routed database before the clean-up stage | -1.871 before repair at placement, 0.000 after; +0.005 after the tree; -1.114 at global routing after repair; -2.517 on extracted wires before the clean-up stage, +0.014 after; -3.580 at sign-off before the clean-up stage | -36.4 at global routing; -523.5 at sign-off before the clean-up stage | `dec_clk` +0.107 slow, +0.138 fast after its stage; -0.161 fast at sign-off (scan data paths) | 0 without extra iterations | 0 router violations, 38 antenna nets (12 after the clean-up stage); density deck: Metal2 33.12%, 17 windows | 5.85 (56.16% finished, 51.18% placed) | [route-7](route-7.rst) |
| route-8 | 2026-12-21 | corner parasitics in every estimate, clock gates at their cells, shift hold stage, overflow RTL: to detailed routing, sign-off on the routed database; clean-up stage did not converge | -1.980 before repair at placement, -0.412 after; -0.468 after the tree; -1.284 at global routing after repair; -2.125 at sign-off before the clean-up stage (flow's extraction: the same) | -96.6 at global routing; -439.5 at sign-off | -0.041 fast, -0.029 typical at sign-off; shift recovery -0.681 | 0 after extra iterations | 0 router violations, 37 antenna nets; LVS 1,165 shorts from fill over wires, then 26 of 26 on the fixed fill; every DRC deck finished (15,068 s): supply pad vias, one TopMetal2 space, one Metal2 window | 5.85 (51.54% placed) | [route-8](route-8.rst) |
| route-9 | 2026-12-21 | route-8 with the latency RTL: placement to detailed routing; sign-off on the routed database; clean-up stage still routing at the record's landing | -1.219 before repair at placement, 0.000 after; -0.065 after the tree; -0.832 at global routing after repair; -1.743 at sign-off on the routed database (flow's extraction: the same); +0.015 in the clean-up session after repair | -43.0 at global routing; -91.2 at sign-off | -0.251 slow, -0.161 typical, -0.111 fast at sign-off (SRAM data inputs); shift recovery passes | 0 after extra iterations | 1 after detailed routing (10,491 s), 25 antenna nets; clean-up route: 126 after its first route | 5.85 | [route-9](route-9.rst) |
| route-10 | 2026-12-22 | route-9's RTL with the supply pad vias out, the pad strap notch closed and leaf buffers moved to their registers: to detailed routing; clean-up stage started | -1.219 before repair at placement, 0.000 after; -0.065 after the tree; -0.864 after the setup repair at global routing, -1.591 at the end of that stage; -1.447 on the routed database (flow's extraction) | -94.9 at global routing; -88.6 routed | -0.167 slow, -0.092 typical, -0.078 fast on the routed database (SRAM data inputs) | 0 after extra iterations | 0 after detailed routing (10,927 s), 39 antenna nets | 5.85 (52.36% placed) | [route-10](route-10.rst) |
| route-11 | 2026-12-22 | the whole flow on twelve threads, from synthesis to the final GDS (2.6 h); sign-off, LVS and own checks of the final database; DRC on the routed database's GDS | -0.065 after the tree; -0.994 at the end of global routing; -1.946 routed; -1.696 final (sign-off) | -73.2 at global routing; -79.0 routed; -38.5 final | final: +0.036 slow, +0.051 typical, -0.062 fast (4 endpoints) | 0 after extra iterations | 0 routed and final; 1 antenna net final; every DRC deck passes before the clean-up stage; LVS passes on the final GDS | 5.85 (58.84% finished) | [route-11](route-11.rst) |
| route-12 | 2026-12-22 | clean-up stage with detour estimates, on route-11's routed database | -2.056 after the stage (guard failed) | -81.1 | +0.042 slow, -0.076 fast | | 4 after the stage | 5.85 | [route-12](route-12.rst) |
| route-13 | 2026-12-22 | clean-up stage with hold delay cells taken out, on route-11's routed database; stopped in its violation retry | -0.757 on its rounds' estimates, not routed to the end | | | | 2 before the retry | 5.85 | [route-12](route-12.rst) |
| route-14 | 2026-12-22 | clean-up stage without pin swaps or buffer removal in its rounds, on route-11's routed database, to a final GDS | -0.647 after the stage (flow's extraction) | -8.44 | -0.245 slow, -0.190 typical, -0.163 fast | | 8 Metal4 shorts of one clock net after the stage, 0 antenna nets | 5.85 | [route-12](route-12.rst) |
| route-15 | 2026-12-22 | clean-up stage with useful skew bounded by hold and SRAM edge cells closed to the global router, on route-11's routed database; stopped in detailed routing for the release run | -0.668 after useful skew (stage estimates) | -7.18 | +0.030 on the stage's estimates | 0 in the stage's global route | 5,941 after the third iteration (stopped) | 5.85 | [route-12](route-12.rst) |
| release-1.0 | 2026-12-22 | `make release VERSION=1.0` from a fresh clone of commit 5e731e6: every stage to the final GDS (2 h 47 min), sign-off with the release bars, own checks, hand-off; not signed off | -0.065 after the tree; -1.946 routed (as route-11); -1.3155 final (sign-off) | -20.6 final | final: met slow, -0.078 typical, -0.154 fast (12 endpoints) | 0 after extra iterations | 0 routed and final, no antenna net; main DRC decks pass; LVS passes | 5.85 (58.92% finished) | [release-1.0](release-1.0.rst) |
| eco2-1 | 2026-12-23 | a second clean-up round (4 um unlock radius) on release-1.0's result, by hand with the `8_eco2` rule's commands; final GDS; sign-off with the release bars; own checks | -0.0989 final (sign-off; 3 endpoints) | -0.187 final | final: +0.009 slow, passes typical and fast | | 0 routed, no antenna net; main DRC decks pass; LVS passes; 54 slew and 7 capacitance pins over at slow | 5.85 (58.95% finished) | [eco2-1](eco2-1.rst) |
| route-16 | 2026-12-23 | release-1.0's placement; clock tree on buf_8 and buf_4 without dummy loads, margin repair at global routing: to detailed routing, stopped at the clean-up stage's start | -0.201 after the tree; -0.983 at global routing; -1.678 routed | -45.5 at global routing; -41.9 routed | routed: -0.360 slow (227 endpoints), -0.210 typical, -0.146 fast | 0 after extra iterations | 0 routed, 33 antenna nets | 5.85 (cell area 91,849 um2 below release-1.0's, routed) | [eco2-1](eco2-1.rst) |
| eco3-1 | 2026-12-23 | a third clean-up round with driver buffers on the nets still over a limit, on eco2-1's result (two failed starts, see the record); final GDS; sign-off with the release bars; own checks; hand-off views | +0.0986 final (sign-off) | 0 | final: +0.0346 slow, +0.0615 typical, +0.0291 fast | | 0 routed, no antenna net; main DRC decks pass; LVS passes; 1 slew and 3 capacitance pins over at slow | 5.85 | [eco2-1](eco2-1.rst) |
| eco4-1 | 2026-12-23 | a fourth clean-up round on eco3-1's result; final GDS; sign-off with the release bars (first start stopped after slack and electrical on a stale pending row, then a full run); own checks; hand-off | +0.0989 final (sign-off) | 0 | final: +0.0346 slow, +0.0615 typical, +0.0250 fast (shift) | | 0; no antenna net; every DRC deck and LVS pass; no electrical miss; **SIGNOFF PASS** with the release bars and without them | 5.85 (58.97% finished) | [eco2-1](eco2-1.rst) |
| route-17 | 2026-12-23 | shared tie cells at placement (commit 152da7a) on release-1.0's global placement, route-16's clock tree and margins, four threads: to detailed routing and three clean-up rounds; the third failed its guard (setup TNS -0.377 to -1.314 ns at the transform's `deadline` registers), and the run stopped | -1.216 placed; -0.134 after the tree; -0.781 at global routing; -0.679 routed; -0.145 after the second clean-up round | -44.7 at global routing; -10.9 routed; -0.377 after the second round | routed -0.233 slow, -0.114 fast; met at every corner after the second round | 0 | 0 routed, 33 antenna nets; 0 and none after each round | 5.85 (50.93% placed, 55.76% at global routing and routed) | [route-17](route-17.rst) |
| release-1.1 | 2026-12-23 | `make release VERSION=1.1` from a fresh clone of commit 4e68dd9: every stage with four clean-up rounds to the final GDS (4 h 37 min), sign-off with the release bars, own checks, hand-off; not signed off | +0.0803 final (sign-off) | 0 | final: +0.0346 slow, +0.0615 typical, +0.0265 fast | 0 after extra iterations | 0 routed; 1 antenna net, 1 slew and 1 capacitance pin over at slow (sign-off) | 5.85 (58.97% finished) | [release-1.1](release-1.1.rst) |
| func-4 | 2026-12-24 | sign-off lock, design, bench, coverage and mutants on the repaired pixel FIFO, stream reset and held readout, with the bench's new scenes and limit checks | | | | | | | latency 249 at the pins, interval 151.22, lost 0; coverage 99.03% lines, 97.29% branches; mutants 90%, control 70%; [func-4](func-4.rst) |
| release-1.2 | 2026-12-24 | `make release VERSION=1.2` from a fresh clone of commit c3789b2 (the repaired RTL): synthesis to detailed routing and the first clean-up round; the second round failed its guard on a string of 40 buffers and `make` stopped; final database and GDS from the first round's result, sign-off with the release bars and own checks in a clone of commit 9568e7b | met after repair at placement (-2.072 before); -0.423 after the tree; -1.194 at global routing; -0.739 routed; -0.793 after the first round and at sign-off; -3.298 after the second round (failed) | -38.1 at global routing; -4.19 routed; -1.24 after the first round and at sign-off | sign-off: -0.323 slow, -0.065 typical, -0.095 fast; `dec_data[0]` output hold -0.0016 fast | 0 | 0 routed; sign-off: 1 antenna net, 10 slew and 11 capacitance pins at slow; LVS and the main DRC decks pass; `SIGNOFF FAIL` | 5.85 (51.05% placed) | [release-1.2](release-1.2.rst) |
| func-5 | 2026-12-24 | closing-line latency of three shapes over 24 pixel phases, line gaps of 1 to 3 and arm heights (4,032 bench plays, 2,216 of them lost objects) | | | | | | | worst 249.81 cycles to the launching edge, 252 at the pins (shape 1 at a line gap of 3); the bench's latency run, at a gap of 1, reads 249; [func-5](func-5.rst) |
| eco2-2 | 2026-12-24 | the second clean-up round with buffer strings taken out (commit 0ce2096), on release-1.2's first-round database, eight threads; final database, GDS and sign-off with the release bars | -0.115 after the round and at sign-off | -0.162 | met slow and typical; -0.029 fast (1 endpoint); `dec_data[0]` output hold -0.0022 fast | | 0 routed; sign-off: 1 antenna net (ratio 210.52), 11 slew and 10 capacitance pins at slow; LVS and the main DRC decks pass; `SIGNOFF FAIL` | 5.85 | [eco2-2](eco2-2.rst) |
| eco3-2 | 2026-12-24 | the third clean-up round (driver buffers) on eco2-2's result, eight threads; guard passes; not signed off | -0.117 after the round (flow's extraction) | -0.117 | -0.102 slow (3 SRAM data inputs, new), met typical, -0.029 fast | | 0 routed, 1 antenna net; 3 slew and 0 capacitance pins at slow | 5.85 | [eco3-2](eco3-2.rst) |
| eco4-2 | 2026-12-24 | the fourth clean-up round on eco3-2's result (commit f703c2d: delay cells from the one-corner timing, SRAM clock pins on buffers, three diode rounds), eight threads; final database, GDS and sign-off with the release bars (commit 9a4c1f6) | -0.115 after the round, -0.1146 at sign-off (1 endpoint) | -0.115 | met in every mode and corner (+0.0298 at sign-off) | | 0 routed, no antenna net; 7 slew pins at slow; LVS and the main DRC decks pass; rtl fails in the run, passes alone; `SIGNOFF FAIL` | 5.85 | [eco4-2](eco4-2.rst) |
| eco5-2 | 2026-12-25 | the fifth clean-up round on eco4-2's result (commit 9a4c1f6: useful skew past scan hops, delay cells at their loads), eight threads; final database, GDS and 21 of sign-off's checks (20 pass, goals unjudged without the bench) | +0.014 after the round and at sign-off | 0 | met in every mode and corner (+0.0298) | | 0 routed, no antenna net, no slew or capacitance pin over; rtl, equiv, clocks, routing, sdc, power, ir pass; LVS, DRC, bench, gatesim not run | 5.85 | [eco5-2](eco5-2.rst) |
| func-6 | 2026-12-24 | the bench's latency run with func-5's worst closing line at a line gap of 3, in slots at the 4 of 48 pixel phases over two core periods that the RTL decides (`scripts/latency_slots.py`); sign-off lock, design, bench, coverage and mutants | | | | | | | latency 252 at the pins (249.81 cycles to the launching edge), interval 151.22, lost 0; latency run 334 to 446 lines; coverage 99.03% lines, 97.29% branches; mutants 90%, control 70%; [func-6](func-6.rst) |
