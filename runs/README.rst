Runs
====

Every run that decided something, in order. Figures are at the slow corner (SS
0.63 V 100 C) with 5% OCV on cells and nets, 10% on the SRAMs, 27 ps setup
uncertainty, scan flops and clock gates in, and ideal clocks with placement
parasitics, as the flow's ``flow/placed_timing.tcl`` reports them. Area is
standard-cell area after placement, without taps and macros. Hold, overflow and
DRC counts need the clock tree and routing. From run 8 on, timing is after the
clock tree with propagated clocks, at the slow and fast corners. From run 10
on, WNS, TNS and hold are sign-off's, on extracted parasitics at every corner
(setup at SS, hold at its worst corner), and area is sign-off's cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - ff6d397
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 6,232 (synthesis)
     - `01-trial-synthesis.rst <01-trial-synthesis.rst>`_
   * - 2
     - 10cd3ea
     - detailed placement
     - +43.7
     - 0
     - not run
     - not run
     - not run
     - about 6,750
     - `02-first-placement.rst <02-first-placement.rst>`_
   * - 3
     - 10cd3ea
     - detailed placement
     - +17.4
     - 0
     - not run
     - not run
     - not run
     - about 6,750
     - `03-stage-settings.rst <03-stage-settings.rst>`_
   * - 4
     - 10cd3ea
     - detailed placement
     - +33.2
     - 0
     - not run
     - not run
     - not run
     - about 6,380
     - `04-lvt-placement.rst <04-lvt-placement.rst>`_
   * - 5
     - 10cd3ea
     - detailed placement
     - +2.3
     - 0
     - not run
     - not run
     - not run
     - about 6,380
     - `05-seeded-placement.rst <05-seeded-placement.rst>`_
   * - 6
     - cbaf0e6
     - detailed placement
     - +83.3
     - 0
     - not run
     - not run
     - not run
     - 6,383
     - `06-registered-idle.rst <06-registered-idle.rst>`_
   * - 7
     - 366f78a
     - placement, scan stitched
     - +83.7
     - 0
     - not run
     - not run
     - not run
     - 6,383 (logic, before stitching buffers)
     - `07-scan-chains.rst <07-scan-chains.rst>`_
   * - 8
     - 366f78a
     - clock tree
     - +8.0
     - 0
     - +9.3 (3,813 buffers)
     - not run
     - not run
     - 47,778 logic cells, area not measured
     - `08-clock-tree.rst <08-clock-tree.rst>`_
   * - 9
     - 366f78a
     - global route
     - not printed
     - not printed
     - 252 buffers added
     - 0
     - 11,868 after the first detailed pass
     - 10,848 incl. taps (design area)
     - `09-global-route.rst <09-global-route.rst>`_
   * - 10
     - 58386a7
     - GDS and sign-off
     - -0.955 (sign-off, SS)
     - -0.955 (1 endpoint)
     - -1.15 ps at FF (4 endpoints)
     - 0
     - 0 (router); sign-off drc passes
     - 6,971.8 (sign-off cell area)
     - `10-routing-and-signoff.rst <10-routing-and-signoff.rst>`_
   * - 11
     - 0782b00
     - GDS and sign-off
     - +20.3 (sign-off, SS)
     - 0
     - +3.8 ps at FF
     - 0
     - 0 (router); 15,962 in sign-off (patches lost)
     - 6,985.0 (sign-off cell area)
     - `11-closure-run.rst <11-closure-run.rst>`_
   * - 12
     - 3e9960c
     - GDS and sign-off (SIGNOFF PASS)
     - +20.3 (sign-off, SS)
     - 0
     - +3.8 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,985.0 (sign-off cell area)
     - `12-signed-off.rst <12-signed-off.rst>`_
   * - 13
     - 5cb3eb3
     - release 1.0: clean rebuild, hand-off views, SIGNOFF PASS at the release bars
     - +20.3 (sign-off, SS)
     - 0
     - +3.8 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,985.0 (sign-off cell area)
     - `13-release.rst <13-release.rst>`_
   * - 14
     - b10a13e
     - release 1.0.1: clean rebuild, timing models equal to flat timing, SIGNOFF PASS at the release bars
     - +20.3 (sign-off, SS)
     - 0
     - +3.8 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,985.0 (sign-off cell area)
     - `14-release-1.0.1.rst <14-release-1.0.1.rst>`_
   * - 15
     - 9b42077, views aba2c05
     - release 1.1: macro clock gates, routed, power runs, SIGNOFF PASS at the release bars
     - +25.1 (sign-off, SS)
     - 0
     - +4.5 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,979.8 (sign-off cell area)
     - `15-release-1.1.rst <15-release-1.1.rst>`_
   * - 16
     - d7bf527
     - release 1.1 rebuilt end to end from one clean checkout, SIGNOFF PASS under ``--release``, every figure equal to run 15's
     - +25.1 (sign-off, SS)
     - 0
     - +4.5 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,979.8 (sign-off cell area)
     - `16-release-1.1-rebuild.rst <16-release-1.1-rebuild.rst>`_
   * - 17
     - 44aa8a3
     - release 1.2: scan chains ordered by clock arrival, leakage recovery in the ECO, one clean rebuild, SIGNOFF PASS under ``--release``
     - +26.1 (sign-off, SS)
     - 0
     - +5.3 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,749.5 (sign-off cell area)
     - `17-release-1.2.rst <17-release-1.2.rst>`_
   * - 18
     - 57b39cc
     - release 1.3: spare-cell islands in the base layers (55 islands, 880 cells), one clean rebuild, SIGNOFF PASS under ``--release``; hold at SS and output hold more than 5 ps below run 17's
     - +32.3 (sign-off, SS)
     - 0
     - +4.1 ps at FF
     - 0
     - 0 (router and sign-off)
     - 6,849.3 (sign-off cell area)
     - `18-release-1.3.rst <18-release-1.3.rst>`_
