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
   4   medium   The core-reset flag reaches    The core's reset level and the     The control bench's check that
                the bridge's flops             acknowledge enter pclk through     the bridge's handshake inputs
                asynchronously, so part of the two-flop synchronizers that only   change only at pclk edges, and
                bridge can miss it and hang    presetn clears, so the handshake   ``reset_edges``; sign-off's
                the APB master.                reads only signals that change at  crossings check, which fails on
                                               pclk edges. The flag passes two    a bridge whose flops the core
                                               further pclk flops, rst_n lasts at reset clears
                                               least 6 pclk cycles, and the rst_n
                                               pin reaches the bridge only
                                               through a synchronizer.
   5   medium   One guard column is too few    Row r is tested when row r + 1     ``boundaries``
                when a late vote lifts (r + 1, retires, with two line buffers, so  ``seams``
                127) after (r, 128) was        all counts are final on both
                reported, giving two           sides and no report flags are
                candidates.                    needed.
   === ======== ============================== ================================== ===============================

Review of the rate closure change
---------------------------------

The change after RTL freeze that merges queued updates across edges and
retires only voted word groups was reviewed twice on the same terms. The
first review read the plan's first form of the change (merging in the bank
queues only). The second read only the requirements and the changed
specification. Every finding below was taken into the specification.

.. table:: Findings of the review of the rate closure change

   === ======== ============================== ================================== ===============================
   #   severity failing case                   fix                                covered by
   === ======== ============================== ================================== ===============================
   R1  high     Merging in the bank queue      The pool offers each bank up to    Rate model (``make rate``):
                never fires: with one offer a  two updates a cycle, so a backlog  one offer a cycle gives 519;
                bank a cycle the queue never   forms in the queue where merges    bench ``rate`` runs print
                holds more than one entry,     happen.                            ``worst_interval_x100``
                which is leaving.
   R2  high     Retirement alone misses the    A slot map of voted groups; a      Rate model by stream class;
                rate on any steep line: each   retirement reads only marked       bench ``rate`` runs at
                row drains the rasterizer and  groups, behind older votes in each directions 0 and 112 and a
                takes about 20 cycles.         bank, without draining; unmarked   stripe the line never reaches;
                                               words read as zero.                ``boundaries``, ``seams``,
                                                                                  ``frames``, ``reset_core``
   R3  medium   The cost was put at 1,000      Each unit is synthesized alone and Synthesis record in ``runs/``
                cells a partition; a recount   recorded against the cell plan;    against the cell plan
                gives 1,800 for merging and    the outline stays as frozen.
                more with the maps.
   R4  high     The rate was claimed for       The rate is stated for the three   Rate model; bench ``rate``
                every stream, but a dotted     stream classes, with the cost of   runs; the specification's
                line or dashes of a steep line any other stream per edge and the  Throughput section
                retire a tested row every edge collector's limit; edge_ready
                or two and run at 8 cycles an  falls and nothing is lost.
                edge or more.
   R5  high     Retire reads were not          A bank issues a retire operation   Retire unit assertion on the
                throttled against the peak     only while the test's staging has  order of returned words;
                test's buffers, so a burst of  room for its word.                 ``frames``, ``crowded``
                one-group rows at a flush
                would overwrite a row in use.
   R6  medium   It was not said when a guard   Guard votes and map marks of a     ``boundaries``, ``seams``
                vote is counted; counted at    half-edge are applied in the cycle
                offer time, a vote to column   it enters the pool.
                127 could miss its row's
                guard read.
   R7  medium   A row with only guard counts   A row holds counts when its map    ``seams``, ``guard_reuse``
                has an empty map; read as      has a marked group or a guard
                zero, it lets a partition      count is not zero; only rows that
                report the bin next to its     hold neither skip the test.
                neighbour's candidate.
   R8  medium   A retire and a vote offered in A retire enters as offer 0 with no Bank pipeline model (make model);
                one cycle could be added       vote in that cycle and is never    ``frames``
                together, losing the clear or  merged; two retires to one word
                the vote.                      are two entries.
   R9  low      The outcome at the macro pins  Which votes share an entry is      Bench counts against the
                was not predictable (pool      free; the counts after each        reference model in every
                order, merging).               write, each retire's word and the  ``case`` run
                                               per-bank order are fixed.
   R10 low      Row e + 16's centre lies 63 to The figure is corrected: only      ``ring64``
                66 pixels below the edge, not  radii 63 and 64 lose downward
                61 to 64.                      votes.
   === ======== ============================== ================================== ===============================

Review of the power change
--------------------------

The plan to gate the clocks of register groups that hold their value (the
specification's Power section and the gate table in :doc:`microarchitecture`)
was reviewed before the RTL was changed, by one reviewer who had only the
specification with the plan and the requirements. The findings were taken
into the plan as written here, and each is covered by the run named.

.. table:: Findings of the review of the power change

   === ======== ============================== ================================== ===============================
   #   severity failing case                   fix                                covered by
   === ======== ============================== ================================== ===============================
   P1  high     If a stage's valid bit or the  Valid bits, the report and eof     Lockstep traces against release
                report flag sat behind the     flags, counters and pointers stay  1.2's RTL on every bench case;
                stage's gate, a lone vote      on the free clock; only data       ``workload``, ``frames``
                would be added again, and a    fields are gated.
                retired word returned again,
                in every idle cycle after it.
   P2  high     Gating the retire progress on  The enable of each progress        Lockstep traces; ``frames``,
                issues and returns could miss  register is the exact condition    ``crowded``, ``backlog``
                a row's start or a staging     under which its next value
                take.                          differs from its value: an issue
                                               or a return of that bank. Row
                                               starts and staging takes change
                                               other registers, which stay free.
   P3  medium   A sweep step that loads cycle  A sweep step sets the valid bit of Runs with a random start state
                1 without its valid bit would  cycle 1 with every lane cleared,   (``+verilator+rand+reset+2``);
                never reach port B, and the    so it passes every stage as an     lockstep traces
                macros would keep their        operation.
                power-up contents.
   P4  medium   The edge store's read data     The read data is loaded in the     ``workload``, ``crowded``,
                register, loaded in the cycle  cycle after the macro's read edge, ``store_wrap``; lockstep traces
                the read is issued, would hold from the read tag of that cycle.
                the previous read's word.
   P5  medium   Enables from a partition port  Each enable comes from registers   Sign-off timing in both modes
                or from the forwarding compare or a registered port; the gating   at both corners, clock gating
                could miss setup at a gate     checks are timed with the gate's   checks included
                whose clock pin is early.      own clock arrival.
   P6  medium   The plan's saving did not add  The breakdown record gives each    Power runs of each attempt, in
                up to the targets.             group's flops, load fraction and   the power recovery record
                                               saving, and the attempts that
                                               close the gap.
   P7  medium   RTL-to-netlist equivalence     Release 1.2's RTL and the gated    Lockstep traces; four-state
                cannot show that a held value  RTL are compared at the ports and  runs; the scan shift check
                is never read, and a gate with the macro pins; the four-state     against a netlist with one test
                its test enable tied low could runs cover registers without       enable tied low
                still shift in some cycles.    reset; the shift check must fail
                                               on a tied test enable.
   P8  low      Gates add delay on the deepest The clock tree check judges        Clock tree check, flat timing
                sinks, and the loop paths run  insertion and skew over every
                between gated subtrees.        register and macro pin; timing
                                               covers the loop paths.
   P9  low      A guard vote with no owned     The guard masks have their own     ``boundaries``, ``seams``,
                vote in the same half-edge     enable from the guard votes alone. ``guard_reuse``; lockstep traces
                must still load the guard
                masks.
   P10 low      Names and delivery were not    The plan names the stages by the   This page and the release record
                given.                         bank pipeline table; the change is
                                               release 1.3, built from RTL.
   === ======== ============================== ================================== ===============================

Review of the macro access change
---------------------------------

The plan of release 1.4 to skip a bank's macro read when the select stage
will take a forwarded copy (the specification's Power section, "Macro
accesses") was reviewed before the RTL was changed, by one reviewer who had
only the specification with the plan and the requirements. The reviewer
found the skip rule itself sound: the operations that an entry meets in
cycles 1 to 3 as it leaves the queue are exactly those that cycle 1 compares
a cycle later, since nothing stalls between cycle 0 and the write.

.. table:: Findings of the review of the macro access change

   === ======== ============================== ================================== ===============================
   #   severity failing case                   fix                                covered by
   === ======== ============================== ================================== ===============================
   A1  high     Registering the cycle-0        First built as the reviewer        Sign-off's power check and the
                compares for the select stage  proposed (runs K2 to K4): the      outline check on the routed
                adds 12 flops, and the plan's  cycle-1 compares stayed and three  partition (runs K4, K5)
                figures then miss 31.8 mW.     head compares fed port A only.
                                               That raised the starting
                                               utilization from 65.82% to
                                               65.86%, above release 1.3's, so
                                               the release registers the head
                                               compares behind cycle 1's gate in
                                               place of cycle 1's compares
                                               (65.77%).
   A2  high     A monitor at the macro pins    The locked model pairs each write  The locked benches:
                that pairs each write with a   with the oldest unanswered read of ``vote_loop_cycles`` stays 4 on
                read would find no read, or a  its word and counts no write       every case
                wrong one, for an entry whose  without one. A skipped entry's
                read is skipped.               word was written one to three
                                               edges earlier by an entry that
                                               read, so no pair is formed
                                               wrongly.
   A3  medium   A retire that took a stale     The lockstep check also compares   Lockstep traces against release
                word would still write zeros,  each bank's returned words and the 1.3's RTL on every bench case
                and the macro pins would not   cycles whose select takes the
                show it.                       macro's word.
   A4  medium   A subset rule on reads lets a  The rule is exact: the design      Lockstep traces; the check
                design skip too few reads, and reads in exactly the cycles whose  fails on a copy whose bank
                a reset leaves the rule        select takes the macro's word two  skips a read it needs
                undefined.                     cycles later, an operation that a
                                               reset ends excepted. One enable
                                               drives both of port A's pins.
   A5  medium   The compares lengthen the path The path is timed at both corners  Sign-off timing and the flow's
                into port A's enable.          in both modes with the macro's     final reports
                                               setup.
   A6  medium   The 4.7% is the power check's  The record gives both figures:     The power recovery record
                weighting. The energy saved is about 0.21 mW of energy and 0.28
                2.4% of the reads.             mW in the check. The clock edges
                                               of a disabled port are charged
                                               only for enable states that the
                                               design never has.
   A7  low      A sweep step must never enable Port A's enable is a queue entry   Lockstep traces, every case
                port A.                        leaving with no match; the sweep   starts with the sweep
                                               leaves no entry.
   A8  low      Unknown values from a compare  The compares are qualified by the  Four-state runs on the RTL and
                or from the read word register valid bits of cycles 1 to 3, the   the routed netlists
                that is no longer loaded.      registered matches load through
                                               cycle 1's gate, which is open in
                                               reset, and the read word is taken
                                               only with the macro select.
   A9  low      A new gate built without its   No gate was added; the registered  The scan shift check on the
                test enable would not shift.   matches sit behind cycle 1's gate. routed netlists
   A10 medium   Same-word pairs at each        The bank testbench drives them     ``bank_forward_gap``
                distance, vote and retire      directed, and the lockstep rule    (distances 1 to 4),
                pairs and back-to-back entries checks read against select in      ``bank_forward_newest``,
                could be left to chance.       every cycle of every case.         lockstep traces
   === ======== ============================== ================================== ===============================

Review of the 133 MHz speed grade
---------------------------------

The plan of the 133 MHz grade (the specification's clocks at 7.518 ns, with
every other limit as for 118 MHz) was reviewed before any work on it, by one
reviewer who had the requirements, the plan's section on the grade, the
grade's limits and release 1.4's records. The grade was then closed in layout,
so no RTL change of the grade needed a review of its own. The one RTL change
of the release, the removal of the bank's unused cycle-4 address registers,
came from the review of release 1.4 and changes no behaviour (equivalence
with release 1.4's RTL and the lockstep traces, on the verification page).

.. table:: Findings of the review of the 133 MHz grade

   === ======== ============================== ================================== ===============================
   #   severity failing case                   fix                                covered by
   === ======== ============================== ================================== ===============================
   G1  high     One more pipeline stage of 64  No RTL change. The grade was       Sign-off's power goals of all
                flops a bank costs about       closed in layout, and one layout   four configurations; the
                1.3 mW and breaks both grades' serves both grades. A layout       grade's record (runs G1 to
                power goals, which hold the    placed at 7.518 ns took 0.43 mW    G11)
                same energy a cycle.           more than one placed at 8.474 ns,
                                               so the partition is placed and
                                               treed at 8.474 ns and repaired on
                                               routed wires to 7.518 ns.
   G2  medium   The store macro read keeps     The macros' lead over their read   The clock check's store lead
                about 0.13 ns only while the   registers is a target of the       (at least 0.10 ns at slow);
                tree clocks the macros before  top's tree: the tree stage delays  sign-off timing of
                their read registers.          the registers' leaves until each   ``poulton_rml_133``
                                               macro leads by 0.35 ns before
                                               routing, and the clock check
                                               fails a routed lead under 0.10 ns.
   G3  medium   The partition's new views can  The top is built from the final    Sign-off timing of
                take 0.18 ns from the top,     partition's views and repairs its  ``poulton_rml_133``; the
                and the scaled-wire repair     own paths to 0.2 ns on wires that  flow-to-sign-off slack table
                goes with the correlation.     agree with sign-off's within       of the extraction record
                                               20 ps.
   G4  medium   The spare loop cycle does not  The layout closed the paths from   Sign-off timing of
                reach the failing paths from   the pool and the retire unit's     ``rml_vote_133``; the level
                the pool into the bank queues, queue select into the queues, so   benches' rate and retire
                and splitting the bank's loop  the offer stage and a new rate     checks
                breaks on two retires of one   model run were not needed. The
                word.                          bank's loop is unchanged.
   === ======== ============================== ================================== ===============================
