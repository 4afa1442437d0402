poulton-rml specification
=========================

poulton-rml finds concentric-ring markers in the edge stream of a camera's
vision ASIC. It accepts edge points on a valid/ready stream, lets every edge
vote for the centres that its gradient line points at, finds the local maxima
of those votes, checks each maximum against the stored edges around it, and
sends a 64-bit marker record for each ring marker that it decodes. Control is
an APB3 slave on its own clock.

The design is closed on IHP SG13G2 in two speed grades from one RTL and one
layout, 118 MHz (8.474 ns) and 133 MHz (7.518 ns), as two levels. At 133 MHz
the edge rate of 4 cycles an edge is 33.25 million edges a second, and every
other limit is the same as at 118 MHz. The
voting partition ``rml_vote`` is hardened once and placed four times
(``u_vote0`` to ``u_vote3``). The top ``poulton_rml`` holds the normalizer,
the broadcast, the edge store, the collector, the decoder, the output FIFO and
the APB bridge.

This document is the reference for the RTL, the reference model in
``model/`` and the testbench. Every number that verification needs is given
here once. The ports and registers, and the outcome wherever requests meet on
one resource, are in :doc:`interface`.

Data flow
---------

An edge enters on the west edge at most once every 4 cycles. The top drops an
edge whose gradient is zero, turns the gradient into a 7-bit vote direction,
and forms a 32-bit edge record. The record is written to the edge store and
broadcast to the four partitions. Each partition steps 16 bins from the edge
along the vote direction and adds one to every bin that it passes in its own
stripe of columns. As bin rows retire, each partition finds the local maxima,
and sends each one at or above the programmed threshold to the top as a
candidate. The collector tests the stored edges of the candidate's frame
against the candidate, bins the supporting edges by radius and polarity, and
the decoder reads the ring pattern from that histogram.

.. table:: Records

   ============== ==== ===========================================================
   record         bits fields, low bit first
   ============== ==== ===========================================================
   edge input     48   x [10:0], y [22:11], gx [34:23] signed, gy [46:35] signed,
                       polarity [47]
   edge record    32   x [10:0], y [22:11], direction [29:23], polarity [30],
                       frame parity [31]
   candidate      28   bin column [8:0], bin row [18:9], count [26:19],
                       frame parity [27]
   marker record  64   see `Marker record`_
   ============== ==== ===========================================================

Coordinates
-----------

A pixel is addressed by x (0 to 2,047) and y (0 to 4,095). The accumulator
works on bins of 4 by 4 pixels: bin column ``bc = x >> 2`` (0 to 511) and bin
row ``br = y >> 2`` (0 to 1,023). The centre of bin (bc, br) is the pixel
position (4 bc + 2, 4 br + 2).

Partition ``s`` (0 to 3, west to east) owns bin columns 128 s to 128 s + 127.
Inside the partition a column is ``bx = bc - 128 s``. It also keeps the guard
columns bx = -1 and bx = 128, which belong to its neighbours, so that the peak
test at a stripe boundary sees the same counts on both sides. Partition 0 has
no column -1 and partition 3 no column 128 in the image, so those guard
columns stay at zero.

Normalizer
----------

The normalizer drops an edge with gx = 0 and gy = 0 and counts it. For any
other edge it forms the vote vector ``(vx, vy) = (gx, gy)`` when polarity is 1
and ``(-gx, -gy)`` when polarity is 0, in 13 bits so that negating -2,048 does
not overflow. The vote direction is the angle of (vx, vy), measured from the
+x axis towards +y, in units of 1/128 of a turn.

The angle is computed by a CORDIC in integer arithmetic, which the model
repeats bit for bit:

1. Fold into the first octant: ``a = |vx|``, ``b = |vy|``,
   ``swap = b > a``; then ``X = max(a, b) << 3`` and ``Y = min(a, b) << 3``.
2. Run 12 vectoring iterations, i = 0 to 11, starting with Z = 0. If Y >= 0:
   ``X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]``; otherwise
   ``X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]``. ``>>>`` is an
   arithmetic shift (floor), and ``A[i] = round(atan(2^-i) * 65536 / (2 pi))``
   in units of 1/65,536 of a turn (8,192, 4,836, 2,555, 1,297, 651, 326, 163,
   81, 41, 20, 10, 5). X and Y fit in 18 bits with sign.
3. Unfold: ``P = 16384 - Z`` if swap, else ``P = Z``. Then by quadrant:
   vx >= 0 and vy >= 0 gives ``Q = P``; vx < 0 and vy >= 0 gives
   ``Q = 32768 - P``; vx < 0 and vy < 0 gives ``Q = 32768 + P``; vx >= 0 and
   vy < 0 gives ``Q = 65536 - P``.
4. The direction is ``d = ((Q + 256) >> 9) mod 128``.

The edge record carries x, y, d, the polarity and the frame parity of the
current frame.

Frames and flush
----------------

Edges arrive in raster order within a frame. The top keeps the y of the last
edge that it accepted. A software flush is ordered after every edge that was
accepted at the port before the register write that requests it, and before
every edge accepted after that write has completed on APB. A frame ends when an accepted edge has a smaller y than
that, or when software writes 1 to ``CTRL.FLUSH``. The top then broadcasts a
flush command ahead of the next edge and sets the last y to 0, so a software
flush followed by a decrease of y gives one flush, not two. A dropped
zero-gradient edge takes no part in this.

Each partition toggles its frame parity at each flush, after it has retired
all rows of the frame. The top toggles the parity that it writes into edge
records when it broadcasts the flush. Both start at 0 after rst_n.

The top holds back the flush that would start frame N + 2 while frame N is not
complete. Frame N is complete when each of the four partitions has sent the
end-of-frame message for it and the collector has finished its last candidate.
edge_ready is low while the flush is held. This keeps at most two frames, of
different parity, in the partitions, the candidate queues and the collector at
any time.

Rasterizer
----------

Each direction d has a step table, computed once from the angle
``t = 2 pi d / 128`` with ``c = cos t`` and ``s = sin t``:

.. table:: Step table

   ============ =============================================================
   entry        value
   ============ =============================================================
   major axis   x when ``(d + 16) mod 64 <= 32``, else y
   slope m      ``round(256 |s / c|)`` for an x-major direction,
                ``round(256 |c / s|)`` for a y-major one (0 to 256)
   sign x, y    +1 where c (or s) > 1e-9, -1 where it is below -1e-9,
                else +1
   ============ =============================================================

The table is a constant of the RTL (``rml_raster``) and of the model. Python's
``round`` (half to even) gives the reference values, and the model writes them
into the RTL's package.

An edge at pixel (x, y) votes in 16 bins, k = 1 to 16. For an x-major
direction:

- ``bc_k = (x >> 2) + sign_x * k``
- ``br_k = (256 y + 128 + sign_y * 4 k m) >> 10``

and for a y-major direction:

- ``br_k = (y >> 2) + sign_y * k``
- ``bc_k = (256 x + 128 + sign_x * 4 k m) >> 10``

where ``>>`` is a floor shift. Each step moves exactly one bin along the major
axis, and the minor axis follows the line from the edge pixel's centre.

A vote is dropped, with no count, when its bin lies outside the image
(bc outside 0 to 511, br outside 0 to 1,023) or outside the partition's
columns and guard columns. A vote whose row is ``br_k >= e + 16``, where
``e = y >> 2`` is the edge's own bin row, is dropped and counted in
``stat_dropped`` by every partition that holds its column, guard columns
included. Only the 16th step of a direction that points down can land there
(a y-major one, or an x-major one at exactly 45 degrees). The centre of row
e + 16 lies 63 to 66 pixels below the edge pixel, so only rings of radius 63
and 64 lose votes this way, those of the top arc whose rays point almost
straight down.

Accumulator
-----------

The accumulator of a partition holds 130 columns by 32 rows of saturating
8-bit counts. The 128 owned columns lie in four banks of 256 words of 32 bits.
Guard columns -1 and 128 lie in a flop store of 2 by 32 counts. Bin row br
lives in slot ``by = br mod 32``.

A word holds a tile of 2 by 2 bins:

.. table:: Word and bank map

   ============= ===========================================================
   quantity      value
   ============= ===========================================================
   tile column   ``tx = bx >> 1`` (0 to 63)
   tile row      ``ty = by >> 1`` (0 to 15)
   lane          ``2 by[0] + bx[0]``; the count sits in word bits
                 [8 lane + 7 : 8 lane]
   bank          ``(tx + 2 ty) mod 4``, that is ``{tx[1] ^ ty[0], tx[0]}``
   word address  ``{ty[3:0], tx[5:2]}``
   group         ``tx >> 2``, that is ``bx >> 3`` (0 to 15): eight columns,
                 one word in each bank for a given tile row
   ============= ===========================================================

The bank function was chosen by the sweep in `Bank map sweep`_. It keeps the
busiest bank's load per edge at the level of the plan's first choice and
spreads each bin row over all four banks, so that a group of eight columns of
one row is one word in each bank.

The votes of one edge that fall in one word are merged into one update with a
4-bit lane mask. Updates that wait in a bank queue for the same word are
merged again, across edges, into one operation that carries a 4-bit increment
for each lane (see `Vote loop`_). Each bank adds the increment of every lane
to its count, saturating at 255. All counts are sums of non-negative
increments, so the order of updates, the merging and the saturation never
change a count.

Each partition keeps a slot map of 32 slots by 16 groups. A vote to an owned
bin sets the bit of its slot and group when its half-edge enters the pool of
the rasterizer. Retiring a row reads and clears its slot's bits (see
`Windows and retirement`_). A word whose bit is clear holds zero in every lane
of that row.

After rst_n each bank writes zero to all of its 256 words, one per cycle, and
the guard store and the slot maps are reset. The partition returns no
broadcast credit until its four sweeps are done.

Vote loop
---------

Each bank has a queue of 8 entries and its own read-modify-write pipeline.
Port A of the macro reads and port B writes. An entry holds a word address, a
retire flag and four 4-bit lane increments.

The pool of the rasterizer offers each bank up to two updates a cycle. The
queue takes as many as it has free entries for (0, 1 or 2), judged from its
occupancy alone. Two offers to the same word in one cycle are added together
first. An offer then merges into the waiting entry of its word when that entry
is a vote, was appended after the newest retire entry of the queue, and every
lane of the entry is at 13 or less, so that no lane can pass 15. Otherwise the
offer is appended. The entry that leaves the queue in a cycle is never a merge
target. A retire entry is a barrier: no vote merges into an entry ahead of it.

Retire operations enter a bank one a cycle, as offer 0, and no vote is offered
to that bank in the same cycle. A retire is never added to another offer or
merged, so two retires to one word (rows 2k and 2k + 1) are two entries.

Which votes share an entry, and the order in which entries of different words
leave, depend on the backlog and are free. What is fixed at the macro pins is
the count that each write leaves in every lane (the sum of all votes accepted
for that word since its lanes were last cleared, saturating at 255), the word
that each retire returns, and in every bank the order of older votes, a
retirement and newer votes given in `Windows and retirement`_.

.. table:: Bank pipeline

   ===== =================================================================
   cycle stage
   ===== =================================================================
   0     the entry leaves the queue and its address is registered onto
         port A
   1     the macro reads
   2     the read word is registered, the forwarding select picks the newest
         in-flight copy of the same word, and each lane's increment is added
         with saturation at 255 (or the named lanes are cleared, for a retire
         entry)
   3     the new word is registered onto port B and written at the edge that
         ends the cycle
   ===== =================================================================

A count is written 4 cycles after its entry left the queue, within the limit
of 5. The bench measures this at the macro pins as ``vote_loop_cycles``. The
macro returns an undefined word when it reads a word at the same edge as it
writes it. The word is therefore taken from the three pipeline slots ahead,
counted in cycles with a valid bit for each, wherever their address matches,
the newest match first, and from the macro only when none matches. An idle
cycle between two operations to one word does not remove the hazard. The
compares are made on the entry as it leaves the queue and registered for the
select, and port A reads only when none matches, so the macro reads exactly
the words that the select takes from it. A retire
entry returns the word after this select and before its clear.

Windows and retirement
----------------------

An edge in bin row e keeps rows e - 16 to e + 15 live. A partition tracks
``e_cur``, the highest bin row of the frame so far, and ``next_retire``, the
lowest row not yet retired, both 0 at the start of a frame.

Before the votes of an edge in row e are queued, the partition retires rows
``next_retire`` up to ``e - 17`` in order. At a flush it retires rows up to
``e_cur + 16``. The edge waits in the rasterizer's window stage until the
edges ahead of it have entered the pool and the previous retirement has
issued all of its operations. The partition then tags every half-edge in the
pool as older than the retirement, and for each row to retire it reads and
clears the row's slot map and its two guard counts. The edge moves on as soon
as the last row's map has been read, and later edges keep voting. Guard votes
and map marks of a half-edge are both applied in the cycle it enters the
pool, so every vote of an older edge is in the counts and marks that the
retirement reads, and no vote of a newer edge is.

Retiring row r issues a read-and-clear of the lanes of row r in word
``{r[4:1], g}`` of every bank, for every group g marked in the row's map, in
ascending g. A row with an empty map issues nothing. A bank issues a retire
operation only while the peak test's staging has room for the word it
returns (8 words a bank), so a returned word is never lost while the test is
behind. Each bank takes its
retire operations after the last update of an older half-edge for that bank
and before any update of a newer one, so in every bank the order is: votes of
earlier edges, the retirement, votes of the edge that caused it and of later
edges. A clear therefore never overtakes a vote to its row, and a vote to the
reused slot never overtakes the clear. A row above ``e_cur + 16`` has received
no vote, so its retirement needs no bank operation, and a jump of many rows
costs at most 33 row retirements.

Peak rule
---------

A row's counts are final when it retires. The peak test of row r runs when
row r + 1 retires, with rows r - 1 and r in two line buffers and row r + 1 just
read, so every count in the 3 by 3 neighbourhood is final on both sides of a
stripe boundary. A word of a group that is not marked reads as zero. A row
outside the image (r - 1 < 0) or skipped in a jump reads as zero. A row holds
counts when its map has a marked group or one of its guard counts is not
zero. When neither row r nor row r + 1 holds counts, no test of row r runs,
and both rows read as zero in the line buffers. The test takes 16 columns a
cycle, so a row takes 8 cycles.

Bin (r, c) of an owned column is a candidate when its count is at least
``PEAK_THRESHOLD`` and it is:

- greater than its neighbours to the north-west, north, north-east and west,
- and at least equal to those to the east, south-west, south and south-east.

The rule is strict towards the bins that come earlier in raster order. A 1 by
2 tie, a 2 by 2 tie and a rectangular plateau of 255 therefore give exactly
one candidate, at their north-west corner. Two neighbouring bins can never
both be candidates. A plateau whose shape is not convex (a U, say) can give
one candidate for each of its north-west corners.

Candidates of one partition leave in the order of the tests: by row, then by
column, west to east. The candidate carries the global bin column, the bin
row, the count and the frame parity of the frame that voted for it.

At a flush the partition tests every remaining row, then sends the
end-of-frame message with the parity of the finished frame, and then toggles
its parity.

Edge store
----------

The store is a ring of 4,096 edge records in four single-port 512 by 64
macros. Record n (counted from rst_n, modulo 8,192) lies at ring index
``n mod 4096``, in word ``w = index >> 1`` (half ``index[0]``), in macro
``w mod 4`` at address ``w >> 2``. A new record waits in a one-entry buffer
for a cycle in which the collector does not read its macro, and is written
with the bit mask of its half.

The store keeps the write count ``wp`` (records written since rst_n, modulo
8,192), the record count of the current frame and of the previous frame, each
saturating at 4,096, and the write count at the end of the previous frame.

Collector
---------

Candidates from the four partitions enter a queue of 8 at the top. When a
candidate enters the queue it takes its scan range from the store:

- for a candidate of the current frame, the newest
  ``min(current count, 4096)`` records, ending at ``wp``;
- for a candidate of the previous frame, its newest records that are still
  stored: ``min(previous count, 4096 - (wp - previous end))`` records ending
  at the previous end.

Every record accepted before the edge or flush that triggers a row's test is
written before that row's candidates take their ranges, except the oldest
records of a frame of more than 4,096, which the ring no longer holds.
The scan of a candidate of the current frame ends at ``wp`` as it stands
when the scan starts, so it also sees edges written while it waited. If its
frame has ended by then, the scan ends at that frame's end. The store
never overwrites a record inside the range of a queued or active candidate:
edge_ready is low while the next write would do so. A candidate's range is
kept until it is done.

The collector tests ``COLLECT_LANES`` records a cycle, one in each distance
lane, so a full range takes 4,096 cycles divided by the lane count. The
parameter takes 1, 2 or 4, since the lanes then split the store's 64-bit words
evenly. It is 1, which brings the four partitions and the top nearest the
planned 77,000 cells (see the sizing record in ``runs/``), and a full range
takes 4,096 cycles. For each
record (x, y, d, p) and the candidate centre ``cx = 4 bc + 2``,
``cy = 4 br + 2``:

- ``vx = cx - x``, ``vy = cy - y``
- ``(ux, uy) = (round(128 cos t), round(128 sin t))`` with
  ``t = 2 pi d / 128``, from a table of 128 entries
- ``along = vx ux + vy uy`` and ``perp = vx uy - vy ux``

The record supports the candidate when ``|perp| <= DIST_TOL * 128`` and
``0 <= along < 64 * 128``. It then adds one to bin ``along >> 8`` (2 pixels a
bin, 0 to 31) of the radial histogram of its polarity, saturating at 255, and
one to the support count, which saturates at 4,095. A word half outside the
range is not tested.

Decoder
-------

The decoder reads the histogram of a finished candidate from bin 0 outwards.
A bin is active when the larger of its two counts is at least ``RING_MIN``;
its polarity is that of the larger count, and polarity 0 on a tie. Runs of
active bins of one polarity form a boundary, whose radius is the run's first
bin. The marker is valid when:

- successive boundaries alternate in polarity (an active bin of the same
  polarity as the last boundary, after an inactive gap, is an error),
- and there are at least ``MIN_RINGS`` boundaries.

The ring count is the number of boundaries, saturating at 15. Code bit i
(i = 0 to 7) is 1 when the radius bin of boundary i + 1 minus that of
boundary i is more than ``CODE_SPLIT``, and bits past the last boundary are 0. A valid marker
gives one marker record. An invalid one is counted in ``STAT_REJECTED``.

Marker record
-------------

.. table:: Marker record

   ======= ================================================================
   bits    field
   ======= ================================================================
   [8:0]   bin column of the centre
   [18:9]  bin row of the centre
   [26:19] peak count of the candidate
   [30:27] ring count
   [38:31] code
   [50:39] support count
   [51]    frame parity
   [52]    polarity of the innermost boundary
   [57:53] radius bin of the innermost boundary
   [63:58] zero
   ======= ================================================================

With ``MIN_RINGS`` at 0, a candidate with no boundary gives a record, and
its bits [57:52] are then 0. Records leave through a FIFO of 4 on mark_valid
and mark_ready.

Throughput
----------

One edge every 4 cycles is the sustained input rate for the stream classes
below. A partition makes up to 4 word operations a cycle, one in each bank.
An edge takes at least one cycle in the rasterizer, and two when it reaches
the partition's columns (8 steps a cycle). A retired row that holds counts
takes one read-and-clear in each bank for each marked group, and its peak test
takes 8 cycles. For any other stream, the cycles per edge are at least the
largest of 4, 8 times the tested rows retired per edge, and the busiest bank's
entries plus retire reads per edge. A stream that advances one bin row for
every edge or two (a dotted line, or dashes of a steep line) therefore runs
at 8 cycles an edge or more. The collector takes 4,096 cycles a candidate,
and the partitions and the top hold 16 candidates in all, so in frames of up
to 4,096 records more than one candidate for every 1,024 edges over a long
stretch also slows the stream. edge_ready then falls, and no vote, edge or
candidate is lost.

In a frame of more than 4,096 records, every candidate's range is the whole
store. The store then holds edge_ready low from the first write that would
overwrite that range until the candidate's scan ends, so the 16 candidate
places absorb none of the collector's time, and each candidate holds the
stream for about its whole scan. A frame of 11,000 edges with one candidate
for every 1,100 edges ran at 5.05 cycles an edge, with edge_ready low for up
to 4,143 cycles at a time (control bench run ``long_frame``, run V3).

The rate is stated for three stream classes, each offered back to back in
raster order:

- the marker workload (the ``workload`` case),
- one long straight line crossing a stripe, for every direction and start
  position,
- several vertical bars inside one stripe.

The rate model (``make rate``, see the model page) gives cycles per edge for
each class, for every direction and start position, and for a partition that
the stream never reaches. Its figures are in `Rate by stream class`_. The
bench's workload prints ``edge_interval_x100`` and its rate runs print
``worst_interval_x100``, the largest interval of any rate run, in cycles per
edge times 100. Both must be at most 400.

Rate by stream class
--------------------

The rate model runs every direction at 64 start positions (the four bins of a
tile and every pixel inside a bin) for the straight line and the stream that
misses the partition, and 2 to 8 bars at several spacings and both polarities
for the bars. Figures are cycles per accepted edge times 100.

.. table:: Rate by stream class, rate model

   ======================= =============== =============== ===================
   class                   frozen design   this design     directions over 400
                           (mean, worst)   (mean, worst)   (frozen, this)
   ======================= =============== =============== ===================
   marker workload         288             285             n/a
   straight line           680, 933        297, 347        111, 0
   vertical bars           343, 468        235, 331        27, 0
   partition not reached   385, 501        200, 200        74, 0
   ======================= =============== =============== ===================

The worst straight line of this design is direction 112 (45 degrees). The
edge store takes at most one record every other cycle, so no stream runs
faster than 200. In the frozen design every row retirement drained the
rasterizer and issued 16 operations in every bank whether or not the row held
a vote, which cost a steep line 8 to 9 cycles an edge. Two offers a bank a cycle
are needed for a backlog to form, since with one offer no entry ever waits
and no merge happens (519 at worst), and the peak test must take 16 columns a
cycle to keep up with a bin row every 16 cycles (428 at worst with 8).

The bench's rate runs take the worst directions and start positions of the
model, directions 0 and 112 and the 23 directions of `Bank map sweep`_ among
them. Their figures must also agree with the model, so that a design that
loses a pool place or an offer and still stays under 400 is found. The worst
interval may exceed the model's worst straight line (347) by at most 2%, that
is 354, and each frame may exceed the model's figure for the same edges by at
most 5%. The case generator writes the model's figure of each frame into the
case.

Bank map sweep
--------------

The model sweeps all 128 directions and 64 start positions for each, covering
the four bins of a tile and every pixel inside a bin. It applies the window
drop, and counts the words that an edge updates in each bank after merging.

.. table:: Busiest bank, updates per edge

   ============================== ======= ======= ===============================
   bank function                  average worst   directions with a worst over 4
   ============================== ======= ======= ===============================
   ``{ty[0], tx[0]}`` (plan)      3.38    5       23
   ``(tx + 2 ty) mod 4`` (chosen) 3.37    5       23
   ``(tx + ty) mod 4``            3.54    9       15
   ============================== ======= ======= ===============================

An edge updates 10.00 words on average. With the chosen function, directions
8 to 11, 14, 50, 53 to 56, 73 to 75, 78, 94 to 98, 114 and 117 to 119 need 5
updates in one bank for some start position, and no direction needs more.
Such an edge takes 5 cycles of that bank on its own. Consecutive edges of one
line vote along parallel rays about one pixel apart in bins four pixels wide,
so most of their words are the same, and the queue's merging across edges
brings the bank's load under one operation a cycle (see `Rate by stream
class`_). ``make sweep`` prints the table.

Power
-----

Power is judged at the marker workload (the ``workload`` case) at 118 MHz
and the typical corner, on the routed netlist with its extracted parasitics.
Each partition must take at most 31.8 mW and the top, with its four
partitions, at most 145.4 mW. These are 15% below release 1.2 (37.4 and 171.1
mW). Release 1.3 took 32.1 and 144.3 mW, and release 1.4 took 31.6 and
142.5 mW (see ``runs/power_recovery.rst``). At 133 MHz the goals keep the
energy a cycle, 35.8 mW a partition and 163.8 mW at the top. Release 1.5
takes 31.6 and 142.5 mW at 118 MHz and 35.6 and 160.6 mW at 133 MHz.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In a partition of release 1.2 the four accumulator macros take 14.3 mW, the
flops 13.9 mW, the clock tree's buffers 6.3 mW and the other logic 2.5 mW. A
flop that is clocked takes about 5 uW at 118 MHz whether its value changes
or not, and a flop behind a closed clock gate about 1 uW.

- 1,722 flops are clocked in every cycle and take 8.9 mW. About 1,000 of them
  are the banks' pipeline registers behind the queue, which load in every
  cycle whether their stage holds an operation or not, although a bank holds
  an operation in only part of the cycles.
- The other 5,421 flops sit behind clock gates already (queue entries, slot
  maps, guard store, staging, line buffers) and take 5.0 mW.
- The accumulator macros are enabled only for an operation's read and write.
  About 3% of the reads are then replaced by a forwarded word.
- At the top's own level (21.4 mW) the edge store's macros take 6.8 mW, 1,280
  free-running flops 6.2 mW and the clock tree 5.1 mW. The statistics
  counters, the edge store's read data and address registers, and the link
  data registers to and from the partitions load in every cycle.

Clock gating for power
~~~~~~~~~~~~~~~~~~~~~~

A register group that keeps its value in most cycles is clocked through its
own ``rml_clock_gate``. The gate is the kit's latch-based integrated clock
gate, so its enable is sampled while the clock is low and a change of the
enable never shortens a clock pulse. Its enable is true in every cycle in
which the group's next value differs from its present value, or in which a
later cycle reads the value that it loads. In the other cycles the group
keeps a value that no cycle reads. Valid bits, the report and eof flags,
counters, pointers and every flop that decides whether a value is read stay
on the free clock.

Each gate's test enable is scan_en, so in shift mode every gate is open and
each chain shifts as before. In capture the gates follow their functional
enables. A gate whose flops have an asynchronous reset is also open while
the reset is asserted, so that a reset that is low from power-up still clears
them in simulation. No gate changes the cycle in which a register takes a
value that is read later, so the vote loop stays at 4 cycles, forwarding and
the macro accesses stay as in `Vote loop`_, and the rate is unchanged.

The gated register groups of each unit are listed in :doc:`microarchitecture`.

Registers without reset that a gate now holds start unknown at power-up and
stay so until their first load, where before they loaded a defined value in
the first cycle. Their value is read only after a load.

Each enable comes from registers of its own unit, or from a partition port
whose far side is a register, and goes to a gate placed among its flops. The
gate's clock pin is earlier than its flops' by the delay of its subtree, which
the clock gating checks of the timing analysis include.

Macro accesses
~~~~~~~~~~~~~~

The power check charges a macro for each rising clock edge by the access
that the port's enables select (26.0 pJ for a read, 33.4 pJ for a write at
the typical corner), and for each toggle of an input pin. It weighs an
access by the product of its enable pins' shares of time at 1, so a port's
read or write power follows the square of the share of cycles in which it
is enabled. At the workload of release 1.3 (run S20) the four accumulator
macros take 14.26 mW.

.. table:: Accumulator macro power at the workload, release 1.3 (run S20)

   ========================================== ========
   charge                                     4 macros
   ========================================== ========
   port A, reads                              5.96 mW
   port B, writes                             8.13 mW
   clock edges of a port that is not enabled  0.08 mW
   input pin toggles                          0.08 mW
   ========================================== ========

Each bank reads in 69.3% to 69.9% of the cycles and writes in 71.5% to
72.0%. Of the reads, 2.4% return a word that the select stage then replaces
by a forwarded copy. Every write is needed but the 42 that the next
operation overwrites. A retire write that leaves its word unchanged stays,
because the testbench checks every retirement at the macro pins.

From release 1.4 a bank reads the macro only for an entry whose word the
select stage will take from the macro:

- In the cycle in which an entry leaves the queue, its address is compared
  with those of the valid operations in cycles 1, 2 and 3, which are in
  cycles 2, 3 and 4 when the entry reaches cycle 1. On any match port A is
  not enabled.
- The three compares are registered behind cycle 1's gate and become the
  select stage's choices, in place of the compares that cycle 1 made. A
  sweep step registers no match, since sweep addresses never repeat within
  the pipeline.

The count that each write leaves, the word that each retire returns, the
order of the writes and the vote loop stay as they are. Port B and the
address and data pins of both ports keep their values in cycles without an
access already, and the masks are tied, so holding pins saves nothing more.
Gating a port's clock would save nothing either, since the macro charges no
energy for an edge of a port whose enables are low.

The change should take about 4.7% off the read power at the power check's
weighting, about 0.28 mW a partition.

What the change must show
~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL gives the same port traces as release 1.3's RTL, cycle by cycle,
  on every case of both level testbenches. At the macro pins, port B is the
  same in every cycle. Port A reads in a subset of release 1.3's read
  cycles, at the same address, and every read left out is one whose word
  release 1.3 did not take.
- The locked testbenches pass, with ``vote_loop_cycles`` at 4,
  ``edge_interval_x100`` at most 400 and ``worst_interval_x100`` within its
  goal.
- Every chain of both levels shifts in the routed netlists, and the shift
  check fails on a netlist in which one gate's test enable is tied low.
- The control outputs are known after reset in the four-state simulation of
  the RTL and the routed netlists.
- Timing meets in both modes at both corners, clock gating checks included,
  and the clock tree stays within 5.1 ns of insertion and 0.7 ns of skew.
- The workload power of each routed level meets its target.

Resets
------

``rst_n`` resets the core (clk) side of both levels and ``presetn`` the APB
side. Both are asserted asynchronously and released through a synchronizer of
their own domain at each level. In test mode the synchronizers are bypassed.

.. table:: Resets

   ========== ==================== ===========================================
   reset      minimum length       what it does alone
   ========== ==================== ===========================================
   rst_n      6 pclk cycles        clears the partitions, the store pointers,
              (120 ns)             the queues and the registers; edge_ready and
                                   mark_valid are low while it is asserted and
                                   until the clear sweep (256 clk cycles) ends;
                                   an APB access meanwhile ends with PSLVERR
   presetn    3 pclk cycles        resets the APB bridge; the core keeps its
              (60 ns)              registers and keeps running
   ========== ==================== ===========================================

The bridge reads the core's reset level through a two-flop pclk synchronizer
and two further pclk flops, and the acknowledge through a two-flop
synchronizer that reads as high after presetn. presetn alone clears these and
every other flop of the bridge, so the handshake changes only at pclk edges.
The rst_n length covers that path, so the bridge always sees a reset that has
been asserted. The core's request synchronizer and its edge
history both reset to 1, so a request held across a core reset of any length
is never taken for a new one. With the synchronizer reset to 0, a request
held across a reset shorter than one pclk cycle would be performed after the
bridge had ended the access with PSLVERR.

Registers
---------

The register map, the handshake between pclk and clk, and the outcome of an
access during a reset are in :doc:`interface`.
