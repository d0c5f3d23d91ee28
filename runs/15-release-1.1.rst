Run 15: release 1.1, the SRAM macros' clocks gated
===================================================

Release 1.1 puts a clock gate on each of the 17 SRAM macro clock pins, for
the power that run 13 reported in the macros' clocks (specification, Clock
gating and Power). The bench, coverage, mutants, the four-state simulation and
``tests/macroclock`` passed on the gated RTL before the flow work began.

How the run was made
--------------------

Run 15 took three passes, at ``NUM_CORES`` = 8:

1. ``make signoff`` from a clean checkout of 21fd1e8. Sign-off failed: the
   macro clock branch nets had the names of their buffers, which the Verilog
   reader of equivalence, gate simulation and power refuses, and one hold
   path from ``scan_in[0]`` missed by 4.6 ps.
2. ``make signoff`` from a clean checkout of 6c092eb (names apart; the ECO
   reads the constraints again on extracted parasitics). The ECO then saw the
   ``scan_in[0]`` path and swapped its one buffer to RVT, and sign-off still
   found it 0.4 ps short at FF, the only miss.
3. On that build, at 9b42077 (the route stage's repair gives the scan inputs
   10 ps more hold), ``make signoff-checks RECORD=--record``: the stages from
   global route on ran again, then the hand-off views, ``signoff run`` and the
   project's own measurements, in 82 minutes. Synthesis, floorplan,
   placement and the clock tree are the clean checkout's of pass 2, whose
   inputs equal 9b42077's (the stage hashes matched, so make did not rerun
   them). ``signoff run signoff/kano_grd.toml --release`` then ran on the same
   build from a checkout of aba2c05, which adds the views and the record.

So release 1.1 was not built end to end from one clean checkout; that
rebuild is open.

Clock tree, judged before routing
---------------------------------

Each macro's gates stand beside its clock pins, just outside the pin-channel
blockage, 3.9 to 5.1 um from the pins, and are ICGx4. A first trial hung them
on the tree net itself, on points up to 80 um away: leads 59.5 to 96.1 ps at
SS, but the register skew rose to 129.8 ps, against 100.6 ps for the same tree
with no macro hung, because the gates' wire loaded upper tree nets, and the
gates' CLK slew reached 218 ps at TT. In run 15 each macro has a branch: a
BUFx8 at the tree point drives the wire to the gates, with a second BUFx8
halfway past 55 um (six of the nine branches). The clock report after the
tree (``build/flow/reports/.../4_clock_*.rpt``, placement parasitics):

.. list-table:: After the clock tree, run 15 against run 14
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 14 (ungated)
   * - Register skew, ``clk``, SS
     - 104.4 ps
     - 85.9 ps
   * - Macro lead at SS
     - 63.9 to 71.2 ps
     - 23.6 to 86.0 ps
   * - Macro lead at FF
     - 37.9 to 48.4 ps
     -
   * - Enable slack at the 17 macro gates
     - setup at least 286.1 ps (SS), hold at least 122.6 ps (FF)
     - no gates
   * - Slew at the gates' CLK pins, SS
     - 26.5 to 60.7 ps
     - no gates
   * - Macro clock pin slew, TT
     - at most 43.8 ps
     -
   * - Hold buffers after the tree
     - 4,048
     - 4,288

The global route stage added 294 hold buffers, 4,342 in all against run 13's
4,573. The ECO started at setup +28.0 ps and hold +4.5 ps and swapped
nothing.

Sign-off
--------

The ``signoff run`` of pass 3::

    SIGNOFF FAIL kano_grd (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    figures: ... synth_cells=47084 ... cell_area_um2=6979.8 wire_length_um=2.6521e+05 power_mw=108.08
        period_ns=0.909 setup_slack_ns=0.025128 hold_slack_ns=0.004542 timed_endpoints=28691 ...

``rebuilt`` failed because ``views/`` still held release 1.0.1's models;
aba2c05 commits the views of this build and the renewed ``runs/signoff.csv``
(timed endpoints fell from 30,316 to 28,691 with the gated macro clocks, and
power from 110.17 to 108.08 mW). The release run on the same build: see the
last section.

.. list-table:: Sign-off figures, run 15
   :header-rows: 1

   * - Item
     - Run 15
     - Run 13
   * - Setup, ``func``, SS / TT / FF
     - +25.1 / +159.2 / +231.6 ps
     - +20.3 / +166.2 / +247.3 ps
   * - Hold, ``func``, SS / TT / FF
     - +20.9 / +12.9 / +4.5 ps
     - +20.6 / +10.1 / +3.8 ps
   * - Port register farthest from the mean, ``clk``, SS / TT / FF
     - 27.0 / 17.8 / 12.9 ps (limit 45.45)
     - 39.0 / 26.7 / 19.9 ps
   * - Clock-pin slew at TT, registers
     - 36.4 ps (limit 60)
     - 45.9 ps
   * - Signal slew, capacitance
     - 0.298 ns, 11.2 fF
     - 0.275 ns, 8.5 fF
   * - Static drop, VDD / VSS
     - 1.34% / 1.89%
     - 1.22% / 1.24%
   * - Routing, DRC, LVS, placement
     - pass (0 violations, 0 opens, 0 shorts)
     - pass
   * - Mutants, coverage
     - 28 of 30 and 19 of 20; 100% lines and branches
     - the same

The clock report on the final database with extracted parasitics
(``build/handoff/reports/clock_*.txt``) gives the macro clock pins 60.6 to
80.7 ps of lead at SS, 42.4 to 57.0 ps at TT and 32.7 to 45.9 ps at FF, and
44.4 ps of slew at the macro clock pins at TT. ``clk`` insertion at SS is
230.4 / 289.3 / 334.2 ps (min, mean, max), skew 103.8 ps; at FF 132.5 /
167.5 / 194.2 ps, skew 61.7 ps.

Power
-----

Sign-off's three ``power`` runs at TT on the routed netlist, and
``scripts/power_ratios.py``. The macro figures are estimates.

.. list-table:: Power in mW, run 15 against run 13
   :header-rows: 1

   * - Load
     - Total, run 15
     - Macros, run 15
     - Cells, run 15
     - Total, run 13
     - Macros, run 13
   * - Full
     - 108.08
     - 79.44
     - 28.65
     - 110.17
     - 81.68
   * - Quarter
     - 50.99
     - 42.85
     - 8.14
     - 89.34
     - 81.14
   * - Idle
     - 31.71
     - 30.66
     - 1.05
     - 82.15
     - 80.97

Standard-cell power at idle is 3.6% and at quarter load 28.4% of full load
(limits 15% and 40%). The rising edges at the macro clock pins, read from the
activity that sign-off took from each bench run
(``build/signoff/power_*/activity/activity.tcl``), per ``clk`` cycle: every
bank ``rclk`` and ``wclk`` 1.000 at full load, 0.250 at quarter load and 0 at
idle; the kernel table's ``clk`` 0.236, 0.060 and 0. The macros' Liberty
clock power fell from 50.3 mW in every run to 48.05 mW at full load,
12.02 mW at quarter load and 0 at idle. The 29.5 mW that sign-off adds for
the macros does not depend on the clocks and stays in all three runs.

Own measurements
----------------

Pass 3 of ``make signoff-checks``: the scan shift simulation passes all nine
chains on the final netlist (7,089 scan flops); gated flops 98.9% (7,012 of
7,089); SLVT 0.7% (320 of 48,252 logic cells); floorplan 53.8% utilization at
floorplan and nothing in the notch; ``make readback-fault`` fails on release
1.0's models as it must; the hand-off read-back finds every port's model
slack equal to flat (0.0 ps at most, SS, TT and FF).

Release run
-----------

``signoff run signoff/kano_grd.toml --release -j 8`` on pass 3's build, from
a checkout of aba2c05::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  slack        33 of 33 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults
