Run 1: trial synthesis and the choice of LANES
==============================================

The full RTL at ``LANES`` = 8 was synthesized hierarchically (``make synth``)
so that every unit keeps its name. Yosys mapped to LVT cells only, with
``-noabc``, an empty adder map and DFFHQx4 barred so that every flop has a scan
twin. The kernel table and the banks are black boxes from their LEF and Liberty.

::

    Chip area for top module '\kano_grd': 9809.563940
      of which used for sequential elements: 2068.902000 (21.09%)

The 9,810 um2 include 3,577 um2 of macro area from the SRAMs' Liberty. The
standard cells come to 46,990 cells and 6,232 um2 before scan replacement, of
which the lanes take 41% and the accumulators 25%. The per-unit table is in
``doc/specification.rst`` (from the later run 6, which differs by under 1%).

``LANES`` stays at 8. The design supports 4 and 8 lanes, since the throughput is
one channel every eight cycles at eight lanes and every sixteen at four. Eight
lanes give about 47,000 synthesized cells and, with taps, scan and repair,
about 50,000 placed, against the plan's 50,000. Four lanes would drop about
10,300 cells of lanes and leave about 37,000.

Scan replacement (SDFHx1 for DFFHQNx1) adds 7,095 x 0.073 um2 = 517 um2, so the
scan netlist is about 6,750 um2 of cells against the plan's 6,600 um2.
