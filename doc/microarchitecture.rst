poulton-rml microarchitecture
=============================

This page lists the units of both levels and the signals between them. The
behaviour that the ports must show is in :doc:`specification` and
:doc:`interface`. Every unit has its own file in ``rtl/``, with the module
named as the file.

Shared wrappers
---------------

.. table:: Wrappers (rtl/common)

   ================ ===============================================================
   module           contents
   ================ ===============================================================
   rml_sram_2p      RM_IHPSG13_2P_256x32_c2_bm_bist; port A reads, port B writes;
                    A_DLY and B_DLY tied to 1, BIST inputs inactive
   rml_sram_1p      RM_IHPSG13_1P_512x64_c2_bm_bist with bit mask; A_DLY tied to
                    1, BIST inputs inactive
   rml_clock_gate   sg13g2_slgcp_1; enable, test enable (scan_en), clock in,
                    gated clock out
   rml_clock_mux    sg13g2_mux2_1 on a clock; selects clk for pclk in test mode
   rml_sync         two-flop synchronizer for one bit (sg13g2_dfrbp_1 pair in
                    RTL flops), with asynchronous clear
   rml_reset_sync   asynchronous assert, synchronous release, bypassed when
                    test_mode is 1
   ================ ===============================================================

Partition units
---------------

.. table:: rml_vote units

   ============== ================================================================
   unit           job
   ============== ================================================================
   rml_vote       port registers, reset synchronizer, the units below, the mux
                  that gives offer 0 of a bank to a retire operation
   rml_vote_link  broadcast input register and FIFO of 8, credit return after the
                  clear sweep; candidate FIFO of 4 and the candidate credit
                  counter
   rml_raster     step table, DDA at 8 steps a cycle, stripe and guard filter,
                  window drop rule, word merge, bank steering, pool of 3
                  half-edges with two offers a bank a cycle, OLD tags, slot map
                  marks, guard votes
   rml_bank       queue of 8 entries with 4-bit lane increments, merging of
                  offers into the open entry of their word, read-modify-write
                  pipeline with forwarding and saturating adds, clear sweep
                  after reset (four instances)
   rml_retire     window control, slot maps (32 by 16), retire operations of
                  marked groups, guard store, staging, two line buffers, peak
                  test of 16 columns a cycle, candidates, end-of-frame, frame
                  parity
   ============== ================================================================

Signals between partition units:

.. table:: rml_vote internal interfaces

   ====================== ============ =========================================
   signal                 from, to     meaning
   ====================== ============ =========================================
   msg_valid, msg_flush,  link, raster next broadcast message; msg_ready pops it
   msg_data[31:0],
   msg_ready
   win_req, win_row[9:0], raster,      raster asks for the window to reach row
   win_flush              retire       e (retire rows up to e - 17), or for a
                                       flush; held until win_ack
   win_ack                retire,      the maps and guard counts of every row of
                          raster       the request are read and cleared (for a
                                       flush, all rows are tested and the
                                       end-of-frame is queued)
   retire_idle,           retire,      no request is being served and every
   retire_busy[b]         raster       bank has issued its retire operations;
                                       bank b still has some to issue
   old_pending[b]         raster,      a half-edge tagged OLD at the request
                          retire       still holds an update for bank b
   mark_valid,            raster,      a half-edge entered the pool: slots voted
   mark_group[3:0],       retire       in group g0 and in group g0 + 1
   mark_rows_lo[31:0],
   mark_rows_hi[31:0]
   offer_valid[b][1:0],   raster or    up to two offers to bank b; offer 0 may
   offer_retire,          retire, bank be a retire operation, which clears the
   offer_addr, offer_mask              masked lanes and returns the word; a
                                       vote adds one to each masked lane
   offer_room[b][1:0]     bank         the queue takes one offer, or two
   rd_valid, rd_addr,     bank, retire word read by a retire operation, before
   rd_word[31:0]                       the clear, after forwarding, in cycle 2
                                       and unregistered
   clear_done             bank, link   the reset sweep is finished
   guard_lo[31:0],        raster,      one vote for each set bit, by row slot,
   guard_hi[31:0]         retire       in guard column -1 or 128
   drop_pulse             raster       one vote dropped by the window rule
   cand_push, cand_eof,   retire, link candidate or end-of-frame into the FIFO
   cand_word[27:0],
   cand_full
   ====================== ============ =========================================

Top units
---------

.. table:: poulton_rml units

   ================ ==============================================================
   unit             job
   ================ ==============================================================
   poulton_rml      reset synchronizers for each domain, clock mux, port
                    registers, the units below and u_vote0 to u_vote3
   rml_edge_in      input skid buffer of 2
   rml_normalize    zero-gradient drop, vote vector, CORDIC, edge record
   rml_broadcast    frame detection and flush, frame parity, credit counters for
                    four partitions, frame-completion hold, store-full hold
   rml_edge_store   four single-port macros, write buffer, write count, frame
                    counts and ends, read port for the collector
   rml_collect      receive buffers of 2 for each partition, candidate queue of
                    8 with scan ranges, COLLECT_LANES distance lanes, frame
                    completion
   rml_histogram    2 by 32 saturating counters, cleared for each candidate
   rml_decode       ring search and marker record
   rml_mark_out     output FIFO of 4 records
   rml_apb_bridge   APB3 slave on pclk, request and acknowledge handshake
   rml_regs         register file and statistics on clk
   ================ ==============================================================

Clock gates for power
---------------------

Register groups that keep their value in most cycles are clocked through an
``rml_clock_gate`` of their own, by the rules in the specification's Power
section. Valid bits, flags, counters and pointers stay on the free clock.

.. table:: Register groups gated for power

   ==================== ============================== ================================
   unit, group          enable                         why nothing else reads it
   ==================== ============================== ================================
   bank, cycle 1        an entry leaves the queue or   its fields are read only while
   (address,            the clear sweep runs; a sweep  its valid bit is set, and a
   increments, clears,  step sets the valid bit with   sweep step is an operation
   forwarding matches)  every lane cleared
   bank, cycle 2        cycle 1 holds an operation     read only while cycle 2 holds
   (address,                                           an operation; the returned word
   increments, clears,                                 only with the report flag
   selects, read word)
   bank, cycle 3        cycle 2 holds an operation     written and compared only while
   (address, new word)                                 cycle 3 holds an operation
   bank, first older    cycle 3 holds an operation     read only through the second
   copy's word          whose address is that of       select in the next cycle, or
                        cycle 1 or of the queue head   as the oldest copy of the head
                                                       that enters cycle 1
   bank, second older   the third forwarding compare   read only through the third
   copy                 matches                        select, which is registered from
                                                       the same compare
   bank, sweep address  the clear sweep runs           used only until the sweep ends
   and end flag
   retire, issued       bank b issues a retire         changes only with an issue of
   groups of bank b     operation                      bank b
   retire, returned     bank b returns a retired word  changes only with a return of
   groups of bank b                                    bank b
   retire, row queue    a marked row is pushed into    read only while the entry is
   entry                that entry                     queued
   retire, pending row  a row starts                   read only when its test starts
   retire, test         the test starts                held for the row under test
   parameters (row,
   swap, guard counts)
   retire, test map     the test starts or steps       shifts with each step
   partition, drop and  the counter's own event        a counter changes only with its
   candidate counters                                  event
   raster, mark fields  a half-edge with owned votes   a one-cycle pulse, read only
                        advances, and the cycle after, with mark_valid; zero otherwise
                        which clears them
   raster, guard masks  a half-edge with guard votes   a one-cycle pulse; zero otherwise
                        advances, and the cycle after
   partition,           bc_valid at the port           the link reads it only with the
   broadcast data                                      registered bc_valid
   top, statistics      the counter's own event        a counter changes only with its
   counters                                            event
   top, edge store      an access to that macro        the macro reads its address and
   address and half                                    mask only while enabled
   top, edge store      the cycle after that macro's   read only with data_valid, which
   read data            read edge, when its word is on follows that read
                        the outputs
   top, broadcast data  send_valid                     the partitions read it only with
                                                       bc_valid
   top, candidate data  that partition's cand_valid    the collector reads it only with
                        (a candidate or end of frame)  the registered cand_valid
   ==================== ============================== ================================
