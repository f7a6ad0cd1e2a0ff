route-3: the new floorplan and issue_ready register, through global routing
==========================================================================

``make place`` and ``make groute`` on commit "Register issue_ready, split the
supply pad straps, open the gate table channel". Synthesis reran for the RTL
change (73,577 cells with pads, 15,712 registers). Placement took 1,043 s and
timing repair 206 s on four threads; the clock tree 394 s on eight.

=================================== ============== ==============
Figure (slow corner)                place-6        route-3
=================================== ============== ==============
WNS before repair, ideal clocks     -1.585         -0.484
TNS before repair, ideal clocks     -99.0          -12.9
WNS after repair, ideal clocks      0.000          0.000
utilization after repair            56.54%         56.51%
chains (flops)                      3,927 to 3,928 3,928 each
=================================== ============== ==============

Clock tree
----------

The SRAM clock leads lie between 0.52 and 0.80 ns. Setup after the tree's own
repair was +0.06 ns, but the stage legalized only at its end, and the cells
around the tree's 4,341 buffers (all ``sg13g2_buf_16``) moved by up to
159 um (549,233 um in total). The stage's report then read:

================================ ==============
setup WNS / TNS, slow (ns)       -2.360 / -193.7
hold WNS on clk, fast (ns)       -0.051
hold WNS on dec_clk, fast (ns)   -4.430
================================ ==============

The failing endpoints are in the record control: the command queue's read
pointer into the ``written`` bits (32), and the ``closing`` bits through the
lowest-slot pick (about 110). The scheduler's paths from the gate engine's
tick, which failed route-2, are gone.

The hold repair found 2,081 endpoints, most in the dec_clk domain, where the
two-corner session gives the divided clock the slow latency at the fast
corner too; it ended with one buffer and left clk's hold at -0.051 ns.

Two trials on this run's ``5_resize.odb``, on three threads, changed the
stage: legalize right after the tree, keep the dec_clk domain out of hold
repair, and repair setup once more after the last legalization. Both gave
setup -0.014 ns and clk hold +0.026 ns (1,639 hold buffers; the largest
move in the last legalization 36 um). The second trial also offered
``sg13g2_buf_8`` to the tree builder, which chose ``sg13g2_buf_16`` again and
built the same 4,341 buffers, so that change was dropped.

Global routing
--------------

Global routing on this clock tree (the old stage), with 4,548 clock nets and
the SRAM antenna diodes, reached zero overflow in its second round of 20
extra iterations, after disabling the non-default rule of one clock net
(``clknet_1_1_2_clk_pad_regs``). Route-2 had not reached zero after three
rounds. The run was stopped after that, since the clock tree stage had
changed.
