Rate closure after RTL freeze
=============================

The frozen design (RTL 6598d4f) met the workload's rate (288) but not the
sustained rate of one edge every 4 cycles on a straight line. Every row
retirement drained the rasterizer and then issued 16 read-and-clear
operations in every bank, voted or not, with votes held for about 20 cycles.
A steep line advances one bin row every 4 edges, so it ran at 8 to 9 cycles an
edge. A partition that the line never reached still paid for every row. The
bank queues never held more than one entry, so no update could merge with a
later one.

The change (e624f43) retires only the word groups marked in a per-row slot map,
in each bank's queue behind the votes of older edges, without draining. The
pool offers each bank two updates a cycle, so that a backlog forms in the
queue, where an update merges into the open entry of its word with 4-bit lane
increments. The peak test takes 16 columns a cycle. The specification's
Throughput, Vote loop and Windows and retirement sections give the rules, and
the design review's table of the rate closure change gives the findings that
shaped them.

Rate by stream class
--------------------

The model is ``model/rate_model.py`` (``make rate``); it matched the frozen
bench within 3 on six streams and exactly on the workload. The bench figures
are the top bench's ``rate`` run, one frame a stream, measured after 32 edges
(commit 560a511 for the changed design, and the same bench on an export of
63eb9ae for the frozen one).

.. table:: Cycles per edge times 100, before and after

   ============================== ============ ============ ============ ============
   stream                         model,       model,       bench,       bench,
                                  frozen       changed      frozen       changed
   ============================== ============ ============ ============ ============
   marker workload                288          285          288          286
   vertical line, x = 200         802          325          799          324
   45 degree line, direction 112  903          347          888          338
   23 directions with 5 updates   860 to 933   322 to 342   392 to 928   225 to 337
   in one bank
   vertical bars                  343 (mean),  235 (mean),  287 to 439   209 to 232
                                  468 worst    331 worst
   partition never reached        501 worst    200          n/a          n/a
   worst_interval_x100            933          347          928          344
   ============================== ============ ============ ============ ============

The bench's vertical line at x = 200 leaves stripes 1 to 3 without a vote,
so it also runs the partitions that the stream never reaches. At 200 the edge
store's write buffer, which takes a record every other cycle, is the limit.

Attempts
--------

Each choice was run in the rate model over every direction (16 of the 64
start positions for the variants, which gave the same worst as all 64 on the
first choice). The first choice meets every class with 53 to spare, so it was
kept; two smaller variants also meet the limit with less margin.

.. table:: Variants in the rate model (worst straight line, worst bars)

   ================================================ ======== ======== ==========
   variant                                          line     bars     over 400
   ================================================ ======== ======== ==========
   first choice: pool of 3, queue of 8, 2 offers,   347      331      0
   16 columns a test step, map of 16 groups
   one offer a bank a cycle                         519      421      51
   8 columns a test step                            428      331      66
   map of 8 groups                                  373      337      0
   pool of 2 half-edges                             382      332      0
   pool of 2 and map of 8 groups                    411      339      2
   pool of 4 half-edges                             328      330      0
   queue of 12                                      347      319      0
   queue of 6 (quick set)                           401      319      1
   queue of 4 (quick set)                           519      397      12
   ================================================ ======== ======== ==========

Cost
----

Each unit was synthesized alone with the partition's synthesis settings, and
the partition as a whole by the flow (cells including the macro where it has
one).

.. table:: Synthesized cells against the plan's cell table

   =============== ======== ======== ================
   unit            frozen   changed  plan
   =============== ======== ======== ================
   rml_bank, each  823      2,172    1,100
   rml_raster      5,272    8,490    3,500
   rml_retire      8,060    13,488   4,000
   rml_vote        17,858   31,962   about 15,000
   =============== ======== ======== ================

The bank's entries grow from 13 to 25 bits, with 16 address compares and the
increment adders. The rasterizer's second offer and its OLD tags, and the
retire unit's 512-flop slot map, per-bank issue and return masks and the
16-column peak test make up the rest. A pool of 2 half-edges would save 1,283
cells a partition (30,683) at a worst line of 382.

Layout at the frozen outline
----------------------------

The partition's synthesized cells fill 66.8% of the core at the floorplan,
against the 54% from which the outline was set at RTL freeze, and 79.4% after
scan, the clock tree and repair (sign-off's utilization). It still routed
without a violation of the router, with the same floorplan and settings.

.. table:: rml_vote at commit c15a110, whole sign-off run S5

   ======================== =============== ===============
   figure                   frozen (S2)     changed (S5)
   ======================== =============== ===============
   setup, worst             +1.899 ns       +0.490 ns
   hold, worst              +0.093 ns       +0.089 ns
   synthesized cells        17,858          31,962
   cell area                563,551 um2     779,002 um2
   utilization              64.7%           79.4%
   wire length              1.26 m          2.05 m
   power (workload)         35.3 mW         36.9 mW
   ======================== =============== ===============

The first layout of the changed partition failed sign-off's structure,
equivalence, rtl and gate simulation checks on 17 loops through output
ports. Repair had left those outputs without a buffer, and the ECO's port
buffering moved each port onto a new net, leaving the port's own name on the
driver's side, which sign-off's netlist reads as the port. The ECO now keeps
each port on the net of its own name (c15a110), and a scan chain that ends on
an output register gets its own scan-out buffer.

What was not run: the pool of 2 and the map of 8 groups were not built in RTL
beyond the pool's synthesis.
