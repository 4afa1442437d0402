Layout flow
===========

Back-end stages
---------------

After detailed placement, each level goes through the clock tree, routing,
an ECO and the final stage, and its DEF is then streamed to GDS. Every stage
starts from the database that the one before it saved, writes its own
``.odb``, ``.def``, ``.v`` and ``.log`` in ``build/BLOCK/``, and runs again
only when the content of one of its inputs changes. The tools that run each
step are listed in ``tools/README.rst``.

.. table:: Back-end stages

   ============== ======================== ==================================================
   stage          script                   result
   ============== ======================== ==================================================
   4_cts          ``flow/lib/cts.tcl``     the level's own trunk, clock tree, balance of the
                                           hardened blocks, port budgets from the tree, setup
                                           and hold repair at the slow and fast corners
   5_1_grt        ``flow/lib/route.tcl``   boundary diodes, global route, repair on the
                                           global routes, antenna repair
   5_route        ``flow/lib/route.tcl``   fill, detailed route, antenna rounds
   5_eco          ``flow/lib/eco.tcl``     the level's own edits from ``flow/BLOCK/eco.tcl``
   6_final        ``flow/lib/finish.tcl``  final database and DEF, SPEF, reports at slow
                                           and fast
   6_final.gds    ``flow/lib/gds.py``      DEF streamed with the cell, SRAM and block GDS
   ============== ======================== ==================================================

You run a stage, and everything that it needs, with its make target, for
example ``make -f flow/flow.mk THREADS=8 rml_vote_gds``. The targets are
``BLOCK_cts``, ``BLOCK_route``, ``BLOCK_eco``, ``BLOCK_final``,
``BLOCK_gds``, ``BLOCK_routed_abstract`` and ``BLOCK_routed_picture``.

Clock tree
----------

The tree is built from the settings in ``flow/BLOCK/clock.tcl``. The kit's
Liberty limits every output to a fanout of 8, clock buffers included, so no
leaf cluster holds more than 8 sinks. The tree may not trade skew for slack:
its skew bound covers the tree and a reserve for routing.

.. table:: rml_vote clock settings

   ======================== ========= ===================================================
   setting                  value     reason
   ======================== ========= ===================================================
   clock_cluster_size       8         fanout limit of the kit
   clock_cluster_diameter   100 um    the flops behind one clock gate are clustered
                                      apart from all others and spread along a bank's
                                      channel, and 60 um left the leaves half full
   clock_root_buffer        buf_4     the builder heads every tree with it, each net
                                      behind a clock gate included, where a buf_16
                                      drove a few leaves at the gate's rate
   clock_buffer_distance    640 um    two repeater stages from the south pin to the
                                      macros at the north edge, 1.3 mm away
   clock_buffers            buf_4 to  no buf_2 above the leaves, whose slow stages
                            buf_16    lengthen the trunk
   clock_leaf_buffer        buf_2     a full leaf within the slew aim for about half
                                      the internal power of a buf_4
   clock_max_skew           0.3 ns    port registers within 300 ps of the mean arrival
   setup_margin             0.1 ns    kept in hand for global routing
   hold_margin              0.1 ns    SRAM data and mask inputs after extraction
   ======================== ========= ===================================================

The clock limits of the specification are 5.1 ns of insertion delay and
0.7 ns of skew over every register and macro clock pin of both levels. A
bound of 0.3 ns on the tree leaves the rest of the skew for the SRAMs, which
are clocked a little early for their hold, and for on-chip variation. The
insertion delay is shared with the top, whose trunk crosses the die before it
reaches the partition's clock pin, so the partition's own tree is kept
shallow. On rml_vote a buffer distance of 160 um gave 2.5 to 2.8 ns at the
slow corner, and 640 um with the larger buffers gave 1.2 to 1.5 ns, with
less skew and fewer hold cells.

A level can build part of the tree itself. ``flow/BLOCK/clock_trunk.tcl``,
where it exists, places the trunk's buffers before the builder runs and names
the nets that the builder takes from there: first the nets behind the clock
gates, the clock mux and the other clock ports, then the trunk's tap. The
builder balances the tap's tree against the trees that already stand behind
its gates, and counts the clock latency that a hardened block's timing view
gives for its clock pin. The stage holds the trees behind the gates
(``set_dont_touch``) while the builder makes the tap's tree, which would
otherwise resize their cells to buf_8 and buf_16. ``flow/BLOCK/clock_balance.tcl``, where it exists,
runs once the tree stands. The top's two scripts are described with its
floorplan.

.. table:: poulton_rml clock settings

   ======================== ========= ===================================================
   setting                  value     reason
   ======================== ========= ===================================================
   clock_port               clk       the trunk starts at this pin
   clock_buffer_distance    640 um    six buf_16 over the trunk's 2.8 mm, and the same
                                      spacing in the tree below it
   clock_leaf_buffer        buf_2     as for rml_vote
   clock_balance_buffer     buf_2     small steps of delay before a partition pin
   clock_balance_tolerance  0.05 ns   how early the middle of a partition's registers
                                      may stay against the top's mean
   clock_max_skew           0.3 ns    as for rml_vote
   slew_margin              15%       see Routing
   ======================== ========= ===================================================

Once the tree stands, the stage sets ``::clock_tree_built`` and reads the SDC
again, so that the port budgets count from the mean clock arrival of the
registers. It then repairs setup and hold with both corners loaded and
legalizes the new cells. A clock gate that drives its flops without a buffer
gets one. The stage fails if any net of the scan enable's buffer tree, or of
the reset trees of a level that builds them, drives more than 8 loads. It
prints one line for each tree, for example
``cts: u_core_reset tree of 101 buffers, widest fanout 8``.

Clock gates and the size of the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The builder treats the net behind each clock gate as a tree of its own. It
gives that tree its own root buffer and clusters its flops apart from every
other sink, and the free-running flops, the macros and the gates themselves
make up the tree above. The partition has 219 gates, and their groups are
far from compact: a stage of a bank's pipeline runs along the bank's
channel, and the median group spans about 165 um (x plus y). The first
layout of the gated RTL (commit 16bcc2b) was built with the settings of
release 1.2, and its tree had 2,201 cells for 7,148 sinks, 10 levels deep:

- a buf_16 root below nearly every gate, which with the inner levels of the
  largest gated trees makes 165 of the 183 buf_16;
- 1,657 buf_4 leaves that held 4.2 sinks on average, because the 60 um
  diameter cut the spread groups into small clusters;
- buf_8 and buf_4 inner levels below the larger gates (156 buf_8), and 282
  cells above the gates, which run at the full clock rate.

The settings in the table address the root and leaf cells and the cluster
size. The gates already stand within 14 um of the middle of their flops at
the median, so moving them gains nothing. The first tree had 50 buffers that
drove a single buffer, mostly delay to balance the deep gated trees, and the
new one has 6. A buf_1 leaf saved a further 0.17 mW but left 200 ps of slew
at the registers, and a buf_2 root made the tree two levels deeper and its
skew 326 ps. The figures below come from the power estimate after the tree
(``4_cts``) and from sign-off's power, slack and clock checks on the routed
layout.

.. table:: rml_vote clock tree before and after

   ================================== ============== ==============
   figure                             release 1.2    these settings
                                      settings
   ================================== ============== ==============
   clock cells                        2,201          1,820
   buf_16, buf_8, buf_4, buf_2        183, 233,      42, 125,
                                      1,785, 0       238, 1,415
   tree, estimate after the tree      7.11 mW        5.11 mW
   all, estimate after the tree       35.93 mW       33.81 mW
   clock power, sign-off              7.47 mW        5.42 mW
   all, sign-off                      35.59 mW       33.50 mW
   setup and hold, sign-off           not run        +0.427 ns, +0.081 ns
   clock slew, skew, sign-off         not run        85 ps, 0.146 ns
   ================================== ============== ==============

The top's gated trees are built one net at a time before the tap's tree
(see above). The top has 58 gates, and some of their groups spread far
along the band (the collector's queue entries over 1.7 mm). In the first
gated layout of the top, on the partitions above, the tree had 1,238 cells,
654 of them buf_16, because building the tap's tree had resized the
standing gated trees. Holding those trees and using buf_2 leaves gave the
figures below. Leaf clusters of 100 um saved a further 0.12 mW in the
estimate, but that layout stopped at global routing with a 0.27 ns setup
miss through a data net of the collector that repair left unbuffered, so
the top keeps 60 um. The top's power counts its own cells and the store
macros. The partitions count only through their Liberty views, which carry
no power.

.. table:: poulton_rml clock tree before and after

   ================================== ============== ==============
   figure                             release 1.2    these settings
                                      settings
   ================================== ============== ==============
   clock cells                        1,238          1,341
   buf_16, buf_8, buf_4, buf_2        654, 381,      180, 155,
                                      193, 4         66, 939
   tree, estimate after the tree      4.40 mW        3.22 mW
   all, estimate after the tree       16.75 mW       15.55 mW
   clock power, sign-off              4.52 mW        3.34 mW
   all, sign-off                      16.91 mW       15.66 mW
   setup and hold, sign-off           +0.476 ns,     +0.462 ns,
                                      +0.059 ns      +0.041 ns
   clock slew, skew, sign-off         52 ps,         93 ps,
                                      0.395 ns       0.375 ns
   flat insertion and skew, slow      not run        3.502 ns, 0.509 ns
   flat setup and hold, both modes    not run        +0.426 ns,
                                                     +0.041 ns
   ================================== ============== ==============

Clock tree power estimate
~~~~~~~~~~~~~~~~~~~~~~~~~

You can judge a tree before it is routed with ``scripts/power_estimate.sh``.
It opens a level's database at ``3_2_place_dp``, ``4_cts``, ``5_1_grt`` or
``6_final`` with the typical Liberty, estimates the wires from the
placement or the global routes (the final stage reads its SPEF), and
reports the power of the clock tree cells, the clock gates, the flops, the
macros and all other cells. The switching activity comes from a sign-off
power run of the same RTL, for example:

.. code-block:: sh

   scripts/power_estimate.sh rml_vote 4_cts build/pw1/rml_vote/activity/activity.tcl

The report goes to ``build/BLOCK/STAGE.power.rpt`` unless a fourth argument
names another file. ``PARASITICS`` (``placement``, ``global_routing`` or
``spef``) overrides the stage's own source of wires, and ``INSTANCES=FILE``
also writes the power of every cell to a table. The outputs of synthesized cells and the input ports
take the file's figures, and the timer carries them through the nets and
through every buffer that layout added, since such a buffer may share its
name with another cell of the sign-off layout. The clock network is walked
from the clock port. A buffer passes the rate on, and a clock gate's output
toggles at the clock's rate times the probability that its GATE pin is
high. The script stops with a message when the activity file is missing,
when a clock gate has no activity on its GATE pin, or when more than 2% of
the registers have none, which happens with a file of other RTL.

Sign-off's timer charges an internal-power table without a condition in
every state, on top of the conditional tables of the same pin. The layout
tool charges it only in the states that no condition covers, which gives
the partition's flops 4.6 mW less. The script therefore reads a copy of the
typical cell library in which each such table carries a condition that
always holds. The table compares the estimate of the first gated layout
with sign-off's power run on the same layout.

.. table:: Estimate against sign-off, first gated layout of rml_vote (mW)

   ======================== ===== ===== ===== ====== ======
   source                   tree  gates flops macros total
   ======================== ===== ===== ===== ====== ======
   ``6_final``, SPEF        7.006 0.590 11.35 14.26  35.79
   ``5_1_grt``, routes      7.012 0.590 11.32 14.26  35.73
   ``4_cts``, placement     7.105 0.590 11.37 14.26  35.93
   sign-off                 6.878 0.589 11.30 14.26  35.59
   ======================== ===== ===== ===== ====== ======

On the partition with the settings above, the estimate of ``6_final`` is
33.68 mW and sign-off measured 33.50 mW. At the top, with the activity of
the top's own sign-off run, the estimate of ``6_final`` was 17.04 mW against
16.91 mW for the first gated layout, and 15.80 mW against 15.66 mW with the
settings above.

Reset distribution
------------------

A level can build its reset distribution itself. ``flow/BLOCK/reset_tree.tcl``,
where it exists, runs in the detailed placement stage before the first repair.
It takes off the buffers that the reset nets carry from synthesis and global
placement, builds its own by location and holds every buffer and net of the
trees (``setDoNotTouch``), so that no later repair resizes or rebuffers them.
Only the top has one, described with its floorplan. The settings are in
``flow/BLOCK/setup.tcl``.

.. table:: poulton_rml reset settings

   ======================== ============ ================================================
   setting                  value        reason
   ======================== ============ ================================================
   core_reset_port          rst_n        the trunk starts at this pin
   core_reset_sync          u_core_reset the synchronizer that the tree hangs from
   reset_fanout             8            fanout limit of the kit
   reset_group_gap          100 um       loads farther apart go to different leaves
   reset_buffer_distance    640 um       the clock trunk's spacing
   reset_tap_distance       320 um       spacing of the channels' spines and of the
                                         repeaters before the partition pins
   reset_leaf_buffer        buf_8        drives up to 8 reset pins
   reset_branch_buffer      buf_16       drives the wires between spines and leaves
   reset_trunk_buffer       buf_16       repeaters, spines and channel tops
   ======================== ============ ================================================

The top's tree is built for each side of the column channel and each store
channel (below, between and above the two rows of store macros) on its own.
Leaf buffers stand at the middle of their loads. A spine of buf_16 repeaters
runs from the column channel along the store channel, one every
``reset_tap_distance``, and each leaf hangs on the nearest one; the first,
the channel's top, stands in the column channel, where the root beside the
synchronizer drives all six tops. No net of the tree therefore runs over a row
of store macros, and none runs much farther than 320 um along a store
channel. The port's taps to the partitions' pins get a repeater on the way
where they lie farther than that from their trunk buffer.

The repair step's noise estimate (run at global routing) flags reset nets
that a switching neighbour could move by a large part of the supply. It
cannot cure them itself, since the trees are held. A first
build with buf_4 leaves and buf_8 branches had eight such nets, and the tree
took one size larger at each level. Grouped by location alone, it still had
four (``reset_east_1_1_out`` the worst, at 0.67 of the supply): groups that
took loads from two or three store channels, with wires of 0.8 to 2 mm over
or around the store rows beside the store's data. With the trees by channel
and the spines, the top over the release 1.0 partition had no flagged reset
net. Over the release 1.1 partition one tap of the port trunk is flagged
again (``reset_trunk_5_out``, 0.73 at placement and 0.66 at routing), so
that net is an open item (``runs/reset_distribution.rst``). A double-spacing routing rule
(``create_ndr``, ``assign_ndr``) on the old tree's nets left three of the four
flagged, and is not used. Sign-off has no crosstalk check, so these flags are
judged by the flow's estimate alone.

Routing
-------

A level that the top places as a block gets a diode (``sg13g2_antennanp``)
beside each input pin and beside each gate that an input drives, because the
top sees the block through an abstract that carries no antenna values. You
turn this on with ``::boundary_antennas`` in ``flow/BLOCK/clock.tcl``.

Global routing holds back part of each layer for pin access, as
``::global_route_adjustments`` in ``flow/BLOCK/clock.tcl`` says.

.. table:: Global routing reserves

   =========== ======== ======== ============= ==============================================
   level       Metal2   Metal3   layers above  reason
   =========== ======== ======== ============= ==============================================
   rml_vote    65%      50%      15%           a crowded Metal2 slows detailed routing
   poulton_rml 50%      30%      10%           the band carries all four partitions' links
                                               from end to end
   =========== ======== ======== ============= ==============================================

The stage saves ``5_1_grt`` and stops when the nets do not fit in the tracks
(any gcell edge with more wires than free tracks), or when setup misses by
more than 0.1 ns at the slow corner, since detailed routing is the long step.
Edges that exceed only the adjusted capacity, with tracks still free, are
counted in the log and do not stop the stage. Before it stops you get the
congestion report (``5_1_grt.congestion.rpt``) and the worst paths
(``5_1_grt.timing.rpt``).

The repair on the global routes keeps ``::slew_margin`` percent of each slew
limit in hand. At the top, a weak cell that drove a long wire in the band came
out 5% over its limit in sign-off's extraction and under it in the flow's, so
the top keeps 15%. The partition needs none. Otherwise the rows are filled, without decap
cells, whose Metal1 breaks the kit's M1.b rule, and the design is routed in
detail. Up to three rounds of antenna repair and routing follow.

ECO
---

``flow/BLOCK/eco.tcl`` holds the edits that mend the last violations on the
routed database. Every placed cell is locked while they run, so only new and
resized cells move. The nets whose pins changed or moved lose their wires and
are routed again, and the rows are filled anew. When sign-off's parasitics
are at hand, set ``SIGNOFF_PARASITICS`` to their folder, and the edits are
timed on them instead of on the flow's own extraction.

.. table:: rml_vote ECO edits

   ======================================= ==================================================
   edit                                    reason
   ======================================= ==================================================
   a buffer of its own on each port that   sign-off wants a buffer between a switching port
   meets logic                             and logic: the last flop of a scan chain also
                                           feeds functional logic, and rst_n and test_mode
                                           go straight into the reset synchronizer's mux
   a delay cell on rst_n before each of    removal in shift mode, which the functional
   the reset synchronizer's two flops      constraints of the flow do not time
   hold padding to 0.05 ns                 hold on extracted wires
   ======================================= ==================================================

An input port keeps the boundary diode nearest its pin, which then guards the
new buffer's gate.

The top gets its port buffers earlier, at detailed placement, where
``::buffer_ports`` in its ``setup.tcl`` puts a buffer on every port that is
not held by case analysis, so that the tree and the repairs already see them.

.. table:: poulton_rml ECO edits

   ======================================= ==================================================
   edit                                    reason
   ======================================= ==================================================
   a buffer of its own on each port that   timing repair after the tree takes out a few of
   meets logic                             the port buffers that placement put in (psel and
                                           pwdata[7] in the last run)
   slew and load repair with the level's   sign-off's extraction reads a few long nets in
   margin of 15%                           the band up to 10% heavier than the flow's
   hold padding to 0.08 ns                 the store macros' data inputs read about 20 ps
                                           tighter at the fast corner in sign-off's
                                           extraction than in the flow's
   ======================================= ==================================================

A level without ``flow/BLOCK/eco.tcl`` goes from ``5_route`` straight to the
final stage.

Final database and GDS
----------------------

The final stage writes ``6_final.odb`` and ``6_final.def`` before it extracts
the wires, because extraction drops the router's patches. It then writes
``6_final.spef`` and a report for each corner (``6_final.slow.rpt``,
``6_final.fast.rpt``) with the clock latency and skew, the worst setup and
hold paths and the limit violations.

The GDS is streamed by KLayout. Every cell takes its layout from the kit's
cell GDS, the SRAM GDS or the GDS of a hardened block, and the stream fails
on a cell without a layout, except the SRAMs' empty placeholder cells, and on
a pin without its shape and label. The check for the withdrawn SRAM then
reads the result.

The routed abstract (``rml_vote.lef`` and ``rml_vote_slow.lib``,
``_typ.lib``, ``_fast.lib``) is written from ``6_final.odb`` one corner to a
session, and replaces the placed one. Each session extracts the wires, writes
them as SPEF and reads them back, since the timer sees extracted wires only
from a SPEF, and reads the SDC without its driving cells, which the model
would otherwise count into every arc. The top's stages depend on the routed
abstract, so a new partition layout rebuilds the top from synthesis.

.. table:: rml_vote routed views

   ====== ============================ ===========
   corner clock tree path (ns)         clk pin cap
   ====== ============================ ===========
   slow   1.20 to 1.48                 24 fF
   typ    0.76 to 0.94                 25 fF
   fast   0.51 to 0.63                 27 fF
   ====== ============================ ===========

Coupling noise on quiet nets
----------------------------

The nets that hold one value for long and act on any pulse are judged for
coupling noise: the asynchronous reset trees, the scan enable trees and the
clock trees of each level. ``scripts/net_noise.py`` finds them in the SPEF by
tracing back from their sinks: ``RESET_B`` and ``SET_B`` pins (and the
partitions' ``rst_n`` pins at the top) through buffers, inverters and the
reset bypass multiplexer; ``SCE`` pins of scan flops and clock gates (and the
partitions' ``scan_en``); ``CLK`` pins of flops and clock gates, the SRAMs'
clock pins (and the partitions' ``clk``) through buffers, inverters and clock
gates. A net that a tie cell holds is counted apart and not judged, because
the kit's Liberty gives a tie no output resistance.

Method
~~~~~~

The net is one node held at its rail by its driver through its wire, and
each neighbour is a ramp from rail to rail through its coupling capacitance.
The peak of that node, as a share of the supply, is

.. code-block:: text

   V / VDD = sum over neighbours of (Cc / Ct) * (tau / tr) * (1 - exp(-tr / tau))
   tau     = (R_hold + R_wire) * Ct

- ``Ct`` is the net's capacitance in the SPEF, couplings included, plus the
  input capacitance of its loads from Liberty; ``Cc`` is one neighbour's
  coupling.
- ``R_hold`` is the driver's resistance: the slope of its delay over load at
  the fastest input transition, divided by ln 2, the larger of rise and fall.
  This is the resistance of the switching driver, which is higher than that
  of a driver that holds its rail, so the figure errs high. An input port is
  held by the constraints' driving cell, ``sg13g2_buf_4``.
- ``R_wire`` is the resistance in the SPEF from the driver to the farthest
  load, so that the whole coupling is taken at the far end.
- ``tr`` is the neighbour's full ramp: the 20-80% transition of its driver at
  its load, at the fastest input, the faster of rise and fall, divided by
  0.6. A neighbour driven from a port ramps in 0.031 ns. A tie does not
  switch.
- Every neighbour switches at the same time and in the harmful direction, so
  the peaks add. No timing window is taken.

The limits follow from the formula: with a strong driver (``tau`` much less
than ``tr``) the peak is ``R * Cc / tr``, and with a weak one it reaches the
charge share ``Cc / Ct``. The figure of a net is the largest of four
corners: sign-off's own SPEF at the slow and at the fast corner, each with
that corner's Liberty, and the router's extraction with the couplings of
every pair of nets, nominal, scaled by 1.12 and 0.88 in capacitance as
sign-off scales its corners.

Both extractions are read because they share the couplings out differently.
Sign-off's extraction keeps the coupling between neighbours on one layer and
counts that of crossings to ground; the router's names the neighbour on every
layer. On release 1.1's top, ``reset_trunk_5_out`` has 249 fF with 3.9 fF of
coupling in sign-off's slow SPEF, and 289 fF with 127 fF of coupling in the
router's nominal extraction (run N1 in ``runs/noise_eco.rst``).

Threshold
~~~~~~~~~

A net is over when its figure is over 0.30 of the supply. The kit's Liberty
carries no noise immunity data; its input threshold is 50% of the supply,
and 0.30 leaves 0.20 of the supply for the receiving gate's own spread and
for the error of a lumped model. The script exits 1 when a net is over and
not named in a ``--listed`` file with a reason, and 2 when an input can't be
read, a SPEF line is not understood, a cell has no Liberty data or no reset
net is found.

The router has an estimate of its own, for nets ahead of set and reset pins
only, which it prints during the repair of slew and load (``tools/README.rst``
says how it is read). It names the worst net and a count, not each net's
figure.

Noise ECO
~~~~~~~~~

``flow/lib/noise_eco.tcl`` starts from a level's ``6_final.odb``, the
finished database of its release, and writes ``7_final``. The settings are in
``flow/BLOCK/noise.tcl``. Each step is judged by the noise script on the
router's extraction of the changed wires.

1. Metal. The nets over the threshold, and a net that the router's own
   estimate flags, are routed again with twice the spacing (``create_ndr``,
   ``assign_ndr``). Those still over then keep to the level's upper layers
   (Metal5 to TopMetal2 at the top, Metal4 to TopMetal1 in the partition),
   where fewer wires cross them. A net that the upper layers make worse, or
   whose new wires break an antenna rule that the router's metal bridges do
   not cure, goes back to all layers. Detailed routing adds no cell: it cures
   antenna violations with metal bridges only. The result is saved as
   ``7_1_metal``.
2. Cells. A net that metal did not bring under 0.28 (the threshold less a
   guard of 0.02, since every reroute moves its neighbours' wires a little)
   gets the smallest buffer or inverter of its driver's kind that brings it to
   0.25, else to 0.30, in the fill beside it; where its row has no fill beside
   it, it moves to the nearest run of fill that holds it, and the room that it
   leaves is filled. A net that the rerouted wires push over 0.28 and that has
   no wider spacing yet gets that first. The nets of the changed cells are
   routed again, up to six rounds. No cell is added or removed but fill: the
   fill that a larger cell covers goes, and the rest of its room gets new fill
   named ``noise_fill_*``.

The stage then writes ``7_final.odb``, ``.def``, ``.v``, the flow's SPEF and
the noise figures of the saved layout (``build/BLOCK/noise/7_final.*``), and
``7_final.gds`` is streamed with the partition's ECO'd GDS. The views of the
ECO'd levels (``build/BLOCK/eco/``) are written by
``flow/lib/abstract_corner.tcl``, one corner to a session, each from the
flow's extraction scaled to that corner as sign-off scales its own: 1.12
times the capacitance at slow, 0.88 at fast.

The targets are ``BLOCK_noise_eco``, ``BLOCK_eco_gds`` and
``BLOCK_eco_abstract``. ``scripts/noise_check.sh`` runs the noise script on
both ECO'd levels after sign-off, on sign-off's SPEF and on the router's
extraction of ``7_final``; ``scripts/noise_paths.tcl`` reports the worst
slack of the paths through a list of nets.
