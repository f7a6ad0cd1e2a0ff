eco2-2: the second clean-up round with buffer strings taken out
================================================================

Release 1.2's second clean-up round failed its guard on a string of 40
buffers that its setup repair had hung between the transform's
``flight[1]`` and ``deadline[5]`` registers (run ``release-1.2``). Commit
0ce2096 takes out every string of four or more resizer buffers, each the
only load of the one before, ahead of the setup repair and after each of
its rounds. This run repeats the second round with it on release-1.2's
first-round database.

The round ran with the ``8_eco2`` rule's commands in a folder of its own
(``/var/cache/funchal/eco2-2/flow``, holding links to ``8_eco.odb``, its
extraction and its reports), from a clone of commit 0ce2096, on eight
threads instead of the flow's twelve, beside the sign-off of release-1.2
on six jobs. It started at 15:27 UTC and its repairs and incremental route
took 8,105 s.

What the round did
------------------

::

    buffer strings: 10 of 4 buffers or more taken out, 149 cells; setup wns slow -1.357 tns -55.928
    setup round 1: wns slow -0.525 tns -10.311 with the extraction on the unchanged nets
    buffer strings: 1 of 4 buffers or more taken out, 19 cells; setup wns slow -0.253 tns -2.185
    buffer strings: 1 of 4 buffers or more taken out, 20 cells; setup wns slow 0.001 tns 0.000
    useful skew: u_core.u_backend.u_transform.deadline[23]_reg, 1 buffers, slack -0.091 -> 0.023
    clean-up: 49 cells added, 478 nets to route again, 429 of them had wires

The first step took out the ten strings that the repairs before routing and
the first round had left (149 cells, the longest of 30, 28, 26 and 23). The
setup repair then hung a new string of about 20 buffers on its worst path in
each later round, and each was taken out again. The message's wording
("10 of 4 buffers or more") was made plain in a later commit. The hold
repair took slow hold from -0.323 ns to met with one buffer. The incremental
route ended with 0 violations after two diode rounds and left 1 antenna net
(``net45474``).

Guard
-----

On the round's own extraction::

    func   slow   setup          -0.793   -0.115      -1.242    -0.162
    func   slow   hold           -0.323    0.030      -1.650     0.000
    func   typ    hold           -0.065    0.029      -0.197     0.000
    func   fast   hold           -0.095   -0.029      -0.348    -0.032
    func   slow   slew        pins over 10 -> 11
    func   slow   capacitance pins over 11 -> 10
    eco guard: PASS

====================== ======================== ========================
figure                 first round (8_eco)      eco2-2
====================== ======================== ========================
setup, slow            -0.793, -1.24, 5         -0.115, -0.16, 4
hold, slow             -0.323, -1.65, 9         +0.030
hold, fast             -0.095, -0.35, 9         -0.029, -0.03, 2
slew and capacitance   10 and 11 pins (slow)    11 and 10 pins (slow)
antenna nets           1                        1
====================== ======================== ========================

The worst setup endpoint is now ``deadline[22]`` (-0.115 ns), followed by
three gate lane ``fb`` registers within 0.03 ns. The two fast hold misses
are the third delay line's SRAM input ``A_DIN[59]`` (-0.029 ns) and the
decision port's ``dec_data[0]`` (-0.002 ns), which the round leaves out of
hold repair. The slew and capacitance pins are at the SRAM pins that only
the rounds with driver buffers (the third and later) take.

Final database and sign-off
---------------------------

In the same clone and folder, with the flow's final and GDS steps
(``FINAL_INPUT=8_eco2``, 19 s and 268 s) and then
``SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6 scripts/full_signoff.sh`` (18:03 to
19:46 UTC, 6,142 s, beside run eco3-2 on eight threads)::

    FAIL  antenna      0 of 1 items passed, 222 s
            fail nets: 1 nets break an antenna rule: net45474 on Metal3 at _113029_/B2 (ratio 210.52, at most 200.00)
    FAIL  electrical   10 of 28 items passed, 834 s
            fail slew/func/slow_1p08V_125C: 11 pins over; worst u_core.u_threshold.u_bg_stats.u_macro/B_ADDR[3] 1.704 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_core.u_threshold.u_bg_stats.u_macro/B_DOUT[13] 145.3 fF (at most 64)
    FAIL  slack        53 of 60 items passed, 849 s
            fail setup/func/slow_1p08V_125C: -0.11516 ns (at least 0), u_core.u_backend.u_transform.flight[1]_reg/Q to u_core.u_backend.u_transform.deadline[22]_reg/D; 4 of 34472 endpoints miss, by 0.1624 ns in all
            fail hold/func/fast_1p32V_m40C: -0.029362 ns (at least 0), u_core.u_delay_line3.mem_wdata[59]_reg/Q to u_core.u_delay_line3.u_sram.u_macro/A_DIN[59]; 1 of 34308 endpoints miss
            fail output_hold/func/fast_1p32V_m40C: -0.002204 ns (at least 0), u_core.u_backend.u_decision.dec_data[0]_reg/Q to dec_data[0]; 1 of 10 endpoints miss
    PASS  drc          3 of 3 items passed, 4209 s
    PASS  lvs          26 of 26 items passed, 6140 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL funchal (not signed off): 26 passed; failed: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The slack, electrical and antenna figures equal the round's guard table.
Against release-1.2's final database, setup improves from -0.793 to
-0.115 ns and slow and typical hold are met; the record check now passes on
hold slack (within the recorded figure's margin) and still fails on cell
area, excepted endpoints, power and setup slack, against run eco4-1's
figures of the earlier RTL.

Not done in this run: the flow's twelve threads, so its incremental route
need not equal what ``make`` would give; the later rounds, which run
``eco3-2`` takes up on this result.

Own checks
----------

After the sign-off run, ``full_signoff.sh`` ran the project's scripts on
the final database (19:46 to 20:48 UTC) and six of seven pass: scan shift
(800 bits compared), reset, drop at 1.25 times the workload's power (VDD
3.321 mV, VSS 3.771 mV of 24), current density (worst 48.3% of the bar,
none of 1,423,956 items over), the floorplan (utilization 55.90%) and the
power map. The gate-level BIST run failed on its time-out::

    bist_gate: 65000 core cycles, 553 us
    bist_gate: FAIL, time-out after 2400 s

It had reached core cycle 65,000 beside run eco3-2 on eight threads, while
on release-1.2's netlist it finished alone in 2,305 s. The run is not
counted as a pass; it stands in signoff/pending until it is repeated.
