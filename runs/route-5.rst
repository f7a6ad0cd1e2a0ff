route-5: global routing without repairs, and a first detailed routing
=====================================================================

``make droute`` on commit "Global routing stage: route what the clock tree
stage left ...", continuing from route-4's clock tree (``6_cts.odb``), eight
threads. The first start stopped at once on ``[ERROR DRT-0509]
-bottom_routing_layer is deprecated``; the detailed routing stage now sets its
layers with ``set_routing_layers``.

Global routing (704 s)
----------------------

=============================================== ==============
Figure                                          route-5
=============================================== ==============
SRAM antenna diodes                             4,686
overflow                                        0 (second round of extra
                                                iterations, one clock net's
                                                non-default rule disabled)
setup WNS / TNS, slow, global-route parasitics  -3.687 / -558.1 ns
hold WNS / TNS, fast (dec_clk domain included)  -4.490 / -255.4 ns
nets with antenna violations after repair       2
=============================================== ==============

The worst setup path (``report_checks`` on ``7_groute.odb`` with
``estimate_parasitics -global_routing``) runs from
``u_labeller.token3[14]_reg`` into the clock gate enable of
``u_alias_table.g_entry[17]``: the launching flop drives 0.323 pF at a
2.04 ns slew, a ``nand3b_1`` near the end drives 0.168 pF at 2.29 ns, and the
gate's clock arrives 0.96 ns before the launching register's. Of 1,316 failing
endpoints, 755 lie in the labeller (``token3`` and ``event_absorbed`` into the
slot and alias tables), 139 in the record control, 99 in the transform, and
the rest in the gate engine, scheduler and BIST stages.

Detailed routing (stopped)
--------------------------

The router's first iteration took 55 minutes (7 h 04 min of CPU) and left
79,767 violations, almost all on Metal2:

=============== ======= ===== ======= ===== ======= ===== ======= ===== =======
type            Metal1  Via1  Metal2  Via2  Metal3  Via3  Metal4  Via4  Metal5
=============== ======= ===== ======= ===== ======= ===== ======= ===== =======
cut spacing     0       14    0       4     0       0     0       4     0
metal spacing   2,083   0     15,404  0     1,394   0     451     0     33
short           2,222   406   27,543  291   9,260   30    1,517   12    368
recheck         1,835   0     9,078   0     5,166   0     1,793   0     849
NS metal        1       0     5       0     0       0     0       0     0
off grid        0       0     4       0     0       0     0       0     0
=============== ======= ===== ======= ===== ======= ===== ======= ===== =======

Wire length was 6.69 m, of which 2.12 m on Metal2 and 2.67 m on Metal3,
against 0.96 m on Metal4 and 0.73 m on Metal5. Global routing's adjustment of
0.3 on Metal2 leaves it most of its tracks, and the router's first pass
crowds it. The second iteration had brought the count to 68,531 at 30% of its work
when the run was stopped to land this work; no
routed database, GDS or sign-off run came from it.

Global routing trial with less room on Metal2
---------------------------------------------

To move wire from Metal2 to the upper layers, global routing ran again on
route-4's ``6_cts.odb`` (four threads, the stage's own script, settings
overridden in a trial folder) with layer adjustments of 0.3, 0.65, 0.5, 0.15
and 0.15 on Metal1 to Metal5, in place of 0.3, 0.3, 0.2, 0.1 and 0.1. It had
not reached zero overflow after three rounds of 20 extra iterations, in
which it disabled the non-default rules of three clock nets, and was stopped
in its fourth round after 55 minutes. The stage's own adjustments reach zero
in the second round. The router prints no overflow between rounds, so the
figure left is not known.
