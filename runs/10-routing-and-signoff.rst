Run 10: detailed routing, GDS and the first whole sign-off run
==============================================================

Commit 58386a7, the whole flow from synthesis with ``NUM_CORES`` = 8, then
``signoff run signoff/kano_grd.toml`` (every group, ``func`` and ``shift``, SS,
TT and FF) and the project's own measurements, all from ``make signoff``. The
power runs and the ratio script were stopped once the sign-off run had shown
that the final netlist fails the bench (below), since their figures would
have been of a broken netlist.

Flow
----

Synthesis gave 47,295 cells. After the tree ``scripts/clock_report.tcl``
counted 4,101 hold buffers (8.5% of 48,080 logic cells) with macro leads of
14.8 to 52.3 ps at the slow corner, on placement parasitics.

Global routing, with the capacity adjustments of run 9::

    M2   286135  119121  41.63%  0 / 0 / 0
    M3   507014  151144  29.81%  0 / 0 / 0
    M4   431207  110970  25.73%  0 / 0 / 0
    M5   432135   33723   7.80%  0 / 0 / 0
    M6   361921   52442  14.49%  0 / 0 / 0
    M7   379116    1751   0.46%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 346121 um
    [INFO RSZ-0032] Inserted 208 hold buffers.

Timing on global-route parasitics at both corners: setup +7.9 ps, hold
+10.0 ps (10 ps margin). Detailed routing took 38 minutes and 18.6 GB at its
peak::

    Number of violations = 1213.   (after the first optimization pass)
    Number of violations = 672.
    Number of violations = 8.
    Number of violations = 0.
    Total wire length = 267049 um.

The stock final report stopped at first on ODB-1111: it deletes every routing
obstruction before writing the DEF, and the notched outline gives the block
obstructions that the database itself owns. ``flow/final_report_before.tcl``
now keeps those and deletes the rest.

Sign-off
--------

Verdict FAIL. From ``build/signoff/full/report.json``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, size, structure, placement,
       macros, grid, routing, drc, lvs, corners, parasitics, clocks,
       electrical, sdc, constrained, exceptions, goals
     - pass
   * - gatesim
     - fail: 44 of 48 runs on the final netlist (all 48 pass on the
       synthesized one); the flushed beats differ from the model in their upper
       64 bits
   * - equiv
     - fail: ``banks[1].bank_unit.u_regfile/rclk`` and ``wclk`` differ from
       the synthesized netlist
   * - crossings
     - fail: 750 crossings with no entry, from ``banks[1].accum`` (``clk``)
       to the inputs of ``banks[1].bank_unit.u_regfile`` (taken as ``pclk``)
   * - rtl
     - fail: 792 of 6,996 registers' next states and 58 macro inputs differ
       from the RTL; 144 RTL registers and 200 netlist registers have no
       partner, all of them ``stage_word`` and ``stage_source`` in the
       accumulators
   * - slack
     - fail: setup ``func``/SS -0.955 ps (1 of 14,984 endpoints,
       ``m_axis_tready`` to the enable of ``flush/g_store[2].u_entry_gate``);
       hold ``func``/FF and ``shift``/FF -1.15 ps (4 of 14,739 endpoints,
       ``banks[6].accum/write_data[38]`` to the bank's ``wdata_in[38]``)
   * - power, ir
     - error: the workload fails on the final netlist
   * - record
     - error: no ``runs/signoff.csv`` yet
   * - frozen, antenna, rebuilt, levels, faults
     - N/A

The clock figures passed at every corner: port skew 38.8 ps at SS against
45.45 ps, clock-pin slew 37.7 ps at TT against 60 ps. Electrical passed with
the worst slew 0.268 ns against 0.32 ns.

Causes and fixes
----------------

- Bank 1's macro clock. ``flow/cts_after.tcl`` hangs each macro's clock
  buffer on the tap of the tree that best meets its target arrival, and the
  taps were every ungated tree net of every clock. For bank 1 the best was a
  ``pclk`` leaf, so the bank was clocked by ``pclk``. The gate simulation,
  equivalence, crossings and power failures all follow from it. Taps are now
  taken only from the tree of the macro's own clock, and the step stops with
  an error if that tree has none (commit 939e872).
- The ``rtl`` check. The accumulator's row pipeline kept ``stage_word`` in an
  unpacked array indexed 1 to 7 and ``stage_source`` in one indexed 2 to 5.
  Synthesis names their registers from index 0, the RTL reader by the
  declared index, so registers were paired one stage apart. Both arrays now
  start at 0 (commit b0cb4d8); the bench and the accumulator test pass
  unchanged.
- The last setup and hold misses. Repair on global-route parasitics now over-fixes
  setup by 10 ps and slew by 20%, and a scripted ECO before the final report
  (``flow/eco.tcl``) swaps threshold flavours on the failing paths, which
  moves no cell and leaves every wire as routed. On this run's routed block,
  with the flow's own extraction, it took setup from -3.8 to +16.4 ps and
  hold from -1.1 to +3.2 ps with 20 swaps (19 flops of ``banks[6].accum``
  and one input buffer).

Own measurements on the routed block
------------------------------------

::

    gated_share 98.9% (7012 of 7089 flops behind a clock gate), target at least 85%: pass
    slvt_share 0.6% (286 of 48289 logic cells; L 42240, R 5763, SRAM 0), target at most 25%: pass
    scan_shift 9 of 9 chains deliver the 96-bit pattern, 7089 of 7089 scan flops on chains: pass
    clock_report slow clk insertion min 241.8 mean 297.7 max 360.0 ps, skew 118.2 ps, 6828 flops
    clock_report typical clk insertion min 177.0 mean 216.9 max 259.8 ps, skew 82.8 ps, 6828 flops
    clock_report fast clk insertion min 138.8 mean 170.9 max 203.3 ps, skew 64.5 ps, 6828 flops
    clock_report slow hold buffers 4309 (8.9% of 48289 logic cells)

``scripts/check_floorplan.py`` on the floorplan and the placed block reported
0 misses (utilization at floorplan 53.8%, nothing in the notch).
