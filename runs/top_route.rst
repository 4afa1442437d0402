Both levels: clock trees and routing
====================================

These runs (R2 for the partition, R3 for the top) took both levels from
placement to a merged GDS on the committed RTL of b97169e with COLLECT_LANES
at 1, and the scripts of 477947c. Both levels together take about 2 minutes
from floorplan to GDS on 8 threads.

Clock tree
----------

The partition's tree gives 1.20 to 1.48 ns of internal latency at the slow
corner. At the top, the tree builder alone gave 2.37 to 2.67 ns to the top's
sinks, the partition clock pins among them, and did not allow for the
partitions' own latency. The top now has a trunk of six sg13g2_buf_16 from
the south-west pin up the west margin and along the band to its centre, and
two buffers before each partition's clock pin, sized from the partition's
slow view, so that the partitions' registers arrive within 50 ps of the top's
mean.

.. table:: Core clock, flat over both levels (scripts/clock_tree_check.tcl)

   ======= ================= ========= ============
   corner  insertion (ns)    skew (ns) limit
   ======= ================= ========= ============
   slow    2.678 to 3.208    0.530     5.1 and 0.7
   fast    1.166 to 1.395    0.229     5.1 and 0.7
   ======= ================= ========= ============

The earliest sinks are the edge-store macros, whose clock arrives early on
purpose to give their inputs hold margin.

Routing
-------

With the plan's band, the top's global route overflowed outright in the
store's port gaps, and with lower reserves still left 18 to 50 edges short of
tracks. The port gaps grew from 8 to 12 rows and the store channel from 16 to
20 rows, so the die grew from 2,381.28 by 3,333.96 um to 2,413.92 by
3,379.32 um, still 1.3999:1 with 60.00 um between the partitions. A lower
placement density alone also routed, but with +0.14 ns at global route instead
of +0.64 ns and six times the detailed-route time. The routing stage now stops
when any edge holds more wires than free tracks.

.. table:: Timing through the stages (flow extraction, ns, setup / hold)

   ===================== ======================== ========================
   stage                 rml_vote                 poulton_rml
   ===================== ======================== ========================
   tree, repaired, slow  +1.054 / +0.149          +1.203 / +0.208
   global route, slow    +1.506 / +0.181          +0.668 / +0.200
   detailed route, slow  +1.581 / +0.090          +1.021 / +0.105
   final, slow           +1.580 / +0.206          +1.025 / +0.325
   final, fast hold      +0.101                   +0.105
   router violations     0                        0
   antenna violations    0                        0
   ===================== ======================== ========================

Sign-off's own timing (``--only slack,electrical,clocks``) passed at both
levels: the top at +0.620 ns setup and +0.070 ns hold, the partition at
+1.899 ns and +0.093 ns. Flat across the hierarchy (scripts/flat_timing.tcl)
the worst setup is +0.620 ns and the worst hold +0.081 ns in both modes and at
both corners. The top's worst setup path is the release of the core reset,
which fans out through a chain of small buffers.

Not run here: the whole sign-off, the kit's DRC and LVS on the top, the strict
antenna deck, equivalence of the routed netlists and the scan simulation on
the final netlists.
