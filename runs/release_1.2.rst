Release 1.2
===========

Release 1.2 is commit 2520fdf. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the kit
set), and ``make signoff THREADS=8`` was run there (run S17), then ``signoff
run --release`` on the ECO'd partition and the ECO'd top on the same layouts
(run S18), then ``make views THREADS=8``. The commits after 2520fdf hold
records, pictures and documents, and one make target for the pictures
(98b2e99); none changes RTL, a bench, a stage's script or a setting.

The release is release 1.1 (025f3e1) after the noise ECO of both levels
(record :doc:`noise_eco`). ``make signoff`` rebuilt release 1.1's levels from
RTL to their finished databases with the unchanged RTL and scripts, ran the
noise ECO on each, streamed the ECO'd GDS, wrote the ECO'd partition's views,
and then ran the whole sign-off of ``signoff/rml_vote_eco.toml`` and of
``signoff/poulton_rml_eco.toml`` and the project's scripts. The locked level
benches ran unedited. Releases 1.0 (f5e68e4) and 1.1 (025f3e1) stay
buildable from their commits.

``make signoff`` took 61 min 36 s. The finished DEFs of release 1.1 that it
rebuilt (``6_final.def``) and the ECO'd DEFs (``7_final.def``) equal, byte
for byte, those of the working build of runs E1, S15 and S16, all at 8
threads. The landing checks ran beside it on the same commit,
``make ci THREADS=4`` in a second clean checkout: 13 of 13 passed in 24 min
15 s.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote passed (1302 s)
       SIGNOFF PASS rml_vote_eco: 31 passed; not applicable: rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (1010 s)
       SIGNOFF PASS poulton_rml_eco: 32 passed; not applicable: rebuilt, faults
   flat_timing: PASS worst setup 0.459 ns, worst hold 0.012 ns over 4 sessions
   clock_tree_check: PASS insertion 3.252 ns (limit 5.1), skew 0.526 ns (limit 0.7) over 2 corners
   ir_em_check: PASS worst rail 0.13% of 3%, worst DC current 10.1% of its limit
   scan_shift_sim: PASS every chain of every level
   xcheck_sim: PASS every level and source (rtl routed)
   xcheck_sim: PASS self-test, the routed partition with a tied-off reset was caught
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: ... starting utilization 65.9%
   noise_check: PASS rml_vote
   noise_check: PASS poulton_rml
   check_withdrawn: 6 passed, 0 failed
   11 passed, 0 failed
   real    61m35.658s

Both ECO configurations passed ``frozen`` (10 of 10 items each) and
``goals`` (8 of 8 and 10 of 10, the locked limits' goals with the ECO's
own), and the top passed ``levels`` and ``lvs`` against the partition's run
of the same make. The frozen figures:

.. code-block:: text

   rml_vote_eco:    cells_added 0, cells_removed 0, cells_resized 1, cells_moved 1, nets_rerouted 130
   poulton_rml_eco: cells_added 0, cells_removed 0, cells_resized 23, cells_moved 17, nets_rerouted 1381

.. code-block:: text

   signoff run signoff/rml_vote_eco.toml --release (9 min 13 s)
       SIGNOFF PASS rml_vote_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/poulton_rml_eco.toml --release (16 min 24 s)
       SIGNOFF PASS poulton_rml_eco: 32 passed; not applicable: rebuilt, faults

The release runs left out the kit's extra DRC rules on both levels (a
release of over 10,000 cells) and the density check, as their notes state.

``make views THREADS=8`` then ended ``check_views: PASS rml_vote,
poulton_rml`` in 5 min 56 s. Its make ran the noise ECO stage of both levels
again, and the ECO'd DEFs came out equal, byte for byte, to those that S17
and S18 signed off. A first ``make views``, started while the top's release
run was still reading the layouts, was stopped before it wrote any layout,
so that the release run's inputs stayed as they were. Read against the
views' netlist and SPEF, the functional SDC gives the sign-off slack of
each level: setup +0.524 and hold +0.090 ns for ``rml_vote``, setup +0.459
and hold +0.017 ns (the functional mode's worst) for ``poulton_rml``.

The verdict lines of each level's sign-off in S17 are in ``reports/``
(``rml_vote_signoff_S17.txt``, ``poulton_rml_signoff_S17.txt``) with the
steps of ``make signoff`` (``make_signoff_S17.txt``), and those of the
release runs in ``rml_vote_release_S18.txt`` and
``poulton_rml_release_S18.txt``.

Both ECO'd levels give SIGNOFF PASS, and the project's scripts pass but one:
the outline check reports the partition's starting utilization open, 65.9%
at the floorplan against the specification's 54%, as in release 1.1. That
target stands in ``signoff/pending``. **The design is not signed off on
that target.**

Figures against the README
--------------------------

.. table:: Release 1.2 against release 1.1

   ==========================================  ==================  ==================
   figure                                      release 1.1 (S13)   release 1.2 (S17)
   ==========================================  ==================  ==================
   rml_vote setup, sign-off                    +0.582 ns           +0.524 ns
   rml_vote hold, sign-off                     +0.090 ns           +0.090 ns
   poulton_rml setup, sign-off                 +0.515 ns           +0.459 ns
   poulton_rml hold, sign-off                  +0.076 ns           +0.012 ns
   flat timing, setup and hold                 +0.515, +0.075 ns   +0.459, +0.012 ns
   clock insertion and skew, flat              3.206, 0.546 ns     3.252, 0.526 ns
   rml_vote power at the workload              37.4 mW             37.4 mW
   poulton_rml power at the workload           171.1 mW            171.1 mW
   IR drop summed, worst DC current            0.13%, 10.1%        0.13%, 10.1%
   logic cells, all levels                     132,305             132,305
   edge_interval_x100, worst_interval_x100     285, 344            285, 344
   vote_loop_cycles                            4                   4
   mutants, top (all, control)                 26 of 30, 18 of 20  26 of 30, 18 of 20
   mutants, partition (all, control)           27 of 30, 16 of 20  27 of 30, 16 of 20
   nets over 0.30 by the noise script          7, 47 (N1)          0, 0
   worst noise figure, partition and top       0.401, 0.552 (N1)   0.280, 0.279
   nets flagged by the router's estimate       1                   0 (E1)
   ==========================================  ==================  ==================

The hold of the top fell to +0.012 ns on a scan hop whose capture clock
comes through the APB clock multiplexer's tree, which the router rerouted
beside the treated nets (:doc:`noise_eco`); it is met, with less margin than
release 1.1 had. Every figure of the README's targets table and status is
one of S17, S18 or the runs of :doc:`noise_eco`, and the runs table's rows
S17 and S18 give the same.

Left out
--------

- DRC at the top ran the kit's main rules only (``decks.extra_rules`` is
  false for a design of over 10,000 cells), and neither level was checked
  for density; the GDS has no metal fill.
- The stricter antenna deck of the kit was not run.
- Sign-off has no crosstalk check; the project's noise script stands in,
  with the limits listed in the README's open items.
- The landing checks took 24 min 15 s at 4 threads on 2520fdf, against an
  aim of 20.
