Kano-GRD design review
======================

The plan was reviewed before design work began, from the requirements and the
plan alone. Concrete cases were worked through it cycle by cycle and its
budgets were recomputed, and only faults that could be shown with a failing
case were kept. Each row gives that case, its severity, the fix now in the
specification and the test or run that covers it. The last column gives each result
with the commit or run that made it.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Channel 0 of one record covers rows 1 to 8, its channels 1 to 3 fall
       outside and take no cycle, and channel 0 of the next record covers rows
       6 to 13. Cell (0, 7, x) is then updated three row cycles apart, and the
       later read is captured on the edge of the earlier write. With forwarding
       from the sum register only, the first update is lost. Two cycles apart
       it is lost the same way.
     - high
     - Each accumulator keeps its sum register and two history registers with
       word addresses and takes the newest match. The bank model returns an
       unknown value for a read and a write of one word on one edge.
     - ``test=forward``, ``tests/lanes4``, ``tests/accum``
     - Passes at d05d2c6 (accumulator test: distances 1, 2, 3 forwarded and 4 read from the bank)
   * - R2
     - With the accumulators in lane order, x0 = 0 and then x0 = 2 on the same
       row put cell x = 5 in lane 5 and one cycle later in lane 3. The
       one-cycle loop then needs an eight-way lane select over 512 bits, a
       third crossbar in the pocket at the notch corner, and about 2,000 wires
       across a 63 um cut that has about 2,300 tracks.
     - high
     - Accumulate in bank order. Products are rotated into bank order before
       the add, every forward stays inside one bank, and the read-side rotator
       serves the flush.
     - ``test=forward``, slow-corner setup of the accumulate loop, placed
       congestion map
     - ``test=forward`` passes. Placed loop slack +119.5 ps (run 6). Global route without overflow, fullest at the notch pocket (run 9; run 12's guides in ``runs/congestion.png``)
   * - R3
     - At four lanes with x0 = 5, the second half-row (x = 9 to 12, banks 1
       to 4) was rotated by 5 into banks 5, 6, 7 and 0.
     - medium
     - Half-row h is rotated by (x0 + 4h) mod 8.
     - ``tests/lanes4``
     - Passes at d05d2c6, all twelve runs
   * - R4
     - The 15-cycle bound held for channel 0 only. Channel 3 of a record
       writes its first cell 35 cycles after the handshake.
     - medium
     - The bound applies to the first channel of a record entering an idle
       block, from the visibility beat's handshake. Later channels wait for
       the row stage, which is contention.
     - ``tests/latency``
     - 11 cycles at both lane counts (d05d2c6)
   * - R5
     - A header followed by a flush command. The parser counted an error and
       discarded beats up to the next ``tlast``, which was the flush command
       itself, so the subgrid was never streamed out.
     - high
     - The beat kind follows from ``tuser`` and ``tlast`` alone. A flush
       always runs and drops a pending header, and nothing is discarded up to
       a ``tlast``.
     - ``test=framing``
     - Passes at d05d2c6
   * - R6
     - During an APB read of a kernel word, the main domain raises the
       acknowledge and ``rst_n`` then clears the holding register before the
       APB side samples it. The read returns 0 with an OKAY response.
     - high
     - Handshake payload and staging registers have no reset, and the
       receiving side acts once, on the synchronized rising edge of the
       request.
     - ``test=main_reset``, ``test=apb_reset``
     - Both pass at d05d2c6
   * - R7
     - ``rst_n`` is held low for four cycles while the counters' clock gate is
       disabled. The counter flops see no edge and still read 1,000 after the
       reset, and ``m_axis_tvalid`` can stay high through it.
     - high
     - Every clock gate's enable includes its own domain's reset.
     - ``test=main_reset``, ``tests/fourstate``
     - Both pass at d05d2c6
   * - R8
     - The ``pclk`` copy of the main domain's ready bit was reset to 0 by
       ``apb_presetn``. An access in the first ``pclk`` cycles after
       ``apb_presetn`` then ended with PSLVERR although ``rst_n`` had not been
       asserted.
     - medium
     - The ``pclk`` synchronizers of main-domain status have no reset.
     - ``test=apb_reset``
     - Passes at d05d2c6
   * - R9
     - With 2.5 ns outside on each side of a 5 ns ``pclk`` and 150 ps of
       uncertainty, any combinational path from an APB input to
       ``apb_pready`` or ``apb_prdata`` has -150 ps before any logic.
     - high
     - ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` come from flops, and
       every access has at least one wait state.
     - Functional-mode port timing at the slow corner
     - Placed, ideal clocks: ``pclk`` paths +1.6 ns (run 6). Sign-off, routed (run 12): every setup, output-setup and hold item passes in ``func`` and ``shift`` at SS, TT and FF
   * - R10
     - The middle third holds four banks with their channels (about
       2,000 um2) and the lanes (about 3,600 um2 before repair) in about
       7,350 um2. That is about 88% full against a 54% core.
     - medium
     - Region sizes come from a per-unit area table made at trial synthesis,
       and the lanes start just east of the kernel table.
     - Placed utilization of each region, in the floorplan run record
     - Guides measured, not enforced: 52 to 63% fill in the middle third (run 5)
   * - R11
     - Each macro input needs about 63 ps of hold at the fast corner. About
       750 live inputs at five buffers each need about 3,700 hold buffers,
       400 on each bank edge, and the scan paths need about 1,850 more.
     - medium
     - The macro clock pins are taken about 60 ps ahead of the flops that
       drive them, and hold buffers are budgeted at about 10% of cells.
     - Hold buffer count and fast-corner hold after clock tree synthesis, in
       the run record
     - After the tree (run 8): 3,813 hold buffers (8.0% of cells), hold +9.3 ps with a 10 ps margin, macro lead 10 to 46 ps at the fast corner. Run 11: macro lead 10.4 to 48.5 ps at the fast corner after the tree and 4,573 hold buffers (9.4% of cells) after routing, so the lead stays short of 63 ps and buffers make up the rest; sign-off hold at FF +3.8 ps (run 12)
   * - R12
     - A group of four banks draws about 14 mW over about 2,000 um2, several
       times the mean power density of the block, so the drop near the notch
       corner can exceed 3%.
     - medium
     - M8 and M9 are widened over both bank groups, and the drop is computed
       with trial-synthesis power before the outline is fixed.
     - Sign-off IR check and the grid's drop map
     - Run 11: 17.4% on VDD at bank 3, since the banks' own M9 straps, which replace the core's over the banks, were not supply pins and the banks were fed along M8. With them made pins (run 12): 1.22% on VDD and 1.24% on VSS, at most 3%

The review also worked through the following and found them sound: the
walker's 26-bit sums at both extremes, floor and phase for negative
coordinates, the row saturation point and the 20-bit lane range, bank word
addresses for negative and crossing x0, the kernel read timing, the throughput
of 8 and 16 cycles, the flush order and its skid depth, the 128-cycle clear,
the record and flush port paths, the SRAM read path, and the idle and
quarter-load estimates.

A later review of the plan, made the same way, found three further faults.

.. list-table:: Later review
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - Software holds the input after a header has been accepted and before
       its visibility beat. If a pending header counted as busy, the block
       would never become idle, and the kernel table could not be loaded.
     - high
     - A pending header alone counts as idle, and it is kept through the
       table load.
     - ``test=hold``
     - Passes at d05d2c6
   * - S2
     - After a short ``apb_presetn``, the acknowledge of an access abandoned
       by the reset is still high when a new access raises its request, and
       it completes the new access with the old response.
     - high
     - After ``apb_presetn`` the request and ``apb_pready`` stay low for at
       least four ``pclk`` cycles, and then until the synchronized acknowledge
       is low.
     - ``test=apb_reset``, with one-cycle resets across the phases of ``clk``
       and ``pclk``
     - Passes at d05d2c6
   * - S3
     - ``s_axis_tready`` came from a flop reset by the registered reset, so it
       stayed high for the first cycle of ``rst_n`` and a beat could enter
       logic in reset. Gating the port with ``rst_n`` does not fit the budget,
       since 909 - 27 - 410 - 410 = 62 ps is left for the path.
     - medium
     - The ready and valid flops clear directly from ``rst_n``, and the logic
       behind them resets from a copy one cycle later. The ports are specified
       as closed from the first edge that samples ``rst_n`` low.
     - ``test=main_reset``
     - Passes at d05d2c6. Placed slack of ``s_axis_tready`` +102.2 ps (run 6)

Release 1.1, which gates the SRAM macros' clocks, was reviewed the same way
from the requirements, the specification and the plan for the gates. The
review found three faults.

.. list-table:: Release 1.1 review
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R13
     - The first record into an idle block: in cycle 2 the walker's channel
       is taken into an empty fetch stage and reads its v word, but a table
       gate opened by the fetch stage's valid bits is closed, so the table
       gets no edge, the stale word is captured as the row taps, and the v tag
       then reuses it for later channels. With the looser condition (walker
       or fetch stage valid) the table clock runs in every cycle at full load
       and the saving is lost.
     - high
     - The table gate's enable is the fetch enable written on six flops:
       (fetched valid and first and u read) or (channel valid and v read and
       not (fetched valid and current valid)), or ``access_enable``.
     - The locked bench (its quarter-load run enters an idle fetch stage on
       every record); ``tests/macroclock``, which requires a clock edge at
       every macro access and is seen to fail on a copy whose table gate
       uses the fetch stage's valid bit alone
     - Bench 16 of 16 and ``tests/macroclock`` pass at 7f516a7 (every pin's edges equal its accesses); the check fails on the bad copy with 121 kernel table misses in the quarter run
   * - R14
     - The flow moves every clock gate to the centre of its loads, which for
       a macro gate is under the macro, and the pin channel is a placement
       blockage. The kernel table's gate then lands about 50 um from its
       clock pin on the mirrored table's east edge: 33 to 35 fF on an ICGx2,
       about 65 ps of slew at TT against the 60 ps clock-pin limit.
     - medium
     - The macro gates are left out of that step and placed just outside the
       channel blockage beside the clock pins (west of the banks, east of the
       table), and are ICGx4.
     - Sign-off's clock-pin slew at TT; the clock report's gate positions and
       pin slews
     - Run 15: gates 3.9 to 5.1 um from their pins, macro clock pin slew at most 44.4 ps at TT on extracted parasitics; sign-off ``clocks`` passes
   * - R15
     - After scan shift, the first ``func`` edges see scanned
       ``access_enable`` and ``access_write`` and scanned bank enables, with
       the gates following them, so the kernel table can take a stray write
       before ``rst_n`` clears the control flops. The plan claimed its
       contents survive.
     - low
     - The claim is dropped. The banks are cleared after ``rst_n``, and the
       kernel table must be loaded again after any scan session.
     - The specification (Modes and scan), the interface (Kernel table) and
       the integration notes (Scan); no test, since shift into ``func``
       capture is not simulated
     - Stated in all three documents


Release 1.2 review
------------------

The plan for release 1.2 (scan chains ordered by clock arrival) was reviewed
before work began; these are its findings and how each was met.

.. list-table:: Release 1.2 review
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R16
     - Two sibling leaves met by the strip as A (170 to 178 ps at FF) then B
       (178 to 186 ps). Ordering each group by decreasing arrival ends A on
       its earliest flop and starts B on its latest: the boundary hop
       captures 16 ps late before OCV, past the repair's room of about
       15 ps, so a buffer goes in at nearly every boundary.
     - medium
     - Within a stretch of the strip path the groups (flops on one clock
       net) go in decreasing mean arrival, and each group keeps its strip
       order; the hops that capture over 15 ps late and the scan inputs
       under the hold margin are counted before and after.
     - The clock-tree stage's report (``FLW-0994``, ``FLW-0995``) and the
       hold account on the final database
     - Run 17: hops over 15 ps late 402 before and 49 after, scan inputs under the margin 2,376 and 269; hold buffers on scan inputs alone 443 of 1,185 on the final database (run 16: 3,417 of 4,342)
   * - R17
     - Ordering flops by arrival inside a leaf puts arrival neighbours on
       opposite sides of the leaf buffer and lengthens the scan wire, which
       loads each flop's functional ``QN``; the added wire can cancel the
       power saving. The plan's claim that the placement-time stitch gives
       the placer a view of the scan wires was false.
     - medium
     - Strip order inside each group; scan wire recorded before and after;
       functional setup and full-load power must not get worse; the claim
       dropped.
     - Run record: scan wire, total wire, setup at SS, power
     - Run 17: scan wire 14,387 um before and 30,199 um after (stretches of 128, chosen on measured trials); routed wire 280,673 um against 265,206; setup +26.1 ps at SS against +25.1; full-load power 107.225 mW against 108.081 (the re-stitch alone, 107.828)
   * - R18
     - CI stops at the placed database and would not see a re-stitch that
       drops a flop or ends a chain on a synchronizer's first stage; a new
       script sourced by the clock-tree hook is not in the stage's input
       hash.
     - medium
     - The re-stitch traces its result from the scan ports and stops unless
       every chain kept its flops, count, clock and ends;
       ``tests/scan_order`` runs it on the placed database in CI and shows
       the check stopping on four broken stitches; ``flow/scan_order.tcl``
       is in the clock-tree stage's hash.
     - CI (``make scan-order``)
     - CI passes with ``make scan-order``; the check stopped on each of the four broken stitches (``runs/17-release-1.2.rst``, The re-stitch); run 17's clock-tree stage reran on the new hash
   * - R19
     - The plan costed ``BUFx2`` at 0.087 um2 (it is 0.0729; ``BUFx3`` is
       0.087), took run 12's 3,446 as release 1.1's baseline, and left out
       the repair's 10 ps margin.
     - low
     - Figures corrected; the baseline is the hold account on release 1.1's
       clean rebuild.
     - Run record
     - Run 16's hold account is the baseline (``runs/16-release-1.1-rebuild.rst``); ``BUFx2_ASAP7_75t_R`` at 0.0729 um2: 3,157 fewer buffers account for 230.1 of the 230.3 um2 of cell area that run 17 saves

Releases 1.3 and 1.3.1 review
-----------------------------

The plan for release 1.3 (spare cells in the base layers) and release 1.3.1
(the error counters held at 2^31, made as a metal-only change on those
spares) was reviewed before work began. R20 and R21 bear on release 1.3 and
are met here; R22 to R24 bear on release 1.3.1 and are listed with it.

.. list-table:: Release 1.3 review
   :header-rows: 1
   :widths: 5 33 8 26 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R20
     - The ECO's leakage recovery takes every combinational LVT cell whose
       output slack clears its floor; a spare gate has no output net, so it
       reads as the most slack of all and is swapped first, and swapping a
       ``dont_touch`` cell stops the session: release 1.3 would never reach
       its final database.
     - high
     - The ECO's threshold swaps and its leakage recovery leave ``spare_*``
       out by name and print how many (``FLW-1011``, ``FLW-1012``).
     - Release 1.3's clean rebuild reaching its final database with every
       spare LVT and unchanged (``scripts/check_spares.py`` on the final
       database)
     - Run 18: the clean rebuild reached its final database; the ECO's swaps met no spare on a failing path and its recovery left all 880 out (``FLW-1011``, ``FLW-1012``); the island check on the final database finds every spare LVT, of its master and ``dont_touch`` as built
   * - R21
     - The placement stage's ``check_setup -no_clock`` stops on any
       unclocked register pin; the spare flops, with ``CLK`` tied low, give
       one each, so the placement stage and every CI step after it would
       fail.
     - medium
     - ``flow/placed_timing.tcl`` leaves the spare flops' pins out by name
       and prints how many (``FLW-0953``); any other pin still stops the
       stage. So does every other script that walks cells (specification,
       Spares).
     - CI on the placed database with spares (``make spares``,
       ``make scan-order``, ``make early``)
     - Run 18: the placement stage left the 55 spare flops' clock pins out (``FLW-0953``) and passed; CI passes with ``make spares``, ``make scan-order`` and ``make early`` on the placed database with spares, and ``make measure-faults`` once its bad copies left the spares as they are (53c0a7c)
