make-handoff-01: both outlines from an empty build/ at 127da7b, abstracts boxed by their die
============================================================================================

``make handoff`` in a fresh clone with an empty ``build/`` on a newly laid
machine of the same kind as make-signoff-06's (a 2.0 GHz Xeon, 15 cores),
started at 07:43 on 2026-12-30 at commit 127da7b: revision A on cores 0 to 7
(route threads 8), revision B on cores 8 to 14 (route threads 7), every other
stage on six threads, as ``make signoff`` pins them. The layouts of
make-signoff-06 had been left on the earlier machine's ``build/`` and are not
in the repository, so the hand-off could only be rebuilt by laying the
design out again. A first start at 64c5f14 at 07:36 was stopped seven
minutes in, in the slices' tree stage, to take in the abstract writer of
127da7b; the stages done by then were kept by content.

The change since make-signoff-06's flow is in the hand-off abstract alone
(``flow/abstract.tcl``): where a level's die does not start at (0, 0), as
revision B's top, the abstract gets ``ORIGIN`` at minus the die's south-west
corner, ``SIZE`` the die's width and height, and ``FOREIGN`` at that corner,
its shapes kept in the layout's coordinates. ``write_abstract_lef`` alone
writes ``SIZE`` as the die's north-east corner and no ``ORIGIN``, so revision
B's abstract of make-signoff-06 gave a box from (0, 0), which took in the
south strip that revision B gives up.

Stages
------

========================= ===================== =====================
figure (flow's own)       revision A            revision B
========================= ===================== =====================
slice route stage         2,923 s               2,833 s
slice cells, utilization  24,453, 54.11%        23,701, 55.80%
slice wire                138,979 um            130,943 um
top placement, setup      -63.6 ps              -77.9 ps
top tree stage            746 s                 704 s
top route stage           8,275 s               9,645 s
top route, extracted      setup -31.2 ps,       setup -47.3 ps,
                          hold -21.0 ps         hold -35.2 ps
top ECO stage             2,819 s               4,666 s
top after the ECO         setup +5.0 ps,        setup +5.4 ps,
                          hold +0.9 ps          hold -11.5 ps on 35
                                                endpoints (TNS
                                                -141.5 ps)
top cells, utilization    40,903, 77.20%        40,764, 79.23%
========================= ===================== =====================

The top's figures after the ECO are those of the finish stage's report with
``scan_en`` free. Both hand-offs were complete at 13:48 (18 files an
outline).

Against make-signoff-06: revision B's slice gave that run's sign-off figures
to the last digit (``runs/signoff.csv`` unchanged for ``rse_slice_b``);
revision A's slice gave make-signoff-05's (wire 138,979 um, setup +24.9 ps,
hold +10.5 ps) rather than make-signoff-06's (139,011 um, +24.2 / +10.7 ps);
both tops differ from the placement on (make-signoff-06: -69.5 and -110.0 ps
at placement, 41,087 and 40,733 cells routed). The layouts of this run are
therefore new ones. Which stage gives another result here was not looked
into.

Sign-off
--------

Both slices, beside the tops' route stages at the lowest priority, with
``--record`` in the clone:

- ``rse_slice``: ``SIGNOFF PASS rse_slice: 27 passed`` (setup +24.9 ps,
  hold +10.5 ps, 41.50 mW, IR 0.578%); lock not applicable in the clone.
- ``rse_slice_b``: ``SIGNOFF PASS rse_slice_b: 28 passed`` (setup +33.6 ps,
  hold +10.2 ps, 41.32 mW, IR 0.549%).

The tops were not signed off: the session had no room left for two top
sign-offs of about two hours each after the hand-off.

The abstract check
------------------

``make check-abstract`` on this run's hand-off, for each outline (the die
from each layout's ``6_final.def``, the GDS of the hand-off):

=================== ==================================== ======
abstract            box, from ORIGIN and SIZE            result
=================== ==================================== ======
A, ``rse_slice``    (0, 0) to (150.228, 116.640) um      4 of 4
A, ``otaru_rse``    (0, 0) to (358.488, 537.840) um      4 of 4
B, ``rse_slice``    (0, 0) to (150.228, 112.320) um      4 of 4
B, ``otaru_rse``    (0, 32.270) to (358.488, 537.840) um 4 of 4
=================== ==================================== ======

Revision B's top abstract reads ``FOREIGN otaru_rse 0 32.27``, ``ORIGIN 0
-32.27`` and ``SIZE 358.488 BY 505.57``: 2,705 pin shapes and 15 obstruction
shapes, all inside the box, and the GDS structure, from (0, 32.270) to
(358.488, 537.840) um, lies on the box when placed by ``FOREIGN``.

The same layout's abstract written by commit 64c5f14's view script (as
make-signoff-06's was written: ``FOREIGN otaru_rse 0 0``, no ``ORIGIN``,
``SIZE 358.488 BY 537.84``) fails::

  FAIL  otaru_rse box: ORIGIN 0.000 0.000, SIZE 358.488 BY 537.840: box (0.000, 0.000) to (358.488, 537.840), die (0.000, 32.270) to (358.488, 537.840) um
  FAIL  otaru_rse abstract: 3 of 4 checks pass

The two abstracts differ in those three lines only. make-signoff-06's own
abstract of revision B no longer exists; the integration notes of 64c5f14
give it the same ``SIZE``. ``make check-abstract-bad`` passed (the good
abstract passes, nine faults each fail for their own reason).

.. image:: make-handoff-01-b.png
   :alt: revision B's top of make-handoff-01, finished
