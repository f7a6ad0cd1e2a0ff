route-9: the record merge with held words, judged at global routing
===================================================================

``make FLOW_DIR=build/route9 FLOW_THREADS=6 FLOW_ROUTE_THREADS=8
build/route9/final.gds`` on commit 7f6dd01, from synthesis. The RTL is
route-8's with the latency change (the record merge holds its survivor's
words, and merges never queue the line entry). The shift hold stage and the
global routing stage ran the scripts of commits 95ae7e5 and f25256f, which
landed before the run reached them: setup under the shift constraints at the
slow corner, and a second slew and capacitance repair after the setup and
hold repairs at global routing. Detailed routing was stopped a few minutes
in, to give route-8's detailed routing the cores (two routers on 18 threads
overran the 15 cores, and route-8's first iterations took over 50 minutes
each).

======================================= ============== ==============
Figure                                  route-9        route-8
======================================= ============== ==============
cells after synthesis, with the pads    77,181         75,321
placement, s                            2,097 (six)    1,526 (eight)
clock gates moved, mean / largest       153, 164 / 607 um  142, 150 / 626 um
setup before repair at placement (ns)   -1.219 / -225  -1.980 / -318
setup after repair at placement (ns)    0.000          -0.412
setup after the tree, slow (ns)         -0.065         -0.468
hold on clk after the tree, fast (ns)   -0.659         +0.027
shift setup, slow, before / after (ns)  -1.159 / +0.126  -1.324 / not repaired
shift hold, slow / fast after (ns)      +0.033 / +0.030  +0.032 / +0.030
global routing overflow                 0              0
setup at global routing before repair   -3.707 (TNS -572, 1,243 ends)  -3.666 (TNS -2,478)
setup at global routing after repair    -0.832 (TNS -43.0)  -1.284 (TNS -96.6)
global routing stage, s                 2,610 (loaded) 1,290
======================================= ============== ==============

The placement repair met setup this time: the transform multiplier's adder,
which route-8 left at -0.412 ns, is placed closer with the larger record
merge around it. After the tree, hold on ``clk`` at the fast corner read
-0.659 ns (TNS -1.44 ns), which the tree stage's own hold repair had not
removed. The global routing stage's hold repair took it up: a session of
the fast corner alone on its database, on placement wires, reads -0.04 ns on
``clk`` (two readout buffer registers), +0.13 ns on ``dec_clk`` and +0.24 ns
on the asynchronous checks. Shift-mode setup is met after the new
repair in the shift hold stage.

At global routing the worst endpoint after repair was the transform's
``deadline[23]``. The run is the next candidate for detailed routing: it has
the RTL that meets the latency goal, and its global-route timing is the
closest to met of any run on corner parasitics.

Not run: detailed routing, the clean-up stage, GDS, and every sign-off check but ``rtl``.

Sign-off's ``rtl`` check on the globally routed database
--------------------------------------------------------

``signoff run signoff/funchal.toml --only rtl -D flow=build/r9gr -j 2``, with
``final.odb`` in that folder linked to ``7_groute.odb``, passed all seven of
its items in 990 s (an eighth item asked for the pending row of route-7's
failure to go). It is the first layout whose synthesis maps the RTL's arrays
to flops first (run rtl-1)::

    note: compared only with scan_en = 0
    note: not a full proof: 117 of 53948 compare points rest on 20000 random
          cycles (u_core.u_backend.u_gate_engine.g_lane[0].u_lane.u_p.product[16], ...)
    note: always X in the RTL's random cycles, so not compared there:
          u_core.u_record_group.u_record_merge2.u_record.u_macro/A_ADDR[3], ... and 10 more

In the same folder, ``--only crossings,structure,placement,macros`` passed:
crossings 10 of 10 (the SPI frame capture's entries included), structure 6 of
6, placement 3 of 3, macros 15 of 15. ``grid`` failed on 382,354 supply pins
on no net, since the final stage ties the cells added after the power grid;
``size``, ``sdc``, ``constrained`` and ``exceptions`` could not run on this
database (no ``build/flow/synth.v``, no routed net to extract).
