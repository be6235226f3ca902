slice-place-01: first placement of rse_slice
=============================================

The first pass of ``rse_slice`` through synthesis, floorplan, scan swap, power
grid and timing-driven placement, on the first version of ``rse_fp32_add``
(run at commit 1266d72's RTL with the flow as it then stood).

Placed timing at the slow corner missed by 177 ps::

    worst slack max -177.19
    tns max -37788.67
    utilization: 53.89% of the core (15865.0 um2): cells 2859.8, taps 72.7, memories 5617.9 um2
    threshold voltage SL   1313 cells   5.6%

The worst paths started at the tree input register and ended in the
first-level adders' first stage. They ran through the exponent compare, a
buffered select with a fanout of 20 and the alignment shifter into an
``OR5``/``AO211`` chain, about 30 cells deep. Yosys's stock delay script
mapped the adder, and SLVT was hardly used.

Fix
---

The adder was restructured so that each stage holds about half the work:
stage 1 aligns with a sticky bit and inverts the subtracted operand, and
stage 2 rounds the three possible positions of the leading one at once and
shifts only exact cancellation results. Synthesis took the platform's speed
recipe for ABC, and SLVT was allowed in ``rse_fp32_add`` alone, which keeps the
slice's SLVT share well under the specification's 35%. The result is
slice-place-02.
