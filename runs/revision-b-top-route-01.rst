revision-b-top-route-01 and -02: revision B's top to its route stage, which crashed
===================================================================================

Revision B's top from its floorplan, with revision B's slice views of
revision-b-slice-route-01: ``make REVISION=B top-cts`` and then ``make
REVISION=B top-route``, on the flow of the working tree between commits
2901e8a and 510e405. Floorplan 14 s, grid 138 s, placement 1,528 s, scan
stitching 55 s, tree stage 700 s. That flow's tree stage repaired the scan
enable's nets with the functional case analysis lifted; the first route
stage did so too, the second did not.

Tree stage (``cts_summary.txt``)::

    balance after, slow: spread 26.0 ps
    balance after, fast: spread 15.8 ps
    balance: top registers' mean 650.9 ps at slow, 426.7 ps at fast
    delay cells on short branches: 39, hold endpoints left 0
    slow setup: worst slack 6.3 ps, total negative slack 0.0 ps
    fast hold: worst slack -1.5 ps, total negative slack -5.4 ps
    area: 37773 cells of 6007.2 um2, utilization 79.16% (cells, taps and memories over 178545.0 um2 of core)

Both route stages routed globally without overflow (782,055 um) and then
crashed with a segmentation fault in repair_timing, in its buffer removal
(``rsz::UnbufferMove::doMove`` through ``estimateSlewsAfterBufferRemoval``),
after 1,585 s the first time. Before it, the resizer's repairs had left 111
warnings GRT-0304 ("Fail to restore routing segments from guides"), on the
scan enable's nets among others. Revision A's route stage (top-route-04),
whose tree stage had repaired the scan enable under the case analysis, gave
none. The tree stage's lifting of the case analysis is therefore taken out
again, and the scan enable's long branches are left to the ECO (review R25).
Revision B's top is to be laid out again from the slice of
revision-b-slice-route-02.
