Power recovery at the workload
==============================

Release 1.2 takes 37.4 mW in each ``rml_vote`` and 171.1 mW at the top with
its four partitions, on the workload of each level's testbench at 118 MHz and
the typical corner (run S17). Release 1.3 must take at least 15% less:
31.8 mW a partition and 145.4 mW at the top, which are now ``power_mw`` goals
of ``signoff/rml_vote.toml`` and ``signoff/poulton_rml.toml``. This record
gives where the power of release 1.2 goes, and each attempt that was made to
cut it, with its figures before and after.

Runs
----

.. table:: Runs of this record

   ===== =========== ======== ==========================================================
   run   level       commit   what
   ===== =========== ======== ==========================================================
   W0    both        2520fdf  ``signoff run --only power`` on release 1.2's layouts (the
                              ECO'd DEFs of run S17, rebuilt at 8 threads), split by
                              ``scripts/power_breakdown.py``; SRAM accesses counted on
                              the RTL by ``scripts/power_count/run.sh``
   W1    rml_vote    16bcc2b  first clock gates, RTL to GDS, sign-off's power check
   W2    rml_vote    16bcc2b+ line buffers gated by pairs of groups (not kept)
   W3    rml_vote    1ff2e2b  retire unit's enabled registers behind gates
   W4    rml_vote    1ff2e2b+ first older copy gated on the exact next operation (not
                              kept: 66.04% starting utilization)
   W5    both        759b1b6  first older copy gated on cycle 1 and the queue head
   W6    rml_vote    8f0d713  partition counters gated
   M7    rml_vote    ec3d2ce  the clock tree settings of the power change, with the
                              RTL of 8f0d713
   M8    both        f9994da  the flow's own noise treatment merged: a buf_8 beside
                              every clock gate
   M9    both        14cee08  a buf_8 beside far clock gates only, 0.2 ns of hold
                              margin at the top
   M10   both        937c93b  a buf_4 beside far clock gates of the partition
   M11   both        a838267  clock tree nets of 100 um or more with double spacing
                              (not kept)
   M12   both        6e629ef  clock buffers sized by the span of their nets, double
                              spacing on clock nets of 300 um or more (not kept)
   ===== =========== ======== ==========================================================

The M runs were built at 8 threads (M7 at 4) and judged by sign-off's power,
slack, clocks and parasitics checks, and then by ``scripts/noise_check.sh``.

Each RTL attempt was built from RTL to the routed GDS with the flow at 4
threads, which takes one to two minutes for the partition, and then judged
by sign-off's own power check (``signoff run signoff/rml_vote.toml --only
power``), on the layout and workload that the goal judges. The runs marked
``+`` ran on the working tree after that commit.

Where the power goes
--------------------

W0 splits sign-off's figures by cell class. Clock cells are found by
tracing each clock port through buffers, inverters and clock gates, and a
flop behind a gate counts as clocked in the share of cycles in which the
gate's enable is high. Held cycles are the clocked cycles less the toggles
of the flop's output.

.. table:: Release 1.2 by cell class (W0)

   =================================== =================== ===================
   class                               rml_vote, mW        poulton_rml own, mW
   =================================== =================== ===================
   SRAM macros                         14.27 (38.1%)       6.81 (31.8%)
   flops                               13.94 (37.2%)       7.43 (34.7%)
   clock buffers                       6.30 (16.8%)        5.37 (25.1%)
   clock gates                         0.43 (1.2%)         0.10 (0.4%)
   other logic                         2.50 (6.7%)         1.71 (8.0%)
   all                                 37.43               21.42
   =================================== =================== ===================

Sign-off's own split of the partition is clock 6.73, sequential 13.94,
combinational 2.50 and macro 14.27 mW, or 32.09 mW internal, 5.33 mW
switching and 0.01 mW leakage. At the top it is 5.47, 7.43, 1.71 and 6.81
mW (17.48, 3.94 and 0.01 mW). The top's 171.1 mW adds the partition's own
figure four times.

.. table:: Register groups of the partition in release 1.2 (W0)

   =============================== ===== ===== ===== ============ ======= ===============
   group                           flops gated mW    clock above, clocked held of clocked
                                                     mW
   =============================== ===== ===== ===== ============ ======= ===============
   retire line buffers             2,048 2,048 2.709 0.889          23.8%           93.6%
   bank queue entries                800   800 0.696 0.624           8.9%           78.6%
   bank forwarding and read words    512     0 2.746 1.009         100.0%           94.2%
   bank pipeline and queue control   436     0 2.434 0.886         100.0%           87.4%
   retire window and peak test       472    85 1.881 0.999          85.1%           95.8%
   rasterizer stages and marks       475   311 1.642 0.749          58.5%           87.7%
   rasterizer pool                   369   336 0.591 0.202          17.3%           74.4%
   retire staging                    512   512 0.295 0.337           4.9%           92.4%
   broadcast input FIFO              248   248 0.281 0.146           6.8%           65.4%
   port registers and counters        77     0 0.396 0.180         100.0%           92.7%
   other groups                    1,194 1,169 0.264 0.681           4.2%           93.4%
   all flops                       7,143 5,509 13.94 6.700          33.9%           91.1%
   =============================== ===== ===== ===== ============ ======= ===============

The 1,634 flops that are clocked in every cycle take 8.53 mW, and 3.57 mW of
the clock above them, and hold their value in 92.9% of their cycles. A flop
clocked in every cycle takes about 5 uW whether its value changes or not.
The line buffers shift in 23.8% of cycles, and in 96.5% of the pair shifts a
nonzero bin moves (a count of every step of the workload), so they do not
hold for lack of work.

At the top, 1,349 flops are clocked in every cycle and take 6.38 mW and 3.82
mW of the clock, 48% of the top's own power. They hold their value in 95.1%
of their cycles: the edge store's read words (248 flops, 1.11 mW), the
statistics counters of the register block (1.18 mW), the broadcast and
candidate link registers (1.26 mW) and the collector's scan control (0.64
mW).

SRAM accesses against those needed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counts come from the same workload runs, on the RTL, with counting
modules bound into the SRAM wrappers' parents.

.. table:: Accumulator bank accesses of the partition's workload (W0, 12,052 cycles, 4 banks)

   ============================================ ======
   accesses                                     count
   ============================================ ======
   reads                                        33,575
   reads whose word is forwarded instead           800
   writes (the sweep after reset apart)         33,575
   writes overwritten by the next operation         42
   retire writes                                18,952
   retire writes that leave the word unchanged   8,777
   sweep writes after reset                      1,024
   cycles without an access, per bank            17.4%
   ============================================ ======

Every read is needed but the 800 (2.4%) whose word is then forwarded from
the pipeline, and every write but the 42 that the next operation overwrites.
8,777 retire writes (26% of all writes) clear lanes that are already zero,
because a retired group is read and cleared in all four banks when only one
of its words was voted.

The edge store makes 12,066 reads and 6,569 writes in the top's workload
(28,412 cycles). Each record is written into one half of a word, so half of
the writes would be saved by writing both halves at once, and 7,173 reads
(59%) fetch a word that holds no record within 66 rows of the candidate's
centre, which the collector's lanes can never use. The four macros are idle
in 83.6% of cycles.

Attempts
--------

1. **Clock gates on the groups that hold** (W1, 16bcc2b). The plan in the
   specification's Power section, reviewed as ``doc/design_review.rst``
   records (P1 to P10): the bank's pipeline stages behind gates on their
   valid bits, the oldest forwarding copy on its match, the sweep counter,
   the retire unit's issue and return progress, the rasterizer's mark and
   guard pulses and the partition's broadcast data; at the top the
   statistics counters, the edge store's address and read data, and the
   link data registers. The partition fell from 37.43 to 35.59 mW:
   sequential power from 13.94 to 11.30 mW, while the clock tree rose from
   6.30 to 6.88 mW (2,203 cells for 219 gates, where release 1.2 had 1,842
   for 184).
2. **Line buffers by pairs of groups** (W2, not kept). A pair of groups was
   to be clocked only when counts move into it, with a flag for each pair.
   The pairs were live in 93% of the steps, so the flops saved 0.6 mW while
   the 16 new gates' subtrees added 0.8 mW of clock, and the partition took
   35.77 mW. The count of nonzero pair moves above shows why.
3. **Enable multiplexers of the retire unit** (W3, 1ff2e2b). The row queue,
   the pending row, the test parameters and the test map loaded through an
   enable multiplexer on the free clock. Behind gates on their own load
   conditions they lose the multiplexers: 34.89 mW, and the starting
   utilization fell from 65.93% to 65.74%.
4. **First older copy on its need** (W4, W5, 759b1b6). The bank's first older
   copy was clocked in every valid cycle (72%) but read only when the
   select takes it in the next cycle, or when the head that enters cycle 1
   takes it as the oldest copy. Gating it on those two compares gave 33.85
   mW with the exact next-operation address (W4), but synthesis then put the
   partition at 66.04%, over release 1.2's 65.86%. Comparing with the queue
   head alone, which the sweep never needs, gave 34.15 mW at 65.80% (W5).
5. **Partition counters** (W6, 8f0d713). The drop and candidate counters
   behind gates on their events: 33.76 mW.

6. **Clock tree with smaller cells** (M7, 1e4731d to 26d6e88). The tree
   builder treats the net behind each of the 229 gates as a tree of its own,
   with its own root buffer and leaf clusters. It headed each with a buf_16,
   so that 165 of the 183 buf_16 stood below gates, and the 60 um cluster
   diameter cut the gated groups, which spread along a bank's channel, into
   leaves of 4.2 sinks on average. buf_2 leaves, buf_4 heads and 100 um
   clusters took the tree from 7.11 to 5.11 mW in the estimate after the tree
   (``scripts/power_estimate.sh``, within 1% of sign-off on the same layouts),
   and the partition to 32.25 mW at sign-off. :doc:`../doc/flow` gives the
   tree before and after, and the variants that were not kept.
7. **Clock gate buffers** (M8 to M10). The flow's noise treatment put a buf_8
   beside every clock gate, since a gate drove up to 190 um to its branch's
   head at 0.305 of the supply. The tree builder copies that buffer into the
   branch's clusters (508 buf_8 copies), and the partition rose to 33.13 mW.
   Half of the gates stand within 14 um of their flops' middle, so only the
   gates farther than 60 um now get a buffer (32.61 mW, M9), and a buf_4 in
   the partition (32.09 mW, M10). With buf_4 heads, three of the partition's
   clock nets then came out at 0.305 to 0.320 of the supply. Double spacing
   on every clock net of 100 um or more (M11) left one of the partition's
   clock nets at 0.310, flagged a reset net in the router's estimate and put
   five of the top's trunk nets at 0.30 to 0.35. Clock buffers sized by the
   span of their nets (M12) cost the partition 0.45 mW and left three other
   nets of the partition and two of the top at 0.30 to 0.34. Neither was
   kept, and the flow of M10 is release 1.3's.

At the top, W5 gives the top's own cells 16.89 mW against 21.42 mW: the
clock tree 4.53 against 5.47 mW, the flops 4.60 against 7.43 mW and the
edge store's macros 5.95 against 6.81 mW, since their address pins no
longer follow the collector's requests in idle cycles.

.. table:: Partition figures by attempt (sign-off's power check)

   =================== ====== ====== ====== ====== ====== ======
   figure              W0     W1     W2     W3     W5     W6
   =================== ====== ====== ====== ====== ====== ======
   power, mW           37.43  35.59  35.77  34.89  34.15  33.76
   clock, mW           6.73   7.47   8.33   7.35   7.01   6.78
   sequential, mW      13.94  11.30  10.70  10.83  10.37  10.21
   combinational, mW   2.50   2.56   2.49   2.45   2.51   2.51
   macro, mW           14.27  14.26  14.26  14.26  14.26  14.26
   clock gates         184    219    240    223    227    229
   starting            65.86% 65.93% 65.81% 65.74% 65.80% 65.82%
   utilization
   =================== ====== ====== ====== ====== ====== ======

.. table:: Flow runs of the gated RTL (sign-off's power, slack and parasitics checks, then the noise check)

   ===== ========= ========== ========== ========== ========= ========== ========== ===========
   run   rml_vote  setup, ns  hold, ns   noise,     top own   setup, ns  hold, ns   noise, top
         mW                              nets over  mW                              nets over
   ===== ========= ========== ========== ========== ========= ========== ========== ===========
   M7    32.25     +0.551     +0.085     not run
   M8    33.13     +0.486     +0.087     not run    16.00     +0.599     +0.007     not run
   M9    32.61     +0.665     +0.092     not run    16.13     -0.750     +0.112     not run
   M10   32.09     +0.586     +0.087     3          15.93     +0.912     +0.133     0
   M11   32.17     +0.561     +0.076     1 (a)      15.80     +0.514     +0.170     5
   M12   32.61     +0.293     +0.067     3          16.10     +0.425     +0.138     2
   ===== ========= ========== ========== ========== ========= ========== ========== ===========

(a) and a reset net flagged by the router's estimate. M9's top missed setup
by 0.750 ns on a broadcast data bit, which the top's ECO stage had rerouted
round a crowded place after its repairs (the flow's own figure went from
+0.775 ns before the ECO to -0.308 ns after it). M8's top held +0.007 ns on a
scan hop into a gated collector register, whose clock sign-off's extraction
put 0.1 ns later than the flow's; from M9 on, the top's hold repair keeps 0.2
ns.

Fourth attempt: macro reads on need (release 1.4)
-------------------------------------------------

The four accumulator macros took 14.26 mW of the partition's 32.09 mW in
release 1.3, and no earlier attempt moved them. ``scripts/macro_power.py``
splits each macro's figure by what its Liberty charges for, from sign-off's
activity file, and checks the sum against sign-off's figure for that macro
(it fails beyond 0.5%; the first version, which left out the bus pins, missed
by 0.56% and failed). The check weighs an access by the product of its enable
pins' shares of time at 1, so the reads, whose two enables are one signal,
cost in proportion to the square of the read share.

.. table:: Accumulator macros at the workload, four macros (S20 and K4)

   ========================================== ========= =========
   charge                                     S20       K4
   ========================================== ========= =========
   port A, reads                              5.955 mW  5.675 mW
   port B, writes                             8.134 mW  8.134 mW
   clock edges of a port that is not enabled  0.078 mW  0.079 mW
   address, data and enable pin toggles       0.085 mW  0.085 mW
   sum                                        14.252 mW 13.973 mW
   sign-off's figure                          14.257 mW 13.978 mW
   read share of the cycles, per bank         69.3% to  67.6% to
                                              69.9%     68.3%
   ========================================== ========= =========

The pins of both ports already hold in cycles without an access, and the
clock edges of a port that is not enabled are charged only for enable states
(write enable high with the macro enable low) that the design never has, so
the reads were the only charge to cut. From release 1.4 a bank does not read
a word that the select stage will take from the pipeline, which is the 800
reads (2.4%) that the access count above found. The plan was reviewed before
the RTL changed (A1 to A10 in ``doc/design_review.rst``).

The reads fell by 0.280 mW in sign-off's figure. The energy actually saved is
2.4% of the reads, about 0.21 mW, since the check's product counts the
shared enable twice. The other parts moved with the way the compares were
built and with the setup and noise repairs:

.. table:: Partition power by part (sign-off's check)

   ============= ========= ========= ========= ========= ===============================
   part          S20       K2        K4        S23       cause of the change
   ============= ========= ========= ========= ========= ===============================
   macros        14.257    13.978    13.978    13.978    reads on need
   sequential    10.161    10.160    10.152    9.955     S23: cycle 4's address and
                                                         valid bit go (below)
   clock         5.180     5.279     5.283     5.116     K2 and K4: a new tree, four
                                                         read word gates and the noise
                                                         repair's larger heads; S23:
                                                         two gates fewer a bank
   combinational 2.491     2.550     2.647     2.529     the head compares, the setup
                                                         repair to 0.9 ns
   total         32.089    31.967    32.060    31.579
   ============= ========= ========= ========= ========= ===============================

K2 to K4 kept release 1.3's forwarding compares in cycle 1 and added the
three head compares beside them for port A only, as the review proposed, with
a gate on the read word register. K2 (31.97 mW) left sign-off's setup at
+0.400 ns, 0.186 ns below release 1.3, and K4, with the setup repair that
mends it, took 32.06 mW. The extra compares also raised the starting
utilization from 65.82% to 65.86%, above release 1.3's.

The release (S23, RTL of faa8dc3) registers the head compares behind cycle
1's gate and drops cycle 1's compares and the read word gate. Cycle 4's
address and valid bit then feed nothing, and synthesis removes them with the
cycle-4 gate: 7,120 registers against 7,144, 229 clock gates against 233,
and a starting utilization of 65.77%. The partition takes 31.58 mW, under
the goal of 31.8 mW, with setup at +0.709 ns and hold at +0.082 ns. The power
goal is met, so its row has left ``signoff/pending``.

Examined and not built
----------------------

- **Skipping unchanged retire writes.** The largest single saving left
  would be the 8,777 retire writes that clear lanes that are already zero,
  about 2.9 mW of the partition by the macro's energy per access. The
  level testbench's retire check, which is locked, finds a retire of a
  group that the row never voted by matching each unchanged write against
  the row's counts. With those writes gone the check would have nothing to
  match, so the change would give up that test.
- **Gating the macros' clocks.** The Liberty charges nothing for an edge of
  a port whose enables are low, so a gate would save only the 0.08 mW that
  the check charges for enable states the design never has, and it would
  move the macros' clock arrival in the vote loop.
- **Skipping the write of a word that the next operation overwrites.** 42
  writes (0.1%). The locked model pairs each write with the oldest unanswered
  read of its word, so the next operation's write would be paired with the
  earlier read and counted as a 4-cycle loop.
- **Line buffers addressed instead of shifted.** Writing only the entering
  pair and reading the pairs by index would clock an eighth of the flops, but
  needs 8-way multiplexers on 256 bits, about 2 points of starting
  utilization.
