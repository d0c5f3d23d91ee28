Run 13: release 1.0, a clean rebuild with the hand-off views
============================================================

``make signoff`` from a clean checkout of commit 5cb3eb3 with ``build/``
empty and ``NUM_CORES`` = 8: the flow to GDS, ``make handoff``, the whole
``signoff run signoff/kano_grd.toml`` and the project's own measurements, in
87 minutes (5,235 s). ``signoff run signoff/kano_grd.toml --release`` then ran on the
same build. Against run 12 the commit adds the die-area goal to the limits,
counter reads after a mid-traffic reset to the bench, the hand-off views
(stand-alone constraints, the abstract cut back to the outline less the notch,
three timing models, all read back) as a step of ``make signoff``, and
committed views that sign-off's ``rebuilt`` check holds to the built ones. No
input of a flow stage changed.

Flow
----

The flow repeated run 12 exactly at the same thread count: 47,031 cells from
synthesis, 4,288 hold buffers after the tree and 285 more at global route,
343,751 um of global route with no overflow, detailed route 11,497 → 1,190 →
740 → 14 → 0 violations, and the same four ECO swaps. Every sign-off figure
below equals run 12's (the simulation's run time aside), and ``runs/routed.png`` and ``runs/congestion.png``
came out byte for byte the same.

Sign-off
--------

The ``signoff run`` inside ``make signoff``::

    SIGNOFF PASS kano_grd: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    figures: bench_channel_cycles=8 ... synth_cells=47031 die_area_um2=22610 ... cell_area_um2=6985
        wire_length_um=2.6469e+05 power_mw=110.17 period_ns=0.909 setup_slack_ns=0.020308 hold_slack_ns=0.003777 ...

``lock`` compares the limits with their locked copy, which the build's own
checkout could not reach, so it did not apply there. The release run, from a
checkout of the same commit that reaches it, on the same build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table:: Worst slack (ps), extracted parasitics, one corner a session
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - ``func``
     - SS
     - +20.3
     - +20.6
     - +200.3
     - +63.9
   * - ``func``
     - TT
     - +166.2
     - +10.1
     - +302.5
     - +41.0
   * - ``func``
     - FF
     - +247.3
     - +3.8
     - +359.0
     - +27.4
   * - ``shift``
     - SS
     - +662.6
     - +20.6
     - +7147.2
     - +63.9
   * - ``shift``
     - TT
     - +738.4
     - +10.1
     - +7217.3
     - +41.0
   * - ``shift``
     - FF
     - +780.9
     - +3.8
     - +7257.2
     - +27.4

Port slacks equal run 12's, the worst being the setup of ``m_axis_tready`` to
a flush clock gate (+20.3 ps at SS), the worst setup path of the block. The
die is 22,609.7 um2 against the goal's 22,610, and ``rebuilt`` finds the
committed ``views/kano_grd.lef`` and the three models equal to the ones the
build wrote (4 of 4).

Own measurements
----------------

From ``make signoff-checks`` in the same build::

    clock_report slow clk insertion min 237.8 mean 289.6 max 341.3 ps, skew 103.5 ps, 6828 flops
    clock_report fast clk insertion min 138.3 mean 166.8 max 194.5 ps, skew 56.2 ps, 6828 flops
    clock_report slow hold buffers 4573 (9.4% of 48423 logic cells)
    gated_share 98.9% (7012 of 7089 flops behind a clock gate), target at least 85%: pass
    slvt_share 0.7% (349 of 48423 logic cells; L 42034, R 6040, SRAM 0), target at most 25%: pass
    power_ratios: full 110.167 mW, macros 81.681 mW (estimate), cells 28.487 mW
    power_ratios: quarter 89.337 mW, macros 81.142 mW (estimate), cells 8.195 mW
    power_ratios: idle 82.146 mW, macros 80.966 mW (estimate), cells 1.180 mW
    power_ratios idle 4.1% (at most 15%), quarter 28.8% (at most 40%) of full-load cell power: pass

The scan shift passes all nine chains on the final netlist, and the floorplan
check finds nothing in the notch. The static drop is 1.22% on VDD and 1.24% on
VSS.

Hand-off views
--------------

``make handoff`` wrote, for each of SS, TT and FF in sessions of its own, the
stand-alone ``func`` and ``shift`` constraints (each giving all 369 ports the
slack that the project's constraints give), the timing model and, in the SS
session, the abstract. Read back under a one-instance top, the abstract and
each model link, no abstract shape lies in the notch (450 shapes), and the
pins sit on the west, east and south edges as the integration notes give.
Timed through the models with the hand-off constraints, the ports show more
slack than flat timing does:

.. list-table:: Model slack less flat slack at the ports (ps)
   :header-rows: 1

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - +9.2 to +46.5
     - +11.3 to +25.3
     - +6.5 to +11.2
     - +2.3 to +21.2
   * - TT
     - +8.7 to +34.2
     - +6.2 to +20.0
     - +2.5 to +7.3
     - +3.2 to +14.7
   * - FF
     - +6.2 to +27.5
     - +4.5 to +17.3
     - +0.5 to +5.8
     - +3.0 to +11.1

The differences grow with the delay inside the block, as a 5% derate left out
of the models' arcs would make them. They are listed as an open item.

On the way
----------

Three earlier clean starts did not become the release. The builds of commits
dc9de46 and 487910c were stopped during the flow to take in hand-off fixes
(the hand-off reports, and the abstract's obstructions cut back from the
notch). The build of 838279b ran the flow to GDS with every figure above and
then failed in ``make handoff``: the TT and FF sessions read the abstract back
before the SS session had written it::

    readback: cannot read build/handoff/kano_grd.lef
    handoff: readback at typical failed

Commit 5cb3eb3 reads the models back once all three corners are written. On
that 838279b build, with the checkout moved to 5cb3eb3 (no stage's content
stamp changed), ``make signoff-checks`` passed and ``--release`` ended
SIGNOFF PASS as well, before the clean rebuild above finished.

The stand-alone constraints at first took the register nearest the mean
arrival before the parasitics were read, and chose other registers than
sign-off does, so that their port slacks stood up to 8 ps from sign-off's.
They now read the parasitics first, as sign-off does (838279b).

CI
--

CI, ``.ci/run`` on a clean clone with an empty home, passed at 838279b in
807 s and at 5cb3eb3 in 1,129 s, each beside a flow run of 8 threads on the
same 15 cores, the second during detailed routing. The times come from the dates of each
target's outputs:

.. list-table:: CI time per target (s)
   :header-rows: 1

   * - Target
     - 838279b
     - 5cb3eb3
   * - packages, ``model-test``, ``cases-check``
     - 6
     - 8
   * - ``own-tests``, ``function``
     - 114
     - 151
   * - ``synth``
     - 93
     - 125
   * - ``floorplan``
     - 58
     - 80
   * - ``place``
     - 296
     - 534
   * - ``check-floorplan``, ``measure-faults``
     - 202
     - 190
   * - ``early``
     - 38
     - 41
   * - total
     - 807
     - 1129

Synthesis, floorplan and placement take over half of it, every target holds a
check that runs nowhere else in CI, and the total is under the 20 minute aim,
so nothing was cut.

Not checked
-----------

The release carries the open items of the README: sign-off DRC on 49 of 242
windows, no device-level LVS, SRAM timing and power from the fake macros'
typical views, timing models that give more slack at the ports than flat
timing, no chip top reading the views, three surviving mutants, and the
unenforced region guides.
