Run 7: scan chains stitched after placement
===========================================

``flow/scan_chains.tcl`` runs after detailed placement. It finds each scan
flop's clock by walking back from its clock pin through the clock gates to the
port, sorts the 6,828 ``clk`` flops by x into eight strips of equal count, and
orders each strip up its west half and down its east half in 2.16 um bands, so
that both ends of a chain lie near the south edge. The 261 ``pclk`` flops form
chain 8 the same way. A chain that would end on a synchronizer's first stage
gets an earlier flop moved to its end.

::

    [INFO FLW-0962] Chain 0: 853 flops, from counters/counter\[6\].value\[10\]$_SDFF_PP0_ to row/stage1_carry_re\[10\]$_DFF_P_.
    [INFO FLW-0962] Chain 8: 261 flops, from apb/apb_prdata\[3\]$_SDFF_PP0_ to apb/apb_prdata\[11\]$_SDFF_PP0_.
    scan_shift 9 of 9 chains deliver the 96-bit pattern, 7089 of 7089 scan flops on chains: pass

Chains 0 to 7 hold 853 or 854 flops. Stitching raised the placed wire length
from 206,338 um to 217,723 um. ``scripts/scan_shift.py`` failed once on a copy
with one SI pin tied elsewhere (8 of 9 chains deliver). The first placed report
read -1,712.6 ps on ``scan_out[0..7]``, because the flow times every stage
against the SDC that synthesis wrote, and that copy still made the two
functional-mode scan exceptions only once the chains existed. The guard was
removed from ``constraints/func.sdc``. In the clean-clone CI run of commit
366f78a the placed WNS with the chains in was +83.7 ps, TNS 0.
