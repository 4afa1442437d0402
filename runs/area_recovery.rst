Area recovery in the frozen outline
===================================

Release 1.0 starts the partition at 66.8% of its frozen core (1,466,237 um2)
against the specification's 54%, which the outline check takes within 2
points. At 56% the standard cells may take 435,600 um2 beside the 385,066 um2
of the four accumulator macros, and at 54% 406,700 um2. Release 1.0 has
593,528 um2 (make area), so the target needs 27 to 31% less standard-cell area at the
floorplan. Three attempts were made in the frozen outline. Together they
bring the partition to 65.9%, and the target stays open in signoff/pending.

Where the area goes
-------------------

``make area`` synthesizes the partition with its units kept as modules, so
that the cell report gives each unit's cells, and writes the word-level design
for the operator counts. Its totals equal the flow's flat synthesis to 0.1%.
The tables of release 1.0 are in :doc:`area/rml_vote_release_1.0`, and those
of release 1.1 in :doc:`area/rml_vote_release_1.1`. The release 1.0 figures
by unit:

.. table:: Standard cells of release 1.0 by unit (make area, b16126e)

   ============= ====== ============= ====== ===== ========
   unit          cells  um2           share  flops flop um2
   ============= ====== ============= ====== ===== ========
   rml_raster     8,072       110,212  18.6%   844   41,354
   rml_bank (4)   8,769       158,591  26.7% 1,884   92,295
   rml_retire    13,868       293,154  49.4% 4,056  198,719
   rml_vote_link    837        24,977   4.2%   418   20,477
   rest             412         6,594   1.1%    77    3,772
   all           31,958       593,528 100.0% 7,279  356,617
   ============= ====== ============= ====== ===== ========

Flip-flops take 60.1% of the standard-cell area (45.8% without a reset, 14.3%
with one), multiplexer cells 14.5%, inverters and buffers 6.3%, and XOR cells
3.0%. The scan swap later adds 14.5 um2 to every flop (105,656 um2 in all),
which the floorplan figure does not count. The flops are the design's
storage, not pipeline copies:

.. table:: Largest register groups of release 1.0

   ======================================== ====== ========
   group                                    flops  um2
   ======================================== ====== ========
   retire line buffers, rows r - 1 and r    2,048  100,330
   bank queue entries, 8 of 25 bits a bank    800   39,190
   bank forwarding and read words             640   31,350
   retire staging, 4 half-words a lane        512   25,080
   retire slot map, 32 rows of 16 groups      512   25,080
   retire guard store, 32 rows of 2 counts    512   25,080
   broadcast input FIFO of 8                  248   12,150
   rasterizer pool of three half-edges        336   16,460
   ======================================== ====== ========

Every one of these is sized by the specification: the peak test's 3 by 3
window needs two full rows of 128 bins of 8 bits while the third streams in,
the slot map and guard store cover the window's 32 rows, the bank queue and
staging depths set the rate that the testbench holds, and the input FIFO
depth is an interface figure. Everything but the flops is 236,900 um2, so
the target would need two thirds of all logic removed with the flops left
whole. The following were examined and not built:

- Registers without reset. Every flop of the kit has a reset pin
  (sg13g2_dfrbpq_1 is 49.0 um2 with or without a reset), so dropping resets
  saves no cell area.
- A separable 3 by 3 peak test. The test compares each centre with its three
  north and three south neighbours and shares the east-west compares between
  neighbouring bins, about 1,030 of the retire unit's 1,906 comparator bits.
  Because the north side is strict and the south side is not, a shared column
  maximum needs a 9-bit compare and select for each column and still 3
  compares a bin, so it saves less than a compare a bin and adds a select.
- Latch-based storage for the entry arrays (sg13g2_dlhrq_1 is 27.2 um2).
  The scan flow swaps flops only, and the line buffers shift every step, so
  latches would need a new test and timing method.

Attempts
--------

Each attempt was built to detailed placement on its own and measured by the
outline check at the floorplan, with the one before it in place.

1. **Mapping at high effort** (51d32a0). The breakdown synthesis at the
   default effort already meets the clock with 0.003 ns to spare by its own
   estimate, so a goal of area changed nothing. High effort trades the
   spare time of the units with setup margin for area: 31,293 cells and
   587,449 um2 in the flow's synthesis (6,317 um2 less), 66.3% at the floorplan, +0.85 ns
   setup at placement. Kept.
2. **Buffering left to placement.** The 1,358 buffers of synthesis (11,979
   um2) were removed at the floorplan, for 65.5% there. Placement buffered the same
   nets again, and its area was 1,119,307 um2 against 1,118,157 um2 after
   attempt 1, so the area only moved to a later stage. Not kept, because the
   lower floorplan figure would not be a smaller design.
3. **Return path of the banks** (5e196c5). Each bank returned a retired word
   through a registered copy (rd_word and rd_addr) that the retire unit then
   registered again in its staging. The word now leaves from the bank's
   select stage and is registered once, in the staging. This drops 136 flops
   and the four report clock gates, and a retired word reaches the staging a
   cycle earlier. 31,174 cells and 580,360 um2, 65.9% at the floorplan, +0.35
   ns setup at placement (the bank's merge path, not the return path). Kept.

.. table:: Before and after each attempt

   ============================== =========== =========== =========== ===========
   figure                         release 1.0 attempt 1   attempt 2   attempt 3
   ============================== =========== =========== =========== ===========
   rml_raster cells (make area)   8,072       7,957       7,957       8,095
   rml_bank cells, 4 copies       8,769       8,673       8,673       8,566
   rml_retire cells               13,868      13,671      13,671      13,697
   rml_vote_link cells            837         842         842         841
   synthesized cells (flow)       31,966      31,293      29,935      31,174
   standard cells, um2 (flow)     593,766     587,449     575,470     580,360
   starting utilization           66.8%       66.3%       65.5%       65.9%
   placed area, um2               1,123,021   1,118,157   1,119,307   1,110,542
   setup at placement, ns         +0.81       +0.85       +0.96       +0.35
   routed utilization             79.4%       79.0%       not run     78.4%
   setup at sign-off, ns          +0.490      not run     not run     +0.582
   power at the workload, mW      36.9        not run     not run     37.4
   ============================== =========== =========== =========== ===========

Release 1.0's synthesis and placement figures come from a rebuild of f5e68e4
to detailed placement (its release record counts 31,962 cells by the breakdown
synthesis' basis). Attempt 2 counts synthesis' netlist less its removed buffers.
Attempt 3 is release 1.1, and its routed and sign-off figures come from run
S12, the partition's whole sign-off on commit 5e196c5. Attempt 1's routed
figure is the flow's own report.

What limits it
--------------

The two attempts kept recover 13,406 um2 (2.3% of the standard cells) and 0.9
points of starting utilization. The rest of the gap is storage that the
specification sizes: the two line buffers alone are 17% of the standard-cell
area, and the eight groups above are 46%. Reaching 54% in the frozen outline
needs a change to the memory plan, such as keeping the line buffers or the
staging in a macro, or a larger outline, and both are outside this job. The
partition's starting utilization stays in signoff/pending with its figure.
