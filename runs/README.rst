Runs
====

One row per run that decided something. Figures are the flow's own reports
at the slow corner unless stated; ``n/r`` means the stage was not reached.
Each run has its record in this folder.

==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================
Run             Commit      Stage reached       WNS (ps)  TNS (ps)    Hold misses  Overflow  DRC   Area (um2)
==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================
synth-lanes     408539a     synthesis           n/r       n/r         n/r          n/r       n/r   cells 8,758 (LANES 3),
                                                                                                     11,098 (LANES 4)
place-lanes3    39ba8ec     detailed placement  +18.7     0           7 (ideal)    n/r       n/r   cells 9,120, core 39,424
route-1         39ba8ec     clock tree          -43       -23,000     -124 ps      n/r       n/r   hold buffers +2.8%
route-2         39ba8ec     clock tree          as        route-1     as route-1   n/r       n/r   as route-1
==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================

The bench, coverage and mutant results on the RTL are in ``bench.rst``.

The route-1 figures are from a fresh timing session on the clock-tree
database (the repair log itself ended at +1.6 ps, see its record). Route-1 and
route-2 both stopped at global routing with DRT-0073.

The layout picture of the placed floorplan is ``layout_place.png``: the
feature-row banks west of the keep-out (orange), the decoded-weight buffers
east of it, and the two weight-store strips along the north and south edges.
