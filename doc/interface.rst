poulton-rml interface
=====================

This is what you see at the ports and registers of ``poulton_rml`` and of the
partition ``rml_vote``. The algorithms behind them are in
:doc:`specification`.

Top ports
---------

All inputs are sampled, and all outputs change, on the rising edge of their
clock. Every output of the top is driven by a flop.

.. table:: poulton_rml ports

   ============== ===== ===== ====== =============================================
   port           dir   width clock  function
   ============== ===== ===== ====== =============================================
   clk            in    1            core clock, 118 MHz
   rst_n          in    1            core reset, asynchronous, active low
   edge_valid     in    1     clk    edge offered
   edge_ready     out   1     clk    edge accepted when valid and ready are high
   edge_data      in    48    clk    edge input record
   mark_valid     out   1     clk    marker record offered
   mark_ready     in    1     clk    record taken when valid and ready are high
   mark_data      out   64    clk    marker record
   pclk           in    1            APB clock, 50 MHz, asynchronous to clk
   presetn        in    1            APB reset, asynchronous, active low
   psel           in    1     pclk   APB3
   penable        in    1     pclk   APB3
   pwrite         in    1     pclk   APB3
   paddr          in    12    pclk   byte address; bits [1:0] are ignored
   pwdata         in    32    pclk   APB3
   prdata         out   32    pclk   APB3
   pready         out   1     pclk   APB3
   pslverr        out   1     pclk   APB3
   test_mode      in    1            1 in scan test: bypasses the reset
                                     synchronizers and clocks the APB side from
                                     clk
   scan_en        in    1            shift enable
   scan_in        in    8     clk    scan chain inputs
   scan_out       out   8     clk    scan chain outputs
   ============== ===== ===== ====== =============================================

Edge stream
~~~~~~~~~~~

edge_ready is low while rst_n is low, until every partition has finished its
clear sweep, and whenever the input skid buffer is full. It is also low while
a held flush waits for the frame before last to complete, and while the next
store write would overwrite a record that a queued candidate needs. These
internal holds stop the input pipeline behind the held edge or flush, and
edge_ready falls once the input buffer is full, after at most 9 further edges
with a non-zero gradient have been accepted. An edge whose gradient is zero
is accepted and dropped at the normalizer's input, so such edges can still be
accepted during a hold.

Marker records
~~~~~~~~~~~~~~

mark_valid is low while rst_n is low. A record stays on mark_data, unchanged,
until it is taken. The order of records for candidates of one partition
follows the order of the candidates. Between partitions the order is free.

Partition ports
---------------

Every port of ``rml_vote`` is driven by a flop or goes straight into a flop,
so each boundary path is a single wire between two registers.

.. table:: rml_vote ports

   ================ ===== ===== ================================================
   port             dir   width function
   ================ ===== ===== ================================================
   clk              in    1     core clock
   rst_n            in    1     core reset, asynchronous, active low
   test_mode        in    1     bypasses the reset synchronizer
   scan_en          in    1     shift enable
   scan_in          in    8     scan chain inputs
   scan_out         out   8     scan chain outputs
   part_id          in    2     stripe number, tied at the top
   bc_valid         in    1     broadcast message valid
   bc_flush         in    1     the message is a flush command, not an edge
   bc_data          in    32    edge record
   bc_credit        out   1     one broadcast FIFO entry freed (a pulse)
   cand_valid       out   1     candidate-link message valid
   cand_eof         out   1     the message is an end-of-frame, not a candidate
   cand_data        out   28    candidate; for an end-of-frame, bit 27 is the
                                finished frame's parity and the rest is zero
   cand_credit      in    1     one top receive entry freed (a pulse)
   cfg_threshold    in    8     peak threshold, static while edges flow
   stat_dropped     out   16    votes dropped by the window rule, wrapping
   stat_candidates  out   16    candidates sent, wrapping
   ================ ===== ===== ================================================

Broadcast link
~~~~~~~~~~~~~~

The top holds a credit counter for each partition, 0 after rst_n. A partition
returns 8 credits, one pulse a cycle, once its clear sweep is done, and one
for every message that leaves its input FIFO of 8. The top sends a message to
all four partitions at once, and only when each has a credit. A message is
either an edge record or a flush command.

Candidate link
~~~~~~~~~~~~~~

A partition holds 2 credits after rst_n, one for each entry of the top's
receive buffer for that partition. It sends a message only with a credit, and
the top returns the credit when the entry moves on to the collector's queue.
Candidates and end-of-frame messages share the link and keep their order, so
every candidate of a frame reaches the top before that frame's end-of-frame.

Registers
---------

Registers live on clk. The APB bridge forwards each access to the core by a
four-phase request and acknowledge through two-flop synchronizers, so an
access takes about 4 pclk and 4 clk cycles, with pready low meanwhile.
Unlisted addresses read as zero, ignore writes, and end with PSLVERR.

.. table:: Register map

   ======= ================= ==== ======= =====================================
   address name              bits reset   function
   ======= ================= ==== ======= =====================================
   0x000   CTRL              0    0       FLUSH: writing 1 ends the frame; reads
                                          as 0
   0x004   PEAK_THRESHOLD    7:0  24      lowest count of a candidate
   0x008   DIST_TOL          3:0  3       largest distance of a gradient line
                                          from the centre, in pixels
   0x00C   RING_MIN          7:0  4       lowest count of an active radial bin
   0x010   MIN_RINGS         3:0  3       fewest boundaries of a valid marker
   0x014   CODE_SPLIT        4:0  3       difference of radius bins above
                                          which a code bit is 1
   0x020   STAT_EDGES        31:0 0       edges accepted, wrapping
   0x024   STAT_ZERO         31:0 0       zero-gradient edges dropped
   0x028   STAT_CANDIDATES   31:0 0       candidates checked
   0x02C   STAT_MARKERS      31:0 0       marker records taken at mark_ready
   0x030   STAT_REJECTED     31:0 0       candidates that gave no marker
   0x034   STAT_DROPPED      31:0 0       votes dropped by the window rule, the
                                          sum over the partitions; a drop in
                                          a guard column counts in both
                                          partitions that hold the column
   0x038   STATUS            2:0  0       [0] frame parity, [1] clear sweep
                                          done, [2] collector busy
   0x0FC   ID                31:0 fixed   reads 0x524D4C01
   ======= ================= ==== ======= =====================================

Bits outside the listed ones read as 0, and writes to them are ignored. This
includes every bit of CTRL except FLUSH. Writes to the statistics, STATUS and
ID are ignored without an error.

``STATUS`` bit 2 is set while a candidate waits in the collector's queue of 8,
is scanned or is decoded, until its record has entered the output FIFO or it
has been rejected. A candidate that is still in a partition or in a receive
entry does not set it.

Every write of 1 to ``CTRL.FLUSH`` ends one frame. The input buffer holds up
to three flushes that wait for room while it is full. A flush write made while
three flushes wait keeps pready low until one of them has entered the buffer,
and then completes.

Configuration is meant to change only between frames. Each unit reads its own
registers when it uses them: the peak test reads ``PEAK_THRESHOLD`` as it
tests a row, the collector reads ``DIST_TOL`` when a candidate's scan starts,
and the decoder reads ``RING_MIN``, ``MIN_RINGS`` and ``CODE_SPLIT`` when it
starts on a candidate. A write while edges flow can therefore give one
candidate some settings from before the write and some from after it.

Where requests meet
-------------------

.. table:: Outcomes of colliding requests

   ============================== ===============================================
   requests                       outcome
   ============================== ===============================================
   two votes to one word in       the later one reads the earlier one's count by
   flight in a bank               forwarding; both increments are kept; the
                                  bank does not read the macro for the later
                                  one, so port A reads a word only when the
                                  word is taken from the macro, and the write
                                  on port B is the same as with a read
   two votes to one word waiting  may be merged into one entry whose lane
   in a bank queue                increments are the sums (at most 15 a lane),
                                  so the word is read and written once with the
                                  sum added; whether they merge is free, and the
                                  count after the last write is the same
   two offers to one word in one  added together first, then merged or appended
   cycle                          as one
   a vote and a waiting entry of  appended as a new entry; the older entry is
   its word with a lane at 14 or  written first, and the new one reads its count
   more                           from the pipeline or the macro
   a retire and a vote offered    the retire is offer 0 and the vote waits for a
   to one bank in one cycle       later cycle; they are never added together
   a retire and a vote to the     a vote of an older edge is in the retired count
   same word                      and a vote of a newer edge is in the new row,
                                  whatever their order at the rasterizer; no vote
                                  merges into an entry ahead of a retire entry
   a retire of row r and a word   the word is not read; the peak test takes it
   whose group is not marked      as zero in every lane of row r
   in row r
   a vote to a row slot in the    the slot's map is read and cleared before the
   cycle its row retires          vote's half-edge enters the pool, so the mark
                                  belongs to the new row
   a store write and a collector  the collector's read wins the macro; the write
   read of the same macro         waits in its buffer; a record written during
                                  a scan of the current frame is seen if it is
                                  inside the range fixed at the scan's start
   an APB access and a core       the access ends with PSLVERR and has no effect,
   reset                          whatever phase the handshake was in; the next
                                  access starts only after the acknowledge from
                                  before the reset has fallen
   an APB access and presetn      the access is abandoned; the core completes the
                                  handshake on its own and nothing else changes;
                                  a flush write that still waits for room is
                                  dropped
   a software flush and a drop    one flush
   of y
   a flush and candidates in      candidates of the old frame keep its parity
   flight                         and range; the frame after next waits until
                                  the old one is complete
   a full candidate queue         the partitions hold their candidates, the
                                  retirement stalls, and edge_ready falls
   ============================== ===============================================

Resets at the ports
-------------------

While rst_n is low, edge_ready, mark_valid, bc_credit, cand_valid and the
statistics are 0. After rst_n rises, edge_ready stays low for at least the
256-cycle clear sweep plus the credit return. An edge offered in the first
cycle that edge_ready is high is accepted.

An access is placed against rst_n by the first pclk edge at which psel is
sampled high, not by the moment psel rises. An access that is under way while
rst_n is low ends with PSLVERR and has no effect, once the core-in-reset flag
has reached the bridge (at most 5 pclk edges after rst_n falls). An access whose acknowledge reached the bridge
before that ends without an error, since the core performed it before the
reset. An access that starts after rst_n rises waits for the flag to clear
and completes normally.

While presetn is low, pready and pslverr are 0 and the core runs on. The
first access after presetn rises completes normally, once any handshake that
the reset cut off has been finished by the core.
