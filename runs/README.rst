Runs
====

This folder keeps the table of layout and sign-off runs of both levels, a
short record of each run that decided something, the layout pictures and
excerpts of the sign-off reports. Each row names the commit whose RTL and
scripts it ran. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.25 ns setup uncertainty unless a row says otherwise. Hold is at the fast
corner once a clock tree exists, and with ideal clocks before it.

.. table:: Runs

   ===== =========== ======== ================= ======== ======= ======== ======== ===== ===========
   run   level       commit   stage reached     WNS (ns) TNS     hold     overflow DRC   area (mm2)
   ===== =========== ======== ================= ======== ======= ======== ======== ===== ===========
   Y1    both        7d453b5  synthesis         -0.514   -6.64   n/a      n/a      n/a   0.792 (a)
   P1    rml_vote    7d453b5+ detailed place    +1.69    0       -0.58(b) n/a      n/a   0.909
   R1    rml_vote    7d453b5+ routed, ECO, GDS  +2.14    0       +0.08    0        0 (c) 0.948
   P2    poulton_rml 7d453b5+ detailed place    +0.47    0       n/a(b)   n/a      n/a   7.94 (d)
   R2    rml_vote    477947c  routed, ECO, GDS  +1.899   0       +0.093   0        0 (c) 0.949
   R3    poulton_rml 477947c  routed, ECO, GDS  +0.620   0       +0.070   0        0 (c) 8.16 (d)
   S1    rml_vote    49dfcd9  whole sign-off    +2.14    0       +0.08    0        0     1.497 (d)
   S2    rml_vote    1f68c0f  SIGNOFF PASS      +1.899   0       +0.093   0        0     1.497 (d)
   S3    poulton_rml 9ba3d44  SIGNOFF PASS      +0.128   0       +0.108   0        0     8.157 (d)
   S4    both        caeb0c8  make signoff      +0.128   0       +0.093   0        0     8.157 (d)
   ===== =========== ======== ================= ======== ======= ======== ======== ===== ===========

(a) rml_vote alone, cells and macros. (b) Ideal clocks, before the tree.
(c) Router violations; the kit's DRC deck was not run. (d) Die area.
``7d453b5+`` marks runs on the working tree after that commit, while the
rasterizer was being retimed, so their netlists are not exactly any
committed RTL. They decided the sizing, the outline and the flow settings;
the figures of the README come from later runs on committed RTL.

Records
-------

- :doc:`sizing` (Y1): first synthesis against the plan's cell table, and the
  lane count.
- :doc:`rml_vote_first_layout` (P1, R1): the partition's outline, placement
  and first route.
- :doc:`poulton_rml_first_placement` (P2): the top's floorplan and placement.
- :doc:`top_route` (R2, R3): clock trees, the top's trunk, routing and the
  grown top outline.
- :doc:`signoff_runs` (S1 to S4): the whole sign-off runs, what failed in
  the first ones and how it was mended. S4 is ``make signoff`` on a clean
  checkout, which rebuilt both levels from RTL and passed every step
  (``reports/make_signoff_caeb0c8.txt``).

Sign-off excerpts are in ``reports/``, and ``signoff.csv`` holds the figures
that the sign-off command records for its ``record`` check.

Pictures
--------

``rml_vote_placed.png`` is the partition after P1, ``rml_vote_routed.png``
after R2, ``poulton_rml_placed.png`` the top after P2 and
``poulton_rml_routed.png`` after R3. Each is the flow's
picture (``make -f flow/flow.mk BLOCK_picture``) reduced to a few hundred
pixels.
