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
collector idle). ``+backpressure`` drops mark_ready at random, with stalls of
50 to 400 cycles now and then.

A few checks end a broken run long before the watchdog. An access that gets
no pready within 100 cycles of its bus clock fails. edge_ready must rise
within 1,024 cycles of a wait for it after a reset. A run stops when no edge
has been accepted and no record taken for 60,000 cycles while an edge waits,
or when the collector stays busy that long without a record or a rejection.
The limit lies well above the 40,000 cycles of ``+hold_marks``. A run also
stops as soon as it has received more than four records beyond the case's
count.

The results below were taken in Verilator on the RTL with the rate closure
(commit e624f43). The twelve runs take about 48 s of CPU time
there, 11 s of it in the store_wrap run and 5 s in the rate run. On the
frozen RTL (commit 6598d4f, as checked out at 63eb9ae) the same runs take
about 40 s, and all of them pass except the rate run (see `Rate runs`_).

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
   ``+test=case +case=directions``           Every direction and start position, from a   Review 1.1, 2.1    pass
   ``+verilator+rand+reset+2``               random start state.
   ``+test=case +case=boundaries``           Markers on the stripe boundaries, with       Review 1.5, 2.5,   pass
   ``+backpressure``                         back-pressure, from a random start state.    1.3
   ``+verilator+rand+reset+2``
   ``+verilator+seed+3``
   ``+test=case``                            A tie and a saturated plateau, then ten      Review 1.6, 2.2,   pass
   ``+case=plateau,crowded,store_wrap``      candidates of one frame held in the store,   store hold
   ``+backpressure``                         then a candidate of the current frame
   ``+verilator+rand+reset+2``               scanned while candidates of the previous
                                             frame wait behind it, with back-pressure,
                                             from a random start state.
   ``+test=case +case=frames``               Frames of under 4,096 records, a marker      Review 1.4, 2.3,   pass
   ``+backpressure +hold_marks``             found only at the flush, a software flush    full candidate
                                             on a drop of y. The first record is held     queue
                                             for 40,000 cycles, so the output FIFO, the
                                             collector's queue and the partitions fill
                                             and edge_ready falls.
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
   ``+test=reset_core +case=frames``         rst_n alone in mid-traffic during a write    Resets, review 1.3 pass
                                             (PSLVERR, no effect), a read and a flush
                                             during rst_n (PSLVERR), then the case
                                             again with the first edge and access in
                                             the first cycle after release: exact
                                             records and counters.
   ``+test=reset_apb +case=plateau``         presetn alone in mid-traffic, three times    Resets             pass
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
frames. It fails when that figure is above 400.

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
                         in one bank, 320 edges (512 for the flat directions 94 to 98),
                         each at the start offset with the highest busiest-bank load over
                         its first 96 edges.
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
   23 directions with 5 updates in one bank         392 to 928     225 to 337
   four vertical bars in stripe 1                   287            232
   rate model's worst bars                          288 to 439     209 to 226
   ``worst_interval_x100``                          928            344
   ================================================ ============== =============

On the frozen RTL the worst frame is the line of direction 10. A steep line
retires a row every 4 edges, and there every retirement holds the votes of
later edges until it has cleared the row. With the rate closure the worst
frame is the rate model's line of direction 112 at offset (7, 2), for which
the model gives 347. Every frame stalled at edge_ready on both RTLs. The
longest stall of a frame was 4 to 35 cycles on the frozen RTL and 2 to 16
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
take 3 to 4 s of CPU time in Verilator.

.. table:: rml_vote_tb runs

   ============================================== ================================ ================== ==========
   run                                            what it checks                   covers             result
   ============================================== ================================ ================== ==========
   ``+test=workload +case=workload +part=0``      Workload on the stripe that      Loop limit         pass, loop
                                                  holds a marker alone, with the                      4 cycles
                                                  loop figure
   ``+test=case +case=directions +part=3 +gaps``  Every direction, broadcast gaps  Review 1.1         pass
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
   ``+test=case +case=ring64 +part=1``            Window drop rule                 Review 1.8         pass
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
written for (see `Mutants`_). Not checked: the scan ports.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic at each level, and passes when the benches catch at least 26
and 14 of them. Run it for one level at a time, for example:

.. code-block:: sh

   signoff run signoff/poulton_rml.toml --only lock,design,bench,mutants --out build/mutants/top -j 6
   signoff run signoff/rml_vote.toml --only lock,design,bench,mutants --out build/mutants/vote -j 6

``mutants/mutants.csv`` in the output folder lists every mutant, its verdict
and the run that caught it. At -j 6 the check takes about 450 s at the top and
75 s in the partition.

.. table:: Mutants caught

   =============== ======= ================== ============== =============== ==============
   level           draw    before ``seams``   RTL freeze     new cases       rate closure
   =============== ======= ================== ============== =============== ==============
   ``poulton_rml`` all     20 of 30           26             26              24
   ``poulton_rml`` control 18 of 20           17             19              16
   ``rml_vote``    all     25 of 30           29             not run         not run
   ``rml_vote``    control 17 of 20           20             not run         not run
   =============== ======= ================== ============== =============== ==============

The first column was taken on commit dd2a37e and the second on 1f68c0f. The
bridge's reset synchronizer of commit 6598d4f moved the top's control draw,
which then held the collector's hold for queued ranges. The third column was
taken on the frozen RTL (checked out at 63eb9ae) with the ``guard_reuse`` and
``store_wrap`` cases, in a bench without the rate run, because the rate run
fails on that RTL and the check needs every run to pass without a mutant.
The last column was taken with the rate closure and the whole bench. Its
draw holds new mutants of the changed rasterizer, bank and retire unit and
of the output FIFO, and the top's draw over all modules misses its bar of 26
(see `Open mutants of the rate closure`_).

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

These mutants still survive, and no port test within the specification can
catch them:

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
   ``poulton_rml`` the collector's receive counts never reset   the arbiter grants the stale entries into a queue
                                                                held in reset, at most 12 in 12 cycles, and rst_n
                                                                lasts at least 14 clk cycles
   ``poulton_rml`` e_border loaded outside a request in         it reloads the value that the last request left
   (control)       ``u_vote0``'s retire unit                    there, and a flush's row is 0
   ``rml_vote``    entry 3 of bank 3's queue also written at    the queue pops every cycle, so it never holds
                   write pointer 7                              more than one operation
   =============== ============================================ ==================================================

Open mutants of the rate closure
--------------------------------

These survived the mutant check with the rate closure and still need better
tests. They are listed as drawn, without a finding yet on whether a port
test can show them:

- ``u_mark_out`` spare entry 1, data bit 11 stuck at 1
- ``u_vote0.u_raster.older_two``, the age compare of two pool halves stuck
  at 1
- ``u_vote0.u_raster.mark_rows_hi`` bit 10 stuck at 1
- ``u_vote0.u_retire`` guard slot 29 clear inverted
- ``u_vote1.u_raster.pool_empty`` stuck at 1
- ``u_vote1`` bank 2's merge limit (lane increment at most 13) stuck at 1
