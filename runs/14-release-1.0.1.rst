Run 14: release 1.0.1, timing models with the block's derates
=============================================================

``make signoff`` from a clean checkout of commit b10a13e with ``build/``
empty and ``NUM_CORES`` = 8: the flow to GDS, ``make handoff``, the whole
``signoff run signoff/kano_grd.toml``, ``make readback-fault`` and the
project's own measurements, in 76 minutes. ``signoff run
signoff/kano_grd.toml --release`` then ran on the same build from the same
checkout. Against run 13 the commit changes only the hand-off timing models
and their read-back. No input of a flow stage changed.

Timing models
-------------

Release 1.0's models gave more slack at the ports than flat timing. The cause
was found on a rebuild of commit 556ed4c, whose flow equals run 13's:

* ``write_timing_model`` wrote the same file with the constraints' derates set
  and removed, so the block's 5% (10% on the macros) was in none of the arcs.
  The input checks, a late data path less an early clock path inside the
  block, could not take it back from a derate at the top.
* One Liberty table serves an output's late and early arrival. At SS the
  flat late and early arrivals at ``m_axis_tvalid`` are 594.5 and 509.2 ps
  (rising, derated), and the raw model gives 572.2 and 571.0 ps.

The models are now written raw, timed under a one-instance top with the
hand-off constraints, and each arc moved to the flat figure of its port,
clock and edge, in a late and an early library per corner (integration notes,
Timing models). The first try took the flat figures in the session that had
just written the raw model, with the driving cells put back after it, and
left output setup up to 16.7 ps optimistic at SS. Taken from the ``func``
check session, which reads the stand-alone constraints whole, the figures
match. At SS the arcs move by:

.. list-table:: Arc shifts at SS, run 14 (``build/handoff/arc_shift_SS.tsv``)
   :header-rows: 1

   * - Arcs
     - Count
     - Shift (ps)
     - Median (ps)
   * - Input setup checks
     - 364
     - +9.1 to +46.5
     - +13.1
   * - Input hold checks
     - 380
     - +9.1 to +25.9
     - +18.4
   * - Output arrival, late model
     - 348
     - 0 to +38.8
     - +28.7
   * - Output arrival, early model
     - 348
     - -48.2 to -16.9
     - -26.9

The output arcs of ``scan_out[0]`` to ``scan_out[7]`` keep their raw late
tables, since ``func`` has no setup check at those ports.

Read back, each corner gives::

    readback: SS setup, model below flat by 0.0 ps at most, 0.0 ps typical (median), -0.0 ps at least, over 348 ports
    readback: SS hold, model below flat by 0.0 ps at most, 0.0 ps typical (median), -0.0 ps at least, over 364 ports
    readback: no port gives more slack in the model than flat, beyond 0.5 ps (build/handoff/readback/ports_SS.tsv)

.. list-table:: Model slack below flat slack, every port bit (ps)
   :header-rows: 1

   * - Corner
     - Setup, worst
     - Setup, median
     - Hold, worst
     - Hold, median
     - Release 1.0, setup
     - Release 1.0, hold
   * - SS
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - -9.1 to -46.5
     - -9.1 to -48.2
   * - TT
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - -8.7 to -34.2
     - -6.3 to -34.1
   * - FF
     - 0.01
     - 0.00
     - 0.01
     - 0.00
     - -6.2 to -27.5
     - -4.5 to -26.0

No port is more than 0.01 ps from its flat slack either way, so no port is
pessimistic by over 10 ps. ``make readback-fault`` ran release 1.0's models
through the same read-back, and it failed at each corner as it must::

    readback: MISS 712 port checks give more slack in the model than flat (0.5 ps allowed)
    readback-fault: SS models of 5cb3eb3 missed, as they must
    readback-fault: TT models of 5cb3eb3 missed, as they must
    readback-fault: FF models of 5cb3eb3 missed, as they must

Sign-off
--------

The ``signoff run`` inside ``make signoff``, from a checkout that reaches
the locked limits, and the release run on the same build::

    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kano_grd: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` holds the committed abstract and the six models to the ones that
the build wrote. Every flow, sign-off and power figure equals run 13's: 47,031
cells from synthesis, 0 detailed-route violations, setup slack +20.3 ps
(``func``, SS), hold +3.8 ps (FF), 4,573 hold buffers, clock insertion
237.8 / 289.6 / 341.3 ps at SS, gated share 98.9%, SLVT 0.7%, power 110.17,
89.34 and 82.15 mW at full, quarter and idle load, 6,985 um2 of cells and a
22,609.7 um2 die. ``runs/routed.png`` and ``runs/congestion.png`` came out
byte for byte the same.

Mutants
-------

``mutants`` passes with 28 of 30 and 19 of 20 in control. Three mutants
survive, each equal at the ports by reasoning, not by a test:

* ``kano_counters``, the gate enable's reset term held at 1: ``reset``
  reaches the counters one ``clk`` cycle after ``rst_n`` falls, and they
  clear synchronously on the gated clock. The mutant opens the gate in every
  cycle, so a counter reloads its own value in cycles that the gate would
  skip. Every count and every clear is unchanged, and only clock activity
  differs.
* ``kano_lane``, the operand gate's reset term inverted: the operand
  registers have no reset, and the extra loads change only products of lanes
  whose mark is not valid, which the accumulators discard.
* ``kano_accum``, the bank read enable's reset removed: bank 1 keeps reading
  until its row pipeline next moves. That data reaches
  ``m_axis_tdata[127:64]`` through the output register while
  ``m_axis_tvalid`` is low, where the specification leaves ``m_axis_tdata``
  free, so no check that holds the ports to the specification can tell it
  apart.

Repeated code
-------------

The ``duplicates`` tool lists repeated code that is not refactored: the real
and imaginary multiplier instances in ``kano_lane.sv`` and ``kano_row.sv``
(D4), the fetched-kernel connections of two instances in ``kano_grd.sv``
(D2), the case builders in ``tests/cases/gen_cases.py`` (D1), the set-up of
the small test benches (D3, D7, D8), and the database set-up that
``scripts/hold_account.py`` shares with the gated and SLVT share scripts,
which the tool marks as boilerplate. The RTL ones would be RTL changes after
freeze, which need a reason from a report, a review or a failing test.

CI
--

CI, ``.ci/run`` on a clean clone of b10a13e with an empty home, passed in
737 s beside this run's flow on the same 15 cores.

Not checked
-----------

The models were read back only under a top that holds the block alone, at
the hand-off constraints' drivers and loads. No chip top has read them, and
the release carries the other open items of the README.
