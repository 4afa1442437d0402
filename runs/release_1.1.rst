Release 1.1
===========

Release 1.1 is commit 025f3e1. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the kit
set), and ``make signoff THREADS=8`` was run there (run S13), then ``signoff
run --release`` on each level on the same layouts (run S14), then ``make
views THREADS=8``. The commits after 025f3e1 hold records, pictures and
documents only; they change no RTL, bench, script or setting.

The release holds the area recovery of the partition (commits 51d32a0 and
5e196c5, record :doc:`area_recovery`) and the top's core reset trees built by
store channel (commit 40f7fb6, record :doc:`reset_distribution`). The locked
level benches ran unedited. Release 1.0 (f5e68e4) stays buildable from its
commit.

``make signoff`` rebuilt both levels from RTL to GDS and ran the whole
sign-off of each level and the project's scripts in 82 minutes, while the
landing checks ran beside it at 4 threads. The routed and placed DEFs of both
levels equal, byte for byte, those of the working build from which runs S12
and the pictures were made.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote passed (2054 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (1278 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 0.515 ns, worst hold 0.075 ns over 4 sessions
   clock_tree_check: PASS insertion 3.206 ns (limit 5.1), skew 0.546 ns (limit 0.7) over 2 corners
   ir_em_check: PASS worst rail 0.13% of 3%, worst DC current 10.1% of its limit
   scan_shift_sim: PASS every chain of every level
   xcheck_sim: PASS every level and source (rtl routed)
   xcheck_sim: PASS self-test, the routed partition with a tied-off reset was caught
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: ... starting utilization 65.9%
   check_withdrawn: 6 passed, 0 failed
   10 passed, 0 failed
   real    82m23.288s

.. code-block:: text

   signoff run signoff/rml_vote.toml --release (13 min 26 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/poulton_rml.toml --release (20 min 9 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults

The release runs left out the kit's extra DRC rules on both levels (a
release of over 10,000 cells) and the density check, as their notes state.

``make views THREADS=8`` then ended ``check_views: PASS rml_vote,
poulton_rml`` in 5 min 18 s. Its make rebuilt the partition's final stage
and the top from synthesis, because the views' targets read the
partition's abstract again, and the placed and routed DEFs came out equal,
byte for byte, to those that S13 signed off.

The verdict lines of each level's sign-off in S13 are in ``reports/``
(``rml_vote_signoff_S13.txt``, ``poulton_rml_signoff_S13.txt``) with the
steps of ``make signoff`` (``make_signoff_S13.txt``).

Both levels give SIGNOFF PASS, and the project's scripts pass but one: the
outline check reports the partition's starting utilization open, 65.9% at
the floorplan against the specification's 54%. That target stands in
``signoff/pending``. Three area recovery attempts took back 0.9 points in
the frozen outline, and the rest is storage that the specification sizes.
**The design is not signed off on that target.**

Figures against the README
--------------------------

.. table:: Release 1.1 against release 1.0

   ========================================  ==================  ==================
   figure                                    release 1.0 (S10)   release 1.1 (S13)
   ========================================  ==================  ==================
   rml_vote setup, sign-off                  +0.490 ns           +0.582 ns
   rml_vote hold, sign-off                   +0.089 ns           +0.090 ns
   poulton_rml setup, sign-off               +0.503 ns           +0.515 ns
   poulton_rml hold, sign-off                +0.091 ns           +0.076 ns
   flat timing, setup and hold               +0.490, +0.091 ns   +0.515, +0.075 ns
   clock insertion and skew, flat            3.406, 0.633 ns     3.206, 0.546 ns
   partition starting utilization            66.8%               65.9%
   partition routed utilization              79.4%               78.4%
   rml_vote synthesized cells                31,962              31,170
   logic cells, all levels                   134,136             132,305
   rml_vote power at the workload            36.9 mW             37.4 mW
   poulton_rml power at the workload         169.1 mW            171.1 mW
   IR drop summed, worst DC current          0.14%, 12.0%        0.13%, 10.1%
   edge_interval_x100, worst_interval_x100   286, 344            285, 344
   vote_loop_cycles                          4                   4
   mutants, top (all, control)               26 of 30, 18 of 20  26 of 30, 18 of 20
   mutants, partition (all, control)         27 of 30, 16 of 20  27 of 30, 16 of 20
   reset nets flagged by the noise estimate  4                   1
   ========================================  ==================  ==================

Every figure of the README's targets table and status is one of S13 or S14,
and the runs table's rows S13 and S14 give the same.

Left out
--------

- DRC at the top ran the kit's main rules only (``decks.extra_rules`` is
  false for a design of over 10,000 cells), and neither level was checked
  for density; the GDS has no metal fill.
- The stricter antenna deck of the kit was not run.
- Crosstalk is judged by no check. One reset net of the top is still
  flagged by the router's noise estimate.
- The landing checks took 29 min 46 s at 4 threads on 025f3e1 (13 of 13
  passed), against an aim of 20.
