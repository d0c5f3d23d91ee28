Runs
====

Every run that decided something, in order. Figures are at the slow corner (SS
0.63 V 100 C) with 5% OCV on cells and nets, 10% on the SRAMs, 27 ps setup
uncertainty, scan flops and clock gates in, and ideal clocks with placement
parasitics, as the flow's ``flow/placed_timing.tcl`` reports them. Area is
standard-cell area after placement, without taps and macros. Hold, overflow and
DRC counts need the clock tree and routing, which no run below has reached.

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
