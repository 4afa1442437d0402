Release 1.5
===========

Release 1.5 is commit 794ea2a. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the kit
set), and ``make signoff THREADS=8`` was run there (run S37), then
``signoff run --release`` on all four configurations on the same layouts
(run S38), then ``make views THREADS=8``. The commits after 794ea2a hold
records, pictures, documents, the open noise row and the proof scripts; none
changes RTL, a bench, a stage's script or a setting.

The release adds the 133 MHz speed grade. One RTL and one layout serve both
grades: the configurations ``rml_vote`` and ``poulton_rml`` sign it off at
118 MHz (8.474 ns), and ``rml_vote_133`` and ``poulton_rml_133`` at 133 MHz
(7.518 ns), each with its own locked limits. The changes:

- The flow extracts the routed wires as sign-off does: the kit's via
  resistance, OpenROAD's extractor on each stage's DEF, and sign-off's
  capacitance scale at each corner (:doc:`correlation`). Both levels' worst
  setup and hold slack in the flow equal sign-off's on the released layouts.
  The top's scaled-wire copy and the ECO stages' margins of 0.9 and 0.95 ns
  are gone.
- The partition is synthesized, placed and given its clock tree at the
  118 MHz period and repaired on routed wires to the 133 MHz period, and
  its leaf clusters span up to 200 um; the top takes the 133 MHz period at
  every stage and holds each store macro's clock at least 0.35 ns ahead of
  its read registers before routing (:doc:`speed_grade_133`).
- The bank's unused cycle-4 address register, its valid bit and their clock
  gate are removed from the RTL; equivalence with release 1.4's RTL and the
  lockstep traces show that nothing else changed.
- The ECO stage repairs slew and load once more on its own routed wires.

Releases 1.0 (f5e68e4), 1.1 (025f3e1), 1.2 (2520fdf), 1.3 (d7250ec) and 1.4
(2a98e1e) stay buildable from their commits. Their sign-off's lock check now
fails, since the 133 MHz grade's locked limits did not exist then:

.. code-block:: text

   fail files: 2 of 16 locked files are missing or changed: signoff/poulton_rml_133.limits.toml, signoff/rml_vote_133.limits.toml
   LOCK FAIL

``make signoff`` took 92 min 37 s. Its figures lie within the record check's
2% of those that run S36 recorded in ``runs/signoff.csv`` on the same
layouts; the DEF of each level is the same file as S36's.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote passed (887 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (984 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: signoff_rml_vote_133 passed (954 s)
       SIGNOFF PASS rml_vote_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml_133 passed (901 s)
       SIGNOFF PASS poulton_rml_133: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 1.048 ns, worst hold 0.102 ns over 4 sessions        (118 MHz)
   flat_timing: PASS worst setup 0.092 ns, worst hold 0.102 ns over 4 sessions        (133 MHz)
   clock_tree_check: PASS insertion 3.724 ns (limit 5.1), skew 0.487 ns (limit 0.7) over 2 corners, store lead 0.349 ns (target 0.10 at slow)
   ir_em_check: PASS worst rail 0.12% of 3%, worst DC current 10.3% of its limit   (118 MHz)
   ir_em_check: PASS worst rail 0.13% of 3%, worst DC current 11.6% of its limit   (133 MHz)
   scan_shift_sim: PASS every chain of every level
   xcheck_sim: PASS every level and source (rtl routed)
   xcheck_sim: PASS self-test, the routed partition with a tied-off reset was caught
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: partition 1.300:1, starting utilization 65.7%, top 1.400:1, widest channel 60.0 um
   net_noise: OVER clknet_0__00362_ (clock) 0.312, on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
   net_noise: OVER scan_partitions_north_out (scan_enable) 0.366, on Metal1 Metal2 Metal3 Metal4 Metal5
   lockstep: 24 passed, 0 failed
   check_withdrawn: 6 passed, 0 failed
   16 passed, 1 failed

Flat timing, the clock check and IR and EM run for each grade, on that
grade's sign-off output. The scan shift, four-state, outline, noise,
lockstep and withdrawn-shape checks judge the layout and the RTL, which both
grades share, and run once.

All four configurations give SIGNOFF PASS, so both grades are signed off by
the sign-off command. Of the project's 17 steps, the noise check fails: one
net a level is over the project's threshold of 0.30 of the supply, a clock
branch of the partition at 0.312 and the top's scan enable net to the north
partitions at 0.366, where release 1.4 had none over. The item stands in
``signoff/pending`` (``coupling_noise``), with the three repairs that were
tried (runs G13 to G15). The starting utilization stays open as before, at
65.7%.

Before and after
----------------

.. table:: Release 1.4 (run S32) and release 1.5 (run S37) at 118 MHz

   ============================== ============== ==============
   figure                         release 1.4    release 1.5
   ============================== ============== ==============
   partition setup / hold         +0.709/+0.082  +1.048/+0.102
   top setup / hold               +1.107/+0.142  +1.109/+0.151
   partition power                31.58 mW       31.55 mW
   top power                      142.46 mW      142.51 mW
   clock insertion / skew         3.677/0.578    3.724/0.487
   worst noise, partition / top   0.281/0.282    0.312/0.366
   flow's setup less sign-off's   +0.166 ns      0 ps
   ============================== ============== ==============

.. table:: Release 1.4's layouts against 133 MHz (run G0) and release 1.5 (run S37)

   ============================== ============== ==============
   figure                         release 1.4    release 1.5
   ============================== ============== ==============
   partition setup / hold         -0.247/+0.082  +0.092/+0.102
   top setup / hold               +0.151/+0.142  +0.152/+0.151
   top, partition's own period    -0.274         met
   partition power                not run        35.56 mW (goal 35.8)
   top power                      not run        160.56 mW (goal 163.8)
   ============================== ============== ==============

The flow's worst setup and hold slack equal sign-off's on both released
levels at 133 MHz (``scripts/correlation/slack_compare.py``, difference
0 ps at setup and hold, both levels).

The verdict lines are in ``reports/`` (``LEVEL_signoff_S37.txt`` for the four
configurations and ``make_signoff_S37.txt``).

The release runs (S38), each with its own output folder and one at a time,
gave:

.. code-block:: text

   signoff: release run of rml_vote (350 s)
       SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: release run of poulton_rml (842 s)
       SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: release run of rml_vote_133 (345 s)
       SIGNOFF PASS rml_vote_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: release run of poulton_rml_133 (762 s)
       SIGNOFF PASS poulton_rml_133: 31 passed; not applicable: frozen, rebuilt, faults

``make views THREADS=8`` then wrote the views of both levels, with a
functional SDC for each grade, and read them back in 3 min 19 s
(``check_views: PASS rml_vote, poulton_rml``). The views' SDC files give
sign-off's slack at both grades: the top +1.108 ns (118 MHz) and +0.152 ns
(133 MHz) at slow, hold +0.151 ns at fast. Their verdict lines are in
``reports/`` (``LEVEL_release_S38.txt``).

Not run or not met
------------------

- The noise check, as above.
- ``make proofs`` fails: mutant 100 is proved unobservable, and the proof of
  mutant 96's bound does not close within its 1,200 s limit, so that claim
  rests on reasoning (the verification page).
- The landing checks of the release commit's flow were run on 6 cores beside
  the release candidate (run C9, 18 of 18 in 29 min) and on 15 cores alone
  on the commit after the records (run C10, in the landing checks record).
- The 133 MHz grade's power is sign-off's figure at the typical corner; no
  other corner was judged, as for 118 MHz.
