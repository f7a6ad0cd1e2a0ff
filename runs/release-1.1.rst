Release-1.1: make release VERSION=1.1 from a fresh clone of commit 4e68dd9
===========================================================================

``RELEASE_BUILD=/var/cache/funchal/release-1.1 make release VERSION=1.1`` on
commit 4e68dd9, started 2026-12-23 11:59:16 UTC, beside the route-17 trial
on four threads and the probes of its record. ``scripts/release.sh`` cloned
the commit beside the checkout into a folder whose ``build/`` linked to an
empty folder, built every stage with the four clean-up rounds (``make
build/flow/final.gds``, twelve threads pinned), then ran ``make signoff``
with the release bars (``SIGNOFF_RELEASE=1``, six jobs) and the hand-off.

Verdict: **not signed off**. Sign-off with the release bars::

    SIGNOFF FAIL funchal (not signed off): 28 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults

It fails on three items; LVS (26 of 26, 2,849 s), the kit's main DRC decks
(1,803 s), routing, rtl, equiv, gatesim, bench, coverage, mutants, goals,
ir, power and record pass::

    PASS  slack        60 of 60 items passed, 437 s
    FAIL  antenna      0 of 1 items passed, 95 s
            fail nets: 1 nets break an antenna rule: net60348 on Metal2 at place36002/A (ratio 206.39, at most 200.00)
    FAIL  electrical   19 of 28 items passed, 427 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_backend.u_gate_table.u_bank0.u_macro/A_MEN 0.6978 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_backend.u_gate_table.u_bank0.u_macro/A_DOUT[13] 72.47 fF (at most 64)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst u_core.u_backend.u_gate_table.u_bank0.u_macro/A_DOUT[13] 65.76 fF (at most 64)

No tag is made on a failing verdict.

The flow
--------

Stage times (``build/flow/reports/runtimes.txt`` of the clone), in seconds:

========================== ======
stage                      time
========================== ======
synthesis                  50
floorplan, scan, grid      7, 2, 26
global placement           371
detailed placement         89
repair after placement     86
clock tree                 223
hold stages (four)         154
global routing             1,074
detailed routing           2,265
clean-up, first round      3,583 (checks and extraction 274)
clean-up, second round     2,491 (139)
clean-up, third round      2,706 (159)
clean-up, fourth round     2,658 (148)
final database, GDS        7, 80
whole flow                 16,594 (4 h 37 min)
========================== ======

Synthesis gave release-1.0's netlist (equal files), the routed database's
extraction equals release-1.0's after its date line, and the first two
clean-up rounds' guard tables equal release-1.0's and eco2-1's. The third
round took the same 38 driver buffers as eco3-1 and then parted from it:
eco3-1 was run by hand (its first start stopped on DPL-0036, its buffer
names were repaired by hand), and this round ran the committed script
straight through. On the flow's extraction:

====================== ======================== ========================
after the round        eco3-1 / eco4-1          release-1.1
====================== ======================== ========================
third: setup, slow     +0.099 ns                +0.054 ns
third: hold, fast      +0.029 ns                +0.022 ns
fourth: setup, slow    +0.099 ns                +0.080 ns
fourth: hold, fast     +0.025 ns                +0.026 ns
fourth: cells added    9                        16 (one driver buffer,
                                                on ``A_DOUT[31]``)
fourth: antenna nets   0                        1 (after two diode rounds)
====================== ======================== ========================

Sign-off's slack equals the flow's: setup +0.0803 ns at
``u_transform.deadline[23]_reg/D`` (slow, func and bist), hold +0.0265 ns
at a gate lane's scan data input (fast, func and shift).

Cause of the three misses
-------------------------

* The fourth round found one net over a limit on its extraction before its
  repairs (``A_DOUT[31]`` of the gate table's first SRAM, 69.5 fF) and put a
  driver buffer on it. Its legalization moved 155 cells and its route took
  247 nets again; ``A_DOUT[13]`` of the same SRAM and the SRAM's ``A_MEN``
  input came out over their limits. The round's checks after the route
  time every mode and corner, and its guard compares slack and TNS, but no
  check counts slew and capacitance on the round's own extraction, so the
  stage ended without seeing them, and no later round exists to take them.
* The antenna net: the fourth round's first route left 3 antenna nets (4
  diodes), the second 1 (1 diode), and the round stops after two diode
  rounds (``eco_antenna_rounds``) with ``place36002/A`` at a Metal2 ratio of
  206.39 against 200.

Eco4-1, on release-1.0's databases with the same rules run by hand, ended
without these three; the rounds do not reach a clean result on every path
through them. Since commit 3809a9c every round's checks count the pins over
a slew or capacitance limit on the round's own extraction, and the last
round's guard fails on any such pin or antenna net, so that ``make`` and not
sign-off stops on them. Run on this release's fourth round
(``flow/eco_checks.sh 8_eco4_candidate`` in a folder linked to the clone's
databases, then ``flow/eco_guard.py ... --last``), the counts equal
sign-off's and the guard fails::

    eco guard: left, func slow slew: 1 pins over after the last round
    eco guard: left, func slow capacitance: 1 pins over after the last round
    eco guard: left, func typ capacitance: 1 pins over after the last round
    ...
    eco guard: left, 1 antenna nets after the last round
    eco guard: FAIL (0 figures worse, 10 left over)

Rounds that go on until none is left are not written yet.

Own checks
----------

From ``make signoff`` in the clone, on the final database: scan shift passes
(800 bits compared), the reset simulation passes, the gate-level BIST run
passes (``bist_done`` 5,386 core cycles after ``bist_en``), the drop passes
at 1.25 times the workload's power (VDD 4.828 mV, VSS 4.702 mV of 24 mV,
estimates on the SRAM abstracts), current density passes (worst item 67.2%
of the bar, VSS Metal1, none of 1,559,153 over), and the floorplan script
fails on utilization alone (58.97% against 56 +/- 1)::

    full_signoff: 6 passed, 2 failed: signoff floorplan

The hand-off (``make handoff RUN=release-1.1``, 17:41:45 to 18:02:37 in
the clone) wrote the 13 views into the clone's ``build/flow/views`` and
checked them (``check_views: PASS (13 views)``, ``check_pinout: PASS (80
pads, 64 ports, 5 VDD 5 VSS 3 IOVDD 3 IOVSS)``); drop and current density
pass there as above, and the BIST run on the view netlist passes
(``bist_done`` 5,386 core cycles after ``bist_en``). The script's last
lines::

    release: 2026-12-23 16:35:50 flow: done
    release: 2026-12-23 17:41:45 make signoff: exit 2, SIGNOFF FAIL funchal (not signed off): 28 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, levels, faults
    release: 2026-12-23 18:02:37 make handoff: exit 0
    release: FAIL, make signoff, see /work/funchal-release-1.1/build/full_signoff_*.log

The integration notes and ``doc/pinout.*`` keep eco4-1's views, since
eco4-1's is the signed-off database.
