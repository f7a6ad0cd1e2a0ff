release-1.2: the first layout of the repaired RTL
=================================================

``RELEASE_BUILD=/var/cache/funchal/release-1.2 make release VERSION=1.2``
from a fresh clone of commit c3789b2, started on 2026-12-24 at 06:16 UTC:
the RTL with the pixel FIFO, stream reset and held readout repairs (commits
3fd619a and 385ee6f), the SPI budgets from the falling edge (commits 005f468
and c3789b2), and the lighter clock tree with margin repair at global
routing as the flow's defaults (commit c29c62a). Twelve threads on the
routing stages, four on the others, as for release 1.1.

First start
-----------

A first start from commit c29c62a (05:34 UTC) was stopped in its clock tree
stage. Its constraints timed ``spi_cs_n`` 60 ns after the rising edge of
``spi_sclk``, and the release of the MISO register's reset, a falling-edge
register, was then checked against the falling edge 50 ns after that rising
edge, which no frame has. Its placement report::

    Startpoint: spi_cs_n (input port clocked by spi_sclk)
    Endpoint: u_core.u_spi_slave.spi_miso_reg
              (recovery check against rising-edge clock spi_sclk')
                               60.000   60.000 v input external delay
                                        -12.552   slack (VIOLATED)

The timing repair after placement spent itself on that path (139 cells
resized and 67 buffers inserted, -12.42 ns left). Commit c3789b2 times
``spi_cs_n`` from the falling edge like ``spi_mosi``, 0 to 40 ns, which
leaves 10 ns before the first rising edge against the host's 40. On the
first start's resized database the SPI inputs then read +5.41 ns of
recovery and +6.83 ns of setup at the slow corner, and +0.71 ns of removal
on the MISO register at the fast corner (ideal clocks). The first start's
synthesis gave 77,547 cells with the pads, its placement 2,598
``sg13g2_tiehi`` and 56 ``sg13g2_tielo`` and 51.07% of the core.

This machine
------------

Every stage runs about three times slower than in release 1.1 on the same
thread counts: synthesis 184 s against 50, global placement 1,161 s
against 371, detailed placement 242 s against 89, the repair after
placement 195 s against 86. A single-threaded Python loop of 10^7 additions
takes 2.8 s here. At that rate the flow would take about 13 hours, of which
the four clean-up rounds about 9, so it cannot finish within one session on
this machine; each stage's database stays in the build folder for the next.

Placement
---------

Synthesis gave 77,547 cells with the pads. Placement shared the tie cells
(2,635 ``sg13g2_tiehi`` and 56 ``sg13g2_tielo``) and filled 51.05% of the
core. The repair after placement took the slow corner from -2.072 ns (TNS
-198.1) to met, on the placement estimates with ideal clocks.

Early sign-off on the global placement (``signoff run signoff/funchal.toml
--early build/flow/5_gplace.odb``, three jobs): exceptions 3 of 3, sdc 34 of
34 (the SPI budgets from the falling edge included), constrained 26 of 26.

Clock tree
----------

The clock tree stage (697 s) with the lighter buffer list left setup at
-0.423 ns (TNS -1.55) at the slow corner on ``clk``, against route-17's
-0.134, and ``dec_clk`` hold at -5.479 ns at the fast corner, which the
hold stages repair one corner at a time as before; ``pix_clk`` and
``spi_sclk`` meet setup and hold (``spi_sclk`` +0.888 and +0.174 ns).

Global routing
--------------

Global routing (1,947 s, against 1,074 s in release 1.1) ended without
overflow. At the slow corner the setup repair left -1.056 ns (TNS -34.8) and
the stage ended at -1.194 ns (TNS -38.1) after the antenna diodes (4,669 SRAM
pin diodes, 2 more from the repair, no antenna net left), against -0.994 ns
for release-1.0 and -0.781 ns for route-17 at the same point. Hold repair
left -0.023 ns on the register file's ``word_hold`` scan inputs (six
buffers). The stage report's fast hold figure, -5.324 ns, is the
``dec_clk`` domain timed with both corners loaded, which the hold stage
before repaired one corner at a time (+0.117 ns at the fast corner).

Detailed routing
----------------

Detailed routing took 6,047 s on twelve threads (release 1.1: 2,265 s) and
ended with 0 violations (56,766 after the first iteration, 15,805 after the
second), no open net and 31 antenna nets, which the clean-up stage's diode
rounds take. On the flow's extraction of the routed database
(``reports/8_droute_*.tsv``; worst slack in ns, TNS, endpoints or pins):

========================= ======================== ======================== ========================
routed database           release-1.0              route-17                 release-1.2
========================= ======================== ======================== ========================
setup, func slow          -1.946, -78.98, 117      -0.679, -10.93, 43       -0.739, -4.19, 21
hold, func slow           -0.220, -7.16, 50        -0.233, -3.50, 49        -0.255, -6.98, 99
hold, func typical        -0.240, -7.87, 70        -0.142, -2.05, 46        -0.153, -6.14, 131
hold, func fast           -0.240, -10.66, 151      -0.114, -2.35, 66        -0.130, -8.71, 263
slew and capacitance pins                                                   10 and 11 at slow
========================= ======================== ======================== ========================

The worst setup endpoints are the transform's ``deadline`` registers
(``deadline[22]`` -0.739 ns, ``deadline[23]`` -0.710 ns), the gate lanes'
``p_a``, ``p_b`` and ``dir_stage`` registers, and record merge 1's SRAM write
data, the same classes as in the earlier RTL's runs. Shift mode meets setup
(+2.407 ns) and misses hold like func.

First clean-up round
--------------------

The first round (6,694 s for the repairs and the incremental route, 95 s
extraction and 233 s checks) added 595 cells, moved 2,849 (the furthest
32.3 um), routed 4,701 nets again with 0 violations after two diode rounds,
and left 1 antenna net. Useful skew took the estimated setup to +0.009 ns
inside the round; on the round's own extraction its guard read::

    func   slow   setup          -0.739   -0.793      -4.186    -1.242
    func   slow   hold           -0.255   -0.323      -6.975    -1.650
    func   typ    hold           -0.153   -0.065      -6.136    -0.197
    func   fast   hold           -0.130   -0.095      -8.705    -0.348
    func   slow   slew        pins over 10 -> 10
    func   slow   capacitance pins over 11 -> 11
    eco guard: PASS

so TNS fell from -4.19 to -1.24 ns and hold TNS to a quarter, while the
worst setup and slow hold endpoints moved by 0.05 to 0.07 ns the wrong way
and the slew and capacitance pins stayed.

Second clean-up round
---------------------

The second round (started 11:31 UTC, 4,842 s for the repairs and the
incremental route) mended hold at every corner but one endpoint and failed
its guard on setup, so ``make`` stopped there and the release ended with
``release: FAIL, the flow``::

    func   slow   setup          -0.793   -3.298      -1.242    -7.783
    func   slow   hold           -0.323    0.029      -1.650     0.000
    func   fast   hold           -0.095   -0.031      -0.348    -0.031
    eco guard: FAIL (2 figures worse, 0 left over)

The worst path of its candidate, from the transform's ``flight[1]`` to
``deadline[5]``, runs through 40 ``sg13g2_buf_1`` cells in a row
(``rebuffer45497`` to ``rebuffer45548``), 6.5 ns of the path's 14.7::

     7.080 ^ _104681_/Y (sg13g2_a21oi_2)
     7.272 ^ rebuffer45548/X (sg13g2_buf_1)
       ...
    13.645 ^ rebuffer44954/X (sg13g2_buf_1)
    14.412 ^ _117320_/X (sg13g2_xor2_1)
    -3.298   slack (VIOLATED)

The round's setup repair inserted 48 buffers in each of its passes for a
gain of 0.03 ns on its estimates. Counting strings of resizer buffers in
which each is the only load of the one before: the routed database holds 12
strings of two or more (113 cells, the longest 28, 26 and 23, from the
repairs before routing), the first round's result 15 (160 cells, one more of
30 ending at ``deadline[7]``, its worst endpoint at -0.793 ns), and the
second round's candidate 23 (298 cells, with new strings of 42 and 40).
Commit 0ce2096 takes out every string of four or more before the setup
repair and after each of its rounds; run ``eco2-2`` repeats the second round
with it.

Final database and sign-off of the first round's result
-------------------------------------------------------

With the release stopped, the first round's result was carried to the end
by hand. In a fresh clone of commit 9568e7b (the RTL, constraints and flow
settings of c3789b2, and later documents and records) whose ``build/``
links to the release's build folder::

    FINAL_INPUT=8_eco openroad -exit -no_init -no_splash -threads 4 flow/final.tcl    # 14 s
    $PYTHON_EXE flow/gds.py                                                            # 279 s
    SIGNOFF_RELEASE=1 SIGNOFF_JOBS=6 scripts/full_signoff.sh

The sign-off run (15:28 to 17:21 UTC, 6,774 s on six jobs, beside run
eco2-2 on eight threads and run func-5 on four) reads::

    FAIL  antenna      0 of 1 items passed, 253 s
            fail nets: 1 nets break an antenna rule: net36644 on Metal3 at fanout44877/A (ratio 580.82, at most 200.00)
    FAIL  electrical   10 of 28 items passed, 1118 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_core.u_threshold.u_bg_stats.u_macro/B_ADDR[3] 1.671 ns (at most 0.5952), ...A_ADDR[6] 0.8087 ns
            fail capacitance/func/slow_1p08V_125C: 11 pins over; worst u_core.u_threshold.u_bg_stats.u_macro/B_DOUT[13] 145.2 fF (at most 64), ...B_DOUT[10] 131 fF
    FAIL  slack        47 of 60 items passed, 1163 s
            fail setup/func/slow_1p08V_125C: -0.79332 ns (at least 0), u_core.u_backend.u_transform.flight[1]_reg/Q to u_core.u_backend.u_transform.deadline[7]_reg/D; 5 of 34472 endpoints miss, by 1.242 ns in all
            fail hold/func/slow_1p08V_125C: -0.32252 ns (at least 0), u_core.u_threshold.write_data[28]_reg/Q to u_core.u_threshold.u_bg_stats.u_macro/B_DIN[28]; 9 of 34308 endpoints miss, by 1.65 ns in all
            fail hold/func/fast_1p32V_m40C: -0.094694 ns (at least 0), ...; 9 of 34308 endpoints miss, by 0.3468 ns in all
            fail output_hold/func/fast_1p32V_m40C: -0.001607 ns (at least 0), u_core.u_backend.u_decision.dec_data[0]_reg/Q to dec_data[0]; 1 of 10 endpoints miss
    PASS  drc          3 of 3 items passed, 5053 s
    PASS  lvs          26 of 26 items passed, 6174 s
    FAIL  record       13 of 18 items passed, 0 s
            fail cell_area_um2: 1.9931e+06, recorded as 2.1722e+06 (within 4.34e+04)
            fail power_mw: 81.069, recorded as 108.14 (within 2.16)
    SIGNOFF FAIL funchal (not signed off): 26 passed; failed: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults

The slack and electrical figures equal the first round's guard table to
the picosecond and the pin. The other checks pass: lock, design, size,
structure, placement, bench (17 of 17), crossings, coverage, equiv, grid,
parasitics, corners, power (81.07 mW), macros, exceptions, constrained,
clocks, sdc (34 of 34), ir, gatesim (24 of 24), routing, rtl (7 of 7),
mutants and goals. The kit's extra DRC rule decks are not run with the
release bars above 10,000 cells. The record check compares the figures
with ``runs/signoff.csv``, which still holds run eco4-1's (the earlier RTL):
the lighter clock tree and the shared tie cells take 179,000 um2 of cells
and 27 mW of power off that layout's.

The output hold miss at ``dec_data[0]`` is one the clean-up rounds cannot
mend: they leave the decision port out of hold repair, since with three
corners loaded the divided clock's latency mixes them, and only the hold
stage after the clock tree repairs it, one corner at a time.

At the slow corner on the flow's extraction, ``dec_valid`` reaches its pin
10.13 ns after the ``clk`` edge at its own pin and ``dec_data`` up to
10.67 ns (``report_checks`` to the decision ports, func constraints, the
slow corner alone), below the 11.5 ns that the bench adds to the latency.

The project's own scripts then ran on the final database (``full_signoff.sh``
after the sign-off run, 17:21 to 18:13 UTC) and all seven pass::

    scan_shift: PASS, 800 bits compared                      (4 chains of 4,072, 4,072, 4,072 and 4,073 flops)
    reset_x: PASS, no unknown control output after reset
    bist_gate: PASS, bist_done rose 5386 core cycles after bist_en   (2,305 s of simulation)
    ir drop: PASS (2 rails within 2% at 1.25 times the workload's power)   VDD 3.317 mV, VSS 3.445 mV of 24
    current density: PASS (1424122 items, none over 70% of the DC limit)   worst 48.3% of that bar
    checking utilization: ok, 55.91 % of the core, finished layout (wanted 56.00 %)
    power map: written to build/power_map.tsv and build/power_map.png

The floorplan script passes on a finished layout for the first time since
run route-7: the shared tie cells and the lighter clock tree bring
utilization from 58.97% (eco4-1) to 55.91%. The README's layout picture is
drawn from this final database's DEF.
