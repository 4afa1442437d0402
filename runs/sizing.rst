First synthesis and the lane count
==================================

The first synthesis of the full RTL (commit 7d453b5) ran at the slow corner
with the registers kept, as the flow does for equivalence. The partition came
out at 17,751 cells against the plan's 15,100, and the top's own logic at
15,700 with two lanes, against 17,000 to 18,600.

.. table:: Cells by unit (synthesis, before clock tree, hold and tie cells)

   ===================== ======== ======= ================================================
   unit                  plan     synth   note
   ===================== ======== ======= ================================================
   rml_raster            3,500    5,060   pool of three half-edges, 8 steps a cycle
   rml_retire            4,000    7,963   second line buffer (1,056 flops), 8-entry
                                          staging a bank, 64 guard counters
   rml_bank (each)       1,100    810
   rml_vote_link         1,800    871
   rml_vote in all       15,100   17,751  17,862 after the retiming of commit b97169e
   rml_normalize                  3,094   12-iteration CORDIC, 2 iterations a stage
   rml_histogram                  3,132
   rml_collect                    1,952   without its lanes
   rml_collect_lane      2,500    1,705   8-bit offsets, exact within 127 pixels
   top in all, 1 lane             13,711
   top in all, 2 lanes   18,600   15,700
   top in all, 4 lanes            20,070
   ===================== ======== ======= ================================================

The unit figures come from each unit's own synthesis, so they do not add up
exactly to the level's total. The retire unit is the main overshoot. The
second line buffer comes from the second review (the peak test of row r waits
for row r + 1), and the staging keeps the rate of one marker in one stripe at
3.48 cycles an edge, against 3.76 with 4 entries.

The lane count
--------------

The plan sets ``COLLECT_LANES`` after the first synthesis so that four
partitions and the top come nearest 77,000 cells.

.. table:: Design total by lane count

   ===== ======== ========
   lanes cells    from 77,000
   ===== ======== ========
   1     84,715   +7,715
   2     86,704   +9,704
   4     91,074   +14,074
   ===== ======== ========

One lane is nearest, so ``COLLECT_LANES`` is 1 from commit 040c585. A
candidate then takes 4,096 cycles to check. The top's bench passes all its
runs at one lane, and the workload's edge interval is 2.88 cycles
(``edge_interval_x100`` = 288, limit 400), against 2.53 at two lanes.
