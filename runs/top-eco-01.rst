top-eco-01: the ECO stage on top-route-04
=========================================

``make -o top-route top-views-final TOP_CPUS=0-5`` at commit 510e405 (the ECO
stage as committed there), on the routed database of top-route-04, six
threads; the ECO took 2,136 s, finish 276 s and the four views about five
minutes. ``-o top-route`` keeps the route stage's result, made by the flow of
commit 1924b3d, from being made again. Figures are the flow's own, from
``eco_summary.txt`` and ``final_summary.txt``; the ones at "routed" and after
use the constraints read after the extraction, as the sign-off command reads
them.

============================================ ================ ================ ==========
step                                         setup at SS      hold at FF       clock roots
============================================ ================ ================ ==========
routed, constraints read before extraction   -26.5 ps (-433)  -12.6 ps (-53)
routed, constraints read after it            -21.5 ps (-66)   -28.9 ps (-477)  56.5 / 30.0 ps
roots balanced by 28 flavour swaps           -11.3 ps (-18)   -29.2 ps (-491)  11.9 / 11.6 ps
6 cells on setup paths swapped to SL         +5.5 ps (0)      -29.2 ps (-491)
155 delay cells, 2 slew buffers, unrouted    +5.5 ps (0)      0.0 ps (0)
routed and extracted                         -21.0 ps (-252)  -3.7 ps (-6)
============================================ ================ ================ ==========

Total negative slack in brackets, in ps; clock roots are the spread of the
roots' mean register latencies at SS and FF, the slices counted with their
view's insertion delay. The roots before balancing: the west spine's second
row 665.1 ps at SS, the other roots of the top's own registers 631.8 to
648.4 ps, the slices' taps 608.7 to 626.8 ps; after it 626.2 to 638.2 ps.

Routing of the changed nets alone (flow/eco_wires.tcl, eco_route.tcl,
eco_check.tcl): 165 nets (157 new cells' nets and 8 cut ones) in four rounds,
26.5 minutes. The router's own count was 0 after each round but the second;
the check in a new session found 20, 11, 1 and 0 corner-spacing violations at
the routed nets, which the next round routed again with the held wire bumped
out at the spot, and in the later rounds with the held neighbour too (9 held
nets routed again, one of them because the router had changed its wire in the
first round). 0 of 40,018 untouched wires differ from the routed database's,
0 antenna violations before and after, and the check finds 31 markers between
untouched wires inside the boxes around the routed nets, which stand in the
routed database as well. Cells: 38,175 (was 38,018), 6,136.5 um2, 77.16%.

What the extraction showed after routing:

- Setup -21.0 ps on eg_ready into eg_data: a delay cell (HB3xp67) went on
  the enable branch's AO21 pin, where a hold path also ran, and its check
  saw 5 ps of setup room left; routed and extracted, the branch took 26 ps
  more. The new cells' nets had no parasitics while they were judged.
- Hold -3.7 ps on five endpoints, from the same cause the other way.
- Slew: the two buffers meant for the middle of the scan-enable wires were
  legalised next to their loads (401.5 um), since the midpoint lies over
  slice 2, where no row is free; those wires run 277 um on M2 and M3 round the
  slice, and the buffers' inputs now read 463.6 and 445.5 ps against 320 ps.

The stage's figures are carried into top-signoff-03, the sign-off command's
run on this layout. A second version of the stage was run on the same routed
database in a scratch folder (three cores): it judged delay cells against 30
ps of setup room instead of 5 and was to swap cells to SL once more after its
routing. Its edits differed, and its routing of the changed nets stopped with
an error after six rounds, with 4 violations left (three end-of-line
keep-outs on M2 and one corner spacing on M3, all at net8674, the 79-load
enable net of eg_ready, which a violation had drawn into the routed set). It
is not in the flow. The slew buffers need a place on the wire's routed path.

The picture is the finished layout (top-eco-01.png).
