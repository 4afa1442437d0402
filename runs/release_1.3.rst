Release 1.3
===========

Release 1.3 is commit d7250ec. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the kit
set), and ``make signoff THREADS=8`` was run there (run S20), then ``signoff
run --release`` on both levels on the same layouts (run S21), then ``make
views THREADS=8``. The commits after d7250ec hold records, pictures and
documents; none changes RTL, a bench, a stage's script or a setting.

The release is built from new RTL with clock gates on the register groups
that hold their value at the workload (:doc:`power_recovery`), a clock tree
with smaller cells, and the noise treatment in the flow's own stages
(:doc:`noise_flow`), so no ECO stage follows the final one. Releases 1.0
(f5e68e4), 1.1 (025f3e1) and 1.2 (2520fdf) stay buildable from their
commits.

``make signoff`` took 64 min 26 s. Its final DEFs of both levels equal, byte
for byte, those of run S19 in the working build of 1518eba, whose figures
were recorded in ``runs/signoff.csv``. ``make views`` took 6 min 11 s, ended
``check_views: PASS rml_vote, poulton_rml``, and left the final DEFs
unchanged.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote FAILED (1263 s)
       SIGNOFF OPEN rml_vote (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml FAILED (1262 s)
       SIGNOFF OPEN poulton_rml (not signed off): 30 passed; open: levels; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 0.586 ns, worst hold 0.087 ns over 4 sessions
   clock_tree_check: PASS insertion 3.828 ns (limit 5.1), skew 0.563 ns (limit 0.7) over 2 corners
   ir_em_check: PASS worst rail 0.13% of 3%, worst DC current 9.6% of its limit
   scan_shift_sim: PASS every chain of every level
   xcheck_sim: PASS every level and source (rtl routed)
   xcheck_sim: PASS self-test, the routed partition with a tied-off reset was caught
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization ... 65.8%
   noise_check: FAIL rml_vote, nets over 0.30
   lockstep: 24 passed, 0 failed
   check_withdrawn: 6 passed, 0 failed
   9 passed, 3 failed

The partition is open on one goal, its workload power (32.089 mW against
31.8 mW), which ``signoff/pending`` lists; the top is open only because the
partition's verdict is open, and meets its own power goal (144.29 mW against
145.4 mW). The noise check finds three of the partition's clock nets at
0.305 to 0.320 of the supply; the top has none over and the router's
estimate flags no net. Both rows stand in ``signoff/pending``. **The design
is not signed off.**

.. code-block:: text

   signoff run signoff/rml_vote.toml --release (460 s)
       SIGNOFF FAIL rml_vote (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/poulton_rml.toml --release (1,072 s)
       SIGNOFF FAIL poulton_rml (not signed off): 30 passed; failed: levels; not applicable: frozen, rebuilt, faults

The release bars allow no open item, so the pending power goal fails the
partition and, through ``levels``, the top. Every other check passed at
both levels, ``record`` included.

The verdict lines are in ``reports/`` (``rml_vote_signoff_S20.txt``,
``poulton_rml_signoff_S20.txt``, ``make_signoff_S20.txt``,
``rml_vote_release_S21.txt``, ``poulton_rml_release_S21.txt``).

Figures against release 1.2
---------------------------

.. table:: Release 1.3 against release 1.2

   ==========================================  ==================  ==================
   figure                                      release 1.2 (S17)   release 1.3 (S20)
   ==========================================  ==================  ==================
   rml_vote power at the workload              37.43 mW            32.09 mW
   poulton_rml power at the workload           171.13 mW           144.29 mW
   the top's own cells                         21.42 mW            15.93 mW
   rml_vote setup, hold                        +0.524, +0.090 ns   +0.586, +0.087 ns
   poulton_rml setup, hold                     +0.459, +0.012 ns   +0.912, +0.133 ns
   flat timing, setup and hold                 +0.459, +0.012 ns   +0.586, +0.087 ns
   clock insertion and skew, flat              3.252, 0.526 ns     3.828, 0.563 ns
   IR drop summed, worst DC current            0.13%, 10.1%        0.13%, 9.6%
   logic cells, all levels                     132,305             131,469
   partition starting utilization              65.9%               65.8%
   edge_interval_x100, worst_interval_x100     285, 344            285, 344
   vote_loop_cycles                            4                   4
   mutants, top (all, control)                 26 of 30, 18 of 20  26 of 30, 19 of 20
   mutants, partition (all, control)           27 of 30, 16 of 20  27 of 30, 16 of 20
   noise, nets over 0.30 (partition, top)      0, 0 after the ECO  3, 0 with no ECO
   ECO stage                                   noise ECO           none
   landing checks                              24 min 15 s (4      10 min 10 s (15
                                               threads)            cores, run C5)
   ==========================================  ==================  ==================

The clock insertion grew by 0.58 ns because the gates add a stage, and the
deepest sinks are now the banks' forwarding copies behind their gates; it
stays within the 5.1 ns limit. Every figure of the README's targets table is
S19's, which S20 reproduces byte for byte.

Left out
--------

- DRC at the top ran the kit's main rules only (``decks.extra_rules`` is
  false for a design of over 10,000 cells), and neither level was checked
  for density; the GDS has no metal fill. The stricter antenna deck of the
  kit was not run.
- Sign-off has no crosstalk check; the project's noise script stands in,
  with the method's limits listed in the README's open items.
- The views were not timed against the sign-off slack for this release.
- The four-state run of the whole bench found the top's workload run failing
  its check that cleared lanes were seen, as on release 1.2's RTL, since the
  memory model counts them in the two-state simulator alone
  (:doc:`../doc/verification`).
