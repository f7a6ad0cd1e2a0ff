route-7: drop and current density at 1.25 times the workload's power
=====================================================================

These figures come from sign-off's run on route-7's final database, the run
in the section "Sign-off after the clean-up stage" of the route-7 record.
That run's ``ir`` check solves the grid as drawn for VDD and VSS at the
dense-stream workload's core power (96.9 mW at the typical corner), fed at
the bond pads of the five VDD and five VSS pad cells. ``make ir-drop`` and
``make current-density`` read its ``ir`` folder and scale the solution to
1.25 times that power. The grid is linear and the loads are currents, so
every drop and every current scales by 1.25.

Static drop
-----------

``scripts/ir_drop.py``, bar 2% of 1.2 V per rail:

==== =============== ============== ======= ===================================
Rail At the workload  At 1.25 times  Of bar  Worst pin (um)
==== =============== ============== ======= ===================================
VDD  3.493 mV        4.366 mV       18.2%   (1663.20, 1946.70), a filler
VSS  4.690 mV        5.862 mV       24.4%   (1094.40, 1738.80), a filler
==== =============== ============== ======= ===================================

The worst drop of each rail agrees with the solver's log. Sign-off names the
clock buffers ``clkbuf_8_111__f_clk_pad_regs`` and
``clkbuf_8_28__f_clk_pad_regs`` beside these fillers, at the same drop. Sign-off's own bar
at the workload's power is 1.6%, and it passes there at 0.29% and 0.39%.

.. image:: route-7-ir-map.png
   :width: 900

The map bins every cell pin's drop at 1.25 times the power in 20 um squares
and shows the worst of each bin. The SRAMs show white, since only their pins
are in the solver's pin list. The drop peaks in the middle of the core,
farthest from the pads.

Current density
---------------

``scripts/current_density.py``, bar 70% of the technology LEF's DC limit,
every grid wire, via array and pad connection of both nets (1,457,753 items):
none is over the bar. The worst item of each kind:

========== =========== ==========================================================
Kind       Of bar      Item
========== =========== ==========================================================
Metal1     50.4%       VSS rail at (350 to 355, 1602.72), beside the west VSS pad
Metal2 to  10.0% or    at most 0.14 mA/um on 2 and 4 um straps
Metal4     less
Metal5     11.4%       VSS, 0.32 mA on 2 um at (367 to 370, 1693)
TopMetal1  12.8%       VSS, 5.39 mA on 4 um at (1566.74, 351 to 363), the south
                       VSS pad's strap into the ring
TopMetal2  9.8%        VDD, 4.40 mA on 4 um, and VSS, 17.4 mA on 16 um at the
                       west VSS pad's bond pad
Via1 to    3.1%        10-cut arrays, 0.09 mA
Via4
TopVia1    8.8%        VDD, 0.35 mA on 4 cuts
TopVia2    8.5%        VSS, 5.92 mA on 10 cuts at the south VSS pad
========== =========== ==========================================================

Widths of items below a tenth of their bar may be given short, so the
figures near 10% are upper bounds. Metal1 in the pins of standard cells is
the library's and is shown by the check but not judged (at most 13.3%).

Each supply pad carries, at 1.25 times the power, with the worst item of its
connection from the bond pad through the strap fingers to the core ring:

============== ========== ========= ==========================================
Pad            Side       Current   Worst item of the connection
============== ========== ========= ==========================================
u_pad_w_vdd    west       23.53 mA  40.7%, a Metal1 rail where it meets
                                    the ring
u_pad_vdd5     north      16.02 mA  10.0% or less
u_pad_s_vdd    south      19.17 mA  9.7%, TopMetal1 finger, 4.09 mA
u_pad_n_vdd    north      15.95 mA  9.9% or less
u_pad_e_vdd    east       26.29 mA  45.0%, a Metal1 rail where it meets
                                    the ring
u_pad_w_vss    west       28.30 mA  50.4%, a Metal1 rail where it meets
                                    the ring
u_pad_vss5     north      15.50 mA  10.0% or less
u_pad_s_vss    south      16.16 mA  8.5%, TopVia2 array, 5.92 mA
u_pad_n_vss    north      11.82 mA  9.8% or less
u_pad_e_vss    east       29.16 mA  20.1%, a Metal1 rail where it meets
                                    the ring
============== ========== ========= ==========================================

The five pads of each net carry 100.9 mA in all, which is the solver's
96.9 mW over 1.2 V times 1.25. The east and west pads carry most, and the
two north pairs least. A pad's current is the current that leaves its bond
pad on any layer, because the solver joins the pad cell's pin shapes without
a resistor, so the pad cell's own metal is the kit's and is not judged.

Estimates
---------

Three parts of these figures rest on models that are not the layout's own,
so they are estimates:

- The SRAMs draw their current at the pins of their abstracts (LEF), since
  their own grids are not in the analysis, and their power (5.4 mW of the
  workload's 101.2 mW) comes from the kit's typical-corner Liberty alone.
- The activity comes from a simulation without cell delays, so glitch power
  is left out.
- The pads' own 4.3 mW are left out of the core grid, and IOVDD and IOVSS are
  not analysed, since they feed no logic cell or SRAM.

Commands, with ``IR_DIR`` set to that sign-off run's ``ir`` folder::

    make ir-drop IR_DIR=... IR_MAP=runs/route-7-ir-map.png IR_RUN=route-7
    make current-density IR_DIR=... ODB=<route-7 final database>

The drop check took 5 s and the current density check 3 min 28 s with the
supply shapes already taken from the database (4 min 7 s with them).
``make ir-drop-bad`` and ``make pad-current-bad`` show the new checks
failing on their bad inputs, and ``make current-density-bad`` still passes.
