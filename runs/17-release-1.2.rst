Run 17: release 1.2, scan chains ordered by clock arrival
=========================================================

Release 1.2 is built from release 1.1 (d7bf527) and changes no RTL, no limit
and no locked file. Two flow changes:

* the clock-tree stage stitches every scan chain again by clock arrival once
  the tree and the macro taps are built, before its hold repair
  (``flow/scan_order.tcl``, called from ``flow/cts_after.tcl``);
* the ECO on the routed block moves LVT logic cells with setup slack to
  spare to RVT, for leakage (``flow/eco.tcl``).

How the run was made
--------------------

The flow changes were first tried on run 16's synthesis, floorplan and
placement, whose stage hashes equal this release's, with the clock-tree
stage onward rebuilt at this flow (the trials below); the views and
``runs/signoff.csv`` that commit 44aa8a3 holds were written by that build.
Run 17 then rebuilt the release from nothing: a clean clone of 44aa8a3 with
``build/`` a link to a new, empty folder, ``make signoff NUM_CORES=8``
(01:08 to 02:34 UTC, 86 minutes, ending ``make rc=0``), and ``signoff run signoff/kano_grd.toml --release -j 8`` on
the same build. Every figure of run 17 equals that first build's: the
sign-off figures line, the views byte for byte (the ``signoff run`` inside
``make signoff`` passed ``rebuilt`` and ``record`` against the views and
``runs/signoff.csv`` of 44aa8a3), the stage logs and reports quoted below,
the hold accounts and the power to the microwatt. The working tree was clean
after ``make signoff``: the layout and congestion pictures equal the
committed ones.

Baseline
--------

The baseline is release 1.1's clean rebuild, run 16
(``runs/16-release-1.1-rebuild.rst``): ``scripts/hold_account.py`` on its
final database gives 4,342 hold buffers, 3,417 of them on scan inputs alone,
318 on flop data, 242 on logic gate inputs and 365 mixed. Run 12's 3,446 of
4,573 was of another build and is not the baseline (R19).

The re-stitch
-------------

Each chain is traced from its ``scan_in`` port through the port buffer, the
flops' ``SI`` and ``QN`` pins and any buffers to its ``scan_out`` port. Its
first and last flops stay where they are; the flops between are cut along
the placement-time path into stretches of 128, and inside a stretch the flops
are grouped by the net on their clock pin and the groups are visited in
decreasing mean clock arrival (earliest rising arrival, which in the stage's
two-corner session is the fast corner's), each group in its placement order.
Each flop's ``SI`` is then joined to the ``QN`` net of the flop before it. The
chains are traced again and the stage stops (``FLW-0990``) unless every chain
kept its flops, count, clock, first flop, last flop and scan output, no flop
stands on two chains, no chain crosses a clock, no chain ends on a
synchronizer's first stage, and every scan flop of the block is on a chain.

``tests/scan_order`` runs the re-stitch on the placed database in CI (``make
scan-order``), where the groups are the clock gates' nets, and then stitches
four chains wrongly with the re-stitch's own stitch procedure and requires the
check to stop on each: a flop left out of chain 0 (count 852 of 853, one flop
lost, 7,088 of 7,089 flops on chains), chain 0's last flop stitched second
(its ``QN`` then reaches a scan input and ``scan_out[0]``), one flop swapped
each way between chains 0 and 1 (one flop lost and one gained on each), and
one swapped between chain 0 on ``clk`` and chain 8 on ``pclk`` (both chains
cross clocks). All four stopped the check, as they must, on run 16's placed
database and again in a CI dry run of 44aa8a3 from a clean clone (``.ci/run``
with an empty HOME: EXIT 0 in 13.5 minutes). ``flow/scan_order.tcl`` is part of the clock-tree stage's input
hash (``flow/flow.mk``), so a build made before it reruns that stage (R18).

Stretch length
--------------

Trials on run 16's clock tree (``4_1_cts_before_repair.odb``): the re-stitch
at several stretch lengths, then the stage's repair in a session of its own
with the stage's settings. Hops over 15 ps late are counted at the fast
corner's earliest arrivals, before on-chip variation; the scan inputs under
the 10 ps hold margin are counted on the stage's two corners with variation.

.. list-table:: Stretch length on run 16's tree (trials)
   :header-rows: 1

   * - Order
     - Scan wire (um)
     - Hops over 15 ps late
     - Scan inputs under the margin (shortfall)
     - Hold buffers after the repair, all / scan inputs alone
   * - Placement order (run 16)
     - 14,387
     - 402
     - 2,374 (27,924 ps)
     - 4,048 / 3,198 (run 16's stage)
   * - Stretches of 8
     - 20,581
     - 317
     - 1,503 (17,549 ps)
     - not repaired
   * - 16
     - 23,147
     - 211
     - 958 (11,260 ps)
     - not repaired
   * - 32
     - 25,095
     - 133
     - 621 (7,057 ps)
     - 1,493 / 864
   * - 64
     - 27,443
     - 82
     - 381 (4,084 ps)
     - not repaired
   * - 128
     - 30,199
     - 49
     - 267 (2,375 ps)
     - 937 / 344
   * - Whole chains
     - 37,010
     - 8
     - 77 (356 ps)
     - 641 / 84

128 is the shortest of the lengths repaired that leaves room under the
target of 500 buffers on scan inputs alone for the route stage's repair, which
adds more (294 in run 16). Whole chains would save about 300 more buffers for
6,800 um more scan wire; each um loads a flop's functional ``QN`` (about
0.2 fF) and switches with it in ``func``, and 300 ``BUFx2`` switch about
0.5 pF where 6,800 um of wire is about 1.4 pF, so the longer wire would cost
more power than the buffers that it saves. The trials' repair ran on the
snapshot in a new session and gave 937 buffers at 128, where the stage itself
gave 1,001 (below). A first set of repair trials had left out the stage's
list of cells not to use and repaired with ``HB4xp67`` delay cells (1,047,
694 and 491 buffers at 32, 128 and whole chains); it was discarded.

Register skew
-------------

The clock report gives ``clk`` register skew 104.4 ps at SS after the tree in
runs 15 and 16, against 85.9 ps in run 14. The tree builder's log reads the
cause: it puts the 102 register clock gates on a tree of their own ("Clock
net clk for macros has 102 sinks") and clusters them four to a cluster within
168 um (its defaults for that tree; the project's scripts set neither). On
run 16's tree the gates' ``CLK`` arrivals at SS spread from 144.3 to 283.6 ps,
with none to two of the builder's delay buffers above each, and the subtrees
below the gates add 80 to 125 ps. The earliest flops (259.9 ps) hang under
``lanes[3].lane_unit/u_operand_gate``, the latest (364.3 ps) under
``banks[2].accum/u_product_gate``, which has two delay buffers above it. Why
run 14's tree came out 18.5 ps tighter was not traced; its database is not
on this machine.

The cause is in the builder's settings, which the project can set through
``CTS_ARGS``. Three clock-tree stage runs on run 16's placement, each with
the re-stitch at stretches of 32:

.. list-table:: Clustering of the clock gates (clock-tree stage, trials)
   :header-rows: 1

   * - Gate clustering
     - ``clk`` skew SS / FF
     - Mean insertion SS
     - Least macro lead FF
     - Hold buffers after the stage
   * - Builder's default (4, 168 um)
     - 104.4 / 72.9 ps
     - 317.3 ps
     - 37.9 ps
     - 1,493 (trial session)
   * - 4 within 50 um
     - 113.6 / 73.4 ps
     - 337.3 ps
     - 29.6 ps
     - 1,742
   * - 4 within 20 um
     - 79.1 / 51.0 ps
     - 343.5 ps
     - 30.8 ps
     - 1,693
   * - 1 a cluster
     - the builder crashed (signal 11 in ``writeClockNetsToDb``)
     -
     -
     -

Tighter clusters cut the skew at SS by 25 ps but add 26 ps of insertion,
and with it more on-chip variation on the paths that do not share the tree;
they gave more hold buffers, not fewer (487 on flop data against 259 with the
default), and 7 ps less macro lead at FF. The default stays, and the skew is
left as it is in this release.

Leakage recovery
----------------

With the re-stitch alone (a first pass on run 16's placement, clock tree and
routing rebuilt at this release's flow), full-load power fell from 108.081 to
107.828 mW and quarter load from 50.989 to 50.933 mW, but idle rose from
31.705 to 31.712 mW: the instance power shows 5.7 uW more in the clock tree's
wires, routed around a denser scan net, and 0.4 uW less leakage in the hold
buffers, whose RVT cells leak little. That misses the target of no more than
31.71 mW.

LVT cells held 69.5 of the 77.3 uW of cell leakage at TT in run 16's idle
run, and an LVT cell leaks about ten times its RVT twin (``BUFx2``: 1,364.7
against 139.3 pW). The ECO, after its setup and hold swaps, now moves
combinational LVT cells whose setup slack exceeds the floor by 40 ps to RVT,
the most slack first, in batches of 2,000; after each batch every path below
its floor gets the batch's cells on it back to LVT. The clock tree, the
clock gates and the registers keep their cells, so hold only improves, and
a swap keeps the cell's footprint, pins and wires. The floors, at the slow
and the fast corner of the ECO's session: 30 ps for all setup paths at the
slow corner, and for every other class its own worst slack as the recovery
found it (all paths at the fast corner, the paths to the output ports, and
the crossings between ``clk`` and ``pclk``). Finally any cell whose output
net has a pin over 288 ps of slew (90% of the kit's 320 ps) goes back to LVT.

Two trials on the same routed block led to this form:

* floor 30 ps on all paths, no slew guard: sign-off's ``electrical`` failed
  with six pins over 320 ps of slew at SS (worst 343.1 ps at ``output852/A``);
* with the slew guard: sign-off passed with 107.22 mW at full load, but the
  worst setup of ``shift`` at SS, a crossing's 909 ps ``set_max_delay`` path,
  fell from 657.9 to 604.7 ps, and the output ports' setup from 209.0 to
  196.6 ps, more than the 5 ps that this release may give up on any figure.
  Hence the floors per class.

In run 17 the ECO found setup +33.5 ps and hold +2.1 ps, mended hold with
two swaps, and moved 32,140 of 32,959 candidate cells to RVT (783 swapped back
for their floors, 4 for slew); it ended at setup +30.1 ps and hold +5.3 ps in
its own timing. Sign-off's setup slack at SS is +26.1 ps, and every mode and
corner is within 5 ps of run 16 or better (table below). Of the block's
45,096 logic cells 9,998 are LVT, 34,779 RVT and 319 SLVT.

Judged at the clock tree
------------------------

The clock-tree stage of run 17 (``4_1_cts.log``, ``4_clock_*.rpt``, and the
hold account on ``4_cts.odb``), placement parasitics:

.. list-table:: Clock-tree stage, run 17 against run 16
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 16
   * - Scan wire, flop to flop (pin to pin, Manhattan)
     - 14,387 um before the re-stitch, 30,199 um after
     - 14,387 um
   * - Hops capturing over 15 ps late (fast corner, before variation)
     - 402 before, 49 after
     - 402
   * - Scan inputs under the 10 ps hold margin
     - 2,376 (27,968 ps short) before, 269 (2,419 ps) after
     - 2,376
   * - Hold buffers added by the stage's repair
     - 1,001 (349 on scan inputs alone)
     - 4,048 (3,198)
   * - Setup at SS before and after the repair
     - -27.4 and +1.8 ps
     - -27.4 and +1.8 ps
   * - Hold after the repair
     - +10.0 ps
     - +5.4 ps
   * - Register skew, ``clk``, SS / FF
     - 104.4 / 72.9 ps (the tree is built before the re-stitch)
     - 104.4 / 72.9 ps
   * - Logic cells after the stage
     - 44,901
     - 47,948

Where the 49 late hops after the re-stitch lie (stretch boundaries, the
fixed first and last flops) was not traced. The global route stage then added 184 hold buffers
(run 16: 294), 1,185 in all; detailed routing ended with 0 violations and
280,673 um of wire (run 16: 265,206 um), 15,467 um more, about what the
re-stitch added to the scan wire.

Before and after
----------------

``scripts/hold_account.py`` on each final database, sign-off's figures, the
clock reports on extracted parasitics and the power runs:

.. list-table:: Release 1.2 (run 17) against release 1.1 (run 16)
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 16
   * - Hold buffers, all
     - 1,185 (2.6% of logic cells)
     - 4,342 (9.0%)
   * - on scan inputs alone
     - 443
     - 3,417
   * - on flop data (at the chain's end)
     - 314
     - 318
   * - on logic gate inputs
     - 392
     - 242
   * - mixed
     - 36
     - 365
   * - Logic cells placed and routed
     - 45,096
     - 48,252
   * - Cell area (sign-off)
     - 6,749.5 um2
     - 6,979.8 um2
   * - Scan wire after the clock tree (estimate)
     - 30,199 um
     - 14,387 um
   * - Routed wire
     - 280,673 um
     - 265,206 um
   * - Worst setup, ``func`` SS / TT / FF
     - +26.1 / +165.5 / +237.7 ps
     - +25.1 / +159.2 / +231.6 ps
   * - Worst hold, ``func`` SS / TT / FF
     - +22.7 / +14.1 / +5.3 ps
     - +20.9 / +12.9 / +4.5 ps
   * - Output setup, ``func`` SS / TT / FF
     - +213.2 / +307.9 / +359.1 ps
     - +209.0 / +307.6 / +359.9 ps
   * - Output hold, ``func`` SS / TT / FF
     - +76.7 / +47.1 / +30.6 ps
     - +68.4 / +43.0 / +28.4 ps
   * - Worst setup, ``shift`` SS / TT / FF
     - +653.2 / +731.5 / +776.5 ps
     - +657.9 / +735.5 / +778.9 ps
   * - Worst hold, ``shift`` SS / TT / FF
     - +22.7 / +14.1 / +5.3 ps
     - +20.9 / +12.9 / +4.5 ps
   * - Register skew, ``clk``, final, SS / FF
     - 109.2 / 64.9 ps
     - 103.8 / 61.7 ps
   * - Macro clock lead, final, SS / FF
     - 55.5 to 82.4 / 29.6 to 48.6 ps
     - 60.6 to 82.0 / 32.7 to 45.9 ps
   * - Port register farthest from the mean, ``clk``, SS / TT / FF
     - 28.2 / 19.0 / 14.1 ps (limit 45.45)
     - 27.0 / 17.8 / 12.9 ps
   * - Clock-pin slew at TT, registers / macro pins
     - 37.8 / 44.7 ps
     - 36.4 / 44.4 ps
   * - Signal slew and capacitance, worst
     - 0.282 ns, 6.96 fF
     - 0.298 ns, 11.2 fF
   * - Static drop, VDD / VSS
     - 1.29% / 1.86%
     - 1.34% / 1.89%
   * - SLVT share, gated share
     - 0.7% (319), 98.9%
     - 0.7% (320), 98.9%
   * - Power at TT, full / quarter / idle
     - 107.225 / 50.762 / 31.675 mW
     - 108.081 / 50.989 / 31.705 mW
   * - Cells' power, full / quarter / idle
     - 27.781 / 7.909 / 1.015 mW
     - 28.646 / 8.137 / 1.045 mW
   * - Cells at idle and quarter load against full
     - 3.7% and 28.5%
     - 3.6% and 28.4%

The cells' full-load power fell by 0.865 mW. The instance power of the three
builds (run 16, the trial with the re-stitch alone, run 17) splits it: the
re-stitch gave 0.253 mW (0.377 mW less internal power with the buffers gone,
0.113 mW more switching on the longer scan wire), and the RVT cells 0.612 mW
(0.444 mW internal, 0.131 mW switching, 0.025 mW leakage). At idle the RVT
cells cut the cells' leakage from 76.9 to 39.8 uW. The register skew
and the macro leads on the final database moved by a few ps with the clock
nets' routes; sign-off's hold passes in every mode and corner.

Sign-off
--------

The ``signoff run`` inside ``make signoff``::

    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults

The release run on the same build (02:38 to 02:47 UTC)::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 13 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 40 s
    PASS  crossings    6 of 6 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  macros       11 of 11 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 103 s
    PASS  slack        33 of 33 items passed, 105 s
    PASS  corners      11 of 11 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 298 s
    PASS  exceptions   3 of 3 items passed, 298 s
    PASS  constrained  19 of 19 items passed, 298 s
    PASS  sdc          23 of 23 items passed, 299 s
    PASS  rtl          6 of 6 items passed, 320 s
    PASS  power        4 of 4 items passed, 371 s
    PASS  routing      6 of 6 items passed, 393 s
    PASS  ir           2 of 2 items passed, 428 s
    PASS  gatesim      24 of 24 items passed, 486 s
    PASS  drc          3 of 3 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 534 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults
    figures: bench_channel_cycles=8 bench_load_start_ns=4539.1 bench_load_end_ns=10357 synth_cells=47084
    die_area_um2=22610 core_area_um2=21927 cell_area_um2=6749.5 wire_length_um=2.8067e+05
    power_mw=107.22 period_ns=0.909 setup_slack_ns=0.026098 hold_slack_ns=0.005315 timed_endpoints=28691
    exceptions=12 excepted_endpoints=976 max_delays_ns=0.909

Both runs give the same figures line. ``record`` passes 18 of 18 against
``runs/signoff.csv`` of 44aa8a3 and ``rebuilt`` 7 of 7 against its views.

.. list-table:: Worst slack per mode and corner, run 17, in ps
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Output setup
     - Output hold
   * - ``func`` SS
     - +26.1
     - +22.7
     - +213.2
     - +76.7
   * - ``func`` TT
     - +165.5
     - +14.1
     - +307.9
     - +47.1
   * - ``func`` FF
     - +237.7
     - +5.3
     - +359.1
     - +30.6
   * - ``shift`` SS
     - +653.2
     - +22.7
     - +7136.6
     - +76.7
   * - ``shift`` TT
     - +731.5
     - +14.1
     - +7209.3
     - +47.1
   * - ``shift`` FF
     - +776.5
     - +5.3
     - +7246.3
     - +30.6

Power at TT (sign-off's three ``power`` runs and ``scripts/power_ratios.py``):
107.225 mW at full load (macros' estimate 79.444, cells 27.781),
50.762 mW at quarter load (42.854, 7.909) and 31.675 mW at idle (30.660,
1.015); the cells draw 3.7% of their full-load power at idle and 28.5% at
quarter load. The project's own measurements in ``make signoff-checks`` all
pass: the scan shift simulation carries its pattern through all nine chains
of the final netlist (7,089 flops), the clock reports have no miss at any
corner, gated flops 98.9%, SLVT 0.7%, floorplan and notch clean, the
read-back gives every port's model slack within 0.01 ps of flat, and
``make readback-fault`` fails on release 1.0's models at every corner, as it
must.


What failed or went unchecked
-----------------------------

Failed on the way, each kept above with its cause: the first repair trials
(without the stage's list of cells not to use), the builder with one clock
gate a cluster (it crashed), the re-stitch alone against the idle target
(31.712 mW), the recovery without a slew guard (six pins over 320 ps) and
the recovery with one floor (``shift`` setup 53.2 ps and output setup
12.4 ps worse than release 1.1).

Not checked:

* The ECO's recovery keeps its floors in its own timing at SS and FF; TT is
  not in the ECO's session. Sign-off's TT figures pass and are within 5 ps of
  run 16's or better.
* Where the 49 hops that still capture over 15 ps late lie, and how many of
  the 443 hold buffers on scan inputs alone serve them, was not traced.
* The scan wire is counted pin to pin at placement, not as routed; the routed
  wire of the whole block is given instead.
* Why run 14's tree had 18.5 ps less skew than run 15's: run 14's database is
  not on this machine.
* The shift simulation follows the new order through all nine chains; no
  test pattern exists, so fault coverage is still not known.
