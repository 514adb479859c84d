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
place-lanes3    HEAD        detailed placement  +18.7     0           7 (ideal)    n/r       n/r   cells 9,120, core 39,424
==============  ==========  ==================  ========  ==========  ===========  ========  ====  ===========================

The layout picture of the placed floorplan is ``layout_place.png``: the
feature-row banks west of the keep-out (orange), the decoded-weight buffers
east of it, and the two weight-store strips along the north and south edges.
