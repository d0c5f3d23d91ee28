Run 9: global routing of the notched outline
============================================

Global routing ran on the first tree (fixed-guess macro taps) with capacity
adjustments of 0.45 on M2, 0.3 on M3 and 0.2 on M4 to M7, signals on M2 to M7
and the notch obstructed on every layer. It overflowed only in its first pass
and cleared in one extra iteration, so no blockage was added.

::

    [INFO GRT-0096] Final congestion report:
    M2   286075  119801  41.88%  0 / 0 / 0
    M3   507014  151411  29.86%  0 / 0 / 0
    M4   431207  111910  25.95%  0 / 0 / 0
    M5   432135   33048   7.65%  0 / 0 / 0
    M6   361921   52158  14.41%  0 / 0 / 0
    M7   379116    1918   0.51%  0 / 0 / 0
    Total 2397468 470246 19.61%  0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 348128 um
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 252 hold buffers.

The congestion picture committed with this run showed guide use per gcell
(``runs/congestion.png`` now shows run 12's, drawn by
``scripts/congestion_picture.py``). The pocket south-west of
the notch's inner corner and the mouths of the four southern bank channels are
the fullest (575 gcells at 70% or more of their tracks), as the review expected
(R2), but the router's own report has no overflow. Design area after global
route was 10,848 um2.

Detailed routing of this database started with 11,868 violations after its
first pass and was still in its optimization passes when the work stopped, so
no routed database, fill, GDS or sign-off run exists yet.
