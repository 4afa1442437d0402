Whole sign-off runs
===================

S1 was the first whole run of the partition, on commit 49dfcd9. It passed 27
checks, DRC and LVS among them, and failed three:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": bc_data[30], bc_data[31]
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for rml_vote

The partition reads neither the polarity nor the frame parity of a broadcast
record, so those bits are listed with that reason. The benches gained the
seams case and checks of each partition's dropped-vote count (74326c8), which
took the partition to 29 of 30 mutants. S2 ran with ``--record`` and passed.

A first whole run of the top, on the layout before 6598d4f, failed four
checks that S3 passes:

.. table:: Top: first whole run against S3

   ========== =============================================== ===============================================
   check      first run                                       fix, and S3
   ========== =============================================== ===============================================
   crossings  731 unlisted crossings; rst_n reached two       schemes for the handshake (c61dd43); the bridge
              bridge flops that fed the handshake directly    samples rst_n through a synchronizer (6598d4f);
                                                              8 of 8
   equiv, rtl the partitions' scan inputs differ, rewired by  held at 0 with scan_en (c61dd43); 6 of 6 and
              the top's chain stitching                       7 of 7
   gatesim    workload failed from two random starts: the     the memory model drops open reads at reset
              memory model reported a 298-cycle vote loop     release too (9ba3d44); 24 of 24
   lvs        the partition's GDS had no passing run of its   S2 signed that GDS off; 11 of 11
              own
   ========== =============================================== ===============================================

The bridge change was a design fault, not a listing. Two flops cleared by the
rst_n pin itself fed the handshake logic, so a reset falling close to a pclk
edge could reach part of the bridge and not the rest, which is the case that
the second review raised. The reset runs of the top's bench passed before and
after the change.

The top's DRC ran the kit's main rules only (``extra_rules = false``), as a
release of over 10,000 cells does; the first run had spent over half an hour
in the extra rules without finishing.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        48 of 48 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS poulton_rml: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own scripts then passed on the layouts of S2 and S3: flat
timing (setup +0.128 ns, hold +0.071 ns over func and shift at slow and fast),
clock insertion 3.126 ns and skew 0.517 ns over every register and macro clock
pin of both levels, static IR drop 0.13% summed over both levels and DC
current at most 10.3% of the LEF limits, all 8 chains shifting at both
levels, no control output unknown after reset, the outlines and channels, and
no withdrawn shape. The top's power and IR drop rest on the partition's
abstract for its current, so they are estimates.

S4 ran ``make signoff THREADS=8`` on a clean checkout of caeb0c8 with an
empty build folder. It rebuilt both levels from RTL to GDS, and both whole
runs gave SIGNOFF PASS with their figures within the record's 2% of
``signoff.csv``. All seven project scripts passed, with the same figures as
above.
