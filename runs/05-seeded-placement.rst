Run 5: placement started from the unit guides
=============================================

Global placement was started from cells spread over their unit guides, with the
flow's centred start removed. Synthesis and floorplan repeated run 4 exactly.

.. list-table::
   :header-rows: 1

   * -
     - Run 4, free
     - Run 5, seeded
   * - WNS
     - +33.2 ps
     - +2.3 ps
   * - TNS
     - 0
     - 0
   * - HPWL after detailed placement
     - 205,784 um
     - 214,820 um
   * - Lanes inside their guide
     - 0 to 30%
     - 0 to 30%
   * - Accumulators inside their guide
     - 7 to 73%
     - 0 to 65%

The placer spread the units out again and paid 31 ps and 4% of wire length for
the start, so the seeding was taken out. The guides stay as the region plan from
the unit table (review finding R10) and are measured after placement. Fill per
guide was 52 to 63% in the middle third, against the review's concern of 88% at
the plan's density. Enforcing them as regions made global placement diverge
(GPL-0305), so they are not enforced.
