route-7: the frozen RTL and outline
===================================

``make gds`` on commit 46e509c, from synthesis, four threads to the end of
placement and eight from the clock tree on. The clean-up stage and the
constraints that sign-off reads come from later commits (f779631 and after),
which change nothing that the earlier stages read. What changed against
route-6, each for a cause that route-6 showed:

- RTL: the label alias table loads through enables instead of 32 clock
  gates, and the record merges let the keep decision select after their
  adders (route-6's two worst setup paths);
- the core is frozen at 2,419.20 um (die 3,130 um), sized from route-6's
  finished cell and SRAM area for 56%;
- the tree's leaf nets over the fanout limit are split (10 buffers);
- a stage of its own repairs hold in the ``dec_clk`` domain, one corner a
  session;
- the flow constraints give ``scan_in`` the hold side of its shift budget;
- detailed routing runs to ten iterations, and a clean-up stage follows it.

Placement and the clock tree
----------------------------

============================================= ============== ==============
Figure                                        route-7        route-6
============================================= ============== ==============
cells after synthesis, with the pads          74,586         73,577
placement (timing driven), s                  1,204          1,177
setup WNS / TNS before repair, slow (ns)      -1.871 / -189  -0.640 / -10.0
setup after repair at placement (ns)          0.000          0.000
utilization after repair                      51.18%         56.53%
clock tree stage, s (eight threads)           433            639 (four)
setup WNS after the tree, slow (ns)           +0.005         -0.268
hold WNS on clk, fast (ns)                    +0.028         +0.029
SRAM clock lead (ns, slow)                    0.51 to 0.72   0.56 to 0.79
hold buffers of the tree stage                1,947          1,811
============================================= ============== ==============

The worst path before repair at placement ran from the record control's
``add_word`` through the contribution select and the adder into a record
merge's write data.

The ``dec_clk`` hold stage: the slow session found the domain at -1.434 ns
and left it at +0.107 ns with 36 buffers (65 s); the fast session found
-0.094 ns on the ``dec_data`` outputs' path and left the domain at
+0.138 ns with 7 more (212 s). Its report line for the whole design's hold
(-1.690 ns slow, -1.066 ns fast) is wrong: lifting the stage's own
exceptions with ``unset_path_exceptions -to clk pix_clk spi_sclk`` lifted the
constraints' hold exceptions between those clocks as well. A fresh session on
the same database reads +0.040 ns at the slow corner, and the stage now reads
the constraints again (commit d195fa1).

Global routing (1,818 s)
------------------------

Zero overflow at once (4 min 36 s), without extra iterations; 16.3% of the
adjusted capacity in use, 8.51 m of global wire.

======================================= ===================================
step                                    result
======================================= ===================================
repair_design                           185 buffers in 190 nets, 11 resized
setup, two passes (worst endpoint)      -2.020 ns before, -1.097 after
hold (``dec_clk`` domain left out)      777 endpoints
antenna repair                          248 and 16 diodes, 227 and 13
                                        jumpers; 0 nets left
setup WNS / TNS at the end, slow        -1.114 / -36.39 ns (route-6:
                                        -2.420 / -97.67 ns)
======================================= ===================================

The stage's report gives hold -4.889 ns at the fast corner: that is the
``dec_clk`` domain in a two-corner session, which the hold stage repaired
one corner at a time.

The worst paths on global-route parasitics (``report_checks`` on
``7_groute.odb``, slow corner alone):

=========================================================== ========
path                                                        slack
=========================================================== ========
gate lane 1 ``step`` to multiplier input ``p_b[14]``        -1.114
gate lane 1 ``step`` to ``p_a[14]``                         -1.04
record control to ``record_merge3.sram_write_data[31]``     -0.84
``mbist`` to ``delay2`` SRAM BIST data inputs               -0.61
``bist_fail``, ``bist_done``, ``scan_out[1:2]`` bounds      -0.50 to -0.23
=========================================================== ========

On the first path an ``xnor2_1`` drives 0.136 pF at a 1.75 ns slew and takes
1.40 ns, inside the 2.5 ns slew limit, so no repair took it up; the clean-up
stage now repairs slew with a 50% margin. The output bounds counted the
clock tree and the output pad (6.9 ns) against the 8.5 ns bound; they now
leave out the launching clock's latency, as the tester samples none of these
pins at speed (commit f779631). The alias table and the keep decision, the
worst paths of route-6, no longer appear.

Detailed routing (9,744 s)
--------------------------

=========== ============ ==========
iteration   violations   route-6
=========== ============ ==========
1           51,962       53,070
2           14,922       16,552
3           13,638       14,793
4           737          973
5           136          170
6           105          70
7           17           21 (end)
8           10
9           10
10          0
=========== ============ ==========

The first three iterations took about 33 minutes each on eight threads, as
in route-6, with CI and trial runs beside them; the eighth to the tenth took
about 20 minutes each, with 10 violations left until the last. The router
ends with no violation, 38 nets over the antenna ratio and no open net, 6.41 m
of wire and 789,249 vias.

The routed database went two ways from here: the clean-up stage (``make
gds``), and, as a fallback, its final database and GDS without the clean-up
(``flow/final.tcl`` and ``flow/gds.py`` in a scratch folder), on which
sign-off started at once.
