Release 1.0
===========

Release 1.0 is commit f5e68e4. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the kit
set), and ``make signoff THREADS=8`` was run there (run S10), then ``signoff
run --release`` on each level on the same layouts (run S11), then ``make
views THREADS=8``. The commits after f5e68e4 hold records only; they change
no RTL, bench, script or setting.

An earlier release run of commit a8d0f59 (S9) failed the top on mutants, 25
of 30 caught against 26. Commit f2c6f0a added the retire check at the
accumulator pins to the benches (see the verification page, section "Retire
check at the accumulator pins"), which catches a 26th; the RTL and the
layouts are those of S9.

``make signoff`` rebuilt both levels from RTL to GDS and ran the whole
sign-off of each level and the project's scripts in 88 minutes, while the
landing checks ran beside it at 4 threads. The layouts are those of runs S6,
S8 and S9: the flow is repeatable at a fixed thread count, and every figure
of the layouts below equals S9's.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote passed (2223 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (1348 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 0.490 ns, worst hold 0.091 ns over 4 sessions
   clock_tree_check: PASS insertion 3.406 ns (limit 5.1), skew 0.633 ns (limit 0.7) over 2 corners
   ir_em_check: PASS worst rail 0.14% of 3%, worst DC current 12.0% of its limit
   scan_shift_sim: PASS every chain of every level
   xcheck_sim: PASS every level and source (rtl routed)
   xcheck_sim: PASS self-test, the routed partition with a tied-off reset was caught
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: ... starting utilization 66.8%
   check_withdrawn: 6 passed, 0 failed
   10 passed, 0 failed
   real    88m16.605s

   signoff run signoff/rml_vote.toml --release (12 min 33 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/poulton_rml.toml --release (22 min 52 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults

The verdict lines of each level's sign-off in S10 are in ``reports/``
(``rml_vote_signoff_S10.txt``, ``poulton_rml_signoff_S10.txt``) with the
steps of ``make signoff`` (``make_signoff_S10.txt``).

Both levels give SIGNOFF PASS, and the project's scripts pass but one: the
outline check reports the partition's starting utilization open, 66.8% at
the floorplan against the specification's 54%. That target stands in
``signoff/pending``. The partition's outline was fixed at RTL freeze from
54.3% and is held by the locked die area, and the rate closure change grew
the partition from 17,858 to 31,962 synthesized cells. **The design is not
signed off on that target.**

Figures against the README
--------------------------

.. table:: Release figures (S10)

   ============================ ================= =================
   figure                       rml_vote          poulton_rml
   ============================ ================= =================
   setup, worst                 +0.490 ns         +0.503 ns
   hold, worst                  +0.089 ns         +0.091 ns
   worst_interval_x100                            344
   edge_interval_x100                             286
   vote_loop_cycles             4                 4
   synthesized cells            31,962            13,675
   power at the workload        36.9 mW           169.1 mW
   mutants, all and control     27 of 30, 16 of   26 of 30, 18 of
                                20                20
   ============================ ================= =================

These equal the README's figures.

Left out
--------

- The release run of each level leaves out the kit's extra DRC rules, since
  both are over 10,000 cells ("the kit's extra rules were not run: this is a
  release of over 10,000 cells"), and checks no density ("density was not
  checked"). The partition's ordinary run in S10 ran the extra rules and
  passed; the top's ran the main rules only.
- The stricter antenna deck of the closing notes was not run; the GDS has
  no metal fill.
- Crosstalk is judged by no check.

Hand-off views
--------------

``make views THREADS=8`` ran in the release folder after the release runs
(8 minutes) and ended ``check_views: PASS rml_vote, poulton_rml``. It read
the Liberty and LEF of each level back into the timer and the placer, and
compared each routed netlist with its GDS's cell list (the top's 18,802
instances of 57 masters matched). Its figures equal those of the
integration notes: clk to bc_credit of ``rml_vote`` 2.179, 1.374 and
0.911 ns and clk to edge_ready of ``poulton_rml`` 3.536, 2.251 and 1.531 ns
at the slow, typical and fast corners, and clock tree paths inside the
views of 1.331 to 1.628 ns and 2.579 to 3.241 ns at the slow corner.
