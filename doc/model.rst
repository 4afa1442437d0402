poulton-rml reference model
===========================

The reference model in ``model/`` is a bit-exact Python description of
:doc:`specification`. It takes the same edge stream as the design and gives
the broadcast messages, the candidates of each partition, the marker records
and the statistics. It has no notion of cycles. Every output that it writes is
one that the RTL must give for any legal timing, and the case generator checks
that this holds for each case (see `Timing`_). The model needs Python 3 and
its standard library only.

Running it
----------

Run every command from the top of the repository.

.. table:: Commands

   ================================ ==============================================
   command                          what it does
   ================================ ==============================================
   ``python3 model/gen_tables.py``  writes the direction tables
                                    (``rtl/common/rml_tables_pkg.sv``)
   ``python3 model/gen_cases.py``   writes every case folder under
                                    ``tests/cases/`` and checks each case's own
                                    expectations; give case names to build a few
   ``python3 model/rml_model.py``   runs the model on the case folders given and
   ``tests/cases/NAME``             compares it with their files
   ``make sweep``                   runs ``model/sweep.py``, the bank map sweep
   ``python3 model/test_model.py``  the model's self-tests (``python3 -m pytest
                                    model`` runs them too, where pytest exists)
   ================================ ==============================================

The generator uses fixed seeds, so it writes the same files on every run. A
case whose own expectation fails in the model stops the generator with an
error, and no file of that case is written. Change the case, not the check.

The direction tables are the step table, the unit vectors and the CORDIC
angles of the specification's Rasterizer, Collector and Normalizer sections.
Never edit the package by hand.

Case files
----------

A case is a folder of ``$readmemh`` files. The first entry of each file is the
number of entries that follow it, at most 65,536.

.. table:: Case files

   ================= ===== ===================================================
   file              bits  entries
   ================= ===== ===================================================
   config.hex        32    PEAK_THRESHOLD, DIST_TOL, RING_MIN, MIN_RINGS,
                           CODE_SPLIT, written over APB before the first edge
   edges.hex         64    [47:0] edge input record, [63:48] idle cycles before
                           the edge; 16'hFFFF in [63:48] is a software flush
                           (write CTRL.FLUSH and wait for the access to end)
   markers.hex       64    expected marker records, compared as a multiset
   bcast.hex         33    broadcast messages in order: [32] flush, [31:0] edge
                           record (zero for a flush)
   cands_p0.hex to   29    candidate-link messages of each partition in order:
   cands_p3.hex            [28] end-of-frame, [27:0] candidate
   stats.hex         32    STAT_EDGES, STAT_ZERO, STAT_CANDIDATES,
                           STAT_MARKERS, STAT_REJECTED, STAT_DROPPED after the
                           case has drained
   dropped.hex       16    stat_dropped of partitions 0 to 3 after the case,
                           wrapping at 16 bits
   rates.hex         16    rate cases only: the rate model's interval x100 of
                           each frame after its first 32 edges, 0 for a
                           frame too short to measure
   ================= ===== ===================================================

The generator takes ``dropped.hex`` from the window drops of each record, and
fails the case when the four counts do not add up to STAT_DROPPED.

Every case ends with a software flush, so that the last frame's candidates are
tested and its end-of-frame messages are sent.

Cases
-----

Marker edges are drawn as rings: the pixels within half a pixel of the circle,
with a gradient of magnitude 200 to 1,000 whose vote vector points at the
centre, and a direction error of at most 0.23 degrees. Successive boundaries
alternate in polarity. Radii are odd, so that a ring centred on a bin centre
falls in one radial bin, ``(r - 1) / 2``. Most markers keep about 200 of their
ring pixels, because a full marker saturates its centre bin. Clutter edges
have random positions and directions, and keep at least 72 px away from every
centre, where they can never support a candidate.

The registers keep their reset values (DIST_TOL 3, RING_MIN 4, MIN_RINGS 3,
CODE_SPLIT 3), except PEAK_THRESHOLD, which is 40 in ``workload``, ``plateau``
and ``crowded`` to keep clutter and ring crossings from becoming candidates.
``seams`` writes PEAK_THRESHOLD 16, RING_MIN 8 and MIN_RINGS 1, so that each of
its single rings is a candidate and decodes into a record of its own.

For every designed marker the generator checks that exactly one candidate lies
within one bin of its centre, that it decodes, that it has one boundary per
ring with the right inner polarity, and that each boundary lies within two
radial bins of its ring. It also checks that no other candidate appears. The
frames column counts the flushes, the final one included.

.. table:: Cases

   ============ ======= ====== ========== ======= ===============================================
   case         records frames candidates markers what it checks
   ============ ======= ====== ========== ======= ===============================================
   workload     6,569   3      12         12      Three frames changed by a drop of y, each with
                                                  four markers (3 to 6 boundaries, radii 17 to
                                                  63 px) over all four stripes, 1,400 clutter
                                                  edges and 12 zero-gradient edges, and no idle
                                                  cycles. The first marker votes only inside
                                                  stripe 0.
   directions   2,048   1      0          0       Every direction at each of the 16 pixel
                                                  offsets inside a bin, over all stripes, with
                                                  up to 3 idle cycles and 8 zero-gradient
                                                  edges.
   boundaries   657     1      4          3       Markers centred on bin columns 128 (at pixel
                                                  512, on the boundary itself), 255 and 384.
                                                  Diagonal lines tie bins (220, 128) and
                                                  (221, 127) at 45 and give one candidate at
                                                  (220, 128), which is rejected.
   plateau      1,011   1      2          2       A 1 by 2 tie at 139, topped up by lines that
                                                  end in the east bin, gives its west bin. A 2
                                                  by 2 plateau at 255 gives its north-west
                                                  corner.
   frames       4,559   5      25         25      A marker 33 px above the end of its frame is
                                                  found only at the flush. Five frames of under
                                                  4,096 records follow each other, one ended by
                                                  a software flush and a drop of y (one flush).
                                                  A frame of three edges lies between two frames
                                                  of ten markers each, at the same centres and
                                                  of the same parity.
   ring64       226     1      1          1       A marker with boundaries at 27 to 63 px is
                                                  centred on the boundary between bin rows 79
                                                  and 80. Its outer boundary is in radial bin 30
                                                  or 31, and its top arc loses votes to the
                                                  window rule.
   crowded      5,060   1      10         10      Ten markers are centred in bin row 110 of a
                                                  frame of 5,060 records. Their oldest records
                                                  lie 204 records into the newest 4,096 when the
                                                  candidates are queued, and 700 edges follow.
                                                  The records are only right if the store holds
                                                  edge_ready instead of overwriting them.
   seams        7,372   32     192        192     Single rings of 13 px on the stripe seams, one
                                                  frame for each row slot, in bin rows 91 to 990.
                                                  Each seam has a ring on both sides, the one
                                                  side stronger in turn, so that only the guard
                                                  counts decide which side is a candidate.
                                                  Columns 0 and 511 hold a ring each. Eight
                                                  frames hold four peaks two columns apart in
                                                  one group of eight columns. Even frames start
                                                  with one edge in bin row 0 or 4 voting
                                                  straight down, and jump to a ring that is one
                                                  vote short of the threshold in the slot of
                                                  that edge's vote in row 8 or 17. The first
                                                  edge of the seam rows votes straight up, and a
                                                  ring one vote short lies in the slot of its
                                                  top vote. Odd frames start with that edge. A
                                                  vote left in a row that was never retired
                                                  would make one of these rings a candidate.
                                                  Every partition sends candidates from bin rows
                                                  512 and up two in a row.
   rate_lines   2,752   8      0          0       Eight straight lines offered back to back,
                                                  frames changed by a drop of y: the vertical
                                                  line at x = 200 (direction 0, which leaves
                                                  stripes 1 to 3 without a vote), a 45 degree
                                                  line (direction 112) and the rate model's six
                                                  worst lines.
   rate_worst   2,944   23     0          0       One line of 128 edges for each of the 23
                                                  directions that need 5 updates in one bank,
                                                  at the start offset that loads one bank
                                                  most.
   rate_bars    3,328   4      0          0       Four vertical bars inside stripe 1, then the
                                                  rate model's three worst sets of bars; the
                                                  threshold of 40 keeps every bar from being a
                                                  candidate.
   rate_west    3,008   4      0          0       The rate model's three worst lines and three
                                                  worst sets of bars again, inside stripe 0.
   store_wrap   5,057   1      17         17      A candidate of the current frame is scanned
                                                  while one of the previous frame waits behind
                                                  it in the collector queue, and the frame goes
                                                  on with markers that a store holding the
                                                  queued range must keep.
   guard_reuse  432     1      12         12      Strong rings leave counts on a guard column in
                                                  rows 48 and 112, and weaker peaks lie next to
                                                  it in rows 80 and 144, all in slot 16, at
                                                  every seam and on both sides.
   guard_slots  3,456   32     96         96      Pairs of single rings on the seams, 24 edges
                                                  on the stronger side and 12 on the weaker,
                                                  with PEAK_THRESHOLD 10, one row in each row
                                                  slot. Each seam has the other side stronger
                                                  than in seams, so that with seams every guard
                                                  count of every slot decides a candidate on
                                                  both sides of its seam.
   backlog      1,074   1      3          3       Three markers in the west half of stripe 1,
                                                  offered back to back with two lines in
                                                  directions 8 and 119 in its east half, which
                                                  back up the bank queues while the rings
                                                  vote. The lines' rays point away from the
                                                  centres.
   late_votes   400     1      4          4       A 45 degree line (direction 112) through
                                                  stripe 1, back to back, and rosettes of 20
                                                  edges on the top vote of the last edge of
                                                  bin rows 50, 62, 74 and 86. That vote lands
                                                  in the row that retires when the next edge
                                                  arrives, so each candidate's count holds a
                                                  vote that waits behind the backlog.
   map_marks    1,280   1      128        0       In every row slot and every stripe, two
                                                  bundles of five equal edges (directions 12
                                                  and 116) cross in a bin whose group is
                                                  reached only by half-edges that start in the
                                                  group to its west. No other half-edge starts
                                                  in that group while the row is live. Only
                                                  the partition bench runs it, since its 128
                                                  candidates decode into no record.
   line_counts  3,712   29     612        0       The lines of rate_worst and six of the rate
                                                  model's worst lines, 128 edges each, with
                                                  PEAK_THRESHOLD 3, so that the ridges of
                                                  every line give candidates and one vote more
                                                  or less in a backed-up bank changes one. Its
                                                  records depend on timing at the top, so the
                                                  generator skips the timing check and only the
                                                  partition bench runs it.
   ============ ======= ====== ========== ======= ===============================================

Timing
------

The specification leaves a few results to timing. The generator computes, for
each candidate, the stored records that some legal timing could add to its
scan or take from it, and fails the case when any of them would support the
candidate. These records are:

- the oldest records of its frame, when the frame holds more than 4,096
  records by the time the candidate is queued;
- the records of its frame from the edge that triggered it onwards, since the
  scan of a current-frame candidate ends at the write count when it starts;
- every record of the next frame, since the frame after that is held back.

The bound on the queueing time assumes that a candidate reaches the
collector's queue within 64 records of the edge that triggered it, that a scan
takes at most 2,100 cycles, and that at most one record is accepted a cycle.
While the queue is full, the bound also uses the store's hold on edge_ready.
The model then scans each candidate's frame from the newest 4,096 records at
its trigger to the end of the frame.

The generator also keeps every edge in bin rows up to 1,007, so that the
retirement at a flush, which reaches 16 rows below the last edge, never passes
the last row of the image. The cases use rows up to 1,004.

Readings of the specification
-----------------------------

The model reads the specification as follows where it leaves a choice:

- STAT_EDGES counts every edge accepted at the port, zero-gradient edges
  included.
- A vote dropped by the window rule is counted by every partition that holds
  its column, owned or guard, so a drop in a column next to a stripe boundary
  counts twice in STAT_DROPPED.
- Directions 16 and 48 (x-major, slope 256) also reach row ``e + 16`` on their
  16th step, so their last vote is dropped as well.
- A software flush is broadcast at once, whether or not an edge follows. The
  cases never write two flushes without an edge between them.
- The data of a flush message is zero in ``bcast.hex``.

Bank map sweep
--------------

The sweep runs every direction from 64 start positions: the 16 pixels of a
bin, for each of the four bins of a 2 by 2 tile, because the bin's place in
its tile changes how votes merge into words. It counts the word updates of one
edge in each bank after merging, with the window rule applied. The edges start
in the middle of a stripe, so that every vote is owned.

.. table:: Busiest bank, updates per edge

   ============================== ======= ===== ===== =========================
   bank function                  average worst words directions with a worst
                                                      over 4
   ============================== ======= ===== ===== =========================
   ``{ty[0], tx[0]}`` (plan)      3.38    5     10.00 23
   ``(tx + 2 ty) mod 4`` (chosen) 3.37    5     10.00 23
   ``(tx + ty) mod 4``            3.54    9     10.00 15
   ============================== ======= ===== ===== =========================

With the chosen function, directions 8 to 11, 14, 50, 53 to 56, 73 to 75, 78,
94 to 98, 114 and 117 to 119 reach 5 updates in one bank for some start
position, and none reaches more.

Rate model
----------

The rate model in ``model/rate_model.py`` follows one voting partition cycle
by cycle, as far as its edge rate goes, and the top's broadcast to the four
partitions. It takes the step table and the rasterization from the reference
model. An edge is accepted at the top only when every partition has a
broadcast credit, so the slowest partition sets the rate. The model needs
Python 3 and its standard library only.

.. table:: Commands

   =========================================== ==================================
   command                                     what it does
   =========================================== ==================================
   ``make rate``                               the frozen and the new design on
                                               every stream (about 2 minutes on
                                               8 processes)
   ``python3 model/rate_model.py``             every configuration below (about
                                               3 minutes on 8 processes)
   ``python3 model/rate_model.py --quick``     a subset of directions, starts
                                               and bars for every configuration
                                               (about 10 s)
   ``--designs frozen,new-map8``               added to the model's command,
                                               only the configurations named
   ``python3 model/test_rate_model.py``        the rate model's self-tests
   =========================================== ==================================

Tables are written to ``build/rate/``: the summary with the worst directions of
each design, and one line for every run (``_runs.txt``).

What it follows
~~~~~~~~~~~~~~~

For the frozen design (RTL at 6598d4f) the model keeps the RTL's stages and
handshakes. A message reaches the partition's FIFO of 8 three cycles after the
top sends it, and its credit is back at the top four cycles after the pop. The
rasterizer's input, table and window stages pass one edge a cycle. An edge
that reaches no owned or guard column leaves at the window stage, and one that
reaches them takes two cycles in the step stage, one for each half-edge of 8
steps. The pool holds ``POOL_HALVES`` half-edges, and each bank takes the
first update of the oldest half that has one. Each bank queue of 8 pops one
entry a cycle. A window advance waits until the rasterizer has drained, and
the bank queues then serve only the retire unit until its acknowledge, 16
read-and-clear operations in every bank for each row with one cycle to start
the row. The peak test takes one group of 8 columns a step and needs the
group and the one east of it in the staging of every bank, which holds 8
returned words and gives the retire unit its credits. A returned word is in
the staging four cycles after its operation left the queue.

The edge store's write buffer takes one record every other cycle, which
limits every stream to 200. For the marker workload the model also runs the
collector with one distance lane: a queue of 8 candidates, a scan of one word
every other cycle that blocks a store write to the macro it reads, 7 cycles of
drain and 36 of decode, the hold on a write that would overwrite a queued
range, and the hold on a flush while the frame before the current one is
incomplete. Candidates are taken from the reference model and reach the
collector 6 cycles after the test step that finds them. The candidate links,
the report stage and the clear sweep after reset are not modelled, and no
stream other than the workload uses the collector.

The new design is modelled from the rules of the architecture's section "Rate
closure after RTL freeze". The differences from the frozen design are these:

- A bank takes up to two offers a cycle, the first two eligible updates in age
  order, and tells the pool how many it can take from its occupancy alone.
- An offer merges into the waiting entry of its word that is still mergeable
  when no lane passes 15. Two offers to one word are combined first. A vote
  that is appended takes the mergeable flag from the older entry of its word,
  and a retire operation clears every flag in the queue.
- A window request waits only until the step and slot stages are empty and the
  retire unit has issued every operation of the previous request. The halves
  then in the pool are marked old. The edge that asked waits at the window
  stage, and the retire unit acknowledges when it has read the slot map of the
  request's last row.
- A slot map (``MAP_GROUPS`` groups a row) is marked as each half-edge enters
  the pool. A row issues read-and-clear operations for its marked groups only.
  In each bank they wait until no old half holds an update for that bank, and
  new halves offer nothing to that bank until its operations are issued.
- The peak test runs only when the row or the row above it was marked. It takes
  ``TEST_GROUPS`` groups a step and reads only marked groups from the staging.

Checks against the bench
~~~~~~~~~~~~~~~~~~~~~~~~

The model was run on streams that were also given to the bench's workload
test as case folders of their own, written under ``build/`` and not kept. The
frozen design's bench is built from the RTL at 6598d4f. The new design's
bench was built from the changed partition RTL before it was committed, with
the first choice of the table below. The figures are measured as the bench
measures ``edge_interval_x100``, from the first to the last edge accepted at
the port, over the whole stream.

.. table:: Model against bench

   ======================================================= ====== ====== ====== ======
   stream                                                  frozen        new
   ------------------------------------------------------- ------------- -------------
   \                                                       model  bench  model  bench
   ======================================================= ====== ====== ====== ======
   marker workload (``tests/cases/workload``)              288    288    285    286
   the same edges with PEAK_THRESHOLD 255 (no candidate)   245    245    216    222
   vertical line through (768, 400), direction 0           748    751    308    310
   line at 45 degrees through (768, 400), direction 112    841    844    322    324
   horizontal line through (768, 400), direction 96        343    345    195    197
   line in direction 8, through (769, 402)                 834    836    311    313
   line in direction 54, through (771, 405)                870    873    319    321
   4 vertical bars every 16 px                             277    279    210    211
   ======================================================= ====== ====== ====== ======

The collector accounts for 43 of the frozen workload's 288. Without
candidates the workload runs at 245 in both the model and the bench.

Streams
~~~~~~~

Every stream lies in stripe 1 and offers an edge every cycle. A line is drawn
through the start position with its gradient in direction d, so that it runs
across d. A line nearer vertical than horizontal has one edge in each pixel
row, and any other one edge in each pixel column. Its 320 edges are sent in
raster order. Bars are pairs of such lines, 64 edges long, whose gradients
point in opposite directions, with polarity 0 putting direction d on the first
line of each pair. ``bar_edges()`` places them half their span west of the
start position, so you can rebuild any stream of the tables from its
direction, start, bar count, period and polarity. The line and bar figures
are 100 times the mean cycles between accepted edges, leaving out the first
64 edges.

.. table:: Stream classes

   ===================== ==================================================== ========
   class                 streams                                              runs
   ===================== ==================================================== ========
   marker workload       ``tests/cases/workload``, measured at the port       1
   straight line         128 directions, 64 start positions (0 to 7 px from   8,192
                         (768, 400) in x and y)
   bars in one stripe    directions 0 and 64: 2, 4 and 8 bars every 8, 16 and 900
                         32 px, both polarities, 4 starts. Other directions:
                         4 bars every 16 px in both polarities and 8 bars
                         every 8 px, 2 starts
   partition not reached each line stream, against one partition that it      8,192
                         never reaches
   ===================== ==================================================== ========

The run counts are those of the frozen and the new design. The variants of
the new design run on a subset of 16 start positions, two in every pixel row
and column of the tile, so they have a quarter of the line runs. On the frozen and the new design the
subset gives the same worst figure and the same count of directions over 400
as all 64 starts, in both line classes.

Results
~~~~~~~

.. table:: Configurations

   ================== ============ ===== ====== ====== ==========
   name               POOL_HALVES  queue offers TEST   MAP_GROUPS
                                   depth        GROUPS
   ================== ============ ===== ====== ====== ==========
   frozen             3            8     1      1      none
   new (first choice) 3            8     2      2      16
   new-pool4          4            8     2      2      16
   new-queue12        3            12    2      2      16
   new-pool4-queue12  4            12    2      2      16
   new-offer1         3            8     1      2      16
   new-test1          3            8     2      1      16
   new-map8           3            8     2      2      8
   ================== ============ ===== ====== ====== ==========

.. table:: Edge interval x 100 by class: mean, worst, directions with a worst over 400

   ================== ======== ============== ============== ==============
   configuration      workload straight line  bars           not reached
   ================== ======== ============== ============== ==============
   frozen             288      680, 933, 111  343, 468, 27   385, 501, 74
   new                285      297, 347, 0    235, 331, 0    200, 200, 0
   new-pool4          285      292, 328, 0    233, 330, 0    200, 200, 0
   new-queue12        285      297, 347, 0    230, 319, 0    200, 200, 0
   new-pool4-queue12  285      292, 328, 0    230, 319, 0    200, 200, 0
   new-offer1         286      383, 519, 51   294, 421, 4    200, 200, 0
   new-test1          285      345, 428, 66   235, 331, 0    200, 200, 0
   new-map8           286      307, 373, 0    236, 337, 0    200, 200, 0
   ================== ======== ============== ============== ==============

The new design's worst line is direction 112 through (769, 400) at 347, and
its worst bars are direction 112 through (775, 407), 4 bars every 16 px,
polarity 1, at 331. ``build/rate/rate.txt`` lists the worst start of every
direction that the bench should run. On a steep line, a bin row of 4 edges
takes about 13 cycles in the new design, and the window advance accounts for
about 6 of them, so every further cycle between the window request and its
acknowledge adds about 25 to the figure. The marker workload is held by the
collector and barely moves with the partition. One offer a bank a cycle never
lets a queue hold more than one vote, and one test group a step cannot keep up
with a row every 16 cycles. Both miss 400.
