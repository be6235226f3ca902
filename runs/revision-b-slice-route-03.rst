revision-b-slice-route-03: revision A's scan chains kept in revision B
======================================================================

Both slices laid out from an empty build folder, after the machine was
replaced: ``make slice-views-final SLICE_CPUS=0-5`` and ``make
slice-b-views-final SLICE_CPUS=6-11`` side by side at commit bd47b54, six
threads each. Revision A's slice stitched its chains by its own placement and
reordered them after its tree (its record is this run too, as
slice-route-03); revision B's slice took them as they stood in A's tree stage
(``CHAIN_ORDER``), so that the frozen check's ``logic`` kind would find the
same scan inputs in both layouts. Route stage 1,341 s (A) and 1,405 s (B).

=============================== ==================== ==================== =========
figure (the flow's own)         A, own chains        B, A's chains        limit
=============================== ==================== ==================== =========
placed utilization (the basis)  52.32%               54.35%
hold cells at the tree stage    1,194                1,541
after the tree stage            53.62%, 23,652 cells 55.92%, 23,886 cells
routed utilization              53.82%, 23,973 cells 56.04%, 24,067 cells 56%
setup slack, SS (extracted)     +31.8 ps             +22.8 ps             >= 0
hold slack, FF (extracted)      +10.7 ps             -5.8 ps              >= 0
=============================== ==================== ==================== =========

Revision B's slice with its own reordered chains had been routed at 55.74%
(revision-b-slice-route-02). A's chains, reordered for A's placement and
tree, need 347 more hold cells in B's placement, and put B 0.04 points over
its limit. Decision: the fuller slice, revision B's, stitches and reorders the
chains, and revision A's slice takes them as they are (commit 7405ed3); A has
2.2 points of room. Both layouts were stopped after routing, and no sign-off
ran on them.
