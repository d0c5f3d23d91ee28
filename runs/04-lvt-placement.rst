Run 4: LVT synthesis and placement
==================================

With SLVT barred through placement and ``scan_en`` buffered, synthesis through
detailed placement took 17:21 on 8 threads. Synthesis and floorplan repeated bit
for bit in the next run, which shows that the flow repeats at a fixed thread
count.

::

    [INFO RSZ-0098] No setup violations found
    [INFO FLW-0902] Replaced 7088 flops by scan flops; SE is on scan_en, and SI on the flop's own QN until the chains are stitched.
    worst slack max 33.2
    tns max 0.0
    [INFO FLW-0952] Cells by threshold: LVT 44718, RVT 1389, SLVT 0 (0.0% of 46107).

There was no slew, capacitance or fanout violation. The eight worst endpoints
all hung on one cone:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Path
   * - ``cdc/response_gate/gate/ENA`` (clock gate)
     - 33.2
     - row issue, product rotator, every accumulator's valid, the flush
       unit's busy OR chain and the top's idle term into the CDC clock gate,
       22 stages, 810 ps
   * - ``cdc/tags_clear``
     - 38.6
     - the same cone
   * - ``ingress/s_axis_tready``
     - 92.2
     -
   * - ``banks[7].accum/write_data[63]``
     - 104.1
     - the accumulate-and-forward loop, 744 ps

A clock gate's enable is checked against the gate's own clock pin, which comes
early after the clock tree, so this cone would lose slack there. The RTL was
changed in commit d05d2c6 (run 6). Crossing paths had 656 ps or more to spare
under their 909 ps bound.
