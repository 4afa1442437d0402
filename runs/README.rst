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
   Y2    rml_vote    e624f43  synthesis         n/a      n/a     n/a      n/a      n/a   0.978 (a)
   R4    rml_vote    e624f43  routed, ECO, GDS  +0.397   0       +0.094   0 (e)    0 (c) 1.160
   S5    rml_vote    e624f43  whole sign-off    +0.024   0       +0.080   0        0     1.497 (d)
   R5    rml_vote    c15a110  routed, ECO, GDS  +0.625   0       +0.097   0 (e)    0 (c) 1.164
   S6    rml_vote    8cea64d  SIGNOFF PASS      +0.490   0       +0.089   0        0     1.497 (d)
   R6    poulton_rml 3b8af3c  routed, ECO, GDS  +0.321   0       +0.125   0 (e)    0 (c) 8.157 (d)
   S7    poulton_rml 3b8af3c  whole sign-off    -0.065   -0.065  met      0        n/a   8.157 (d)
   R7    poulton_rml 8cea64d  routed, ECO, GDS  +0.683   0       +0.125   0 (e)    0 (c) 8.157 (d)
   S8    poulton_rml 410c222  whole sign-off    +0.503   0       +0.091   0        0     8.157 (d)
   S9    both        a8d0f59  make signoff      +0.490   0       +0.089   0        0     8.157 (d)
   S10   both        f5e68e4  make signoff      +0.490   0       +0.089   0        0     8.157 (d)
   S11   both        f5e68e4  release runs      +0.490   0       +0.089   0        0     8.157 (d)
   S12   rml_vote    5e196c5  whole sign-off    +0.582   0       +0.090   0        0     1.497 (d)
   S13   both        025f3e1  make signoff      +0.515   0       +0.076   0        0     8.157 (d)
   S14   both        025f3e1  release runs      +0.515   0       +0.076   0        0     8.157 (d)
   E1    rml_vote    12f0c77  noise ECO, GDS    +0.727   0       +0.103   n/a      0 (c) 1.150
   E1    poulton_rml 12f0c77  noise ECO, GDS    +0.971   0       +0.106   n/a      0 (c) 6.968
   S15   rml_vote    12f0c77  SIGNOFF PASS      +0.524   0       +0.090   0        0     1.497 (d)
   S16   poulton_rml 12f0c77  whole sign-off    +0.459   0       +0.012   0        0     8.157 (d)
   S17   both        2520fdf  make signoff      +0.459   0       +0.012   0        0     8.157 (d)
   S18   both        2520fdf  release runs      +0.459   0       +0.012   0        0     8.157 (d)
   W1    rml_vote    16bcc2b  sign-off power    n/a      n/a     n/a      0        n/a   1.497 (d)
   M10   rml_vote    937c93b  routed, GDS       +0.586   0       +0.087   0 (e)    0 (c) 1.497 (d)
   M10   poulton_rml 937c93b  routed, GDS       +0.912   0       +0.133   0 (e)    0 (c) 8.157 (d)
   S19   both        1518eba  whole sign-off    +0.586   0       +0.087   0        0     8.157 (d)
   C5    rml_vote    d7250ec  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   S20   both        d7250ec  make signoff      +0.586   0       +0.087   0        0     8.157 (d)
   S21   both        d7250ec  release runs      +0.586   0       +0.087   0        0     8.157 (d)
   K2    rml_vote    93aa194+ sign-off checks   +0.400   0       +0.098   n/a      n/a   1.497 (d)
   K3    rml_vote    1ce89f1+ sign-off checks   +0.510   0       +0.098   n/a      n/a   1.497 (d)
   K4    rml_vote    8cd1ee2  sign-off checks   +0.685   0       +0.098   n/a      n/a   1.497 (d)
   S22   both        c8d8f9a  whole sign-off    +0.685   0       +0.098   0        0     8.157 (d)
   S23   both        e54e170  whole sign-off    +0.709   0       +0.082   0        0     8.157 (d)
   S24   both        578f89a  make signoff      +0.709   0       +0.082   0        0     8.157 (d)
   S25   both        578f89a  release runs      lost     n/a     n/a      n/a      n/a   n/a
   S26   both        578f89a  make signoff      +0.709   0       +0.082   0        0     8.157 (d)
   C6    both        578f89a  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   S27   both        578f89a  release runs      +0.709   0       +0.082   0        0     8.157 (d)
   T1    poulton_rml 578f89a+ sign-off slack    +0.743   0       +0.143   n/a      n/a   8.157 (d)
   T2    poulton_rml fd529f0  sign-off slack    +1.107   0       +0.142   n/a      n/a   8.157 (d)
   S28   poulton_rml fd529f0  whole sign-off    +1.107   0       +0.142   0        0     8.157 (d)
   S29   both        fd529f0  whole sign-off    +0.709   0       +0.082   0        0     8.157 (d)
   S30   both        d937838  make signoff      +0.709   0       +0.082   0        0     8.157 (d)
   T3    poulton_rml 2a98e1e  sign-off slack    +1.107   0       +0.142   n/a      n/a   8.157 (d)
   S32   both        2a98e1e  make signoff      +0.709   0       +0.082   0        0     8.157 (d)
   C7    both        2a98e1e  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   S33   both        2a98e1e  release runs      +0.709   0       +0.082   0        0     8.157 (d)
   C8    both        bbe8508  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   G0    both        2a98e1e  sign-off timing   -0.247   -25.77  +0.082   n/a      n/a   8.157 (d)
   X1    rml_vote    2a98e1e  extraction (f)    +0.694   0       +0.089   n/a      n/a   1.497 (d)
   X2    poulton_rml 2a98e1e  extraction (f)    +1.087   0       +0.146   n/a      n/a   8.157 (d)
   G1    rml_vote    e375e49  routed, ECO, GDS  +0.302   0       +0.063   0 (e)    0 (c) 1.153
   G2    rml_vote    e375e49+ routed, ECO, GDS  +0.170   0       +0.022   0 (e)    0 (c) 1.152
   G3    rml_vote    e375e49+ routed, ECO, GDS  +0.242   0       +0.024   0 (e)    0 (c) 1.154
   G4    poulton_rml e375e49+ routed, ECO, GDS  -0.069   -3.525  +0.161   0 (e)    0 (c) 7.001
   G5    poulton_rml 811718e+ routed, ECO, GDS  +0.133   0       +0.165   0 (e)    0 (c) 7.001
   G6    rml_vote    811718e+ routed, ECO, GDS  -0.275   n/a     +0.088   0 (e)    0 (c) 1.143
   G7    rml_vote    811718e+ routed, ECO, GDS  +0.190   0       +0.091   0 (e)    0 (c) 1.152
   G8    rml_vote    811718e+ routed, ECO, GDS  +0.127   0       +0.088   0 (e)    0 (c) 1.149
   G9    both        4c32e48  routed, ECO, GDS  +0.118   0       +0.086   15 (g)   0 (c) 1.155
   G10   rml_vote    4c32e48+ routed, ECO, GDS  +0.066   0       +0.042   0 (e)    0 (c) 1.151
   G11   rml_vote    4c32e48+ routed, ECO, GDS  +0.095   0       +0.102   0 (e)    0 (c) 1.157
   G12   both        30257d0+ routed, ECO, GDS  +0.095   0       +0.102   13 (g)   0 (c) 8.157 (d)
   S34   both        30257d0+ SIGNOFF PASS x4   +0.095   0       +0.102   0        0     8.157 (d)
   X3    both        30257d0+ extraction (h)    +0.094   0       +0.102   n/a      n/a   8.157 (d)
   G13   rml_vote    52dc090+ ECO, noise (i)    +0.085   0       +0.073   0 (e)    0 (c) 1.157
   G14   rml_vote    52dc090+ ECO, noise (i)    stopped  n/a     n/a      n/a      n/a   n/a
   G15   rml_vote    52dc090+ ECO, noise (i)    +0.092   0       +0.031   0 (e)    0 (c) 1.157
   S35   both        eb646db  make signoff (j)  +0.092   0       +0.102   0        0     8.157 (d)
   S36   both        3628643  recorded (k)      see (k)  0       see (k)  0        0     8.157 (d)
   C9    both        eb646db  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   C10   both        b5d51f1  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   S37   both        794ea2a  make signoff (l)  +0.092   0       +0.102   0        0     8.157 (d)
   S38   both        794ea2a  release runs      +0.092   0       +0.102   0        0     8.157 (d)
   V1    both        b829619  routed, ECO, GDS  -0.344   -2.915  +0.149   0 (e)    0 (c) 8.157 (d)
   V2    poulton_rml e989967  routed, ECO, GDS  +0.142   0       +0.149   0 (e)    0 (c) 8.157 (d)
   V3    poulton_rml 09c0919  control bench     n/a      n/a     n/a      n/a      n/a   n/a
   V4    poulton_rml ddb8ba7+ crossings (m)     n/a      n/a     n/a      n/a      n/a   n/a
   S39   both        01fbea7  recorded (n)      +0.092   0       +0.102   0        0     8.157 (d)
   S40   both        01fbea7  make signoff (o)  +0.092   0       +0.102   0        0     8.157 (d)
   C11   both        aee3bfa  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   S41   both        01fbea7  release runs      +0.092   0       +0.102   0        0     8.157 (d)
   C12   both        17dedd3  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   Z1    poulton_rml 0968109+ noise trials (p)  n/a      n/a     n/a      n/a      n/a   n/a
   Z2    rml_vote    0968109+ noise trials (p)  n/a      n/a     n/a      n/a      n/a   n/a
   Z3    poulton_rml 0968109+ noise trials (p)  n/a      n/a     n/a      n/a      n/a   n/a
   Z4    poulton_rml 0968109+ ECO trials (p)    -0.142   n/a     n/a      0 (e)    n/a   8.157 (d)
   Z5    poulton_rml 0968109+ ECO trial (p)     -0.349   n/a     +0.062   0 (e)    n/a   8.157 (d)
   Z6    poulton_rml 0968109+ global route (p)  -3.699   -852.7  n/a      n/a      n/a   8.157 (d)
   Z7    poulton_rml 0968109+ routed, ECO (p)   +0.147   0       +0.147   0 (e)    0 (c) 8.157 (d)
   Z8    both        0968109+ routed, ECO (p)   +0.147   0       +0.147   0 (e)    0 (c) 8.157 (d)
   S42   both        67ef20a  make signoff (q)  +0.092   0       +0.102   0        0     8.157 (d)
   C13   both        67ef20a  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   C14   both        eb1604b  landing checks    n/a      n/a     n/a      n/a      n/a   n/a
   ===== =========== ======== ================= ======== ======= ======== ======== ===== ===========

(a) rml_vote alone, cells and macros. (b) Ideal clocks, before the tree.
(c) Router violations; the kit's DRC deck was not run. (d) Die area.
(e) Edges over the router's adjusted capacity that still had free tracks
are left to detailed routing; no edge had more wires than tracks. (f) The
flow's timing of run S32's routed database with the corrected extraction, at
8.474 ns; sign-off gave +0.709 and +0.082 ns (partition) and +1.107 and
+0.142 ns (top). (g) Edges with more wires than free tracks at global route,
left to detailed routing, which ended with none. G rows give sign-off's setup
slack at the 133 MHz period (7.518 ns), its slack at 8.474 ns less 0.956 ns,
or the flow's final slack where sign-off did not run (G4, G5); hold is
sign-off's at the fast corner where it ran. G12 and S34 give the partition's
figures; the top's are +0.282 and +0.113 ns at 7.518 ns, and +1.238 and
+0.113 ns at 8.474 ns. S34 is the whole sign-off of all four
configurations, each SIGNOFF PASS, with the figures recorded. (h) The
flow's timing of G12's databases with OpenROAD's extraction, at 7.518 ns;
the top read +0.281 and +0.144 ns. (i) Trials of a stronger noise repair in the
partition's ECO on G12's routed database, none kept: a second pass with a
split of nets whose driver has no larger size (G13: two nets over 0.30, at
0.310 and 0.301), the same with a third pass, which stopped on a held load
(G14), and a third pass with the clock nets widened instead of split, whose
split of an inner clock net put it at 0.417 and hold at +0.031 ns (G15). (j) Stopped after
the flow and a record run of the timing, layout and power checks: the top's
setup at 7.518 ns had moved from S34's +0.282 to +0.116 ns, beyond the record
check's 2% of the period, and one buffer of the top was 0.6 fF over its load
limit. The noise check found one net over 0.30 at each level. (k) The
layouts of S35 with the ECO's limit repair at the top, each partition run
whole and each top run for its timing, layout and power figures, all
recorded. (l) SIGNOFF PASS for all four
configurations and 16 of 17 project steps; the noise check failed with one
net over 0.30 at each level. V rows are release 1.6: V1 and V2 give the
top's flow figures at 7.518 ns, before and after the ECO's setup round on
the routed wires, V3 the control bench on release 1.5's and 1.6's RTL.
(m) Sign-off's crossings check with the narrowed entries on the placed top
of release 1.5's bridge, which fails, and of the mended one, which passes.
(n) The whole sign-off of all four configurations on V2's layouts with
``--record``, each SIGNOFF PASS; the top gave +0.142 and +0.149 ns at
7.518 ns and +1.098 ns at 8.474 ns. (o) SIGNOFF PASS for all four
configurations and 16 of 17 project steps; the noise check failed with one
net over 0.30 in the partition and five at the top. The top gave the same
figures as S39. Z rows are release 1.7's trials of the ECO stage's closing
rounds (:doc:`release_1.7`); their slack is the flow's at 7.518 ns at the
top: (p) Z1 to Z3 routed chosen nets again on release 1.6's databases and
judged noise only; Z4 gives the worst first judgement of four whole ECO
runs, Z5 its first judgement, Z6 global route; Z7 and Z8 the kept wires.
(q) SIGNOFF PASS for all four configurations and 16 of 17 project steps;
the noise check failed on the partition's one net at 0.312 and found none
over 0.30 at the top. The top gave +0.147 and +0.148 ns at 7.518 ns and
+1.103 ns at 8.474 ns. The top gave +0.152 and +0.151 ns at 7.518 ns
and +1.109 and +0.151 ns at 8.474 ns, the partition +1.048 ns at 8.474 ns. Y2 to S8
are the changed design of the rate closure; the flow's figures (R rows) come
from its own extraction, and sign-off's (S rows) are 0.3 to 0.4 ns lower.
``7d453b5+`` marks runs on the working tree after that commit, while the
rasterizer was being retimed, so their netlists are not exactly any
committed RTL. They decided the sizing, the outline and the flow settings;
the figures of the README come from later runs on committed RTL. E1 rows
give the flow's final figures of the ECO'd layouts, whose cell area (mm2,
cells and macros) is that of the flow's count. S12
passed every check but ``record``, which still held release 1.0's figures
(31,962 synthesized cells against 31,170); its figures were then recorded.
K2 to K4 ran only sign-off's power, parasitics, slack, clocks and
electrical checks. S16 failed ``frozen`` on its first except list and ``levels`` and ``lvs``
on a partition GDS streamed again after S15; :doc:`noise_eco` says why, and
S17 passed all three.
S25, the release runs of 578f89a, and the ``make views`` after them were
started on an earlier machine, which was replaced before they ended; their
results were lost. S26 and S27 ran them again on the new machine, where S26
gave the same figures as S24. T1 and T2 ran only sign-off's slack check of
the top. S28 ran the top's whole sign-off with ``--record`` beside a copy of
S26's partition run, which sign-off does not take as the partition's own run
of that build: it failed ``levels`` and ``lvs`` on the partition and counted
only the top's own power (16.14 mW), so its figures were not kept; S29 ran
both levels in that build. S30 passed 11 of 12 steps and failed the noise
check at the top, where two clock leaves came out at 0.356 and 0.377 of the
supply beside buffers of the new setup repair; T3 added a second noise repair
after the top's ECO edits (:doc:`noise_repair`, Setup).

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

- :doc:`rate_closure` (Y2, R4 to S8): the rate closure after RTL freeze,
  its rate by stream class before and after, the variants tried, the cost,
  and the layout of the changed partition at the frozen outline.
- :doc:`reset_distribution`: the top's core reset trees, built by location
  and then by store channel, and the reset nets that the noise estimate flags.
- :doc:`release_1.0` (S10, S11): release 1.0, ``make signoff`` on a clean
  checkout of f5e68e4 and the release runs, with the verdicts and what they
  left out. S9 was the same run on a8d0f59, which failed the top on mutants
  alone (25 of 30).
- :doc:`area_recovery` (S12): the partition's area by unit and cell class,
  and the three area recovery attempts in the frozen outline.
- :doc:`release_1.1` (S13, S14): release 1.1, ``make signoff`` on a clean
  checkout of 025f3e1 and the release runs, with the verdicts, the figures
  against release 1.0 and what the runs left out.
- :doc:`noise_eco` (N1, E1, S15, S16, N2): coupling noise on the reset, scan
  enable and clock trees of release 1.1, and the ECO that cures it on both
  levels' finished layouts, with each net before and after.
- :doc:`release_1.2` (S17, S18): release 1.2, ``make signoff`` on a clean
  checkout of 2520fdf and the release runs of the ECO'd levels, with the
  verdicts, the figures against release 1.1 and what the runs left out.
- :doc:`landing_checks` (C1 to C4): ``make ci`` in three lanes side by
  side, each step's time on a clean checkout of bd2913a, a run with a tool
  missing, a run with the system's default PATH and one on 6 cores.
- :doc:`release_1.3` (S20, S21): release 1.3, ``make signoff`` on a clean
  checkout of d7250ec and the release runs, with the verdicts, the figures
  against release 1.2 and what the runs left out.
- :doc:`power_recovery` (W0 to W6, M7 to M12): where release 1.2's workload
  power goes, by unit, cell class and register group, the SRAM accesses
  against those needed, and each attempt to cut the power, with its figures.
- :doc:`noise_flow` (L1 to L4, R8, N3 to N5, F3): the noise treatment built
  into the flow's own stages, and the top's shift-mode hold.
- :doc:`noise_repair` (K1 to K4, S23, T1 to T3): the three clock nets over the noise
  threshold in release 1.3, the rules tried in the stages, and the noise
  repair of the ECO stage, and the top's setup repair on wires scaled to
  sign-off's extraction. The fourth power attempt (macro reads on need) is
  in :doc:`power_recovery`.
- :doc:`release_1.4` (S22 to S33, C6 to C8): release 1.4, ``make signoff`` on a clean
  checkout of 2a98e1e and the release runs, with the verdicts, the figures
  against release 1.3 and what the runs left out. S22 recorded the figures of
  c8d8f9a, whose head compares were later registered; S23 recorded those of
  e54e170, whose design the release keeps. S24 to S27 signed off 578f89a,
  whose top missed release 1.3's setup by 0.18 ns; S29 recorded the figures
  of fd529f0, whose top repairs setup on scaled wires, and 2a98e1e adds a
  second noise repair after it.
- :doc:`correlation` (X1 to X3): the flow's and sign-off's extraction net by
  net, the via resistance, corner scale and extraction engine that differed,
  and the flow's slack against sign-off's on release 1.4's and 1.5's layouts.
- :doc:`speed_grade_133` (G0 to G15): release 1.4 against 7.518 ns, the
  partition's closure and power by run, the top's store macro lead, and the
  noise repair trials.
- :doc:`release_1.5` (S34 to S38, C9, C10): release 1.5, ``make signoff`` on a
  clean checkout of 794ea2a, the release runs of all four configurations, the
  views, and what failed or was not run.
- :doc:`release_1.6` (V1 to V4, S39 to S41, C11, C12): release 1.6, the mended
  bridge and flush writes, scan_en in the shift mode, the top's setup round
  on routed wires, ``make signoff`` on a clean checkout of 01fbea7 and the
  release runs.
- :doc:`release_1.7` (Z1 to Z8, S42, C13, C14): release 1.7, the ECO stage's
  closing rounds that judge the routed wires for noise after the last
  change, the trials that chose the top's noise repair, ``make signoff`` on
  a clean checkout of 67ef20a, and the noise check before and after.

Sign-off excerpts are in ``reports/``, and ``signoff.csv`` holds the figures
that the sign-off command records for its ``record`` check.

Pictures
--------

``rml_vote_placed.png`` and ``poulton_rml_placed.png`` are the partition and
the top of release 1.4 after detailed placement. ``rml_vote_routed.png``
and ``poulton_rml_routed.png`` are the final layouts of release 1.7 (run
S42 on 67ef20a); the partition's DEF is release 1.6's, and its picture was
drawn from a working build of 01fbea7 whose final DEFs equal those of run
S40. Each is
the flow's picture (``make -f flow/flow.mk BLOCK_picture`` and
``BLOCK_routed_picture``) reduced to a few hundred pixels and 64 colours.
``rml_vote_congestion.png`` is the partition's global route as a map of
gcells (``make -f flow/flow.mk rml_vote_congestion_picture``), from blue at no
use of the tracks through green at half and yellow at 80% to red at 100%.
The macros, outlined in white, read high because only the upper layers
cross them. The hot area at the lower left is the rasterizer's pool, whose
nets the global route's congestion report names, and no gcell is over 100%.
