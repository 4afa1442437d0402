Protocol models
===============

Four Murphi models check the parts of poulton-rml where requests meet on one
word or one link: the queue and read-modify-write pipeline of one accumulator
bank, the order of votes and retire operations around a window advance, the
broadcast and candidate credit links with the frame hold, and the APB bridge's
request and acknowledge handshake across a core reset. Each model is cut down
to the smallest size at which requests collide, and each has variants that
break one rule of the design and must fail.

You run them with ``make model`` (or ``make -C protocol model``). The target
needs the Rumur model checker (Debian package ``rumur``), compiles each
generated verifier with ``-O2 -mcx16``, runs it on 4 threads with a limit of
300 seconds, and fails when Rumur is missing, when a model reports an error or
no verdict, or when a variant finds no error or another error than its own.
Logs go to ``build/protocol/``. The target is not part of CI.

Results
-------

.. table:: Model runs (4 threads)

   ============== ========== ========= ========================================
   model          states     time      properties
   ============== ========== ========= ========================================
   bank pipeline  2,867,100  138 s     assertions, stuck states
   bank window    275,978    73 s      assertions, stuck states,
                                       retirements always finish
   links          426,119    14 s      invariants, assertions, stuck states,
                                       drain always reachable
   APB handshake  4,600      below 1 s invariants, assertions, stuck states,
                                       normal access always reachable
   ============== ========== ========= ========================================

.. table:: Variants and their counterexamples

   ================= ======================================= ===========================================
   variant           change                                  error
   ================= ======================================= ===========================================
   bank_forward2     no forwarding from the operation three  undefined read word used
                     cycles ahead
   bank_oldest       the oldest match is forwarded           retire lost a vote made before it
   bank_popped       the entry leaving the queue is a merge  count differs from the votes made
                     target                                  since its clear
   bank_nobarrier    a retire entry leaves earlier votes     retire cleared a vote made after it
                     open to merges
   window_latemark   the window request does not wait for    unmarked word holds votes
                     the slot stage to empty
   window_early      retire operations do not wait for       retire overtook a vote made before it
                     old_pending to fall
   window_nobypass   an OLD half also waits for              retirements finish (liveness)
                     retire_busy
   window_newvote    a half that is not OLD does not wait    vote overtook the retire of its row
                     for retire_busy
   links_nohold      no hold on the flush that starts frame  candidate scanned against another frame
                     N + 2
   apb_ackwins       the acknowledge wins over the           access completed without effect
                     core-in-reset flag
   apb_short         rst_n shorter than one pclk cycle       core acted on an access that had ended
   ================= ======================================= ===========================================

Bank pipeline
-------------

Two models cover one accumulator bank after the rate closure change. The
pipeline model (``protocol/bank_pipeline.m``) follows the bank queue and the
read-modify-write pipeline cycle by cycle for any sequence of offers. The
window model (``protocol/bank_window.m``) follows the rasterizer's pool, the
window request, the slot maps and the retire unit, and checks the order in
which votes and retire operations enter the queue. Together they give the
result that the specification needs: every count is the saturating sum of the
votes made to it since its row last retired, and each retirement returns
exactly the votes made before its window.

Queue and pipeline
~~~~~~~~~~~~~~~~~~

The bank takes up to two offers a cycle, offer 0 older, and pops one entry a
cycle whenever the queue is not empty. Two votes of one cycle to one word are
combined first. An offer merges into the mergeable entry of its word when no
lane would pass the pass limit, and is appended otherwise, in which case the
older entry loses its mergeable flag. The entry that leaves the queue in this
cycle is never a merge target. A retire operation takes the whole cycle, is
appended, and clears the mergeable flag of every waiting entry. The pipeline is
the frozen one: the address is registered onto port A in cycle 0, the read word
in cycle 1, the forwarding select and the lane update happen in cycle 2, and
the word is written at the edge that ends cycle 3. The macro returns a poison
word when it reads a word at the edge at which it writes it, and the model
fails if that word is used. Stage 2 adds each lane's increment with saturation,
or returns the word and clears the retiring row's lanes.

The model counts a vote as made when the bank accepts it, and a retirement as
made when its operation is accepted. It keeps a ghost count for every lane,
which a retirement copies into its entry and clears.

.. table:: Pipeline model checks

   ================================================= ================================
   check                                             when
   ================================================= ================================
   count differs from the votes made since its clear queue and pipeline empty
   retire lost a vote made before it                 a retire in stage 2
   retire cleared a vote made after it               a retire in stage 2
   undefined read word used                          every operation in stage 2
   two mergeable entries of one word                 every offer
   bank queue overflow                               every append
   ================================================= ================================

.. table:: Pipeline model size

   ======================== ============================= ==========================
   item                     design                        model
   ======================== ============================= ==========================
   queue                    8 entries                     3 entries
   offers                   2 a cycle                     2 a cycle
   words                    256                           2, one of them with counts
   lanes                    4 (2 rows of 2 columns)       2 (one a row), symmetric
   count saturation         255                           2
   lane increment limit     15                            2
   forwarding               3 cycles ahead                3 cycles ahead
   ======================== ============================= ==========================

The limits are scaled together, so that a merged increment can still push a
count into saturation and the pass limit is reached by one combined pair of
offers. The second word carries no counts. The design treats every word
alike, so an error in its counts would show in the first word for the same
sequence with the words swapped. It fills the queue and the pipeline with
another address, never merges and is never retired. With the second word also
retired, the model had explored 8 million states when it was stopped at 300
seconds, and with a saturation value of 3 it had not finished after 240
seconds on 2 threads, so it was cut down to this size. Two votes offered in
one cycle are to one row each.

Window and retire order
~~~~~~~~~~~~~~~~~~~~~~~

A half-edge enters the slot stage, moves into the pool when a place is free and
marks its rows in the slot maps there. Each cycle the bank takes the two oldest
eligible updates. An update is eligible when its half is OLD or retire_busy is
low. When an edge needs a window, the request waits until the slot stage is
empty and the retire unit is idle. It then tags every pool half OLD, reads and
clears the retiring row's map, and acknowledges. The retire unit issues one
read-and-clear operation for each marked word while retire_busy is high, and
only while old_pending is low. The bank's room in each cycle is left free (0, 1
or 2), which covers every occupancy of the queue.

Every vote carries a ghost flag that tells whether it was made ahead of the
window of the retirement under way. Votes are made in stream order, when a half
enters the slot stage, and a window is made when its edge reaches the window
stage.

.. table:: Window model checks

   ===================================== =============================================
   check                                 when
   ===================================== =============================================
   unmarked word holds votes             a word without a mark in the retiring row had
                                         a vote made to that row
   retire overtook a vote made before it a retire operation enters the queue while a
                                         vote to its word and row, made ahead of the
                                         window, still waits
   vote overtook the retire of its row   a vote made after the window enters the queue
                                         before the retire operation of its word
   retirements finish                    from every state, the pool, the slot stage
                                         and the retire unit can all empty (liveness)
   ===================================== =============================================

.. table:: Window model size

   ========================== ============================ =====================
   item                       design                       model
   ========================== ============================ =====================
   banks                      4                            1
   pool                       3 half-edges                 3 half-edges
   updates of a half per bank up to 8                      1
   row slots                  32                           2, symmetric
   groups per slot            16                           2
   bank room                  from the queue               free, 0 to 2
   ========================== ============================ =====================

Leaves out
~~~~~~~~~~

The models leave out the clear sweep after rst_n (memory starts at zero and
the maps start clear), the other three banks, requests of more than one row and
the flush, the peak test with its staging and credits, and the guard counts.
The window request, the map read and win_ack are taken as one step, because in
the design no half enters the pool between them. The retire unit issues its
words in ascending order, and the model lets each retirement use either order.
The row that a window retires is chosen freely, which includes the design's
order. The pipeline model does not connect to the pool, so its offers follow any
order, and the window model shows that the design offers votes and retire
operations in the order that the pipeline model needs.

Decisions
~~~~~~~~~

The following had to be decided for the RTL:

- The bank's room is taken from its occupancy after this cycle's pop, and the
  head leaves in every cycle in which the queue is not empty. With the room
  taken before the pop, a queue of 3 in the model never reaches the case that
  ``bank_nobarrier`` needs.
- A backlog forms only when the two offers of a cycle go to two different
  words, because two votes to one word are combined and a retire operation
  takes the cycle. With a single word, the queue never holds more than one
  entry.
- A merge into the entry that leaves in the same cycle is lost, because that
  entry's increments have already been registered onto port A.
- old_pending and retire_busy are sampled before the clock edge. In a cycle in
  which the retire unit offers, the rasterizer gets no room in that bank.
- A forwarded word is taken from the three pipeline slots ahead, counted in
  cycles, the newest match first, as in the frozen design.

Counterexamples and tests
~~~~~~~~~~~~~~~~~~~~~~~~~

Each variant's counterexample is replayed by a directed test. Words W, X, Y
and Z lie in one bank and start at zero. Row r and row s are the two rows of
W's tile. In the first four tests "cycle n" is the cycle in which the bank
accepts the offers (the ports of ``rml_bank``).

``bank_forward_gap`` (from ``bank_forward2``) offers a vote to W, then 0, 1, 2
and 3 idle cycles, then a second vote to W, and checks both counts. With two
idle cycles the second vote reads W at the edge at which the first one writes
it.

``bank_forward_newest`` (from ``bank_oldest``) offers, one a cycle, a vote to
X, a vote to both rows of W, a vote to row r of W and a retire of row r of W.
The retire must return 2 in row r, and W must end with 1 in row s and 0 in row
r. With the oldest match forwarded the retire returns 1.

``bank_merge_head`` (from ``bank_popped``) offers two votes to row r of W in
cycle 0 and one vote to row s of W in cycle 1, when the first entry leaves the
queue. W must end with 2 in row r and 1 in row s. A merge into the leaving
entry loses the vote to row s.

``bank_merge_barrier`` (from ``bank_nobarrier``) offers votes to X and Y in
cycle 0, votes to Z and to row r of W in cycle 1, a retire of row r of W in
cycle 2 and a vote to row r of W in cycle 3. In cycle 3 the vote to W is still
waiting behind Z and ahead of the retire. The retire must return 1 in row r,
and W must end with 1 in row r. A merge past the retire returns 2 and leaves 0.

The last four tests run at the partition. A full bank queue holds the bank's
room at zero, and the test ends with the candidates and counts of the retired
row.

``retire_late_half`` (from ``window_latemark``) keeps the bank full while
three half-edges fill the pool (a vote to both rows of X and two votes to row r
of W) and a fourth half, with a vote to row s of W, waits in the slot stage.
The next edge retires row s. The window request must wait until the fourth
half has entered the pool and marked W in row s, so the retirement reads W and
its count of 1 reaches the peak test.

``retire_after_old_vote`` (from ``window_early``) sends a vote to both rows of
W and then an edge that retires row r, while the bank takes nothing. When the
bank takes one offer again, the vote, which is OLD, must enter the queue before
the retire operation of W, and the retirement must return 1 for row r of W.

``retire_before_new_vote`` (from ``window_newvote``) sends a vote to row s of
W and then an edge that retires row s and votes to row s of W itself, while the
bank takes nothing. When the bank takes two offers again, the first vote, then
the retire operation and then the second vote must enter the queue. The
retirement must return 1 and W must end with 1 in row s.

``retire_old_pool`` (from ``window_nobypass``) fills the pool with votes to
row s of W and X while the bank is full, then retires row s. The OLD halves
must go to the bank while retire_busy is high, the retire operations follow
them, and edge_ready must rise again. If OLD halves also waited for
retire_busy, the retire unit and the pool would wait for each other forever.

Links
-----

The links model contains the top's broadcast with a credit counter for each
partition, each partition's broadcast FIFO with its credit return, the flush
and both frame parities, each partition's candidate FIFO, the candidate link
with its credits, the top's receive buffers and the collector's queue.
Messages carry the frame number modulo 4 besides the parity bit, so that the
model can tell frame N from frame N + 2. A message that a state does not expect
is an error.

.. table:: Links model size

   ========================== ============ ==========
   item                       design       model
   ========================== ============ ==========
   partitions                 4            2
   broadcast FIFO and credits 8            2
   candidate FIFO             4            2
   candidate credits          2            2
   collector queue            8            2
   ========================== ============ ==========

The model checks that the top never sends without a credit, that no FIFO or
receive buffer overflows, that credits are conserved on both links, that no
broadcast credit is returned before the clear sweep, that every edge and flush
reaches a partition in its own frame, that an end-of-frame arrives only for the
open previous frame and once for each partition, that no candidate follows its
own end-of-frame, that every candidate is scanned against its own frame, and
that the links can always drain.

It leaves out the edge store and the collector's scan ranges (a candidate is
done in one step), the retire windows (an edge or a flush may give one
candidate), the boundary registers on the link wires (messages and credits
move in one step), and core reset in mid-traffic.

The following had to be decided:

- An end-of-frame is taken at the head of the top's receive buffer and frees
  its entry and its credit there. It takes no entry of the collector's queue.
- A candidate's frame is chosen from its parity when it enters the collector's
  queue: the current frame when the parity equals the top's, and the previous
  frame otherwise.
- The partition keeps a count of credits owed (the 8 of the clear sweep and one
  for each message taken) and returns one a cycle.

The counterexample of ``links_nohold`` is two flushes sent back to back. The
first partition is still finishing frame 0 and finds a candidate in the flush,
while the top is already in frame 2, which has the same parity, so the
candidate is scanned against frame 2. The hold on the flush that starts frame
N + 2 prevents this. The testbench must contain the directed test
``flush_back_to_back`` that places a marker in the last bin rows of a frame,
writes ``CTRL.FLUSH`` twice in a row, checks that edge_ready stays low until
the first frame is complete, and checks that the marker's record carries the
first frame's parity and its exact support count.

The model cannot show why the hold also waits for the collector's last
candidate, because it does not model the store's frame ranges.

APB handshake
-------------

The handshake model contains the bridge's states (idle, request, release, and
the wait for the acknowledge to fall after an error), the two-flop
synchronizers in both directions, the core-in-reset flag that rst_n sets
asynchronously, the core's edge detector and acknowledge, rst_n of at least
6 pclk cycles and presetn of at least 3, each asserted at any point. The clocks
are asynchronous, with 2 or 3 clk edges in each pclk period (118 MHz against
50 MHz).

The model checks that the core never acts on an access that has ended, that it
acts at most once on each access, that an access that ends without PSLVERR was
performed and not wiped by a core reset, and that a normal access can always
follow. An access cut off by presetn may or may not be performed, since the
interface does not settle it.

The following had to be decided or was found:

- The model passes with the synchronizers cleared by rst_n and the edge
  history reset to 1, at the specification's minimum length of rst_n. It also
  passes with rst_n as short as one pclk cycle.
- The edge history alone does not make the core ignore a request held across a
  reset when the request synchronizer is cleared to 0. The synchronizer then
  shows a rising edge as soon as the held request passes through it. Only the
  length of rst_n protects the design, because the bridge drops the request at
  its first pclk edge in reset. Presetting the request synchronizer to 1
  together with the history makes the design safe at any reset length, which
  the model confirms.
- Waiting for the acknowledge to fall after an error, and after presetn, is not
  needed at these reset lengths and this clock ratio. Both variants pass, and
  both waits are kept as margin.

The model's bridge takes the core-in-reset flag as rst_n sets it, at once.
The built bridge reads the core's reset level through a two-flop pclk
synchronizer and two further flops, which only presetn clears, so the flag
reaches its handshake up to 5 pclk edges after rst_n falls, and an access
whose acknowledge came first ends without an error, as the interface allows.
That bridge is not modelled. The control bench's ``reset_edges`` run and
sign-off's crossings check cover it (see :doc:`verification`).

The counterexample of ``apb_ackwins`` is an access that the core performs and
acknowledges, followed by rst_n before the bridge's next pclk edge. The bridge
sees the acknowledge and the flag together and must end the access with
PSLVERR, because the reset has cleared the register. The testbench must contain
the directed test ``apb_reset_after_ack`` that asserts rst_n, at its minimum
length, in each clk cycle between the core's acknowledge and the end of the
access, checks PSLVERR and the register's reset value, and then makes an access
in the first cycle after the reset ends.

The counterexample of ``apb_short`` is an rst_n pulse shorter than one pclk
cycle during the request phase. After the reset the core sees the held request
rise and performs the write after the bridge has ended the access with
PSLVERR. The testbench must contain the directed test
``apb_reset_in_request`` that asserts rst_n at its minimum length in each phase
of a write to ``CTRL.FLUSH`` and checks that no flush follows.
