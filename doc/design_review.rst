Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it, and reviewed again later on the same terms.
Each row gives the failing case that was shown, its severity, the fix that the
specification now carries (or the reason for none), and the test or run that
covers it. Test names are the runs of the testbenches in :doc:`verification`.

First review
------------

.. table:: Findings of the first review

   === ======== ============================== ================================== ===============================
   #   severity failing case                   fix                                covered by
   === ======== ============================== ================================== ===============================
   1   high     A bank function of             Votes of one edge to one word are  Bank map sweep in the
                (bx + wy) mod 4 sends all 16   merged. Words are 2 by 2 tiles,    specification (``make sweep``);
                votes of a steep line to one   and the bank is (tx + 2 ty) mod 4, bench run ``directions``
                bank, so that edge takes 16    chosen by a sweep of all 128
                cycles.                        directions and start positions.
   2   high     One marker inside one stripe   Merging, one read-and-clear per    ``workload`` prints
                loads the four banks to 100%   retired word, 8 DDA steps a        ``edge_interval_x100`` (at most
                with votes alone, so retire    cycle, one cycle for an edge that  400)
                traffic makes the rate fall    misses the stripe, an edge FIFO
                below one edge in 4 cycles.    of 8.
   3   high     After rst_n the accumulator    Each bank writes zero to all 256   Four-state simulation after
                holds X (random counts in      words after rst_n and the          reset; ``reset_core``; an edge
                silicon), which floods the     partition returns no credit until  in the first cycle of
                collector with false           done.                              edge_ready
                candidates.
   4   high     Candidates carry no frame tag, A frame parity on every candidate, ``frames``
                so a marker in the last 17     frame ranges in the store, a scan
                bin rows of a frame is checked only over the candidate's own
                against the next frame.        frame, one flush for a software
                                               flush on a drop of y.
   5   medium   The 3 by 3 test at a stripe    Guard columns -1 and 128 in a      ``boundaries``
                boundary lacks the neighbour   flop store of each partition.      ``seams``
                column, giving two records or
                none.
   6   high     Saturation at 255 makes ties   Strict towards west and north,     ``plateau``
                and plateaus that give none or not strict towards east and
                nine candidates.               south.
   7   medium   A core reset during an APB     Rising-edge request detection with ``reset_phases``; the APB
                access performs a stale write  history reset to 1, core-reset     handshake in the protocol models
                after reset and completes the  flag that wins over the
                next access with old data.     acknowledge, wait for the
                                               acknowledge to fall.
   8   medium   32 live rows cannot hold 16    The 16th downward vote is dropped  ``ring64``
                bins of reach up and down.     and counted.
   9   medium   The plan's cell table did not  Corrected table; COLLECT_LANES     First synthesis counts in the
                add up and left out clock,     sets the total after the first     runs record
                hold and tie cells.            synthesis.
   10  medium   The SRAMs need up to 1.2 ns    Skew is held over register and     Flat timing with hold at slow
                of hold, and an early SRAM     macro clock pins alike, and delay  and fast; the skew and insertion
                clock of that size breaks the  cells take the rest.               script over all sinks
                0.7 ns skew.
   11  low      2.3 by 3.3 mm is not 1.4:1.    The top is derived from 1.4:1.     Floorplan check in CI
   === ======== ============================== ================================== ===============================

One request was not taken up: choosing the lane count for throughput instead
of size. The requirements make COLLECT_LANES the area trade and ask for the
size nearest the plan, so that rule stands, and the collector's rate at the
chosen count is reported.

Second review
-------------

.. table:: Findings of the second review

   === ======== ============================== ================================== ===============================
   #   severity failing case                   outcome                            covered by
   === ======== ============================== ================================== ===============================
   1   high     Straight edges inside one      Still open. The chosen bank        ``directions`` runs every
                stripe: vertical bars in even  function halves the retire cost    direction; the sweep lists the
                bin columns put 5 word updates per bank per row and keeps the     directions whose worst case is
                in one bank, and a 45 degree   busiest-bank average at 3.37, but  5; the pending list carries the
                line touches 16 words, so no   23 directions still need 5 slots   miss
                bank function leaves room for  in one bank at worst. Combining
                retirement.                    queued updates across edges is not
                                               built.
   2   high     Ten markers centred in one     The store never overwrites a       ``crowded``
                bin row of a frame with more   record inside the range of a
                than 4,096 edges: the tenth    queued or active candidate;
                scan finds its edges           edge_ready falls instead.
                overwritten.
   3   high     A three-edge frame between two End-of-frame messages on the       ``frames``; the link model
                frames lets frame N + 2, with  candidate link. The flush that     
                the parity of frame N, start   starts frame N + 2 waits until
                while frame N's candidates     frame N is complete.
                wait.
   4   medium   The core-reset flag reaches    The flag passes two further pclk   ``reset_phases``
                the bridge's flops             flops before the bridge uses it,   sign-off's crossings check
                asynchronously, so part of the and rst_n lasts at least 6 pclk
                bridge can miss it and hang    cycles. The bridge also samples
                the APB master.                the rst_n pin only through a
                                               synchronizer.
   5   medium   One guard column is too few    Row r is tested when row r + 1     ``boundaries``
                when a late vote lifts (r + 1, retires, with two line buffers, so  ``seams``
                127) after (r, 128) was        all counts are final on both
                reported, giving two           sides and no report flags are
                candidates.                    needed.
   === ======== ============================== ================================== ===============================
