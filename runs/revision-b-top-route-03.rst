revision-b-top-route-03: revision B's top, its route stage crashed a third time
================================================================================

Revision B's top from its floorplan, started by ``make signoff`` at commit
dfab6f8 on cores 8 to 14 (seven threads, route stage seven), with the slice
views of revision-b-slice-route-05 (revision B's slice of this session,
SIGNOFF PASS). Placement ``setup -91.9 ps`` on estimated wires (the fan-out
nets from the spine to the far column, as in revision A); tree stage 645 s::

    balance after, slow: spread 26.6 ps
    balance: 80 delay buffers, 42.3 ps each, slow plus 1.49 times fast
    delay cells on short branches: 80, hold endpoints left 0
    slow setup: worst slack 1.4 ps, total negative slack 0.0 ps
    fast hold: worst slack 0.4 ps, total negative slack 0.0 ps
    area: 37939 cells of 6040.4 um2, utilization 79.18% (cells, taps and memories over 178545.0 um2 of core)

The route stage routed globally without overflow (784,994 um, 3 min 23 s).
On global routes setup read -285.8 ps on 624 endpoints (worst at
``u_slice_1/rd_chunk[8]``), where revision A's top of the same session read
-100.6 ps on 715. repair_design left 158 warnings GRT-0304 ("Fail to restore
routing segments from guides"), on a scan-enable net (``net16988``) and
``rd_chunk`` nets among others, and repair_timing then crashed with a
segmentation fault in its buffer removal (``UnbufferMove`` through
``estimateSlewsAfterBufferRemoval``), 920 s into the stage, as in runs
revision-b-top-route-01 and -02. The scan enable's case analysis was held
throughout this time, so it was not the cause that R25 of the design review
took it for.

The route stage's repair_timing now runs without buffer removal (commit of
this record), and revision B's route stage was started again from this
tree stage (revision-b-top-route-04).
