Landing checks in lanes
=======================

``make ci`` ran its steps one after another: 29 min 46 s at 4 threads on
025f3e1 (record :doc:`release_1.1`) and 24 min 15 s at 4 threads on 2520fdf
beside the release run (record :doc:`release_1.2`), against an aim of 20
minutes. Of the 24 minutes on 2520fdf, the top's function checks took 17
(bench 142 s, coverage 149 s, mutants 1,039 s), the partition's 5, and
everything else under 3.

What changed (bd2913a)
----------------------

``scripts/ci.sh`` runs the steps in three lanes side by side. Each lane runs
its steps in order with a fixed share of the cores, and the shares add up to
``CI_CORES``, which ``.ci/run`` sets to what ``nproc`` gives (15 here):

.. code-block:: text

   lane     cores        steps
   flow     4, pinned    partition through global placement, both equivalence
                         jobs, floorplan and withdrawn-shape checks, early
                         checks; the top's synthesis and early checks; the
                         partition's design, bench, coverage and mutants
   top      2            tools present, lock, model self-test, bank-map sweep;
                         the top's design, bench and coverage
   mutants  the rest     the top's mutants (9 of 15 cores)

The top's mutants now run as a sign-off run of their own (``--only
mutants``, with its own output folder) beside the run of the top's design,
bench and coverage; before, all five ran in one run. The flow lane's thread
count stays 4 on any machine, since placement repeats exactly only at a
fixed count. A new first step finds the sign-off command, the bench
simulator, Python and the flow's tools, and fails naming the one missing.
Every step still logs to ``build/ci/NAME.log``; a failed step prints its
log's last 25 lines at once, the run goes on to the end, and it then fails.
A step that leaves no result counts as failed. ``build/ci/times.csv``
gives each step's lane, cores, seconds and result.

No check was dropped or changed: the same benches and runs, the same mutant
draw and bars, coverage, both equivalence jobs, the floorplan and
withdrawn-shape checks and both early checks. The top's step list grew from
13 to 15 by the tools step and by the split of the top's function run.

``.ci/run`` tested for a simulator that it could not install. It now installs
the Debian packages whose commands the checks use, where one is missing
(make, python3, util-linux for flock, coreutils for nproc, bsdextrautils for
column), and leaves the tools that come with the machine to the first step.

Run C1: the timed run
---------------------

Commit bd2913a was cloned into an empty folder with no build folder, and
``.ci/run`` was started there with an empty environment but for PATH, and an
empty HOME (``env -i HOME=EMPTY PATH=... .ci/run``), with nothing else
running on the machine. It passed all 15 steps in 609 s by the script's
clock, 10 min 9 s of wall time.

.. code-block:: text

   step                       lane     cores  seconds  result
   tools                      top      2      0        passed
   lock                       top      2      1        passed
   model_selftest             top      2      2        passed
   sweep                      top      2      1        passed
   function_rml_vote          flow     4      265      passed
   function_poulton_rml       top      2      166      passed
   mutants_poulton_rml        mutants  9      609      passed
   flow_rml_vote              flow     4      53       passed
   equivalence_rml_vote       flow     4      18       passed
   equivalence_rule_rml_vote  flow     4      18       passed
   floorplan_rml_vote         flow     4      3        passed
   withdrawn                  flow     4      1        passed
   early_rml_vote             flow     4      47       passed
   synth_poulton_rml          flow     4      88       passed
   early_poulton_rml          flow     4      16       passed
   total                      all      15     609      passed

(``build/ci/times.csv`` of the run, as ``scripts/ci.sh`` wrote it.) The
lanes ended at 170 s (top), 510 s (flow) and 609 s (mutants).

The mutant draws and verdicts equal those of the sequential run on 2520fdf:
the columns number, draw and verdict of ``mutants.csv`` are the same line
for line at both levels (top 52 mutants, 26 of 30 and 18 of 20 caught;
partition 51 mutants, 27 of 30 and 16 of 20 caught), with the same
survivors.

What holds the time
-------------------

The top's mutants hold the run. In C1 they took 609 s: 28 s to read and
mutate the RTL, 72 s to build the bench, 35 s more before the first mutant
run ended, 5 min 16 s of mutant runs on 9 cores, and 2 min 36 s for the
last survivors' analysis, one survivor after another. Only the runs part
shrinks with more cores. The flow lane (510 s) is next.

Run C2: a bad input
-------------------

The same commit in another clone, with the equivalence checker taken off
PATH (every other command of ``/usr/local/bin`` linked into a folder that
stood in its place). The tools step failed naming it, both equivalence
steps failed with their logs' last lines printed, the other 12 passed, and
``.ci/run`` ended with exit 2 after 595 s: ``12 passed, 3 failed``.

Run C3: a plain PATH
--------------------

The same commit in a third clone, with PATH set to the system's default
(``/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin``, no
Python shims of the machine's account, so that Python is the system's
3.13) and an empty HOME. All 15 steps passed in 626 s by the script's clock,
10 min 25 s of wall time; the top's mutants took 626 s, the flow lane 499 s.

Run C4: fewer cores
-------------------

Commit 8a298e7 lets the lanes share the cores where CI_CORES is under 8
(before, the script stopped there); the path for 8 cores or more is that of
C1. In a fourth clone, ``make ci CI_CORES=6`` gave the flow 4 cores, the top
2 and the top's mutants 2, and printed that the lanes ask for 8. All 15
steps passed in 1,776 s (29 min 36 s of wall time), held by the top's
mutants on 2 cores, with the same draw and verdicts as C1. The machine has
15 cores, so the lanes did not really share them here; on a runner with 6
cores the flow and top lanes would run slower as well. By C1 and C4, the top's
mutants take about 290 s that more cores do not shorten and about 2,850
core-seconds of mutant runs, so the 20-minute aim needs about 4 cores for
them, 10 in all.

Not run
-------

A run under a new account without root was started and stopped: the
machine's sign-off command runs a Python that lies in root's home, which
such an account cannot read, so its first sign-off step failed (permission
denied) before any check of the project ran. Continuous integration runs
``.ci/run`` as root.

Run C5: release 1.3
-------------------

Commit d7250ec, release 1.3's candidate, with its clock gates, new flow
stages and the lockstep and power scripts, was cloned into an empty folder
and ``.ci/run`` started there as in C1, with nothing else running on the
machine. It passed all 15 steps in 610 s, 10 min 10 s of wall time, held by
the top's mutants as before; the flow lane's steps add up to 458 s and the
top lane's to 152 s.

.. code-block:: text

   step                       lane     cores  seconds  result
   function_rml_vote          flow     4      242      passed
   function_poulton_rml       top      2      149      passed
   mutants_poulton_rml        mutants  9      610      passed
   flow_rml_vote              flow     4      43       passed
   synth_poulton_rml          flow     4      99       passed
   total                      all      15     610      passed


Run C6: release 1.4's first candidate on 6 cores
------------------------------------------------

Commit 578f89a was cloned into an empty folder, and ``make ci CI_CORES=6``
was run there with an empty environment but for PATH and an empty HOME,
beside run S26 (``make signoff THREADS=8``), so that the two together used 14
of the 15 cores. It passed all 15 steps in 1834 s, 30 min 34 s, held by the
top's mutants on 2 cores, as in C4. The later commits change no step that
these checks run but the top's ECO stage, which ``make ci`` does not reach.

.. code-block:: text

   step                       lane     cores  seconds  result
   function_rml_vote          flow     4      268      passed
   function_poulton_rml       top      2      182      passed
   mutants_poulton_rml        mutants  2      1834     passed
   flow_rml_vote              flow     4      55       passed
   synth_poulton_rml          flow     4      151      passed
   early_rml_vote             flow     4      37       passed
   total                      all      6      1834     passed

Run C7: release 1.4 on 6 cores
------------------------------

Commit 2a98e1e, release 1.4, was cloned into an empty folder, and ``make ci
CI_CORES=6`` was run there with an empty environment but for PATH and an
empty HOME, beside run S32 (``make signoff THREADS=8``). It passed all 16
steps in 1806 s, 30 min 6 s, held by the top's mutants on 2 cores. The new
step, the tests of the partition's surviving mutants, took 43 s in the top
lane, which waits for the mutants lane in any case. No run on 15 cores was
made for release 1.4; C5 measured 10 min 10 s there for release 1.3, whose
steps the release keeps but for the new one.

.. code-block:: text

   step                       lane     cores  seconds  result
   survivor_tests             top      2      43       passed
   function_rml_vote          flow     4      253      passed
   function_poulton_rml       top      2      149      passed
   mutants_poulton_rml        mutants  2      1806     passed
   flow_rml_vote              flow     4      48       passed
   synth_poulton_rml          flow     4      125      passed
   total                      all      6      1806     passed

Run C8: release 1.4 on 15 cores
-------------------------------

Commit bbe8508, whose changes after release 1.4's 2a98e1e are records and
documents only, was cloned into an empty folder and ``.ci/run`` started there
with an empty environment but for PATH and an empty HOME, with nothing else
running on the machine. It passed all 16 steps in 605 s, 10 min 5 s, held by
the top's mutants on 9 cores, as in C5.

.. code-block:: text

   step                       lane     cores  seconds  result
   survivor_tests             top      2      27       passed
   function_rml_vote          flow     4      251      passed
   function_poulton_rml       top      2      137      passed
   mutants_poulton_rml        mutants  9      605      passed
   flow_rml_vote              flow     4      33       passed
   synth_poulton_rml          flow     4      110      passed
   total                      all      15     605      passed

Run C9: release 1.5's candidate on 6 cores
------------------------------------------

The landing checks of release 1.5 add the early sign-off of both 133 MHz
configurations to the flow lane, on the partition's placed DEF and the top's
synthesized netlist (32 s and 11 s). ``make ci CI_CORES=6`` on a clean clone
of eb646db, whose flow and checks are those of the release commit 794ea2a
less the ECO's limit repair, passed all 18 steps in 1752 s, 29 min 12 s,
beside the release candidate's ``make signoff`` (run S35), held by the top's
mutants on 2 cores as in C7.

.. code-block:: text

   step                       lane     cores  seconds  result
   survivor_tests             top      2      36       passed
   function_rml_vote          flow     4      260      passed
   function_poulton_rml       top      2      163      passed
   mutants_poulton_rml        mutants  2      1752     passed
   flow_rml_vote              flow     4      42       passed
   early_rml_vote             flow     4      36       passed
   early_rml_vote_133         flow     4      32       passed
   synth_poulton_rml          flow     4      248      passed
   early_poulton_rml_133      flow     4      11       passed
   total                      all      6      1752     passed

Run C10: release 1.5 on 15 cores
--------------------------------

Commit b5d51f1, whose changes after release 1.5's 794ea2a are records,
documents and the proof scripts, was cloned into an empty folder and
``.ci/run`` started there with an empty environment but for PATH and an empty
HOME, with nothing else running on the machine. It passed all 18 steps in
571 s, 9 min 31 s, held by the top's mutants on 9 cores. The early sign-off
of the two 133 MHz configurations added 36 s to the flow lane, which does not
hold the run.

.. code-block:: text

   step                       lane     cores  seconds  result
   function_rml_vote          flow     4      235      passed
   function_poulton_rml       top      2      135      passed
   mutants_poulton_rml        mutants  9      571      passed
   flow_rml_vote              flow     4      33       passed
   early_rml_vote_133         flow     4      27       passed
   synth_poulton_rml          flow     4      211      passed
   early_poulton_rml_133      flow     4      9        passed
   total                      all      15     571      passed

Runs C11 and C12: release 1.6
-----------------------------

C11 ran ``make ci CI_CORES=6`` on a clean clone of aee3bfa beside run S40,
with an empty HOME. It passed 19 of 19 steps in 1814 s, 30 min 14 s. The new
step ``bench_control`` runs the control bench in the top lane (65 s). The
clone had no locked files beside it, and the lock step passed on the
command's LOCK N/A; the step now passes only on LOCK PASS, which it was
seen to refuse without the locked files.

C12 ran ``.ci/run`` on a clean clone of 17dedd3, beside the locked files,
with an empty environment but for the tool paths and an empty HOME, on 15
cores beside run S41. It passed 19 of 19 steps in 853 s, 14 min 13 s, held
by the top's mutants on 9 cores.

.. code-block:: text

   step                       lane     cores  seconds  result
   lock                       top      2      1        passed
   bench_control              top      2      53       passed
   function_rml_vote          flow     4      262      passed
   function_poulton_rml       top      2      232      passed
   mutants_poulton_rml        mutants  9      753      passed
   synth_poulton_rml          flow     4      416      passed
   early_poulton_rml_133      flow     4      14       passed
   total                      all      15     853      passed

Runs C13 and C14: release 1.7
------------------------------

C13 ran ``make ci CI_CORES=6`` on a clean clone of 67ef20a, beside the
locked files and beside run S42, with an empty environment but for the tool
paths and an empty HOME. It passed 19 of 19 steps in 1824 s, 30 min 24 s,
held by the top's mutants on 2 cores (1824 s), with the lock step on LOCK
PASS. The landing checks do not run the ECO stage that release 1.7 changed;
run S42 ran it.

C14 ran ``.ci/run`` on a clean clone of eb1604b, beside the locked files,
with an empty environment but for the tool paths and an empty HOME, on 15
cores with nothing else running. It passed 19 of 19 steps in 1058 s, 17 min
38 s, with LOCK PASS; the flow lane ended last (synthesis of the top 597 s,
then the partition's design, bench, coverage and mutants).
