Chip integration
================

poulton-rml reaches the chip as one hardened block, ``poulton_rml``, placed
once. It holds four copies of the voting partition ``rml_vote`` (``u_vote0``
to ``u_vote3``), the top's own logic and 20 SRAM macros, and it needs one core
clock, one APB clock, two resets and one supply pair. You place it as a hard
macro from its LEF and time it from its Liberty views. The partition's views
are delivered too, for a flat look or a re-timing of the block, but the chip
never places ``rml_vote`` itself.

The block comes in two speed grades from one RTL and one layout: 118 MHz
(``clk`` at 8.474 ns) and 133 MHz (7.518 ns). The section on release 1.6
gives its figures from its release run S40 (``make signoff`` on a clean
checkout of 01fbea7), and the views' figures come from ``make views`` after
it. Other figures on this page come from release 1.4 (run S32 on 2a98e1e and
its views) where they name no run, and describe properties that release 1.6
keeps; the table in ``runs/`` lists the runs.
Check each figure against the run that built your views.

Hand-off views
--------------

You build the views of both levels, after the flow, with::

   make views THREADS=8

Each level gets a folder ``build/views/LEVEL/``. The command writes the views
and then reads every one of them back, as described under `Read-back`_, and
stops on the first fault.

The block comes in two speed grades from one RTL, 118 MHz (``clk`` at
8.474 ns) and 133 MHz (7.518 ns), and ``make views`` writes both from the
same layouts. Only the functional constraints depend on the grade, so each
folder holds one functional SDC for each grade and a single copy of every
other view. You take the functional SDC
of the grade that your chip runs at, and the same GDS, LEF, Liberty,
netlists, SPEF and shift SDC for either grade.

.. table:: Views of each level

   ========================= ====================================================================
   file                      content
   ========================= ====================================================================
   ``LEVEL.gds``             the final layout, with filler cells in every row (and decap cells
                             at the top), the same file that sign-off judged
   ``LEVEL.lef``             abstract: outline, pins, antenna data and obstructions
   ``LEVEL_slow.lib``,       timing views at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C, each
   ``_typ.lib``,             written from the routed layout in a session of its own
   ``_fast.lib``
   ``LEVEL.v``               routed netlist without supply pins
   ``LEVEL.pg.v``            routed netlist with VDD and VSS on every cell and macro
   ``LEVEL_slow.spef``,      parasitics of the routed wires at maximum, nominal and minimum
   ``_typ.spef``,            capacitance
   ``_fast.spef``
   ``LEVEL_func.sdc``        functional mode at 118 MHz, under the name it had in release 1.4
   ``LEVEL_func_133.sdc``    functional mode at 133 MHz
   ``LEVEL_shift.sdc``       scan shift mode at 25 MHz, the same for both grades
   ========================= ====================================================================

Neither netlist holds the filler and decap cells, which have no signal pins.
The SPEF is extracted by OpenRCX from the final DEF with the kit's rules and
the via resistances of the technology LEF, as sign-off extracts it. The slow
and fast files differ from the typical one only in their ``C_UNIT`` (1.12 and
0.88 pF), which scales every ground and coupling capacitance by the 12% that
sign-off takes for maximum and minimum RC.

The timing views of both levels are written from the final layouts, each
corner in a session of its own and from that corner's extraction: the flow's
extraction, scaled to 1.12 times its capacitance for the slow view and 0.88
times for the fast one, as sign-off scales its own for maximum and minimum
RC. Since release 1.5 the flow's extraction takes the kit's via resistance
and reads capacitance within 2% of sign-off's extractor, and the flow's
worst slack lies within 20 ps of sign-off's on the same layout
(``runs/correlation.rst``). In releases 1.0 and 1.1 every view took nominal
RC.

The timing views hold delays and check margins and no clock period, so one
set serves both grades. The flow's abstract step, run on release 1.4's final
layouts with the period at 8.474 ns and again at 7.518 ns, wrote the same
slow and fast views of both levels, apart from one value in the partition's
fast view that differs by 0.01 ps in its last digit. The read-back times
each level's outputs from ``clk`` at both periods and stops if an arc
differs.

Constraints
~~~~~~~~~~~

The port budgets of the specification count from the mean clock arrival at
the block's registers, so they follow the clock tree. The handed-off SDC
gives each budget against the clock's arrival at one register of the routed
netlist (``-reference_pin``), the register nearest the mean arrival at every
corner. Your timer then computes that arrival from the netlist and the SPEF
at each corner, and the file sources nothing. The comment above the
budgets in each file names the register and lists the mean and the
register's own arrival by corner.

.. table:: Mean clock arrival at the registers, from release 1.6's views (run S40)

   =========== ====== ========= ========= ======== =========
   level       clock  registers slow (ns) typ (ns) fast (ns)
   =========== ====== ========= ========= ======== =========
   rml_vote    clk    7,120     1.798     1.119    0.738
   poulton_rml clk    3,257     3.353     2.161    1.483
   poulton_rml pclk   69        1.406     0.877    0.571
   =========== ====== ========= ========= ======== =========

The two functional files of a level differ only in the core period, which is
written in as a number wherever the constraints use it. At 133 MHz that is
the clock itself, the partition's port budgets and reset bound of half a
period (3.759 ns), and at the top the one-period bounds on the scan ports and
the clock crossings and the half-period bound on the resets. The
uncertainties, derates, the top's port budgets and the APB clock are the same
in both files. The line above ``create_clock`` names the grade of the file.

``make views`` takes each grade's period from the functional mode of that
grade's sign-off configuration, where the constraints read it as
``CORE_PERIOD``: ``rml_vote`` and ``poulton_rml`` for 118 MHz, and
``rml_vote_133`` and ``poulton_rml_133`` for 133 MHz. The grades are listed
in ``VIEW_GRADES`` in the Makefile, the base grade first, and only the other
grades get a suffix. The command stops when a grade has no configuration,
when a configuration sets no period, or when the period is more than 1 ps
from the grade's frequency, so no view is ever written at a default period.
A view session also drops the period that the flow's set-up gives, so an SDC
that still reads ``CORE_PERIOD`` fails to read back.

Slack at each grade
~~~~~~~~~~~~~~~~~~~

The read-back times every SDC against the routed netlist and the SPEF at the
slow and fast corners, and stops if the clock of a file has another period
than its grade (a 133 MHz file with ``clk`` at 8.474 ns stops with "gives clk
a period of 8.474 ns, not 7.518 ns"). It reports the slack without judging
it, because sign-off judges the timing of each configuration and the
read-back only shows that every file links and times. The figures below come
from ``make views THREADS=4`` on release 1.6's layouts after run S40.

.. table:: Slack of the view SDC files on release 1.6's layouts

   =========== ============================ ============ ========== ==========
   level       file                         setup, slow  TNS, slow  hold, fast
   =========== ============================ ============ ========== ==========
   rml_vote    ``rml_vote_func.sdc``        +1.048 ns    0          +0.102 ns
   rml_vote    ``rml_vote_func_133.sdc``    +0.092 ns    0          +0.102 ns
   rml_vote    ``rml_vote_shift.sdc``       +24.373 ns   0          +0.102 ns
   poulton_rml ``poulton_rml_func.sdc``     +1.098 ns    0          +0.149 ns
   poulton_rml ``poulton_rml_func_133.sdc`` +0.142 ns    0          +0.149 ns
   poulton_rml ``poulton_rml_shift.sdc``    +25.574 ns   0          +0.149 ns
   =========== ============================ ============ ========== ==========

The views give sign-off's slack of run S40 at both grades, within 1 ps.
Hold does not depend on the grade. On release 1.4's layouts the same
read-back gave -0.247 ns at 133 MHz for the partition (run G0), which is why
release 1.4's views serve the 118 MHz grade only.

Release 1.7: coupling noise at the top
--------------------------------------

Release 1.7 keeps release 1.6's RTL, constraints and partition layout; the
partition's views are the same. The flow's ECO stage now ends in closing
rounds that judge the routed wires for coupling noise, setup, hold and the
limits after the last change to them and repair what misses. At the top
they moved nine long branches of the clock, reset and scan enable trees onto
TopMetal1 and TopMetal2, which took the top from five nets over 0.30 of the
supply to none (``runs/release_1.7.rst``). For the chip the top's GDS, LEF,
Liberty, netlist and SPEF are new; the ports, pin places, outline, supply
straps and scan chains stay as they were. The block now has routing on
TopMetal1 and TopMetal2 over its channels, as its LEF shows.

.. table:: Release 1.7 at each grade (run S42)

   ============================== ====================== ======================
   figure                         118 MHz                133 MHz
   ============================== ====================== ======================
   top setup, slow                +1.103 ns              +0.147 ns
   top hold, fast                 +0.148 ns              +0.148 ns
   partition setup, slow          +1.048 ns              +0.092 ns
   partition hold, fast           +0.102 ns              +0.102 ns
   flat clock insertion, skew     3.670 ns, 0.681 ns     the same
   workload power, typical        142.6 mW (goal 145.4)  160.65 mW (goal 163.8)
   partition power                31.55 mW (goal 31.8)   35.56 mW (goal 35.8)
   ============================== ====================== ======================

Release 1.6: bridge resets, flush writes and scan_en timing
------------------------------------------------------------

Release 1.6 changes the top's RTL in two places and the shift constraints
of both levels. The APB bridge reads the core's reset level and the
acknowledge through synchronizers that only presetn clears, so an access
that meets a core reset always ends and the next one completes. A
CTRL.FLUSH write made while three flushes wait for room in the input buffer
keeps pready low until one of them has entered it, so every flush write
ends a frame; allow for such a wait in your APB master's time-out. The
shift SDC leaves scan_en free with the tester's 10 ns budget, so your shift
timing at the chip level sees the scan enable trees.

For the chip, the partition's RTL is unchanged and its rebuilt views give
release 1.5's figures, and the top's GDS, LEF, Liberty, netlist and SPEF are
new. The ports, pin places,
outline and supply straps stay as they were, and the scan chains hold
31,806 flops at the top (one more, the flush hold).

.. table:: Release 1.6 at each grade (run S40)

   ============================== ====================== ======================
   figure                         118 MHz                133 MHz
   ============================== ====================== ======================
   top setup, slow                +1.098 ns              +0.142 ns
   top hold, fast                 +0.149 ns              +0.149 ns
   partition setup, slow          +1.048 ns              +0.092 ns
   partition hold, fast           +0.102 ns              +0.102 ns
   scan_en, shift, top            setup +26.014 ns,      the same
                                  hold +0.282 ns
   workload power, typical        142.6 mW (goal 145.4)  160.7 mW (goal 163.8)
   partition power                31.55 mW (goal 31.8)   35.56 mW (goal 35.8)
   ============================== ====================== ======================

Release 1.5: the 133 MHz grade
------------------------------

Release 1.5 keeps release 1.4's RTL, less the bank's unused cycle-4 address
registers, and gives it a new layout that meets both grades. For the chip,
every view is new, and the ports, pin places, outline, supply straps, the
top's port budgets and the scan chains (31,805 flops at the top) stay as they
were. Choose the functional SDC of your grade (``LEVEL_func.sdc`` or
``LEVEL_func_133.sdc``). The GDS, LEF, Liberty, netlists, SPEF and shift SDC
serve both grades.

.. table:: Release 1.5 at each grade (run S37)

   ============================== ====================== ======================
   figure                         118 MHz                133 MHz
   ============================== ====================== ======================
   top setup, slow                +1.109 ns              +0.152 ns
   top hold, fast                 +0.151 ns              +0.151 ns
   partition setup, slow          +1.048 ns              +0.092 ns
   partition hold, fast           +0.102 ns              +0.102 ns
   workload power, typical        142.5 mW (goal 145.4)  160.6 mW (goal 163.8)
   partition power                31.55 mW (goal 31.8)   35.56 mW (goal 35.8)
   ============================== ====================== ======================

At 133 MHz the worst top path runs from the collector's receive entries into
its queues, and the worst partition path from the retire unit's queue write
select into the bank queue entries. The store macros' reads into their
registers, which bind at 133 MHz, keep at least 0.10 ns of clock lead as a
target of the top's tree, which the project's clock check holds. The core
clock insertion and skew are the same at both grades, since the layout is.

Release 1.4: macro reads on need and noise repair
-------------------------------------------------

Release 1.4 is built from release 1.3's RTL with one change in the bank: it
reads its accumulator macro only for a word that its select stage takes from
the macro, and the forwarding compares are made on the queue head. The ports,
the writes of every macro and the words that the banks return are the same
as release 1.3's on every testbench run. The ECO stage of both levels now
repairs the nets that the noise check would put over its threshold
(``runs/noise_repair.rst``), and the top's ECO stage repairs setup on
slow-corner wires scaled to sign-off's extraction. For the chip every view is new again, and the
ports, pin places, outline, supply straps and budgets stay as they were. The
top's scan chains hold 31,805 flops.

Release 1.3: clock gates and no ECO
-----------------------------------

Release 1.3 is built from new RTL and is not an ECO of release 1.2. Its RTL
adds clock gates to the register groups that hold their value at the
workload (the table in the microarchitecture page), and gives the same
values at every port and SRAM pin, in every cycle, as release 1.2's on every
testbench run. For the chip, every view is new: cells, placement, clock tree
and routing differ, and the ports, pin places, outline, supply straps and
budgets stay as they were. The block's scan chains keep their ports and
lengths (31,901 flops at the top), and every new gate opens with scan_en.
The noise treatment is built into the flow's stages, so no stage follows the
final one (``runs/noise_flow.rst``). The power figures are in
``runs/power_recovery.rst``.

Instance and outline
--------------------

.. table:: Outlines

   =========== ================ ======== ================================ ==========================
   level       die (um)         ratio    routing layers                   supply pins
   =========== ================ ======== ================================ ==========================
   poulton_rml 2413.92 x        1.400:1  Metal1 to TopMetal2              TopMetal2 straps
               3379.32
   rml_vote    1073.28 x        1.300:1  Metal1 to TopMetal1              TopMetal1 straps
               1394.82
   =========== ================ ======== ================================ ==========================

The top places the partitions in two rows of two with a band between them,
the north pair R0 and the south pair MX, as the top floorplan describes.
You place ``poulton_rml`` in R0 so that clk stays at the south-west corner
next to the chip's clock generator and sensor interface. Another orientation
moves the pins with it, and the port budgets still hold, but the clock then
crosses the chip to reach its pin.

Pins
----

Every signal pin sits on the die edge. The table is read from the routed
block's LEF.

.. table:: poulton_rml pins

   ============== ======================================= ====== ================== ====================
   interface      ports                                   side   layers             span (um)
   ============== ======================================= ====== ================== ====================
   core clock     clk                                     south  Metal4             x = 39.84
   core reset     rst_n                                   south  Metal2             x = 39.84
   test           test_mode, scan_en, scan_in[7:0],       south  Metal2, Metal4     x = 1177.44 to 1236.00
                  scan_out[7:0]
   edge stream    edge_valid, edge_ready, edge_data[47:0] west   Metal3, Metal5     y = 1730.82 to 1855.98
   marker records mark_valid, mark_ready, mark_data[63:0] east   Metal3, Metal5     y = 1604.82 to 1804.74
   APB3           pclk, presetn, psel, penable, pwrite,   north  Metal2, Metal4     x = 1177.44 to 1236.96
                  paddr[11:0], pwdata[31:0],
                  prdata[31:0], pready, pslverr
   ============== ======================================= ====== ================== ====================

The ``rml_vote`` pins all lie on its south edge on Metal4, from x = 335.04 to
781.44 um, with clk at x = 536.64 um. Inside the top these face the band.

Clocks
------

``clk`` (118 MHz, 8.474 ns) runs every register and every SRAM of both
levels. ``pclk`` (50 MHz, 20 ns) is asynchronous to clk and runs only the APB
bridge. Both are rising-edge clocks, and the block takes each at its pin
without a clock of its own. The chip's clock generator should sit near the
south-west corner, since the block's trunk starts at the clk pin.

The specification limits the core clock to 5.1 ns of insertion delay from
the clk pin and 0.7 ns of skew over every register and macro clock pin of
both levels.

.. table:: Core clock inside the block

   ====================================== ============ ============ ============
   measure                                slow         typ          fast
   ====================================== ============ ============ ============
   clock tree path carried by             3.15 to 3.76 1.95 to 2.32 1.29 to 1.50
   ``poulton_rml`` views (ns)
   clock tree path carried by             1.46 to 1.85 0.89 to 1.13 0.58 to 0.72
   ``rml_vote`` views (ns)
   insertion over both levels, flat (ns)  3.83                      1.62
   skew over both levels, flat (ns)       0.56                      0.21
   ====================================== ============ ============ ============

The first two rows are read from the Liberty views by the read-back. The
flat figures come from the project's clock tree check in run S20, over
31,868 sinks with sign-off's parasitics; in release 1.7 (run S42) the same
check gives 3.670 ns of insertion and 0.681 ns of skew at slow, and 1.557
and 0.297 ns at fast. The clock tree path
of the top's views covers the top's own registers, which are the ones that
meet its ports. The chip's clock tree ends at the clk pin, and the views add
the block's own insertion to every path through its ports.

Resets
------

Both resets are asynchronous and active low. Each is asserted at once and
released through a synchronizer of its own clock at each level. In test mode
(test_mode = 1) the synchronizers are bypassed and the pins drive the
register resets directly.

.. table:: Resets

   ========== ====================== ===============================================
   reset      minimum length         what it does alone
   ========== ====================== ===============================================
   rst_n      6 pclk cycles (120 ns) clears the partitions, the store pointers, the
                                     queues and the registers; edge_ready and
                                     mark_valid are low while it is asserted and
                                     until the clear sweep ends; an APB access
                                     meanwhile ends with PSLVERR
   presetn    3 pclk cycles (60 ns)  resets the APB bridge; the core keeps its
                                     registers and keeps running
   ========== ====================== ===============================================

At power-up you assert both resets with both clocks running and hold each for
at least its minimum length. You can release them in either order, because
each reset alone leaves the other side running. After rst_n rises each
partition writes zero to its accumulator for 256 clk cycles (2.17 us) and
then returns its broadcast credits, so edge_ready rises a few cycles after
that. An edge offered in the first cycle that edge_ready is high is
accepted. You can also poll ``STATUS`` bit 1 (clear sweep done) over APB.
Configuration registers return to their reset values only with rst_n.

Scan
----

Every flop is a scan flop, and every clock gate takes scan_en on its test
enable. Shift runs at 25 MHz (40 ns) with test_mode = 1 and scan_en = 1. In
shift the clock mux clocks the APB side from clk, so every chain shifts on
clk alone and pclk needs no clock. The shift mode leaves scan_en free, so it
times the scan enable trees and the capture paths at 40 ns, and the
functional mode times capture at speed.

Chain i runs from scan_in[i] through the top's own flops and then through
chain i of u_vote0, u_vote1, u_vote2 and u_vote3, in that order, to
scan_out[i]. No chain ends on the first stage of a synchronizer.

.. table:: Scan chains

   ======================= ======== =============================
   segment                 flops    per chain
   ======================= ======== =============================
   top's own flops         3,326    415 or 416
   one partition           7,120    890
   whole chain             31,806   3,975 or 3,976
   ======================= ======== =============================

The shift constraints give every scan and functional port, scan_en
included, a 10 ns budget against clk. The project's scan shift simulation shifted all 8 chains of the
routed netlists of S20.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its supply pins
are the top's horizontal TopMetal2 straps (5.0 um wide, one VDD and one VSS in
every 50.4 um), which run across the whole die, over the partitions too.
TopMetal2 is the chip's power feed, so your grid must land on these straps,
and the chip must route no signal on TopMetal2 over the block. The block's IR
drop was measured with the supply fed on every strap at its pins, so feed
every strap, at both ends where the straps reach the east and west edges or
from above.

The specification holds the static IR drop to 3% per rail and shares it out
as 1.5% inside the partitions and 1.5% at the top, so the block's own budget
takes all of it. The figures below come from run S32, the sign-off of
release 1.4's layouts.

.. table:: Power at the workload (typical corner, 1.2 V)

   ======================= ========== ========== ===================================
   item                    power      current    note
   ======================= ========== ========== ===================================
   poulton_rml in all      142.5 mW   119 mA     estimate: the partitions' power is
                                                 their own sign-off run's (release
                                                 1.3: 144.3 mW)
   one rml_vote            31.6 mW    26 mA      release 1.3: 32.1 mW
   the top's own cells     16.1 mW    13 mA      with the edge store's macros
   worst IR drop, summed   0.12%                 1.5 mV of 36 mV allowed
   over both levels
   worst DC current        10.9% of              Metal1 rail of VDD in a partition
   density                 the limit
   ======================= ========== ========== ===================================

The measured drop leaves 2.87% of the supply unused inside the block's share.
Your grid's drop up to the TopMetal2 straps adds to the block's, and the sum
is what the chip must hold to its own limit.

Keep-outs and blockages
-----------------------

The block routes on every layer from Metal1 to TopMetal2, and its LEF
obstructs each of these layers over the whole outline, apart from the pins.
Route no chip wire over the block, and keep the chip's cells outside its
outline. Every pin lies on the die edge, so the block needs no halo beyond
your router's spacing to its pins.

Antennas
--------

The LEF gives every signal pin its antenna data: gate area and the largest
allowed ratios on inputs, diffusion area on outputs, and the partial metal
areas inside the block. Your router and antenna check can then count the
block's side of each boundary net. The partitions protect their own inputs
with a diode beside each input pin and each gate that an input drives,
because the top sees them through an abstract. The top has no boundary diodes
of its own. Its switching inputs end on the gate of a port buffer, and the
LEF's gate areas let your router repair the chip's nets into them.

Estimates
---------

.. table:: Figures that are estimates

   =========================================== ===============================================
   figure                                      why
   =========================================== ===============================================
   power of poulton_rml (144.3 mW) and its     the partitions' current comes from their own
   current                                     run, not from a flat analysis of the workload
   IR drop at the top (0.06%) and summed       the same partition current
   (0.13%)
   wire delays inside the timing views at      written from nominal capacitance
   the slow and fast corners
   =========================================== ===============================================

The SRAM timing comes from the kit's Liberty at all three corners and is no
estimate.

Read-back
---------

``make views`` reads every view back once and stops on any warning or error.

.. table:: What the read-back covers

   ==================== ====================================================================
   view                 how it is read
   ==================== ====================================================================
   LEF and Liberty      each corner in its own OpenROAD session: the LEF and the Liberty
                        are read, a wrapper links the level as a block, the placer puts it
                        into a floorplan of its own, and the timer times every output from
                        clk; the clock-to-output arc must fall from slow to typ to fast
   SDC                  each mode at slow and fast against the routed netlist and the SPEF
                        of the corner, with no warning, no unmatched object and no file
                        sourced, and a clean ``check_setup``
   netlist and GDS      every master of the netlist has as many instances under the GDS
                        top cell, and the GDS holds no other cell but filler and decap
   ==================== ====================================================================

The power netlist is written with the plain one and is not read back, and the
GDS is compared by cell counts only, not by LVS, which sign-off runs.

.. table:: Clock-to-output arc of the first output, from the read-back

   ============================== ========= ========= =========
   arc                            slow (ns) typ (ns)  fast (ns)
   ============================== ========= ========= =========
   rml_vote clk to bc_credit      2.179     1.374     0.911
   poulton_rml clk to edge_ready  3.536     2.251     1.531
   ============================== ========= ========= =========

Open items
----------

.. table:: Open items at hand-off

   ========================================== =================================================
   item                                       figure
   ========================================== =================================================
   partition starting utilization             65.7% at the floorplan against the
   (``partition_starting_utilization`` in     specification's 54%; the outline was fixed at
   ``signoff/pending``)                       RTL freeze, the rate closure grew the
                                              partition, and area recovery and the clock
                                              gates took back 1.0 point
                                              (``runs/area_recovery.rst``); routes clean
   size                                       131,531 logic cells against the planned 77,000
   streams outside the three rate classes     a dotted line or dashes of a steep line run at 8
                                              cycles an edge or more, and a frame of over
                                              4,096 records with candidates at about 5
                                              cycles an edge, as the specification's
                                              Throughput section states
   DRC at the top                             the kit's main rules only; the extra rules were
                                              not run at the top
   coupling noise (project script)            open (``coupling_noise`` in
                                              ``signoff/pending``): the partition's clock
                                              branch ``clknet_0__00362_`` at 0.312; none
                                              over 0.30 at the top, worst 0.277 (run
                                              S42); none flagged by the
                                              router's estimate; the script takes no timing
                                              window, does not judge the nets that ties
                                              hold, and sees no coupling between the top's
                                              wires and a partition's own wires; sign-off
                                              has no crosstalk check
   mutant survivors without a test            the retire unit's zero take is proved
                                              unobservable (``make proofs``); the proof of a
                                              bank's merge limit does not close in 1,200 s,
                                              so that claim rests on reasoning
   metal density                              no metal fill in the GDS and the kit's density
                                              rules not run; the chip's fill covers the block
   ========================================== =================================================
