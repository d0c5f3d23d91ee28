Run 3: settings that leaked between stages
==========================================

The same RTL was placed again with the fixes of run 2, in 14:18 from floorplan
to detailed placement. SLVT was still at 39%, and a count by stage showed where::

    1_synth L 12945 R 13925 SL 20396

The RTL had changed while the run went on, and the flow's own floorplan target
then ran synthesis again with the floorplan's cell list, which has no Vt bar.
``flow/flow.mk`` now calls each stage by the flow's ``do-`` targets under its
own dependencies, so a stage never reruns an earlier one with another stage's
settings.

The buffering of ``scan_en`` was also missing::

    apb/request_data[89]$_DFFE_PP_/SE 320.00 35191.25 -34871.25 (VIOLATED)

The resizer skips a net under case analysis, so ``flow/resize.tcl`` lifts the
case analysis on ``scan_en`` for the resize stage alone.

WNS was +17.4 ps, TNS 0, on a netlist that was 39% SLVT.
