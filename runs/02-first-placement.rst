Run 2: first floorplan and placement
====================================

The first complete ``make place`` took 26:42 from synthesis to ``3_place.odb``
on 8 threads. The outline was sized from the synthesized area: a polygon die of
211.464 x 106.92 um with a 69.768 x 41.85 um notch at the north-east corner, a
core of 209.304 x 104.76 um on a 1.08 um margin, and 19,006.9 um2 of core less
the notch, for 53.9% utilization at floorplan.

::

    worst slack max 43.7
    tns max 0.0
    [INFO FLW-0952] Cells by threshold: LVT 15079, RVT 12655, SLVT 17993 (39.3% of 45727).

Two faults were found.

SLVT reached 39.3% of cells although synthesis had mapped to LVT alone. The
resizer in the placement stages picks SLVT sizes freely. SLVT is now barred in
floorplan and placement too, and is left to timing repair after the clock tree,
within the quarter that the specification allows.

Every SE and SI pin hung on one tie cell, which gave about 14,000 false slew
violations::

    flush/m_axis_tdata[35]$_DFF_P_/SE 320.00 70087.02 -69767.02 (VIOLATED)

SE now goes to ``scan_en``, its final connection, and each SI takes its own
flop's QN until the chains are stitched.

The unit guides were seeded before global placement, but the flow's global
placement starts from the core's centre, so the seeds were lost (accumulators
3 to 72% inside their guides, lanes 0 to 30%).

``scripts/check_floorplan.py`` passed on this run, and was seen to fail once on
a copy with one lane cell moved into the notch::

    MISS  no cell in the notch (1: lanes\[0\].lane_unit/u_multiply_im/_1276__43)
