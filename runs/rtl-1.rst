rtl-1: why the final netlist did not match the RTL
===================================================

Sign-off's ``rtl`` check failed on run ``route-6`` while ``equiv`` (final
netlist against the synthesized one) passed:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 983 s
       fail registers: 4309 of 16225 registers' next states differ from the RTL:
           u_core.u_backend.u_gate_engine.g_lane[0].u_lane.u_p.carry_reg[0][0], ...
       fail macros: 909 of 3540 macro inputs differ from the RTL: ...
       note: 786 registers of the RTL have no partner: u_core.u_delay_line1.mem_addr[3], ...
       note: 267 registers of the final netlist have no partner:
           u_core.u_backend.u_gate_engine.g_lane[1].u_lane.u_q.carry_reg[0][39]_reg, ...

Cause
-----

Yosys takes the RTL's unpacked arrays of registers (the multipliers'
``sum_reg`` and ``carry_reg``, for example) as memories. The memory passes
of ``synth -run :fine`` then merge their words into one wide word and drop
constant bits, and ``memory_map`` names every flop by its place in that new
word. The synthesis log of route-6 shows it:

.. code-block:: text

   Mapping memory \u_core.u_backend.u_gate_engine.g_lane[0].u_lane.u_p.carry_reg
     ... created 1 $dff cells ... of width 132
   ... u_transform.u_multiplier.carry_reg ... created 4 $dff cells ... of width 56

The three 34-bit words of a gate lane's ``carry_reg`` became one row named
``carry_reg[0][0]`` to ``carry_reg[0][101]``, so the netlist's
``carry_reg[0][39]`` holds the RTL's ``carry_reg[1][5]``. The transform's
57-bit words lost a constant bit and every name is one bit low. The check
pairs registers by name first, so these flops were paired wrongly, and
everything they feed, SRAM BIST inputs included, differed. Synthesizing
``rtl/multiplier.sv`` alone with the same steps gives the same names.

Fix
---

``flow/synth.tcl`` now runs ``proc``, ``memory_collect`` and ``memory_map``
right after reading the RTL, so that the arrays become flops, element by
element, before any memory pass sees them. The netlist then has 74,619 cells
against 74,586 (+33), with 15,712 flops either way, and the pixel FIFO's
flops keep the names that the crossing list uses.

Runs
----

Both runs synthesized the RTL of commit fc0b7e8, loaded the netlist unplaced
into a database, and ran ``signoff run ... --only rtl -j 2`` on it.

============================= ======================================================
Synthesis                     ``rtl`` check
============================= ======================================================
as in route-6                 FAIL: 4,314 of 16,220 registers and 919 of 3,540 SRAM
                              inputs differ; 786 RTL and 267 netlist registers
                              without a partner
arrays mapped first (fix)     PASS, 7 of 7 items in 716 s; 114 of 52,488 compare
                              points (gate lane multiplier products) rest on
                              20,000 random cycles, as sign-off notes
============================= ======================================================

Sign-off also notes, on the fixed netlist, that the inputs ``A_ADDR[3]`` to
``A_ADDR[7]`` of record 2's SRAM (and 10 more) stay unknown in the RTL's
random cycles and are not compared there. That has not been looked into.

Not checked here: the fix on a placed or routed database. Run ``route-7``
was synthesized before the fix, so its ``rtl`` check still fails for this
cause; the next full run is the first layout with it.
