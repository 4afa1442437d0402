Protocol models
===============

Three Murphi models check the parts of poulton-rml where requests meet on one
word or one link: the read-modify-write pipeline of one accumulator bank, the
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
   bank pipeline  5,502,582  75 s      invariants, assertions, stuck states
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
   bank_oldest       the oldest match is forwarded           vote wrote a wrong count
   links_nohold      no hold on the flush that starts frame  candidate scanned against another frame
                     N + 2
   apb_ackwins       the acknowledge wins over the           access completed without effect
                     core-in-reset flag
   apb_short         rst_n shorter than one pclk cycle       core acted on an access that had ended
   ================= ======================================= ===========================================

Bank pipeline
-------------

The model follows one bank cycle by cycle as the specification describes it
in Vote loop and in Windows and retirement. An operation leaves the queue in
cycle 0, the macro samples its address at the edge that ends cycle 0, the read
word is registered at the end of cycle 1, the forwarding select and the lane
update happen in cycle 2, and the new word is written at the edge that ends
cycle 3. The macro returns a poison word when it reads a word at the same edge
as it writes it, and the model fails if that word is ever used. A vote adds one
to each masked lane with saturation. A retire returns the word and clears its
masked lanes.

Every operation carries the word that it must produce, computed from a shadow
count when it is queued. The model checks each vote's new word and each
retire's returned word against it, checks that operations finish in queue
order, and checks that every word equals its shadow count whenever the queue
and pipeline are empty.

.. table:: Bank model size

   ===================== ===============================================
   item                  model
   ===================== ===============================================
   queue                 2 entries, one push a cycle
   words                 2 words of 2 lanes, symmetric (scalarsets)
   counts                saturating at 2
   operations            vote to one lane, vote to both lanes, retire of
                         one lane (one row)
   ===================== ===============================================

The model leaves out the clear sweep after reset (memory starts at zero), the
other three banks, the rasterizer and the retire unit's ordering of its
operations behind earlier votes. A saturation limit of 3 gave 20 million states
in about 300 seconds, so the limit was lowered to 2.

The following had to be decided for the RTL:

- The three operations ahead are counted in cycles, not in operations. Each of
  the three forwarding slots (the stage-3 register on port B and the words
  written at the last two edges) has a valid bit, and a cycle without an
  operation leaves an invalid slot.
- The newest valid match wins: one cycle ahead, then two, then three, then the
  macro's read word.
- The address matches are computed while the operation is in stage 1, against
  the addresses in stage 2, stage 3 and the first history slot, and registered
  with the operation, so that only the select sits in the one-cycle loop.
- A retire returns the word after the forwarding select and before the clear.
- The pipeline has no stall, so the queue head leaves in every cycle in which
  the queue is not empty. With one push a cycle the queue never holds more
  than one operation, which the model checks. The queue of 8 only fills if a
  bank can receive more than one operation a cycle.

The counterexample of ``bank_forward2`` is a vote to word 1, two idle cycles
and a vote to word 1. The second vote reads word 1 at the edge at which the
first one writes it. The testbench must contain the directed test
``bank_forward_gap`` that sends two votes to one word of one bank with 0, 1, 2
and 3 idle cycles between them and checks both counts.

The counterexample of ``bank_oldest`` is three votes back to back to one word,
the first two to lane 1 and the third to lane 0. The third vote takes the
first vote's word and writes lane 1 as 1 instead of 2. The testbench must
contain the directed test ``bank_forward_newest`` that sends three and then
four votes back to back to one word, in changing lanes, and then retires the
word and checks every count.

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
