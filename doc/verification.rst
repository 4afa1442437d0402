Verification
============

Two self-checking testbenches are written from :doc:`specification` and
:doc:`interface`, not from the RTL. ``poulton_rml_tb`` drives the top through
its ports: the edge stream, the marker records and the APB registers, with
``clk`` and ``pclk`` running asynchronously. ``rml_vote_tb`` drives one
partition through its broadcast and candidate links. Both read the cases that
the reference model writes to ``tests/cases/`` (see :doc:`model`) and compare
the design's outputs with them. The SRAM macros are simulated by the bench's
own models in ``tb/models/``.

A run passes when its last line is ``BENCH PASS``. Every mismatch is printed
with its time as an ``ERROR`` line, and the run then ends with
``BENCH FAIL``. A broken port rule stops the run with a failed assertion.
Every run has a watchdog (``+watchdog_us``, 3,000 us at the top and 2,000 us
in the partition by default). A case file that is missing, or whose count
disagrees with its entries, fails the run before the first edge.

Running the benches
-------------------

Run the script from the top of the repository. It builds the bench in
Verilator, runs every line of ``tb/NAME_tb.runs`` four at a time with
``+period_ns=8.474`` added, prints each run's verdict, CPU time and figures,
and closes with a line ``N passed, N failed``. It exits non-zero on any
failure or a build error.

.. code-block:: sh

   tb/run_bench.sh poulton_rml
   tb/run_bench.sh rml_vote
   tb/run_bench.sh rml_vote part=2
   tb/run_bench.sh --four-state poulton_rml reset_min

A second argument keeps the runs whose plusargs contain it. ``--four-state``
runs the same runs in the four-state simulator through the hook
``tools/bench_four_state.sh``, which takes the file list, the bench's top,
a seed, the design's top, 1 for a random start state, and the plusargs. A run
that asks Verilator for a random start (``+verilator+rand+reset+2``) gets a
random two-state start of the design there, with the seed of
``+verilator+seed+N``. Logs are written to ``build/tb/NAME/``.

To repeat one run, give its plusargs to the built bench, for example
``build/tb/poulton_rml/verilator/obj/bench +test=case +case=plateau +period_ns=8.474``.
``+cases=DIR`` reads the cases from another folder. ``+case`` may name several
cases separated by commas (``+case=ring64,seams``). A ``case`` run then runs
them one after another, each from its own reset, and a partition run does the
same for every test. This keeps each bench within twelve runs.

The file lists ``tb/poulton_rml_tb.f`` and ``tb/rml_vote_tb.f`` serve both
simulators. They name the packages and the bench files, and find the RTL
modules by name in ``rtl/``. They also take models of the two kit cells that
the RTL instantiates from ``tb/cells/``. Sign-off brings its own cell models,
so its bench lists only ``tb/rml_tb_pkg.sv`` and the bench, and takes the
macro models from ``tb/models/``. The plusargs of each design description
must be the lines of its ``.runs`` file.

Top-level runs
--------------

Each case run starts with both resets, writes ``config.hex`` over APB,
drives the edges of the case with their idle cycles and software flushes,
collects the marker records and waits for the design to drain. It then
compares the records as a multiset with ``markers.hex``, reads the six
statistics over APB and compares them with ``stats.hex``, and checks STATUS
(frame parity from the case's flushes and drops of y, clear sweep done,
collector idle). ``+backpressure`` drops mark_ready at random, and after one
record in eight is taken it holds the next one for 300 to 1,000 cycles. The
records behind a held one then wait in every place of the output FIFO, so
each data bit of the FIFO is seen with both values. A drained case is one
whose collector is idle, whose counters have reached the case's figures and
whose output has been quiet for 1,000 cycles.

A few checks end a broken run long before the watchdog. An access that gets
no pready within 100 cycles of its bus clock fails. edge_ready must rise
within 1,024 cycles of a wait for it after a reset. A run stops when no edge
has been accepted and no record taken for 60,000 cycles while an edge waits,
or when the collector stays busy that long without a record or a rejection.
The limit lies well above the 40,000 cycles that ``+hold_marks`` holds a
record at most. A run also
stops as soon as it has received more than four records beyond the case's
count.

The results below were taken in Verilator on the RTL with the rate closure
(commit e624f43, checked out at 560a511 with the bench and cases of this
page). The twelve runs simulate 3.19 ms and take about 33 s of CPU time
there, 9 s of it in the crowded and store_wrap run and 3.3 s in the rate run.
Before the rate_worst lines were cut to 128 edges, the first held record was
released on a stall, the reset_core run moved to the boundaries case and the
plateau case left the store run (it stays in the reset_apb run), they
simulated 4.0 ms in about 48 s.

.. table:: poulton_rml_tb runs

   ========================================= ============================================ ================== =====================
   run                                       what it checks                               covers             result
   ========================================= ============================================ ================== =====================
   ``+test=workload``                        The workload case with edges back to back.   Review 1.2, rate   pass,
                                             Prints both figures and fails when the edge  and loop limits    edge_interval_x100
                                             interval exceeds 400 or the loop 5 cycles.                      286,
                                                                                                             vote_loop_cycles 4
   ``+test=rate``                            Straight lines and bars back to back, each   Rate closure       pass,
   ``+case=rate_lines,rate_bars,rate_worst`` frame measured on its own. Prints the                           worst_interval_x100
                                             largest interval and fails when it exceeds                      344
                                             400. Exact records and counters.
   ``+test=case``                            Every direction and start position, then     Review 1.1, 2.1,   pass
   ``+case=directions,backlog,late_votes``   markers voting beside two lines that back    rate closure
   ``+verilator+rand+reset+2``               up the banks of stripe 1, then a 45 degree
                                             line whose top votes land on rosettes in
                                             rows that retire behind the backlog, from a
                                             random start state.
   ``+test=case``                            Markers on the stripe boundaries, then       Review 1.5, 2.5,   pass
   ``+case=boundaries,guard_slots``          pairs of rings at every seam and in every    1.3
   ``+backpressure``                         row slot with the stronger side opposite to
   ``+verilator+rand+reset+2``               seams, with back-pressure, from a random
   ``+verilator+seed+3``                     start state.
   ``+test=case``                            Ten candidates of one frame held in the      Review 2.2,        pass
   ``+case=crowded,store_wrap``              store, then a candidate of the current       store hold
   ``+backpressure``                         frame scanned while candidates of the
   ``+verilator+rand+reset+2``               previous frame wait behind it, with
                                             back-pressure, from a random start state.
   ``+test=case +case=frames``               Frames of under 4,096 records, a marker      Review 1.4, 2.3,   pass
   ``+backpressure +hold_marks``             found only at the flush, a software flush    full candidate
                                             on a drop of y. The first record is held     queue
                                             until an edge has waited 1,000 cycles at
                                             edge_ready (at most 40,000 cycles), so the
                                             output FIFO, the collector's queue and the
                                             partitions fill. The run fails when no
                                             edge waited.
   ``+test=case``                            A 64 px ring on a bin-row boundary, then     Review 1.8, 1.5,   pass
   ``+case=ring64,seams,guard_reuse``        the seams case: 192 candidates at every      2.5
   ``+backpressure``                         stripe seam and in every row slot, each
   ``+verilator+rand+reset+2``               decoded into a record, then guard counts
                                             of one row slot reused at every seam, with
                                             back-pressure, from a random start state.
   ``+test=registers``                       Reset values, read and write of each         Register map       pass
                                             register, read-only registers, ignored
                                             address bits [1:0], PSLVERR and zero on
                                             unlisted addresses, CTRL.FLUSH and STATUS,
                                             STAT_EDGES and STAT_ZERO. Then test_mode
                                             is raised with pclk stopped, and accesses
                                             clocked by clk must complete.
   ``+test=reset_core +case=boundaries``     rst_n alone in mid-traffic during a write    Resets, review 1.3 pass
                                             (PSLVERR, no effect), a read and a flush
                                             during rst_n (PSLVERR), then the case
                                             again with the first edge and access in
                                             the first cycle after release: exact
                                             records and counters.
   ``+test=reset_apb +case=plateau``         presetn alone in mid-traffic, three times    Resets, review 1.6 pass
                                             during an access and once for 20 pclk
                                             cycles: edges still flow, configuration is
                                             kept, the first access after each pulse
                                             completes, and the records and counters
                                             are exact.
   ``+test=reset_min +case=ring64``          From a random start: both resets at their    Resets             pass
   ``+verilator+rand+reset+2``               minimum lengths together (released apart
                                             and at once), then each alone, each followed
                                             by an access and an edge in the first cycle
                                             after it ends, then the case after a
                                             minimum-length rst_n.
   ``+test=reset_phases``                    rst_n of minimum length asserted at every    Review 1.7, 2.4    pass (207 accesses
                                             5 ns step from before an access to 8 pclk                       met rst_n: 84
                                             cycles after it ends, for a write, a flush                      PSLVERR, 123 OKAY)
                                             and a read, each followed by an access in
                                             the first cycle after rst_n. Then presetn
                                             swept the same way over a write.
   ========================================= ============================================ ================== =====================

The boundaries run failed on commit 99ab9bc. From a random start, the guard
store of a partition kept random counts through rst_n: ``u_vote1`` held 255
in guard column -1 of row slot 18, so the marker at bin column 128, row 50
was never a candidate, the record ``00c062819d106480`` was missing, and
STAT_CANDIDATES read 3 where 4 were expected. The guard counts are flops on
gated clocks, and the partition's synchronized reset can start low, so they
saw neither a reset edge nor a clock edge. The four-state simulator failed
the run from random starts 2, 3, 5 and 8 of 8. Since the guard store is reset
from any start state (commit b97169e), the run passes from all of them.

The runs that hold the seams case were repeated in the four-state simulator
(``tb/run_bench.sh --four-state poulton_rml seams`` and the same for
``rml_vote``), on the frozen RTL and with the rate closure. The top's run
starts the design from a random two-state state and passes with 192 of 192
seams records and 12 of 12 guard_reuse records, and the four partition runs
pass as well.

Control runs
------------

A third top-level bench, ``tb/poulton_rml_control_tb.sv``
(``make bench-control``, and a step of ``make ci``), checks the APB bridge
against a core reset, flush writes behind a full input, and the stream rate
of a long frame. Unlike the main bench it looks inside the design: a monitor
bound into ``rml_apb_bridge`` fails every run in which a signal that the
bridge's handshake flops read (``ack_sync``, the core-up flops,
``pin_up_sync``, ``access_clean``, ``settle``, ``pending``, ``waiting``,
``req``, pready) changes other than at a rising pclk edge while presetn is
high. It runs on RTL only.

.. table:: Control runs

   ========================================= ============================================ ================== ============================
   run                                       what it checks                               rule               result (V3)
   ========================================= ============================================ ================== ============================
   ``+test=reset_edges``                     rst_n of minimum length asserted 0.45 and    Resets at the      pass; fails on release
                                             0.05 ns before each pclk edge of a write     ports, review 2.4  1.5's RTL (handshake
                                             and a read, in every phase of the                               inputs changed 40 times
                                             handshake: the access ends with PSLVERR,                        between pclk edges)
                                             or OKAY after an acknowledge that came
                                             before rst_n fell, none hangs, and the
                                             next access reads ID and PEAK_THRESHOLD
                                             right.
   ``+test=flush_backlog``                   With every candidate giving a record, a      Frames and flush,  pass (the fourth write
   ``+case=flush_backlog,flush_drop``        frame of 60 edges fills the input, then      Registers          held 111 and 460 pclk
                                             six flush writes back to back each end                          cycles); fails on release
                                             OKAY, then a frame of 5 edges and one                           1.5's RTL (STATUS 010 for
                                             more write, and a drop of y followed by                         011, 24 records with the
                                             four writes: exact records, parities and                        wrong parity)
                                             STATUS. Then presetn during a held write
                                             drops it, the next access completes, and
                                             the write made again is counted once.
   ``+test=long_frame +case=long_frame``     A frame of 11,000 edges with a candidate     Throughput         prints
                                             every 1,100 edges: exact records, and                           ``long_frame_interval_x100``
                                             ``long_frame_interval_x100`` and the                            505, 10 candidates
                                             candidate count printed, with no rate
                                             limit.
   ========================================= ============================================ ================== ============================

The control runs are thin in places. The monitor compares times exactly with
the last pclk edge, so a change that lands on an edge for another reason is
not seen, and it finds the bridge by its internal names. Each handshake phase
meets rst_n at one pclk edge, with two lead times and no random start state.
Only the fourth write of each case is held, and in flush_backlog every record
has parity 0, so there only the exact records and STATUS show a lost flush.
The presetn check depends on presetn coming about 90 pclk cycles before the
input frees.

Rate runs
---------

The rate run checks the sustained edge rate of the specification's
Throughput section on the streams that load a partition most. It offers the
edges of each rate case back to back with mark_ready held high, and measures
every frame of the case on its own. A frame's interval is 100 times the clk
cycles from its 33rd accepted edge to its last, divided by the number of
edges in between. The first 32 edges are left out because they wait while
the previous frame's rows retire. The run prints one line for each frame,
compares the records, statistics and STATUS as a case run does, and then
prints ``FIGURE worst_interval_x100`` with the largest interval of all its
frames. It fails when that figure is above 400, and also when it is above
354, the rate model's worst straight line (347) plus 2%, as the
specification's Rate by stream class section requires. Each frame is also held
to at most 5% over the rate model's figure for its own edges, which
``gen_cases.py`` writes into ``rates.hex`` of each rate case. On the changed
RTL the bench lies between 2.4% under and 3.6% over the model in all 35
frames. A copy of the RTL with a pool of two half-edges gives 366 and fails on
the worst bound, and a copy whose second offer never comes from a younger
half-edge (surviving mutant 24 of the top) gives 283 on a bars frame that the
model puts at 226 and fails on the frame bound. ``rate_west`` repeats the
model's worst lines and bars inside stripe 0, so that a mutant of u_vote0
alone is measured too; the same mutant applied to u_vote0 only gives 283
there and fails. A case without ``rates.hex`` fails.

Every measured frame must show at least one cycle in which an edge waits with
edge_ready low. Such a stall means that the design, not the bench, set the
pace, so the stream has backed up through the partition's input FIFO into the
rasterizer and its bank queues. The bench stays outside the design and cannot
see the queues themselves. A frame without a stall fails the run, and so does
a frame of fewer than 49 edges.

The three rate cases are written by ``model/gen_cases.py``. No stream starts
above bin row 25, so that no vote falls off the top of the image. Each frame
holds one stream and ends on a drop of y, or on a software flush where the
next stream does not start higher.

.. table:: Rate cases

   ============== ====== ===================================================================
   case           frames streams
   ============== ====== ===================================================================
   ``rate_lines`` 8      A vertical line at x = 200 (direction 0, 320 edges), whose votes
                         stay in stripe 0, so stripes 1 to 3 are never reached. A
                         45 degree line (direction 112, 512 edges) across stripe 1 at the
                         start offset that loads one bank most. The six worst lines of the
                         rate model for the changed accumulator, 320 edges each: directions
                         112, 80, 48, 16, 119 and 14.
   ``rate_worst`` 23     One line for each of the 23 directions with a worst of 5 updates
                         in one bank, 128 edges each, at the start offset with the highest
                         busiest-bank load over its first 96 edges.
   ``rate_bars``  4      Four vertical bars 16 px wide in stripe 1, 160 rows of 8 edges.
                         Then the rate model's worst bars, 64 px long: 8 bars every 8 px
                         across direction 32, 4 bars every 16 px across direction 96 and
                         4 bars every 16 px across direction 0.
   ============== ====== ===================================================================

The top sees the slowest partition in every frame, so a partition that a line
never reaches is measured with it. None of the rate cases gives a candidate.

.. table:: Rate run results (interval x100)

   ================================================ ============== =============
   stream                                           frozen RTL     changed RTL
   ================================================ ============== =============
   vertical line at x = 200, stripes 1 to 3 unused  799            324
   45 degree line, direction 112                    888            338
   rate model's six worst lines                     752 to 916     328 to 344
   23 directions with 5 updates in one bank         392 to 928     211 to 334
   four vertical bars in stripe 1                   287            232
   rate model's worst bars                          288 to 439     209 to 226
   ``worst_interval_x100``                          928            344
   ================================================ ============== =============

The frozen RTL's figures for the 23 directions were taken with lines of 320
edges (512 for the flat directions 94 to 98). With lines of 128 edges,
measured after the same 32 start-up edges, every frame of rate_worst still
stalls at edge_ready (105 to 222 stall cycles a frame) and the worst
interval of the run stays in rate_lines. On the frozen RTL the worst frame is
the line of direction 10. A steep line
retires a row every 4 edges, and there every retirement holds the votes of
later edges until it has cleared the row. With the rate closure the worst
frame is the rate model's line of direction 112 at offset (7, 2), for which
the model gives 347. Every frame stalled at edge_ready on both RTLs. The
longest stall of a frame was 4 to 35 cycles on the frozen RTL and 2 to 10
cycles with the rate closure.

Partition runs
--------------

Each run resets the partition, counts the broadcast credits that it returns,
and sends ``bcast.hex`` as the credits allow. It takes every candidate-link
message, checks that the partition held a credit for it, returns the credit
after a random delay of up to ``+credit_delay`` cycles, and compares the
messages in order with ``cands_p<part>.hex``. At the end it checks that
exactly 8 more credits than messages came back, that stat_candidates
equals the candidates of the file, and that stat_dropped equals the
partition's entry in ``dropped.hex``. ``+gaps`` leaves random cycles out of the
broadcast. ``+credit_hold`` keeps one candidate credit until the last message
has come, so the partition must work with a single credit. All twelve runs
take about 4 s of CPU time together in Verilator.

.. table:: rml_vote_tb runs

   ============================================== ================================ ================== ==========
   run                                            what it checks                   covers             result
   ============================================== ================================ ================== ==========
   ``+test=workload +case=workload +part=0``      Workload on the stripe that      Loop limit         pass, loop
                                                  holds a marker alone, with the                      4 cycles
                                                  loop figure
   ``+test=case +case=directions,map_marks``      Every direction, broadcast gaps, Review 1.1, slot   pass
   ``+part=3 +gaps``                              then peaks marked only through   maps
                                                  the second group of a half-edge
   ``+test=case +case=boundaries,seams``          Guard column 128 in every row    Review 1.5, 2.5    pass
   ``+part=0 +credit_delay=30``                   slot, column 0, delayed credits
   ``+test=case +case=boundaries,seams +part=1``  Guard columns -1 and 128 in      Review 1.5, 2.5    pass
                                                  every row slot
   ``+test=case +case=boundaries,seams +part=2``  Guard columns, one credit        Review 1.5, 2.5    pass
   ``+credit_hold``
   ``+test=case +case=boundaries,seams +part=3``  Guard column -1 in every row     Review 1.5, 2.5    pass
   ``+gaps``                                      slot, column 511
   ``+test=case +case=plateau +part=0``           Peak rule, long credit delays    Review 1.6         pass
   ``+credit_delay=60 +gaps``
   ``+test=case +case=frames +part=2``            End-of-frame messages and        Review 1.4, 2.3    pass
   ``+credit_delay=20``                           parity
   ``+test=case +case=ring64,backlog,``           Window drop rule, then the       Review 1.8, rate   pass
   ``late_votes,map_marks,line_counts``           backed-up banks of the backlog,  closure
   ``+part=1 +credit_delay=100``                  late_votes and line_counts
                                                  cases and the slot-map peaks,
                                                  with the candidate link held
                                                  full
   ``+test=case +case=crowded +part=0``           Candidate link held full         Candidate link     pass
   ``+credit_delay=100``
   ``+test=case +case=crowded +part=3``           One credit, broadcast gaps       Candidate link     pass
   ``+credit_hold +gaps``
   ``+test=reset_core +case=frames +part=1``      rst_n in mid-traffic, then the   Review 1.3         pass
                                                  case again: 8 credits after the
                                                  clear sweep, exact messages
   ============================================== ================================ ================== ==========

Port rules
----------

Both benches check these rules in every run. A flop whose reset net starts
low from a random state is only reset at its next clock edge, so outputs are
judged from the first clock edge of the first reset on.

.. table:: Port rules

   ================================================ ===================================================
   rule                                             check
   ================================================ ===================================================
   edge_ready, mark_valid (top), bc_credit,         low while rst_n is low, at every clk edge
   cand_valid and the statistics (partition)
   edge_ready and bc_credit after rst_n             low for at least 256 clk cycles; the first edge is
                                                    accepted in the first cycle that edge_ready is high
   mark_valid and mark_data                         held until the record is taken (concurrent
                                                    assertion)
   pready and pslverr                               low while presetn is low
   an APB access that meets rst_n                   ends with PSLVERR when rst_n was low at more than 5
                                                    of its pclk edges, and has no effect
   an APB access that does not meet rst_n           completes without PSLVERR, the first one after
                                                    release included
   control outputs                                  never unknown once their reset has acted
   partition credits                                at most 8 broadcast credits held, no message
                                                    without a candidate credit
   ================================================ ===================================================

An access that the core had already acknowledged when rst_n fell may still
complete without an error, because the core-in-reset flag reaches the bridge
through a synchronizer and two further pclk flops. The bench therefore asks
for PSLVERR only from the sixth pclk edge of the reset on, which is its
minimum length, or when the access spans the whole reset.

Memory models
-------------

The models of ``RM_IHPSG13_2P_256x32_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist`` keep the kit's pins, enables, bit masks,
write-through read and BIST multiplexers. Words that were never written read
as unknown, and a read of a word at the same edge as a write to it on the
other port returns an unknown word. A two-state simulator has no unknown
value, so there the models return pseudo-random bits instead, which the
design must never use.

Figures
-------

.. table:: Figures

   ======================= ======================================================== =====
   figure                  how it is measured                                       limit
   ======================= ======================================================== =====
   ``edge_interval_x100``  100 times the mean clk cycles between accepted edges of  400
                           the workload, from the first accepted edge to the last
   ``worst_interval_x100`` the largest interval of any frame of the rate run, as    400
                           described in `Rate runs`_
   ``vote_loop_cycles``    the longest time from a read on port A of an             5
                           accumulator macro to the write on port B of the same
                           word, in clk cycles at the pins, plus the one cycle in
                           which the bank registers the address
   ======================= ======================================================== =====

Only the rate run prints ``worst_interval_x100``, so the bench figure that
sign-off gathers from it is the largest over all rate streams.

The two-port model pairs each write on port B with the oldest read on port A
of the same word that has not yet been written back, so every operation of
the read-modify-write pipeline is measured. A core reset drops the reads that
it cut off.

Checks of the benches
---------------------

Each check was seen to fail once on a bad input: a changed marker record, a
changed statistic, a missing file and a wrong count in a copy of a case;
lowered limits for both figures; a watchdog of 5 us; and copies of the RTL in
which mark_data changes while held, the bridge never answers PSLVERR, a
partition sends without a candidate credit or with one credit short, credits
and edge_ready come before the clear sweep, edge_ready is high in reset, and
STATUS reports the wrong parity. The checks added for the mutants were seen to
fail as well: copies of a case whose ``dropped.hex`` is missing, holds five
entries or has one count changed, a list whose second case does not exist,
and mutants of the RTL in which the APB side gets no clock in test mode (no
pready), a candidate flag is never cleared (records past the case's count),
the clear sweep never ends (edge_ready does not rise), and the retire unit
or the collector stops (the stall checks). The rate run's checks failed on
the frozen RTL (a worst interval of 928 against the limit of 400) and on a
case of zero-gradient edges followed by a short line (no stall at edge_ready,
and a frame too short to measure). The ``store_wrap`` and ``guard_reuse``
cases failed on copies of the frozen RTL with the two mutants that they were
written for (see `Mutants`_). The checks written for the rate closure's
mutants failed on the mutants of sign-off's draw, run from its mutated RTL in
a bench built from this page's files: ``guard_slots`` with guard slot 29 of
``u_vote0`` cleared whenever it is not retired (97 candidates where 96 are
expected), the longer stalls of ``+backpressure`` with bit 11 of the output
FIFO's spare entry 1 stuck at 1 (wrong records in the seams and guard_slots
runs), ``map_marks`` with bit 23 of the mark rows of the second group
inverted (7 errors), and ``line_counts`` with the age compare of the pool
inverted (278 errors) and with the report stage free while the candidate
link is full (609 errors with ``+credit_delay=100``). The check that an edge
waited while the first record was held failed on the ring64 case, which is
too short to fill the design. Not checked: the scan ports.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and passes when the benches catch at least 26
and 14 of them. Run it for one level at a time, for example:

.. code-block:: sh

   signoff run signoff/poulton_rml.toml --only lock,design,bench,mutants --out build/mutants/top -j 6
   signoff run signoff/rml_vote.toml --only lock,design,bench,mutants --out build/mutants/vote -j 6

``mutants/mutants.csv`` in the output folder lists every mutant, its verdict
and the run that caught it. With ``--only bench,coverage,mutants`` at -j 4 the
mutant check took 1,261 s at the top and 278 s in the partition on the rate
closure.

.. table:: Mutants caught

   =============== ======= ================== ============== =============== ============== ============== ============== ==============
   level           draw    before ``seams``   RTL freeze     new cases       rate closure   rate closure   retire check   area recovery
                                                                                            cases
   =============== ======= ================== ============== =============== ============== ============== ============== ==============
   ``poulton_rml`` all     20 of 30           26             26              24             25             26             26
   ``poulton_rml`` control 18 of 20           17             19              16             17             18             18
   ``rml_vote``    all     25 of 30           29             not run         not run        27             27             27
   ``rml_vote``    control 17 of 20           20             not run         not run        16             16             16
   =============== ======= ================== ============== =============== ============== ============== ============== ==============

The first column was taken on commit dd2a37e and the second on 1f68c0f. The
bridge's reset synchronizer of commit 6598d4f moved the top's control draw,
which then held the collector's hold for queued ranges. The third column was
taken on the frozen RTL (checked out at 63eb9ae) with the ``guard_reuse`` and
``store_wrap`` cases, in a bench without the rate run, because the rate run
fails on that RTL and the check needs every run to pass without a mutant.
The fourth column was taken with the rate closure and the whole bench. Its
draw holds new mutants of the changed rasterizer, bank and retire unit and
of the output FIFO. The last column was taken on the same RTL with the cases
and bench changes of `Mutants of the rate closure`_. The top's draw over all
modules still misses its bar of 26 by one. Of its five survivors, three are
reset details that no port shows and two change only the rate, which stays
within its limit (see the table below). The mutant check took 1,076 s at the
top and 229 s in the partition there, and the top bench's runs 35 s of
sign-off's CPU time. The last column adds the retire check at the
accumulator pins (see `Retire check at the accumulator pins`_), which
catches mutant 28 of the top, so the top's draw over all modules reaches its
bar of 26 (one of them, 19, by a hang). It was taken with ``signoff run ...
--only design,bench,gatesim,coverage,mutants`` on each level; the mutant
check took 791 s at the top at -j 8 and 405 s in the partition at -j 4, and
bench, coverage and gatesim passed on both levels in the same runs. The partition's draws were first run on the rate
closure with map_marks, backlog and late_votes already in its bench (26 and
15 caught), and line_counts added the age-compare and report-stage mutants.

The area recovery column was taken on the RTL of commit 5e196c5, in the
whole sign-off of the partition (run S12) and of the top (a run on the same
RTL before the top's reset trees were rebuilt; the mutant check reads only
the RTL and the benches). The counts equal the previous column's, and the
survivors over all modules are the ones described below, so no new test was
written for the change.

The ``seams`` case, the test-mode accesses of the registers run and the
stat_dropped check of the partition runs were written for the survivors of
the first column. They test stated behaviour at the ports: the guard counts
of every row slot at every seam, peaks that share a group of eight columns,
candidates from bin rows 512 and up through both receive entries of each
partition, and rows that must be retired before their slots are used again.

Two cases were written for the control survivors of the second column:

- ``guard_reuse`` puts strong rings on a guard column in bin rows 48 and 112
  and weaker peaks next to it in rows 80 and 144, all in row slot 16, at
  every seam and on both sides of it. Each weaker peak is a candidate only
  when the guard count of the earlier row was cleared at its retirement. It
  catches guard slot 16 of ``u_vote3`` never cleared.
- ``store_wrap`` runs three frames. Five markers of the first frame move the
  collector's queue on by five entries. Eleven markers of the second frame
  (3,466 records) are all found at its flush and fill the queue, so that two
  of them wait. The third frame starts with a marker whose candidate is
  scanned while a candidate of the second frame waits behind it in the
  queue's first entry, and then holds rosettes at the second frame's centres,
  which the store may only write once every range of the second frame is
  done. A design that lets them overwrite the second frame's oldest records
  adds their support to the waiting candidate, and its record changes. It
  catches the hold that ignores a queued range, the drawn one that ignores
  the first entry alone included. The arbitration order between partitions
  is free, so which entry the waiting candidate takes depends on the RTL;
  its expected records hold for any order.

Mutants of the rate closure
---------------------------

These cases and bench changes were written for the survivors of the fourth
column. The first four were seen to fail on the mutants that they target
(see `Checks of the benches`_).

- ``+backpressure`` now holds the record after one in eight that are taken
  for 300 to 1,000 cycles, so that records wait in every place of the output
  FIFO. It catches bit 11 of the FIFO's spare entry 1 stuck at 1.
- ``guard_slots`` puts the pairs of single rings of seams in every row slot
  with the other side of each seam stronger. Together with seams, each guard
  count of every slot then decides a candidate on both sides of its seam. It
  catches the clear of guard slot 29 of ``u_vote0`` inverted.
- ``map_marks`` crosses two bundles of equal edges in a bin whose group only
  the second group of half-edges that start one group to the west reaches,
  in every row slot and stripe. It catches bit 23 of the second group's mark
  rows inverted in the partition.
- ``line_counts`` runs the worst lines with PEAK_THRESHOLD 3, so that the
  ridges of every line give candidates whose counts depend on every vote of a
  backed-up bank. With the candidate link held full by delayed credits, it
  catches the pool's age compare ``!older_two`` inverted (two slots offered
  as one) and the report stage taking a step while the link is full.
- ``backlog`` and ``late_votes`` back up the bank queues of stripe 1 while
  markers vote, and put the top vote of the last edge of a bin row into the
  row that retires next. They were written for the pool-place and
  retire-order mutants and catch none of them (see the table below).

Retire check at the accumulator pins
------------------------------------

The specification retires only the word groups that a row voted. The
two-port memory model (``tb/models``) and the bench package check this at
the macro pins in every run of the partition and top benches. A retire
operation reads and clears the row's two lanes of one word in each of the
four banks of a group, and a bank whose own lanes of the row are empty writes
its word back unchanged. A vote never writes a word back unchanged unless a
lane is saturated at 255. So every unchanged write of a partition's bank,
after the clear sweep that follows each reset, must be matched within
400 ns by a count in the same row's lanes of the same address in some bank
of that partition: one that is there at the write, was cleared shortly
before it, or is written shortly after it (a vote of the row that still
waits in its own bank's queue). The write does not tell which of the word's
two rows it retires, so a write whose two rows are both empty is matched by
either. A write that no count matches is reported with ``$error``; the bench
prints the check's counts at its end and fails on a miss, and the workload
run fails if no row lanes were cleared at all. The check runs in the
two-state simulator only; the four-state simulator's benches leave it out.

The window was set from runs: at 50 ns the ``backlog`` run of the unchanged
design fails, since votes of a retiring row wait behind full queues; at 200
and at 400 ns every run of the top and partition benches passes, and at
400 ns every run of the bank and order benches too, so 400 ns leaves twice the smallest window that passed.
The check was seen to fail on the top's mutant 28 (slot 10's map takes the
second group of every half-edge) in the workload, ``rate_west`` and
``directions`` runs, rebuilt from sign-off's mutated RTL, and sign-off's own
mutant run then caught it. A wider window matches more writes by counts of
other rows, so the check shows a read of a group never voted only where no
other row of the same address was counted close to it in time.

These mutants of the last column's draws still survive:

.. table:: Surviving mutants

   =============== ============================================ ==================================================
   level           mutant                                       why the ports do not show it
   =============== ============================================ ==================================================
   ``poulton_rml`` first stage of the bridge's acknowledge      rst_n also clears the acknowledge, so the stage
                   synchronizer never reset                     holds 0 after one pclk edge, far inside the
                                                                minimum rst_n of 6 pclk cycles
   ``poulton_rml`` the normalizer's zero_dropped pulse never    the pulse follows a reset input within one cycle,
                   reset                                        and STAT_ZERO is held in reset meanwhile
   ``poulton_rml`` first stage of ``u_vote1``'s reset           that partition leaves reset one cycle early, and
                   synchronizer never reset                     the broadcast waits for all four clear sweeps
   ``poulton_rml`` ``u_vote0``'s count of eligible slots in     for one bank and one pair of pool places, a
                   older halves stuck at two (one unrolled      half-edge that is not the oldest never gives the
                   term)                                        second offer, which changes only the rate: at most
                                                                3.1% over 1,600 streams in stripe 0 in the rate
                                                                model (see below), inside the bench's agreement
                                                                with the model
   ``poulton_rml`` a pool place of ``u_vote1`` never empty      the place is never filled, so the pool holds two
   (control)                                                    half-edges, which changes only the rate: the
                                                                rate run's worst is 366, now caught by the
                                                                bound of 354 from the rate model
   ``poulton_rml`` e_border loaded outside a request in         it reloads the value that the last request left
   (control)       ``u_vote0``'s retire unit                    there, and a flush's row is 0
   both levels     a bank's merge limit (no merge into an entry the limit cannot act: the queue holds 8 and pops
   (control)       with a lane above 13) stuck at 1             every cycle, so an entry waits at most 7 cycles,
                                                                and the pool holds 3 half-edges and takes in one
                                                                a cycle, each adding at most 1 to a lane of a
                                                                word, so at most 10 half-edges add to one entry
   ``rml_vote``    the report stage's lowest-flag test          a single flag at one place is taken as several,
                   ``below[g-1] || bits[g-1]`` stuck at 1       so the next test step waits one cycle while the
                                                                candidate is pushed
   ``rml_vote``    ``two`` of the pool's slot pick stuck at 1   no second offer is made, one update a bank a
                                                                cycle; the rate model gives 519 at worst, which
                                                                the top's rate run fails, but the partition
                                                                bench measures no rate
   ``rml_vote``    the zero-row take with pending_valid stuck   it only fires after a row whose test was
   (control)       at 1                                         skipped, when both line buffers are already
                                                                flagged as zero
   ``rml_vote``    old_pending stuck at 0 by its bank compare,  not shown yet: backlog, late_votes and
   (control for    its OR chain or its pool_old and pool_valid  line_counts pass with them, so in those streams
   two)            term                                         no vote of an older edge to a retiring word is
                                                                still in the pool when its retire operation
                                                                leaves, and a stream that holds one there is
                                                                still needed
   =============== ============================================ ==================================================

The two rate-only survivors of the top in the fifth column were modelled to find a stream that
shows them. ``model/survivor_rate.py`` (``make survivors``) runs a copy of
the rate model with each mutant as an option and with the pool places
numbered as the RTL fills them. Mutant 24 is one unrolled term of the
older-half count, so it acts for one bank b, one place h and one older place
g only. Of its 24 possible (b, h, g), two, (0, 0, 2) and (2, 0, 2), give the
mutated bench's change on the three bars frames of ``rate_west`` (+5, +3 and
0 on 226, 211 and 215; the mutated bench gave 231, 212 and 216 against 226,
209 and 216 unchanged). For mutant 28 the copy gives +1, +2 and +2 on the
three lines of ``rate_west``, as the mutated bench did (345, 343, 337 against
344, 341, 335). Over 1,600 lines and bars inside stripe 0 (every second
direction, 7 start positions for lines, 2 for each of 18 bar sets), the
largest change is 3.1% for mutant 24 and 3.6% for mutant 28, on bars of
direction 96. The bench agrees with the model to between 2.4% under and
3.6% over on the unchanged RTL, so no frame bound can catch either mutant
without failing the unchanged design. Mutant 28 is now caught by the retire
check at the accumulator pins (above), which tests what the specification
states of retirement, not the rate; mutant 24, whose only effect is the
rate, still survives. The mutated bench runs were made with sign-off's
mutated RTL of the top (``mutants/bench0`` of a mutants run, with
``+test=rate +case=rate_west +signoff_mutant=24`` or ``28``).

Tests of the partition's surviving mutants
------------------------------------------

Sign-off's draw of release 1.4 leaves four partition mutants that the level
benches do not catch, besides the three old_pending ones (table above). Two
unit benches now catch two of them, and ``scripts/survivor_tests.sh`` (``make
survivor-tests``, and a step of ``make ci``) runs each of their runs on the
RTL, where it must pass, and on a copy of the RTL with the mutant edited in,
where it must fail on a check, in both the two-state and the four-state
simulator. A missing file or run, an edit whose text is not found, a build
error, a time-out or a result line that it cannot read fails the script; a
copy whose edit named the wrong line stopped it with exit 2. Sign-off's draw
runs only the level bench, so it still counts both as survivors.

.. table:: Partition survivors of release 1.4 and their tests

   ====== ======================================= ==============================================
   mutant change                                  test
   ====== ======================================= ==============================================
   0      the report stage's lowest-flag test     caught: ``rml_retire_tb`` run
          stuck at 1 for one place of a step      ``retire_step_peaks`` puts one peak in each
                                                  step of a row at every place and wants the 8
                                                  candidates on 8 consecutive cycles, since a
                                                  row test takes 16 columns a cycle; the mutant
                                                  spreads them over 15
   25     ``two`` of the pool's slot pick         caught: ``rml_raster_tb`` run
          stuck at 1                              ``raster_offer_places`` wants a half-edge with
                                                  two updates for a bank with room for two to
                                                  hand over both in one cycle, for every bank
                                                  and pool place; it catches all 96 unrolled
                                                  copies of the line (a copy of the RTL that
                                                  mutates each in turn, not kept)
   96     a bank's merge limit stuck at 1         not proved: ``make proofs`` (run on 5021b85)
                                                  shows by a miter that the mutant's next state
                                                  and outputs equal the RTL's wherever no
                                                  mergeable entry has a lane above 13 (3 s), but
                                                  its k-induction of that bound over the
                                                  partition did not close at depth 1 within
                                                  1,200 s, so the script fails. The claim rests
                                                  on reasoning: an entry stays mergeable for at
                                                  most 7 cycles, the pool holds 3 half-edges and
                                                  takes in one a cycle, and a half adds at most
                                                  1 to a lane of a word, so at most 10 halves
                                                  add to one entry. A bank run,
                                                  ``bank_merge_limit``, drives the entry to 14
                                                  and checks every write and the final count
   100    the zero-row take with pending_valid    proved unobservable by ``make proofs`` (run on
          stuck at 1                              5021b85, 12 s): k-induction at depth 1 shows
                                                  that while no row waits and the last row
                                                  loaded needed no test, both line buffers are
                                                  flagged as zero and no test runs, and a miter
                                                  shows that the mutant's next state and outputs
                                                  equal the RTL's in every such state
   ====== ======================================= ==============================================

``scripts/proofs/run.sh`` edits each mutant into a copy in ``build/proofs``
and runs three checks on the RTL files of ``rtl/``. The first proves the
invariant by k-induction from a reset in the first cycle, with ``scan_en``
and ``test_mode`` at 0, the clock gates read as enables and the RTL's own
assertions left to the benches. For mutant 96 it covers the whole partition
with the accumulator macros' read words and the retire unit's outputs left
free, and the copy of ``rml_bank.sv`` mutates all four banks. The second
check turns every register of the RTL unit and of the mutant into inputs and
outputs and proves that both give the same next state and outputs from any
one state that meets the invariant, so after a common start with a reset the
mutant's trace equals the RTL's. The third check repeats it without the
invariant and must find a difference, which shows that it sees the edit. A
check that fails, gives no result or runs past its limit (1,200 s,
``--timeout``) fails the script. With the zero-row take edited to
``pending_valid && !test_active`` instead (``--edit``), the second check
found a counterexample and the script failed.

The retire bench answers the unit's retire operations from its own model of
the banks, with the data three cycles later, not from ``rml_bank``, and the
rasterizer bench grants the window at once, so the interplay of old tags and
retire operations is not exercised there. The retire test rests on the
specification's row test rate and the rasterizer test on its two offers a
bank a cycle.

Directed tests from the protocol models
---------------------------------------

Each counterexample of the bank pipeline and bank window models (see
:doc:`protocol_models`, section "Counterexamples and tests") is replayed by
one directed run. Two small benches hold them. ``rml_bank_tb`` drives one
``rml_bank`` at its offer ports. ``rml_vote_order_tb`` drives one partition
through its broadcast and candidate links with hand-made edge records. You
run them like the other benches:

.. code-block:: sh

   tb/run_bench.sh rml_bank
   tb/run_bench.sh rml_vote_order

Both are part of ``make bench``. Each run resets the design, waits for the
clear sweep and prints ``BENCH PASS`` or ``BENCH FAIL``. All eight runs take
well under a second of CPU time in Verilator.

The bank bench keeps a reference of every word in the order in which the
bank accepts operations. It checks every word returned on rd_valid, rd_addr
and rd_word, every write on port B of the memory model (the count must be one
that the accepted votes reach, in order), and all 256 words of the model's
array after the scenario. It then reads every word that the scenario touched
back through retire operations of both rows. W, X, Y and Z are words 21h,
05h, 46h and 87h, and the scenario's rows r and s are lanes 0 and 1 and lanes
2 and 3.

.. table:: rml_bank_tb runs

   ================================ ================================================ ======
   run                              what it checks                                   result
   ================================ ================================================ ======
   ``+test=bank_forward_gap``       two votes to W with 0 to 3 idle cycles between   pass
                                    them, each write of W with its own count
   ``+test=bank_forward_newest``    the retire after three operations returns 2 in   pass
                                    row r, W ends with 1 in row s and 0 in row r
   ``+test=bank_merge_head``        the vote offered as the first entry leaves is    pass
                                    kept, W ends with 2 in row r and 1 in row s; the
                                    queue holds exactly one entry in cycle 1
   ``+test=bank_merge_barrier``     the vote behind Z and ahead of the retire stays  pass
                                    out of the retired word; the queue holds three
                                    entries in cycle 3
   ``+test=bank_merge_limit``       two votes a cycle into one lane of an entry      pass
                                    behind seven others take the lane to 14, and
                                    every write and the final count of 18 are right
   ================================ ================================================ ======

The partition bench sends edges in the directions 48, 64, 80 and 96 from bin
columns 0 to 15 near the top of the image, so that each edge puts one or two
votes into a known word and the rest fall outside the image. Its reference
adds the votes by the step rule of :doc:`specification`, and at the closing
flush it expects the candidates of the peak rule (threshold 1), then the
end-of-frame, stat_candidates and stat_dropped. It also records every
operation that bank 2 accepts and every word that it returns, through
hierarchical references to the bank's ports, and reads words of its memory
model. W is word 16 of bank 2 (bin columns 0 and 1, rows 2 and 3), X is word
17 (columns 8 and 9) and Y is word 47 (columns 124 and 125, rows 4 and 5).

The bank queue pops in every cycle in which it holds an entry, so its room
never falls to zero by itself. The bench therefore forces the room of bank 2
(``u_bank.offer_room``) to zero while a scenario needs a full queue, to one
offer where the bank takes one offer again, and then releases it. It checks
in every cycle that the bank and the retire unit both see the
forced room.

.. table:: rml_vote_order_tb runs

   ================================ ================================================ ======
   run                              what it checks                                   result
   ================================ ================================================ ======
   ``+test=retire_late_half``       with the pool full and a half waiting in the     pass
                                    slot stage, the retirement of rows 0 to 3 reads
                                    W in row s and returns its count of 1
   ``+test=retire_after_old_vote``  the OLD vote enters the queue before the retire  pass
                                    of row r, which returns 1
   ``+test=retire_before_new_vote`` old vote, retire of row s, new vote, in that     pass
                                    order; the retire returns 1 and W ends with 1
                                    in row s
   ``+test=retire_old_pool``        OLD votes enter bank 2 while retire_busy is      pass
                                    high, the retire operations follow, and every
                                    broadcast credit comes back
   ================================ ================================================ ======

Three details of the RTL changed the scenarios as written in the models:

- Every edge that reaches the partition makes two half-edges, and an empty
  half takes a place in the pool for a cycle. In ``retire_late_half`` the
  half that waits in the slot stage is the empty second half of the third
  edge, and the half with the vote to row s of W waits behind it in the step
  stage. ``retire_old_pool`` fills the third place with an edge whose votes
  lie in its second half only (Y), so that the slot stage is empty when the
  window is requested.
- With the retiring edge in row 34 (rows 0 to 17 retire), win_req stayed
  high until the retire operation of row 3 had been issued, so the new vote
  could not reach the pool before it. In ``retire_before_new_vote`` the edge
  that retires row s therefore lies in row 20, so that row s is the last row
  of its window, and it votes in rows 34 and 35 of W by a diagonal step.
- ``retire_after_old_vote`` votes to both rows of W with one edge that marks
  no row before row r. With an earlier marked row, the vote enters the queue
  in the gap between the rows' retire operations, and the test no longer
  tells the two orders apart.

Each check was seen to fail on a broken copy of one RTL file, built in place
of the original (the copies are not kept):

.. table:: Broken copies

   ====================================== ============================================= =========================
   copy                                   change                                        runs that fail
   ====================================== ============================================= =========================
   ``rml_bank``, forward2                 no forwarding from the operation three        bank_forward_gap
                                          cycles ahead
   ``rml_bank``, oldest                   the oldest match forwarded                    bank_forward_newest,
                                                                                        bank_merge_barrier
   ``rml_bank``, popped                   the entry leaving the queue stays a merge     bank_forward_gap,
                                          target                                        bank_forward_newest,
                                                                                        bank_merge_head
   ``rml_bank``, nobarrier                a retire entry leaves earlier votes open to   bank_merge_barrier
                                          merges
   ``rml_raster``, latemark               the window request does not wait for the      retire_late_half
                                          offset and slot stages to empty               (with assertions
                                                                                        off), all four
                                                                                        (the rasterizer's
                                                                                        own assertion)
   ``rml_retire``, early                  retire operations do not wait for             retire_after_old_vote,
                                          old_pending                                   retire_before_new_vote
   ``rml_raster``, nobypass               OLD halves also wait for retire_busy          retire_after_old_vote,
                                                                                        retire_before_new_vote,
                                                                                        retire_old_pool
   ``rml_raster``, newvote                halves that are not OLD do not wait for       none
                                          retire_busy
   ====================================== ============================================= =========================

The newvote copy is a miss: all four runs pass on it. With the retiring edge
in row 34 the cause is the late win_ack described above. With the edge in
row 20 the cause was not found. Not checked: saturation at 255 and the pass
limit of 15 a lane, which no scenario reaches.

Lockstep traces against a release
---------------------------------

A power change must change no value that a level shows at its ports, and no
access that it makes to its SRAM macros beyond what the change allows.
``scripts/lockstep.sh`` checks this on every run of both level benches,
against release 1.3 (d7250ec) by default. It builds each level's bench twice in Verilator, with the options of
``tb/run_bench.sh``: once on the RTL of a reference commit, which it extracts
into ``build/lockstep/ref``, and once on the working tree's ``rtl/``. The
modules in ``scripts/lockstep/`` are bound into the level's top and into every
``rml_sram_2p`` and ``rml_sram_1p``, and write one trace for each run.

.. table:: Lines of a lockstep trace

   ================ ===================================================================
   source           line, sampled at each rising edge of clk
   ================ ===================================================================
   level's top      every output port, in every cycle (at the top, prdata, pready and
                    pslverr too)
   two-port macro   the read address in a cycle with port A enabled, the write address
                    and word in a cycle with port B enabled
   bank             the bank's name once, each cycle whose select takes the macro's
                    word for an entry from the queue, each returned word with its
                    address, and each cycle in reset
   edge store macro the address in a cycle with the macro enabled, and on a write also
                    the data and the bit mask
   ================ ===================================================================

Tracing starts in the first clk cycle after the level's resets have been low
and high again (rst_n, and at the top presetn too), and goes on through every
later reset. The lines of one cycle are written sorted by instance. The script
compares the two traces of each run line by line and prints PASS, or FAIL
with the first cycle that differs. It exits 0 only when every run matched. A
run that stops before its trace is closed (a failed assertion, a crash or the
15-minute time-out) fails even where its trace agreed so far, and so does a
trace with no macro access in it.

.. code-block:: sh

   scripts/lockstep.sh
   scripts/lockstep.sh rml_vote
   scripts/lockstep.sh --ref 82ac67d --dut-rtl build/lockstep/broken poulton_rml

``--ref`` names the reference commit (default d7250ec, release 1.3). A commit
that the repository does not hold stops the script with exit status 2.
``--reads-may-drop`` lets the design leave out reads of a two-port macro
that the reference makes. Every other line must still be the same, writes
and returned words included. The design must then read in exactly the cycles
two before its select takes the macro's word, except for an operation that a
reset ends, and its trace must name its banks. ``make lockstep`` and ``make
signoff`` pass this option, since release 1.4 skips a read whose word the
select takes from the pipeline.
``--ref-take FILE`` puts the design's copy of an RTL file into the reference,
so that a unit whose changed behaviour another bench covers is not compared.
``make lockstep`` and ``make signoff`` take the APB bridge, the registers,
the input buffer and the top that wires them (``LOCKSTEP_TAKES`` in the
Makefile), because their timing around resets and flush writes now differs
from release 1.3's on purpose, and the control runs check it. With them,
every run of both levels matches (24 of 24). A missing taken file stops the
script with exit status 2.
``--dut-rtl`` builds the design from another folder in place of ``rtl/``, and
``--jobs`` sets the runs at a time (4). Traces and logs are written to
``build/lockstep/LEVEL/ref`` and ``build/lockstep/LEVEL/dut``.

The runs with ``+verilator+rand+reset+2`` start both sides from the same seed.
Verilator derives each variable's start value from the seed, its instance
path and its name, so a register that keeps its name starts with the same
value on both sides. A register that the change moved into a new generate
block, such as a statistics counter or the edge store's read word, starts
with another. Because nothing is compared before the resets, only a start
value that reaches a port or a macro pin after them can make a difference. A
start value that reaches the same pins on both sides is not shown here. The
four-state runs below cover it, because every run without a random start
starts the design unknown there.

Runs of the cycle-4 address removal
-----------------------------------

Release 1.4's bank held the address and valid bit of cycle 4 behind a clock
gate of their own (``u_s4_gate``), although nothing read them. They have
been removed from ``rml_bank``. Synthesis of release 1.4 had already dropped
the two registers, but it kept the four gates with their gated clocks
unconnected, so the synthesized partition now has 225 clock gates where it
had 229. The first older copy's word (``s4_word``), its gate and ``s4_keep``
stay, since the second select and the third copy read that word.

Every run below used 3 threads. Each figure of release 1.4 comes from a build
of its RTL (2a98e1e) with the same scripts and flow as the changed RTL.

.. table:: Checks of the cycle-4 address removal

   ============================================ ============================================ ========
   check                                        result                                       time
   ============================================ ============================================ ========
   ``make bench`` (partition, top, bank,        38 of 38 runs pass; ``vote_loop_cycles`` 4,  130 s
   order, retire and rasterizer benches)        ``edge_interval_x100`` 285,
                                                ``worst_interval_x100`` 344, as in release
                                                1.4
   ``make survivor-tests``                      mutants 0 and 25 caught in both simulators   21 s
   ``scripts/lockstep.sh --reads-may-drop``     24 of 24 runs pass; the workload runs leave  191 s
   against release 1.3                          out 800 and 3,462 reference reads in 12,041
                                                and 28,369 cycles, as in run S32
   ``make rml_vote_equiv_synth``                equivalent, 1,978 compare points             12 s
   the same netlist against release 1.4's RTL   equivalent, 1,978 compare points             15 s
   the same job against release 1.4's RTL with  not equivalent (exit 1)                      45 s
   ``s4_keep`` reduced to ``hit2``
   synthesis of the partition                   30,831 cells, 7,120 registers, 962,865 um2   28 s
                                                (release 1.4: 30,930, 7,120, 964,093 um2)
   sign-off power check, 118 MHz                31.748 mW (release 1.4: 31.579 mW)           109 s
   sign-off slack, electrical and clocks        pass; setup +0.732 ns, hold +0.089 ns        207 s
                                                (release 1.4, run S32: +0.709, +0.082 ns)
   bank access counts of the workload           every count of both levels equal to release  75 s
   (``scripts/power_count/run.sh``)             1.4's
   sign-off mutants, ``rml_vote``               27 of 30, 16 of 20 in control, the same      286 s
                                                draw and verdicts as release 1.4's RTL
                                                (267 s)
   ============================================ ============================================ ========

The second equivalence job runs the project's own job with release 1.4's
sources in place of the snapshot of the changed RTL. Note that the reference
that the check writes from each of the two sources is the same file, because
the writer leaves out registers and gates whose outputs nothing reads, so
this job cannot tell the two RTL versions apart by the removed registers.
The broken copy shows that it does compare the netlist with release 1.4's
text elsewhere in the bank.

With release 1.4's flow, the power rises by 0.169 mW although four clock
gates (0.015 mW) are gone. The rise is in the clock tree, whose buffers and
inverters grow from 1,589 to 1,645 and from 4.563 to 4.723 mW. Every other
group of the breakdown (``make power``) moves by less than 0.03 mW.
Synthesis maps the changed RTL differently (99 cells fewer, in the choice
and size of logic cells), so placement and the tree builder take another
path. The same sensitivity of the tree showed in the release's own flow
(runs G8 and G9 of the 133 MHz grade's record), where the partition's leaf
clusters were widened to bring it back. The top's detailed placement on the
new partition first stopped in the reset tree script, which refused the
inverter pair that synthesis then put after the core reset synchronizer.
The script now walks through such a pair as through a buffer.

The mutant draw is the one of release 1.4, mutant for mutant, with the
line numbers of the bank moved. Its survivors are 0, 25 and 30 over all
modules and 90, 96, 100 and 103 in control, which the table of surviving
mutants above describes. As in earlier draws, a gate's test enable stuck
at 0 (``u_retire.g_guard[23]``) was set aside because it shows only in scan
mode.

Runs of the macro access change
-------------------------------

Release 1.4 reads a bank's macro only for a word that its select takes from
the macro. ``scripts/lockstep.sh --reads-may-drop`` against release 1.3 passed
24 of 24 runs in run S32 (``make signoff`` on 2a98e1e) in 159 s. In the
workload run of the partition 800 reference reads were not made, and 12,041
cycles and 131,150 lines were otherwise the same; at the top 3,462 reads were
not made and 28,369 cycles and 535,707 lines were the same. Two broken copies
of the bank in ``build/lockstep/broken``, made from the RTL of 93aa194, which
kept cycle 1's compares, failed every partition run:

.. table:: Broken copies of the bank against release 1.3

   ============================== ========================================== ==============================
   copy                           change                                     lockstep result
   ============================== ========================================== ==============================
   skips a needed read            port A is also off when the operation in   12 of 12 fail; the workload at
                                  cycle 4 has the head's address, whose      cycle 900, where bank 2 writes
                                  write the macro already holds              word 7e as 01000102 and
                                                                             release 1.3 as 02020000
   keeps an unneeded read         no compare with cycle 3                    12 of 12 fail; bank 0 reads a
                                                                             word at cycle 606 that its
                                                                             select does not take (102
                                                                             reads in the workload)
   ============================== ========================================== ==============================

Runs of the clock gating change
-------------------------------

These runs were made on the gated RTL, which is release 1.2's RTL (2520fdf,
unchanged at 82ac67d) with the clock gates of release 1.3, while the gates
were still being added. The lockstep traces were run again on 8f0d713, with
every gate of the partition and the top in place: 24 of 24 runs passed with
the same cycle and line counts, in 41 s with both benches already built.

.. table:: Lockstep traces of the gated RTL against release 1.2

   =============== ====== ============== ============ ======== ================
   level           runs   cycles traced  lines        result   time
   =============== ====== ============== ============ ======== ================
   ``rml_vote``    12     224,075        925,977      12 pass  25 s build,
                                                               4 s runs
   ``poulton_rml`` 12     385,748        2,606,210    12 pass  131 s build,
                                                               31 s runs
   =============== ====== ============== ============ ======== ================

``scripts/lockstep.sh`` took 198 s for both levels on 4 cores (6 minutes of CPU
time), most of it in building the top's two benches. Each check was seen to fail on a broken copy of the gated RTL in
``build/lockstep/``:

.. table:: Broken copies of the gated RTL

   ================================ ========================================== ==============================
   copy                             change                                     lockstep result
   ================================ ========================================== ==============================
   ``rml_bank``, sweep              the stage-1 gate opens on a pop only, so   12 of 12 partition runs fail
                                    the clear sweep writes one word over and   at cycle 5: bank 0 writes word
                                    over                                       00 where release 1.2 writes 01
   ``rml_bank``, valid              s2_valid is clocked by the stage-2 gate,   12 of 12 partition runs fail
                                    so a lone operation is written again in    at cycle 260: bank 0 writes
                                    every idle cycle after it                  word ff a second time, and the
                                                                               bench stops on the retire check
   ``rml_edge_store``, read         the read word is loaded from the tag of    8 of 12 top runs fail, the
                                    the cycle before, a cycle too early        first at cycle 1,191 with a
                                                                               marker record that differs,
                                                                               and the rate, registers,
                                                                               reset_apb and reset_phases
                                                                               runs pass
   ================================ ========================================== ==============================

The bench fails on each of these copies too, but only the traces give the
cycle in which the two designs part.

The other checks of the change, on the same RTL:

.. table:: Checks of the gated RTL

   ======================================== ============================================ ==============
   check                                    result                                       time
   ======================================== ============================================ ==============
   sign-off bench, ``rml_vote``             15 of 15 items, ``vote_loop_cycles`` 4        54 s
   sign-off bench, ``poulton_rml``          16 of 16 items, ``edge_interval_x100`` 285,   150 s
                                            ``worst_interval_x100`` 344,
                                            ``vote_loop_cycles`` 4
   sign-off coverage, ``rml_vote``          lines 99.3%, branches 99.0%                  56 s
   sign-off coverage, ``poulton_rml``       lines 99.4%, branches 98.9%                  158 s
   sign-off mutants, ``rml_vote``           27 of 30, 16 of 20 in control                349 s at -j 3
   sign-off mutants, ``poulton_rml``        26 of 30, 18 of 20 in control                1,172 s at -j 4
   ``scripts/xcheck_sim.sh --rtl``          both levels pass                             1 s
   ``scripts/xcheck_sim.sh``, routed        pass                                         1 s
   partition of the gated RTL
   every bench run in the four-state        23 of 24 pass, and the top's workload run    37 s
   simulator                                fails as on release 1.2's RTL (see below)
   ``scripts/scan_shift_sim.sh``, routed    8 of 8 chains, 7,160 flops                   37 s
   partition of the gated RTL
   the same netlist with one gate's test    fails (see below)                            41 s each
   enable tied low
   ======================================== ============================================ ==============

The sign-off runs were ``signoff run signoff/rml_vote.toml --only
mutants,coverage,bench -j 3 --out build/h4/sig_vote`` and the same for
``signoff/poulton_rml.toml`` at ``-j 4`` into ``build/h4/sig_top``. Both levels
keep release 1.2's counts (see `Mutants`_) against the bars of 26 of 30 and
14 of 20, and their survivors are the mutants of the table of surviving
mutants above, at lines moved by the change, so no new test was needed. Of
the new code, the draws hold the partition's issued-group register of bank 3
and the top's guard_load compare (both caught), and the reset term of the
rasterizer's mark gate, which the proof found equivalent because it starts
from zeros. As in release 1.2, the partition's draw holds a gate's test
enable stuck at 0 (``u_retire.g_guard[23]``), which sign-off sets aside
because it shows only in scan mode. The scan shift check covers it.

The four-state runs used the bench's own simulator hook
(``tools/bench_four_state.sh``) with the seeds of ``tb/run_bench.sh``. The
top's workload run fails only on its check that the retire check saw row
lanes cleared, which the memory model makes in the two-state simulator alone,
and the same run of release 1.2's RTL fails in the same way.

For the scan shift check, the routed partition netlist of an intermediate
version of the gated RTL, whose line buffers were gated by pairs of groups
(not kept, see ``runs/power_recovery.rst``), was copied and the SCE pin of one gate tied to
``1'b0`` in the copy. With the stage-1 gate of bank 0 tied, chain 2 no
longer repeats its input (7 of 8 chains, 6,264 of 7,160 flops). With the
partition's broadcast data gate (``u_bc_gate``) tied, whose enable is the
idle bc_valid, chains 1 and 2 fail. Both runs end in ``scan_shift_sim: FAIL``.
A count over the good netlist's shift showed that the functional enable of
every one of its 240 gates is low in at least 222 of the 7,288 shift cycles
(the bank's stage-1 gates the least, since they open on a pop or the clear
sweep), so a tied test enable on any of them loses shift edges. The check
therefore needed no change. The top's gated netlist was not yet built, and
its scan chains were not run.
