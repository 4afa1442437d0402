Release 1.4
===========

Release 1.4 is commit 2a98e1e. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the kit
set), and ``make signoff THREADS=8`` was run there (run S32), then ``signoff
run --release`` on both levels on the same layouts (run S33), then ``make
views THREADS=8``. The commits after 2a98e1e hold records, pictures and
documents; none changes RTL, a bench, a stage's script or a setting.

The release keeps release 1.3's design with three changes. A bank reads its
accumulator macro only for a word that its select stage takes from the
macro, with the forwarding compares made on the queue head and registered for
the select (:doc:`power_recovery`, fourth attempt). The ECO stage of both
levels repairs the nets that the noise check would put over its threshold
(:doc:`noise_repair`). The partition's ECO edits also repair setup on the
extracted wires up to 0.9 ns, and the top's repair setup up to 0.95 ns on
slow-corner wires scaled to sign-off's extraction and then judge the top's
routes for noise once more (:doc:`noise_repair`, Setup). Two unit benches
catch two of the partition's surviving mutants (``make survivor-tests``). Releases 1.0 (f5e68e4), 1.1 (025f3e1), 1.2 (2520fdf) and 1.3
(d7250ec) stay buildable from their commits.

``make signoff`` took 55 min 53 s. Its figures lie within the record check's 2%
of those that run S29 recorded in ``runs/signoff.csv`` on fd529f0's layouts,
which the second noise repair changed only in two clock buffers and four
nets.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote passed (1094 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (1021 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 0.709 ns, worst hold 0.083 ns over 4 sessions
   clock_tree_check: PASS insertion 3.677 ns (limit 5.1), skew 0.578 ns (limit 0.7) over 2 corners
   ir_em_check: PASS worst rail 0.12% of 3%, worst DC current 10.9% of its limit
   scan_shift_sim: PASS every chain of every level
   xcheck_sim: PASS every level and source (rtl routed)
   xcheck_sim: PASS self-test, the routed partition with a tied-off reset was caught
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: partition 1.300:1, starting utilization 65.8%, top 1.400:1, widest channel 60.0 um
   noise_check: PASS
   lockstep: 24 passed, 0 failed
   check_withdrawn: 6 passed, 0 failed
   12 passed, 0 failed

Both levels are signed off. The outline check's step passes with the
starting utilization open, as ``signoff/pending`` lists it: 65.77% at the
floorplan against the specification's 54%, below release 1.3's 65.82%.

The release runs (S33) gave:

.. code-block:: text

   signoff: release run of rml_vote (462 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: release run of poulton_rml (936 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults

``make views THREADS=8`` then wrote the views of both levels and read them
back in 149 s (``check_views: PASS rml_vote, poulton_rml``); the top's
handed-off SDC gives setup +1.107 ns and hold +0.142 ns on the views.

The verdict lines are in ``reports/`` (``rml_vote_signoff_S32.txt``,
``poulton_rml_signoff_S32.txt``, ``make_signoff_S32.txt``,
``rml_vote_release_S33.txt``, ``poulton_rml_release_S33.txt``, and
``poulton_rml_signoff_S29.txt`` for the recorded figures).

The first candidate
-------------------

Commit 578f89a was the first candidate of release 1.4, with the same RTL and
partition flow. ``make signoff THREADS=8`` on a clean checkout (run S24, 65
min 39 s) gave SIGNOFF PASS at both levels and 12 of 12 steps, with the top's
setup at +0.732 ns, 0.180 ns below release 1.3's +0.912 ns: the top's RTL
did not change, and the partition's new abstract gave the top a new layout
whose paths from the edge store into the collector's lane 0 and into a store
macro's clock gate came out 0.3 to 0.4 ns later in sign-off than in the
flow. That missed the bar of no more than 50 ps below release 1.3, so the top
got the setup repair on scaled wires (:doc:`noise_repair`, Setup). Its
``make signoff`` on d937838 (run S30, 57 min 9 s) passed 11 of 12 steps and
failed the noise check at the top, with two clock leaves at 0.356 and 0.377
of the supply beside the repair's new buffers (``reports/make_signoff_S30.txt``),
so the top's ECO stage got a second noise repair and the release moved to
2a98e1e.

The release runs of 578f89a (S25) and the ``make views`` after them were
started on an earlier machine, which was replaced before they ended; their
results were lost. On the new machine ``make signoff THREADS=8`` on a clean
checkout of 578f89a (run S26, 58 min 8 s) gave the same figures as S24 at both
levels and 12 of 12 steps (``reports/make_signoff_S26.txt``), and the release
runs on its layouts (S27) gave SIGNOFF PASS for ``rml_vote`` (483 s) and
``poulton_rml`` (1258 s) (``reports/*_release_S27.txt``); ``make views``
passed its read-back in 186 s. The continuous integration run C6 on 578f89a
is in :doc:`landing_checks`.

Figures against release 1.3
---------------------------

.. table:: Release 1.4 against release 1.3

   ==========================================  ==================  ==================
   figure                                      release 1.3 (S20)   release 1.4 (S32)
   ==========================================  ==================  ==================
   rml_vote power at the workload              32.09 mW            31.58 mW
   of it the four accumulator macros           14.26 mW            13.98 mW
   poulton_rml power at the workload           144.29 mW           142.46 mW
   the top's own cells                         15.93 mW            16.14 mW
   rml_vote setup, hold                        +0.586, +0.087 ns   +0.709, +0.082 ns
   poulton_rml setup, hold                     +0.912, +0.133 ns   +1.107, +0.142 ns
   flat timing, setup and hold                 +0.586, +0.087 ns   +0.709, +0.083 ns
   clock insertion and skew, flat              3.828, 0.563 ns     3.677, 0.578 ns
   IR drop summed, worst DC current            0.13%, 9.6%         0.12%, 10.9%
   noise, worst figure (partition, top)        0.320, 0.277        0.281, 0.282
   noise, nets over 0.30                       3, 0                0, 0
   logic cells, all levels                     131,469             131,531
   partition registers                         7,144               7,120
   partition starting utilization              65.82%              65.77%
   edge_interval_x100, worst_interval_x100     285, 344            285, 344
   vote_loop_cycles                            4                   4
   mutants, top (all, control)                 26 of 30, 19 of 20  26 of 30, 19 of 20
   mutants, partition (all, control)           27 of 30, 16 of 20  27 of 30, 16 of 20
   workload reads of the partition's macros    33,575              32,775
   ==========================================  ==================  ==================

The lockstep check against release 1.3's RTL passed 24 of 24 runs in 159 s.
In the partition's workload run 800 of release 1.3's reads were not made and
131,150 lines were otherwise the same; in the top's, 3,462 reads were not
made and 535,707 lines were the same.

Left out
--------

- DRC at the top ran the kit's main rules only (``decks.extra_rules`` is
  false for a design of over 10,000 cells), and neither level was checked
  for density; the GDS has no metal fill. The stricter antenna deck of the
  kit was not run.
- Sign-off has no crosstalk check; the project's noise script stands in. The
  ECO stage's repair judges the flow's extraction of every pair, at 0.27 of
  the supply.
- The top's setup repair times every net with one scale of resistance and
  capacitance, the medians against sign-off's extraction, so it reads some
  nets too heavy (its worst path before repair, +0.418 ns, against
  sign-off's +0.732 ns) and some too light.
- The bank's cycle-4 address, its valid bit and their gate stay in the RTL
  although nothing in the design reads them; synthesis removes them.
- Four partition mutant survivors of this draw stay survivors in sign-off's
  count. Unit benches catch two of them (the retire unit's
  single report and the rasterizer's second pick); no input was found that
  shows the other two (a bank's merge limit and the retire unit's zero take),
  as the verification page says.
