Release 1.7
===========

Release 1.7 changes only the ECO stage of the flow, so that the routed
wires are judged for coupling noise after the last step that resizes a cell
or routes a net again, and setup and hold are repaired after that. RTL,
benches, constraints and every other stage are release 1.6's.

Cause
-----

Release 1.6's ECO stage at the top ran, in order: a noise repair on the
routed database, the level's edits, a second noise repair on their routes,
up to two setup rounds on the routed wires, and a repair of the slew and
load limits. The setup round resized the weak drivers and routed 50 nets
again with no cell locked, and no noise judgement came after it, so the nets
that it moved were never judged. Run S40 then found five nets over the noise
check's 0.30 at the top, where release 1.5 had one. The partition's stage
had no judgement after its edits either, and its clock branch
``clknet_0__00362_`` came out at 0.312.

The repair itself was weak on these nets. Each was driven by a buf_16
already, so the repair could only give it the quiet rule, which on a clock
net took the place of the tree builder's rule, wider on Metal1 to Metal5.
Their figures came from the wire: 1,000 to 1,300 ohms of Metal4 and Metal5
against 189 ohms for the driver, with about half of each net's load coupled
to neighbours (``build/checks/noise/poulton_rml.csv`` of S40).

Mend
----

The ECO stage (``flow/lib/eco.tcl``) now ends, at both levels, in up to four
closing rounds. A judgement runs the noise check's script on the router's
extraction of every pair of nets, at both scales, and times setup, hold and
the slew and load limits on the extraction of the same wires. A round
repairs the nets over 0.27 and routes them again, then repairs the limits,
setup and hold on the extraction of those wires and routes again, and is
judged in turn. Each round is a trial of the router's own, and the stage
keeps the wires that judged best, by setup, hold and limit misses first,
then the worst noise figure, then the count of nets over 0.30; the rounds
after the best one are taken back whole. So the stage always ends on wires
that were judged after the last change to them, and its log names every net
that the last kept judgement leaves over 0.27.

The closing rounds' noise repair (``noise_repair_closing`` in
``flow/lib/noise_repair.tcl``) sizes a buffer or inverter up and holds it,
keeps a net's wider rule, and at the top routes the net on TopMetal1 and
TopMetal2 with three times the spacing on Metal1 to Metal5 and the top
metals' own spacing. The antenna repair frees those nets while it runs. A
net that a closing round mended is mended again only over 0.30. The passes
before the closing rounds are release 1.6's, unchanged. No script or patch of an earlier ECO or metal change lies unused in the
tree: release 1.6's passes still run in the stage, and the flow has no other
ECO.

Trials (runs Z1 to Z8)
----------------------

Z1 to Z6 ran on the working tree after 0968109; Z7 on the same tree with
release 1.6's passes restored before the closing rounds, and Z8 with the
scripts that 67ef20a commits. Z1 to Z3 start from release 1.6's routed
databases of the working build (the same layouts as S40's), and Z4 to Z8
from release 1.6's ``5_route``, which the flow rebuilds unchanged. Figures
are the flow's noise judgement (the pair extraction at both scales), which
gave the worst figure of every net over 0.30 in S40.

.. table:: Repairs of the nine nets over 0.27 on release 1.6's top (Z1)

   ================================================ ============= =============
   repair of the nine nets, routed again            worst figure  nets over 0.30
   ================================================ ============= =============
   none (release 1.6, S40)                          0.384         5
   three times the spacing                          0.366         6
   twice the width, three times the spacing         0.476 (a      2
                                                    neighbour)
   TopMetal1 and TopMetal2                          0.293 (a      0
                                                    flop's reset
                                                    net); the
                                                    nine at 0.227
                                                    and below
   ================================================ ============= =============

On the top metals the nine nets held 176 to 299 ohms of wire in place of
586 to 1,313.

- Z2: the partition's eleven nets over 0.27 on TopMetal1 alone, or on Metal5
  and TopMetal1: its worst clock branch ``clknet_0__00362_`` rose from 0.312
  to 0.495 and to 0.434. The partition's only thick metal runs one way, so
  the branch's other runs stayed on Metal5 beside new neighbours. The
  partition keeps the router's layers.
- Z3: five of the top's nets on the top metals from ``5_route``. With the
  nets held (as the reset and scan enable trees are), the antenna repair
  routed one net, ``clknet_2_1__f__00578_``, on other layers, also when it
  was asked for diodes alone, and the router warned that the net missed its
  layers; without the hold every net kept them in two trials. The antenna
  repair now frees such nets.
- Z4: the closing repair applied from the first pass on, in four whole ECO
  runs of the stage as it was being built. After the edits' own routes, the
  first judgements left three to five nets over 0.30 (worst 0.358 to
  0.437) and setup short by 0.106 to 0.142 ns, and the best rounds left two
  or three nets over 0.30 (worst 0.394 and 0.318), or six where the lifted
  nets took the triple-spacing rule. A net mended before
  and routed again under 0.30 came out worse as often as better, once from
  0.278 to 0.467 (``clknet_2_2__f__00578_``), so a mended net is mended again
  only over 0.30.
- Z5: the top's threshold at 0.22 with the tree builder's rule on the
  lifted clock branches: the first judgement left eight nets over 0.30
  (worst 0.459) and setup at -0.349 ns, and the detailed router's passes
  held over 700 spacing faults and 700 shorts on TopMetal2, where that rule
  doubles the spacing. Stopped.
- Z6: every clock net above the leaves on the top metals from the routing
  stage on (a clock layer range): setup -3.699 ns at global route. Stopped.
- Z7: release 1.6's passes, then the closing rounds. The first judgement
  found release 1.6's wires (five nets over 0.30, worst 0.385, setup
  +0.142 ns, hold +0.149 ns at 7.518 ns). Round 1 lifted the nine nets over
  0.27: none over 0.30, worst 0.277, setup +0.147 ns, hold +0.147 ns. Round 2
  mended the two nets then over 0.27 that no round had mended and judged
  0.280, so it was taken back.
- Z8: the committed scripts gave Z7's judgements at the top and the same
  first three partition rounds as S42; stopped before the end, since S42
  ran them whole.

Layout (run S42)
----------------

Release 1.7 is commit 67ef20a. It was cloned into an empty folder beside
the locked files, with an empty build folder and environment (only the tool
paths and the kit set), and ``make signoff THREADS=8`` was run there (run
S42). The flow took 24 minutes, and its ECO stages ran as follows:

.. code-block:: text

   rml_vote
   eco: judgement 1 of the routed wires: 11 nets over 0.27 of the supply and 1 over 0.30, worst 0.312; setup 0.091 ns (margin 0.050), hold 0.102 ns (margin 0.050), limits kept
   eco: closing round 1 judged 0 0.3487 3 against 0 0.312 1 before it
   eco: closing round 2 judged 0 0.4284 2 against 0 0.312 1 before it
   eco: closing round 3 judged 0 0.3832 4 against 0 0.312 1 before it
   eco: closing round 4 judged 0 0.3574 3 against 0 0.312 1 before it
   eco: the closing rounds since the last kept one are taken back, to wires judged 0 0.312 1
   eco: left over 0.27: clknet_0__00362_ at 0.312, over the check's limit
   poulton_rml
   eco: judgement 1 of the routed wires: 9 nets over 0.27 of the supply and 5 over 0.30, worst 0.385; setup 0.142 ns (margin 0.100), hold 0.149 ns (margin 0.080), limits kept
   eco: judgement 2 of the routed wires: 2 nets over 0.27 of the supply and 0 over 0.30, worst 0.277; setup 0.147 ns (margin 0.100), hold 0.147 ns (margin 0.080), limits kept
   eco: closing round 1 kept, judged 0 0.2766 0
   eco: judgement 3 of the routed wires: 1 nets over 0.27 of the supply and 0 over 0.30, worst 0.280; setup 0.144 ns (margin 0.100), hold 0.146 ns (margin 0.080), limits kept
   eco: closing round 2 judged 0 0.2804 0 against 0 0.2766 0 before it
   eco: the closing rounds since the last kept one are taken back, to wires judged 0 0.2766 0
   eco: left over 0.27: clknet_0__00578_ at 0.277
   eco: left over 0.27: clknet_3_1__f__00557_ at 0.273

Every closing round of the partition judged worse than its first
judgement and was taken back, so the partition's final DEF is the same as
release 1.6's, line for line below its header. The top's final layout
differs from release 1.6's by the nine lifted nets, their antenna diodes
and the fill around them.

Noise check before and after
----------------------------

.. table:: The noise check (``scripts/noise_check.sh``), release 1.6 (S40) and 1.7 (S42)

   ========================================= ============ ============
   net                                       S40          S42
   ========================================= ============ ============
   top: ``clknet_2_2__f__00578_``            0.384        0.230
   top: ``scan_partitions_north_out``        0.337        0.151
   top: ``clknet_3_0_0_clock_trunk6623``     0.331        0.186
   top: ``clock_trunk6633``                  0.326        0.115
   top: ``clknet_0__00567_``                 0.301        0.147
   top: worst net                            0.384        0.277
                                                          (``clknet_0__00578_``)
   top: nets over 0.30                       5            0
   partition: ``clknet_0__00362_``           0.312        0.312
   partition: nets over 0.30                 1            1
   ========================================= ============ ============

The check's step fails on the partition's one net alone
(``reports/noise_check_S42.txt``):

.. code-block:: text

   net_noise: rml_vote: 1 over 0.30, 1 not listed
   noise_check: FAIL rml_vote, nets over 0.30
   net_noise: poulton_rml: 0 over 0.30, 0 not listed
   noise_check: no net of poulton_rml over 0.30
   noise_check: the router's estimate flags no net of poulton_rml

Verdicts
--------

``make signoff`` took 122 min, beside the landing checks C13 for its first
half. The lock was compared in every configuration.

.. code-block:: text

   signoff: signoff_rml_vote passed (1177 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (1127 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: signoff_rml_vote_133 passed (1131 s)
       SIGNOFF PASS rml_vote_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml_133 passed (1018 s)
       SIGNOFF PASS poulton_rml_133: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 1.014 ns, worst hold 0.102 ns over 4 sessions        (118 MHz)
   flat_timing: PASS worst setup 0.058 ns, worst hold 0.102 ns over 4 sessions        (133 MHz)
   flat_timing: scan_en in shift at fast: setup 27.854 ns, hold 0.402 ns
   clock_tree_check: PASS insertion 3.670 ns (limit 5.1), skew 0.681 ns (limit 0.7) over 2 corners, store lead 0.314 ns (target 0.10 at slow)
   ir_em_check: PASS worst rail 0.12% of 3%, worst DC current 10.3% of its limit    (118 MHz)
   ir_em_check: PASS worst rail 0.13% of 3%, worst DC current 11.6% of its limit    (133 MHz)
   scan_shift_sim: PASS poulton_rml: 8 of 8 chains shift, 31806 flops on chains of 31806 in 1 s
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: ... starting utilization 65.7%
   noise_check: FAIL rml_vote, nets over 0.30
   lockstep: 24 passed, 0 failed
   signoff: failed steps: noise
   16 passed, 1 failed

Every ``record`` check passed against ``runs/signoff.csv``, which still
holds S39's figures. Release runs (``signoff run --release``) were not run
on S42's layouts.

.. table:: Release 1.7 against release 1.6 (runs S42 and S40)

   ============================================ ================ ================
   figure                                       release 1.6      release 1.7
   ============================================ ================ ================
   partition setup, 118 and 133 MHz             +1.048, +0.092   +1.048, +0.092
   top setup, 118 and 133 MHz                   +1.098, +0.142   +1.103, +0.147
   hold, partition and top                      +0.102, +0.149   +0.102, +0.148
   flat setup, 118 and 133 MHz                  +1.016, +0.060   +1.014, +0.058
   flat scan_en in shift, setup and hold        +25.704, +0.358  +25.765, +0.402
   clock insertion and skew, flat               3.758, 0.628     3.670, 0.681
   store macros' clock lead                     0.318            0.314
   workload power, top, 118 and 133 MHz (mW)    142.6, 160.7     142.6, 160.65
   workload power, partition (mW)               31.55, 35.56     31.55, 35.56
   top wire length (mm)                         1,789.4          1,788.3
   mutants caught, partition and top            27 and 16, 27    27 and 16, 27
   (of 30 and of 20)                            and 19           and 19
   nets over 0.30 (noise check), partition, top 1, 5             1, 0
   ============================================ ================ ================

Open, weak or not run
---------------------

- The partition's clock branch ``clknet_0__00362_`` stays at 0.312, as in
  releases 1.5 and 1.6, so the noise step fails and neither grade is fully
  signed off by the project's rule (``coupling_noise`` in
  ``signoff/pending``, now the partition alone). The closing rounds' repair
  without the top metals made it worse in every round (0.349 to 0.428), and
  the top metals made it worse in Z2; no repair that helps the partition was
  found.
- The skew over all clock sinks rose from 0.628 to 0.681 ns of the 0.7 ns
  limit: the lifted branch to the store macros brought their clocks 0.14 ns
  earlier at slow, and the latest register only 0.09 ns. It is met, with
  19 ps left. The store lead (0.314 ns) is met.
- The early passes of the ECO stage keep release 1.6's repair, which gives a
  clock net the quiet rule in place of the tree builder's wider one.
- The top's scan_en timing in the shift mode was not read out on its own in
  S42; sign-off's slack check passed in the shift mode, and the flat figure
  is in the table.
- The closing rounds' result at the top came from one round (Z7, S42), and
  the trials Z4 show that the same repair from the first pass on gave two
  to six nets over 0.30: the outcome of a round depends on the layout that
  it starts from. Each new layout is judged again by the stage and by the
  check.
- The partition's starting utilization (65.7% against 54%) stays open, and
  ``make proofs`` still fails on mutant 96.
- Landing checks C13 (``make ci CI_CORES=6`` on a clean clone of 67ef20a
  beside the locked files, beside S42) passed 19 of 19 in 30 min 24 s, and
  C14 (``.ci/run`` on eb1604b, 15 cores) in 17 min 38 s, both with LOCK
  PASS (:doc:`landing_checks`).

No locked limit misstates the requirements.
