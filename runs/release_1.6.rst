Release 1.6
===========

Release 1.6 mends two faults of release 1.5's RTL and times the scan enable
in the shift mode, and is laid out once for both grades. The changes:

- The APB bridge reads the core's reset level and the acknowledge through
  two-flop pclk synchronizers that only presetn clears. Before, the core
  reset cleared the acknowledge synchronizer and the core-up flops
  asynchronously, so they fell at a moment unrelated to pclk, and the
  handshake flops that read them could resolve differently at one edge
  (request left high, bus hung until presetn). The crossing entry of the core
  reset, at both grades, is now a synchronizer crossing into the bridge's
  core-up synchronizer alone.
- A CTRL.FLUSH write is held (pready low) while three flushes wait for room
  in the input buffer. Before, the two-bit count stopped at 3 and dropped a
  fourth flush while its write completed, which inverted every later
  record's frame parity.
- Both shift modes leave scan_en free as a port on clk with the tester's
  10 ns budget, where they held it at 1 by case analysis. No mode timed the
  scan enable trees before.

Release 1.6 is commit 01fbea7. It was cloned into an empty folder, with an
empty build folder and an empty environment (only the tool paths and the
kit set), and ``make signoff THREADS=8`` was run there (run S40), then
``signoff run --release`` on all four configurations on the same layouts
(run S41), then ``make views THREADS=4``. The commits after 01fbea7 hold
records, pictures, documents and a stricter lock step of the landing checks;
none changes RTL, a bench, a constraint, a stage's script or a setting. The final DEFs of S40 are the same files as
those of the working build of runs V2 and S39.

The clone had no ``../shared`` beside it until S40's first two whole runs
had started, so their lock check was not applicable. The lock check passed
on the same commit on its own, in S40's two 133 MHz runs and in every run of
S41.

``make signoff`` took 114 min 5 s, beside the landing checks C11 and
``make views``. Its figures equal those that run S39 recorded in
``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   signoff: signoff_rml_vote passed (1179 s)
       SIGNOFF PASS rml_vote: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml passed (1041 s)
       SIGNOFF PASS poulton_rml: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff: signoff_rml_vote_133 passed (1107 s)
       SIGNOFF PASS rml_vote_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff_poulton_rml_133 passed (1093 s)
       SIGNOFF PASS poulton_rml_133: 31 passed; not applicable: frozen, rebuilt, faults
   flat_timing: PASS worst setup 1.016 ns, worst hold 0.102 ns over 4 sessions        (118 MHz)
   flat_timing: PASS worst setup 0.060 ns, worst hold 0.102 ns over 4 sessions        (133 MHz)
   flat_timing: scan_en in shift at fast: setup 27.808 ns, hold 0.358 ns
   clock_tree_check: PASS insertion 3.758 ns (limit 5.1), skew 0.628 ns (limit 0.7) over 2 corners, store lead 0.318 ns (target 0.10 at slow)
   ir_em_check: PASS worst rail 0.12% of 3%, worst DC current 10.3% of its limit    (118 MHz)
   ir_em_check: PASS worst rail 0.13% of 3%, worst DC current 11.6% of its limit    (133 MHz)
   scan_shift_sim: PASS poulton_rml: 8 of 8 chains shift, 31806 flops on chains of 31806 in 1 s
   check_outline: OPEN 5 of 6 targets met, open: partition starting utilization: ... starting utilization 65.7%
   noise_check: FAIL poulton_rml, nets over 0.30
   lockstep: 24 passed, 0 failed
   signoff: failed steps: noise
   16 passed, 1 failed

``signoff run --release`` then passed all four configurations on S40's
layouts, with the lock check in each (run S41, ``reports/*_release_S41.txt``):

.. code-block:: text

   SIGNOFF PASS rml_vote: 30 passed; not applicable: frozen, rebuilt, levels, faults          (500 s)
   SIGNOFF PASS poulton_rml: 31 passed; not applicable: frozen, rebuilt, faults               (1040 s)
   SIGNOFF PASS rml_vote_133: 30 passed; not applicable: frozen, rebuilt, levels, faults      (449 s)
   SIGNOFF PASS poulton_rml_133: 31 passed; not applicable: frozen, rebuilt, faults           (1000 s)

Left out by the release runs, as the command's notes say: the kit's extra
DRC rules (a release of over 10,000 cells) and glitch power. ``make views
THREADS=4`` read back every view of both levels with a functional SDC for
each grade (4 min 13 s); its shift SDC leaves scan_en free.

Bench and crossings (runs V3, V4)
---------------------------------

The main top bench is locked, so the new tests stand in the control bench
(``tb/poulton_rml_control_tb.sv``, see the verification page). Each was run
on release 1.5's RTL (794ea2a's ``rtl/``) and on the mended RTL (run V3):

.. table:: Control runs on both RTLs (V3)

   =========================== ============================================ ==========================
   run                         release 1.5                                  release 1.6
   =========================== ============================================ ==========================
   ``reset_edges``             FAIL: handshake inputs changed 40 times      PASS, 0 changes
                               between pclk edges
   ``flush_backlog``           FAIL: STATUS 010 for 011, 011 for 010, 24    PASS, fourth write held
                               records with the wrong parity, presetn met   111 and 460 pclk cycles
                               no held write
   ``long_frame``              PASS, 5.05 cycles an edge                    PASS, 5.05 cycles an edge
   =========================== ============================================ ==========================

.. code-block:: text

   ERROR at 756.6 ns: bridge handshake input changed between pclk edges (last edge at 737.1 ns): core_up_sync core_up_delay core_up
   ERROR at 25079.6 ns: flush write 4 (entry 64) ended, but only 3 flushes have reached the input buffer
   ERROR at 113599.6 ns: STATUS is 010 after the case, expected 011

The long frame holds 11,000 edges with a candidate every 1,100 edges. It took
55,531 cycles, with 7 waits of over 1,000 cycles at edge_ready (28,983 cycles
in all, the longest 4,143), since every candidate's range is the whole store.

Sign-off's crossings check was run with the narrowed entries on the placed
top of release 1.5's bridge (3_1_place_gp of a build with only
``rml_apb_bridge.sv`` taken back) and on the mended one (run V4). The old
bridge fails, the mended one passes 11 of 11 items
(``reports/crossings_old_bridge_V4.txt``):

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 11 s
           fail unlisted/func: 6 crossings with no [[crossing]] entry: u_core_reset.release_n (clk) to u_apb_bridge.u_core_up_sync.q (pclk).
           fail synchroniser/u_core_reset.release_n: u_core_reset.release_n, u_apb_bridge.u_core_up_sync.meta: matches no crossing that an earlier entry has not taken

With scan_en free, the crossings search also follows the functional inputs in
the shift mode, where test_mode bypasses the reset synchronizers and rst_n
reaches the bridge's synchronizers and the statistics' gate enables (513
crossings, first seen on the mended placement). The shift mode times rst_n
as a port with the tester's budget, and a shift-only entry of scheme other
says so.

Lockstep traces against release 1.3's RTL then differed in three reset runs
of the top from the first access after a reset (``reset_apb``, ``reset_min``,
``reset_phases``), because the bridge's first request after presetn or
rst_n now waits for its synchronizers. The lockstep reference takes the
design's bridge, registers, input buffer and top (``--ref-take``), so it
still compares every other unit, and all 24 runs match.

Layout (runs V1, V2)
--------------------

The partition's RTL is unchanged, and its layout came out with the same
figures as release 1.5's (flow +0.091 and +0.102 ns at 7.518 ns). The top's
netlist changed by the bridge and the flush hold, and its layout with it.

The top's reset tree step first stopped on an inverter that synthesis put on
the core reset to the statistics gates' enables. The step now stops only on
an inverter that drives register clears.

.. table:: Top's worst setup at 7.518 ns in the flow

   ============================================ ========== ==========
   point                                        V1         V2
   ============================================ ========== ==========
   after the tree and repair                    +0.184     +0.184
   global route, before repair                  -3.392     -3.392
   global route, after repair                   +0.323     +0.323
   detailed route (ECO stage, before)           -0.989     -0.989
   after the ECO's edits                        -0.344     -0.344
   after one setup round on the routed wires    n/a        +0.142
   ============================================ ========== ==========

In V1 the failing paths ran from the collector's receive count and queue
valid bits into its queue entries, through a nor2_1 driving 0.147 pF (1.87 ns
slew) and an a22oi_1 and nand4_1 driving 0.07 to 0.08 pF, all of them long
nets of detailed routing that the global route had read shorter. The ECO's
setup repair works on the routed wires of existing nets and on estimates for
its own 239 buffers, one of which came out driving 0.18 pF. A first round of
setup repair on the routed wires, with every cell locked as in the edits,
resized and added nothing. Without
the locks, one round resized the weak drivers, 50 nets were routed again, and
the top met 7.518 ns by +0.142 ns in the flow and in sign-off (V2).

Figures
-------

.. table:: Release 1.6 against release 1.5 (runs S40 and S37)

   ============================================ ================ ================
   figure                                       release 1.5      release 1.6
   ============================================ ================ ================
   partition setup, 118 and 133 MHz             +1.048, +0.092   +1.048, +0.092
   top setup, 118 and 133 MHz                   +1.109, +0.152   +1.098, +0.142
   hold, partition and top                      +0.102, +0.151   +0.102, +0.149
   scan_en in shift, setup and hold, top        not timed        +26.014, +0.282
   scan_en in shift, setup and hold, partition  not timed        +27.108, +0.168
   flat setup, 118 and 133 MHz                  +1.048, +0.092   +1.016, +0.060
   clock insertion and skew, flat               3.724, 0.487     3.758, 0.628
   store macros' clock lead                     0.349            0.318
   workload power, top, 118 and 133 MHz (mW)    142.5, 160.6     142.6, 160.7
   workload power, partition (mW)               31.55, 35.56     31.55, 35.56
   top mutants caught (of 30, of 20)            26, 19           27, 19
   scan flops                                   31,805           31,806
   nets over 0.30 (noise check), partition, top 1, 1             1, 5
   ============================================ ================ ================

Open, weak or not run
---------------------

- Coupling noise stays open (``coupling_noise`` in ``signoff/pending``): the
  partition's clock branch at 0.312, as in release 1.5, and five nets at the
  top, worst the clock branch ``clknet_2_2__f__00578_`` at 0.384 and the scan
  enable net to the north partitions at 0.337. The ECO stage's noise repair
  runs before the new setup round and left these nets over its 0.27 with
  their drivers kept. No new repair was tried in this release. The command's
  verdicts do not include this check, but the project's step fails, so
  neither grade is fully signed off by the project's rule.
- The skew over all clock sinks rose from 0.487 to 0.628 ns of the 0.7 ns
  limit, and the flat setup at 133 MHz from +0.092 to +0.060 ns; both are
  met.
- The control bench's tests are thin in places (verification page), and the
  monitor runs on RTL only.
- The partition's starting utilization (65.7% against 54%) stays open, and
  ``make proofs`` still fails on mutant 96.
- Landing checks C11 (``make ci CI_CORES=6`` on aee3bfa, beside S40) passed
  19 of 19 in 30 min 14 s, without ``../shared`` beside the clone; their
  lock step printed LOCK N/A and was counted as a pass, so the step now
  needs LOCK PASS. C12 (``.ci/run`` on 17dedd3, 15 cores, beside S41)
  passed 19 of 19 in 14 min 13 s with the lock compared
  (:doc:`landing_checks`).
