route-4: the clock tree stage legalizing at once, and global routing with repairs
=================================================================================

``make groute`` on commit "Clock tree stage: legalize the tree's buffers at
once ...", continuing from route-3's placement (``5_resize.odb``), eight
threads.

Clock tree (468 s)
------------------

============================================= ==============
Figure                                        route-4
============================================= ==============
SRAM clock lead (ns, slow)                    0.52 to 0.80
setup WNS / TNS, slow (ns)                    -0.014 / -0.014
hold WNS on clk, fast (ns)                    +0.026
hold WNS on dec_clk, fast (ns, two corners    -4.430
loaded; not repaired, see below)
clock skew reported for clk (ns)              1.549
tree buffers                                  4,341 (sg13g2_buf_16)
============================================= ==============

The same figures came from the three-thread trial on route-3's database.
``report_clock_skew`` gives 1.55 ns on ``clk`` because it counts the SRAMs
and clock gates, which the tree builder clocks from its macro tree, against
the registers.

Global routing (stopped by its own error)
-----------------------------------------

The antenna diodes (4,692) were legalized with a largest move of 122 um.
Global routing reached zero overflow in 9 min 25 s, again after disabling the
non-default rule of one clock net. Timing on global-route parasitics, before
any repair, read -4.318 ns (TNS -882, 1,604 endpoints), the worst on an input
of the ``bg_mask`` SRAM: far worse than the -0.014 ns of the clock tree stage
on placement parasitics. The repairs then ran:

=================================== ====================================
step                                result
=================================== ====================================
repair_design                       347 buffers in 236 nets, 6 resized
setup, three passes                 -1.944 ns, TNS -83.8, 361 endpoints
hold (dec_clk domain left out)      1,721 endpoints found; ended with 10
                                    buffers at -0.289 ns on a scan input
                                    of ``u_gate_table.pending_data``
legalization                        largest move 150 um, HPWL +6%
incremental global route            "finished with congestion" (GRT-0115)
=================================== ====================================

The stage then stopped: ``Error: groute.tcl, 129 no congestion summary in
the global router's output``, since the incremental router prints no summary.
The repairs took about 35 minutes of the stage's 50.

The stage now routes what the clock tree stage left, without repairs on
global-route parasitics (kept behind a switch, with the overflow of an
incremental route read from its warning and report). Whether timing is met is
left to sign-off's extraction. The placement has too little room for what is
added after it: the tree's 4,341 buffers, the hold buffers and the diodes each
moved cells by 120 to 160 um when legalized, and each such move cost setup.
