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
   4_cts          ``flow/lib/cts.tcl``     a buffer beside each far clock gate, the level's own
                                           trunk, clock tree, balance of the hardened blocks,
                                           port budgets from the tree, setup and hold repair
                                           in both modes at the slow and fast corners
   5_1_grt        ``flow/lib/route.tcl``   boundary diodes, routing rule of the quiet nets,
                                           global route, repair on the global routes,
                                           antenna repair
   5_route        ``flow/lib/route.tcl``   fill, detailed route, antenna rounds
   5_eco          ``flow/lib/eco.tcl``     repair of the nets that the noise check would put
                                           over 0.27 of the supply, the level's own edits
                                           from ``flow/BLOCK/eco.tcl``, then closing rounds
                                           that judge the routed wires for noise, setup,
                                           hold and limits and repair them in that order
   6_final        ``flow/lib/finish.tcl``  final database and DEF, SPEF, reports of every
                                           scene, the extraction of every pair of nets and
                                           the router's noise estimate
   6_final.gds    ``flow/lib/gds.py``      DEF streamed with the cell, SRAM and block GDS
   ============== ======================== ==================================================

You run a stage, and everything that it needs, with its make target, for
example ``make -f flow/flow.mk THREADS=8 rml_vote_gds``. The targets are
``BLOCK_cts``, ``BLOCK_route``, ``BLOCK_eco``, ``BLOCK_final``,
``BLOCK_gds``, ``BLOCK_routed_abstract`` and ``BLOCK_routed_picture``.

Modes
-----

The flow's own constraints (``constraints/BLOCK_flow.sdc``) are those of the
functional mode with the scan enable free, so that repair buffers the scan
enable and hold repair sees the shift paths between neighbouring flops. From
the clock tree on, every stage also reads the scan shift constraints that
``::shift_sdc_file`` in ``flow/BLOCK/setup.tcl`` names, into a mode of their
own with two scenes, ``shift_slow`` and ``shift_fast``. Setup and hold repair
then take all four scenes, and each stage prints one line for each, for
example ``final shift_fast: setup wns 27.906 tns 0.000, hold wns 0.117 tns
0.000``.

The shift mode must be timed in its own right at the top. In shift,
``rml_clock_mux`` clocks the APB registers from clk, through a branch of the
tree that starts behind the mux. The functional mode clocks them from pclk and
takes no hold check between the two clocks, so a scan hop from a clk
register into an APB register was never seen by hold repair. In release 1.2
the hop from ``u_regs.u_req_sync.meta`` to ``u_apb_bridge.u_ack_sync.q`` held
+0.012 ns at the fast corner at sign-off, with its capture clock 0.217 ns
behind the launch clock (run S16 in ``runs/noise_eco.rst``).

.. table:: Worst hold at sign-off, fast corner (runs N4 and N5, on run R8)

   =========== ========= ========= =========================
   level       func      shift     release 1.2, worst mode
   =========== ========= ========= =========================
   rml_vote    +0.088 ns +0.088 ns +0.090 ns
   poulton_rml +0.099 ns +0.090 ns +0.012 ns (shift)
   =========== ========= ========= =========================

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
   clock_gate_buffer        buf_4     drives the net from a far clock gate to the root
                                      of its branch; the builder copies it into the
                                      branch's clusters, where buf_8 copies cost 0.5 mW
   clock_gate_buffer\_      60 um     the gate's distance to the middle of its sinks
   distance                           beyond which it gets the buffer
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
   clock_gate_buffer        buf_8     drives the net from a far clock gate to the root
                                      of its branch
   clock_gate_buffer\_      60 um     as for rml_vote
   distance
   clock_max_skew           0.3 ns    as for rml_vote
   hold_margin              0.2 ns    sign-off put the clock of a gated scan hop into
                                      the collector 0.1 ns later than the flow's
                                      estimate at the fast corner
   slew_margin              15%       see Routing
   ======================== ========= ===================================================

Before the tree is built, each clock gate that stands farther than
``::clock_gate_buffer_distance`` from the middle of its sinks gets a buffer
beside it (``::clock_gate_buffer``), and the builder trees the branch behind
that buffer. The kit's only clock gate, ``sg13g2_slgcp_1``, holds its output
with about 7 kOhm, and the builder stands the root of a gated branch at the
middle of its sinks. Without the buffer the gate drove wires of up to 190
um, and one such net of the top came out at 0.305 of the supply on the
router's extraction (trial L4). A buffer beside every gate, as in trial L4's
successor R8, cost the partition 0.9 mW of clock at the workload, because the
builder copies the buffer into the branch's clusters, and half of the gates
stand within 14 um of their sinks' middle anyway. A gate that the builder
leaves driving its flops directly gets a leaf buffer after the tree, since
sign-off wants a tree on every clock.

Once the tree stands, the stage sets ``::clock_tree_built`` and reads the SDC
again, so that the port budgets count from the mean clock arrival of the
registers. It then repairs setup and hold in both modes at both corners and
legalizes the new cells. The stage fails if any net of the scan enable's
buffer tree, or of the reset trees of a level that builds them, drives more
than 8 loads. It prints one line for each tree, for example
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

Lead of the store macros
~~~~~~~~~~~~~~~~~~~~~~~~

A store macro's clock to output takes up to 7.06 ns at the slow corner with
the late derate, so at 133 MHz (7.518 ns) its read meets setup only while the
macro's clock arrives ahead of the clock of its read registers. The clock tree
check (``scripts/clock_tree_check.tcl``) reports the smallest and the mean
lead of each store macro over its read registers at both corners, a figure
that is the same at either speed grade, and fails when the smallest lead at
the slow corner is below 0.10 ns (``MIN_STORE_LEAD``), as it does with a
target of 0.25 ns on run S32's layout. In run S32 the read behind g_macro[0]
meets setup at 7.518 ns down to a lead of 0.048 ns (0.330 ns less 0.282 ns of
slack), and the target is that figure rounded up to 0.05 ns, with 0.05 ns of
margin.

.. table:: Store macro lead without derates and read slack at sign-off, slow corner unless named, run S32

   ============ ============= ============= ============ ============ ===============
   store macro  lead,         lead, fast,   read slack,  read slack,  smallest lead
                smallest,     smallest,     8.474 ns     7.518 ns     less the slack
                mean (ns)     mean (ns)                               at 7.518 ns
   ============ ============= ============= ============ ============ ===============
   g_macro[0]   0.330, 0.339  0.149, 0.156  +1.238 ns    +0.282 ns    0.048 ns
   g_macro[1]   0.303, 0.312  0.157, 0.161  +1.305 ns    +0.349 ns    -0.045 ns
   g_macro[2]   0.276, 0.286  0.126, 0.139  +1.260 ns    +0.304 ns    -0.028 ns
   g_macro[3]   0.193, 0.206  0.088, 0.093  +1.107 ns    +0.151 ns    0.043 ns
   ============ ============= ============= ============ ============ ===============

The top's tree stage holds that lead as a target. Once the tree is built and
the partitions balanced, ``flow/poulton_rml/clock_balance.tcl`` finds each
store macro's read registers from its data outputs and, while the earliest of
them is clocked less than ``::store_clock_lead`` (0.35 ns, in
``flow/poulton_rml/clock.tcl``) after the macro as the tree estimates it, puts
a buffer before their clock pins on each leaf net. The estimate reads more
lead than the routed wires give: routing took 0.17 ns of it from the macro
with the longest clock wire in run G4, where the tree without the step left
that macro's read 0.069 ns short at 7.518 ns. On release 1.5's layout the
routed lead is 0.349 to 0.430 ns (run S37).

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

Reset and scan enable trees
---------------------------

The asynchronous reset trees and the scan enable tree hold one value for long
stretches and act on any pulse, so their nets are built to be held firmly
against switching neighbours. Repair builds them from small buffers for
timing, and in release 1.1 the nets over the noise threshold were all held by
buf_1, buf_2, buf_4, inv_1 or inv_2 cells of 1.4 to 6.6 kOhm (run N1 in
``runs/noise_eco.rst``). The detailed placement stage therefore sizes and
holds these trees once repair has built them, and the routing stage gives
their long nets more space, as ``flow/lib/quiet_nets.tcl`` does for both
levels:

1. The trees are found from their sinks (the ``RESET_B`` and ``SET_B`` pins of
   flops, the ``SCE`` pins of flops and clock gates, and the block pins that
   ``::quiet_block_pins`` names) back through buffers and inverters.
2. Each buffer, inverter or reset bypass mux that drives a net of the trees
   takes at least the size that ``::quiet_sizes`` gives for the span of its
   net's pins, or the largest of its kind.
3. The buffers and inverters and every net that they drive are held
   (``setDoNotTouch``), so that no later repair shrinks, removes or
   rebuffers them. A bypass mux is sized and not held, because the ECO's port
   buffer later rewires its input.
4. Before global routing, the nets of the trees whose pins span
   ``::quiet_rule_span`` or more, and the net from each clock port to its
   first buffer, get the routing rule ``quiet_space`` (``create_ndr``,
   ``assign_ndr``) with ``::quiet_spacing``. This takes the same layer's
   neighbours further away, and the crossings stay.

.. table:: Settings of the reset and scan enable trees, both levels

   ======================== ================= ==========================================
   setting                  value             reason
   ======================== ================= ==========================================
   quiet_sizes              size 4 from 0 um, a buf_4 held every net of release 1.1
                            8 from 150 um,    under 0.2 of the supply up to 150 um
                            16 from 300 um    (the ECO's first figures, run E1); a
                                              buf_8 on a net of 423 um was at 0.316
                                              (trial L1)
   quiet_rule_span          100 um            shorter nets pick up little coupling
   quiet_spacing            twice the layer's the spacing of the release 1.2 ECO's
                                              reroute, which took the partition's clk
                                              port net from 0.312 to 0.102
   quiet_block_pins         rst_n, scan_en    the partitions' pins end the top's trees
                            (top only)
   ======================== ================= ==========================================

The top builds its core reset distribution and its scan enable distribution
itself, in the detailed placement stage before the first repair, with
``flow/poulton_rml/reset_tree.tcl`` and ``flow/poulton_rml/scan_tree.tcl``.
Each takes off the buffers that its nets carry from synthesis and global
placement, builds its own by location and holds every buffer and net. The
scan enable tree is built with the reset tree's procedures and settings. The
settings are in ``flow/poulton_rml/setup.tcl``.

.. table:: poulton_rml reset and scan enable settings

   ======================== ============ ================================================
   setting                  value        reason
   ======================== ============ ================================================
   core_reset_port          rst_n        the reset trunk starts at this pin
   core_reset_sync          u_core_reset the synchronizer that the core tree hangs from
   reset_fanout             8            fanout limit of the kit
   reset_group_gap          100 um       loads farther apart go to different leaves
   reset_buffer_distance    640 um       the clock trunk's spacing
   reset_tap_distance       320 um       spacing of the channels' spines and of the
                                         repeaters on the way to a far load
   reset_pin_offset         7.56 um      a partition pin's buffer stands this far into
                                         the store channel, clear of the block's halo
   reset_leaf_buffer        buf_8        drives up to 8 reset or scan enable pins
   reset_branch_buffer      buf_16       drives the wires between spines and leaves
   reset_trunk_buffer       buf_16       repeaters, spines and channel tops
   ======================== ============ ================================================

Each tree is built for each side of the column channel and each store
channel (below, between and above the two rows of store macros) on its own.
Leaf buffers stand at the middle of their loads. A spine of buf_16 repeaters
runs from the column channel along the store channel, one every
``reset_tap_distance``, and each leaf hangs on the nearest one, through
repeaters where the leaf lies farther from it than that; the first, the
channel's top, stands in the column channel. The core reset's root beside the
synchronizer drives the reset tops, and the end of the scan enable's trunk,
which runs from its pin on the south edge up the column channel to the middle
of the band, drives the scan enable tops. No net of either tree therefore
runs over a row of store macros, and none runs much farther than 320 um along
a store channel.

Each partition pin gets a buffer of its own just off the pin, in the store
channel beside its partition. The way to it runs from the trunk up or down
the column channel, where no store macro stands, to a buffer level with the
pins, which the pins of both columns share, and then along the store channel.
The reset port's other loads (the synchronizers of the core reset and of the
APB bridge) hang on the nearest buffer of the reset trunk, and one farther
than the tap distance gets a buffer of its own with repeaters on the way.

Up to release 1.2 the top's scan enable tree came from repair. Its nets ran
up to 1.4 mm across the store rows, and with their drivers sized four of them
stayed over the noise threshold, up to 0.366 of the supply (trial L2). The
reset port's other loads all hung on the trunk's end, so that
``reset_trunk_5_out`` ran 1.4 mm on Metal5 to the APB bridge's pin
synchronizer at the west margin, which the router's noise estimate flagged at
0.66 of the supply (``runs/reset_distribution.rst``). The partition pins hung
on one buffer for each column between them, whose nets crossed both store
rows and came out at 0.307 (reset) and 0.325 (scan enable) in trial L3.
Sign-off has no crosstalk check, so these nets are judged by the project's
noise check and the router's estimate, as the section on coupling noise below
says.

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

Before global routing, the long nets of the reset and scan enable trees and
the clock ports' nets get the rule ``quiet_space``, as the section on those
trees says.

The repair on the global routes keeps ``::slew_margin`` percent of each slew
limit in hand. At the top, a weak cell that drove a long wire in the band came
out 5% over its limit in sign-off's extraction and under it in the flow's, so
the top keeps 15%. The partition needs none. The incremental route of the
repaired nets can send one of them round a crowded place, so the repair and
the incremental route run once more when setup is still missed after the
first round. On the top of trial L1, a net of the collector's lanes took a
detour of about 1 mm in that route and left setup at -0.535 ns, and the
second round brought it to +0.011 ns (trial L2). Otherwise the rows are
filled, without decap cells, whose Metal1 breaks the kit's M1.b rule, and the
design is routed in detail. Up to three rounds of antenna repair and routing
follow.

Parasitics
----------

The flow reads the routed wires as sign-off does. On both levels of the
release layout, its worst setup slack at the slow corner and hold slack at
the fast corner lie within 1 ps of sign-off's, apart from the top's hold,
which the flow reads 31 ps better (``runs/correlation.rst``). Three settings
make that so:

- Every session gives each cut layer the resistance of the kit's technology
  LEF after the platform's wire settings, which set vias to a tenth of it
  (``flow_via_resistance``), so that estimates before routing read vias as
  extraction does.
- Routed wires are extracted by OpenROAD from the stage's DEF with the kit's
  rules (``flow_extract_nominal`` and ``flow/lib/extract.tcl``), the
  extractor that sign-off runs. The layout tool's own extraction read 2 to 4%
  more capacitance and put the top's worst path 0.10 ns behind sign-off.
- Each corner reads a copy of the nominal SPEF with sign-off's capacitance
  scale in its unit, 1.12 at slow and 0.88 at fast (``flow_extract``).
  Resistance is not scaled. The partition's timing views take the same
  extraction and scale.

The final stage writes the worst setup endpoints at slow and hold endpoints
at fast to ``6_final.endpoints.tsv``. Once sign-off has run on the same
layout, ``scripts/correlation/slack_compare.py`` compares them with
sign-off's slack and fails beyond 50 ps:

.. code-block:: text

   python3 scripts/correlation/slack_compare.py build/rml_vote/6_final.endpoints.tsv build/signoff/rml_vote

``scripts/correlation/spef_compare.py`` compares two SPEF files net by net.

ECO
---

``flow/BLOCK/eco.tcl`` holds the edits that mend the last violations on the
routed database. Every placed cell is locked while they run, so only new and
resized cells move. The nets whose pins changed or moved lose their wires and
are routed again, and the rows are filled anew. When sign-off's parasitics
are at hand, set ``SIGNOFF_PARASITICS`` to their folder, and the edits are
timed on them instead of on the flow's own extraction.

Before the level's edits, the stage repairs coupling noise
(``flow/lib/noise_repair.tcl``). It extracts every pair of nets as the final
stage does and runs the noise check's script on that extraction at the slow
and fast scales, with ``::noise_repair_threshold`` (0.27 of the supply, in
``flow/BLOCK/clock.tcl``) in place of the check's 0.30. Each net over it is
repaired as follows:

- A buffer or inverter that drives it takes the next size up, where the kit
  has one. A clock gate or a buf_16 keeps its size.
- The net takes the double spacing of the reset and scan enable trees. On a
  clock net this rule takes the place of the tree builder's, which spaces
  Metal1 to Metal5 wider; the closing rounds below keep the wider rule.
- Its worst neighbour takes the spacing too, where that neighbour alone gives
  half of the net's figure, because the two can run side by side on
  neighbouring layers, where spacing does not part them.
- The wires of these nets are taken off, and the stage's incremental route
  lays them again. Setup is repaired after a resize, since a larger clock
  buffer moves its branch's arrival, and the level's edits then pad hold.

At the top, whose setup repair adds a few hundred buffers after this
repair, the stage judges the routes once more after the new detailed route
(``::noise_repair_again`` in ``flow/poulton_rml/clock.tcl``), repairs the
nets then over the threshold in the same way, and routes them again.

The stage then ends in closing rounds on the routed wires
(``::eco_closing_rounds``, four at both levels), after every step that
resizes a cell or routes a net again. Release 1.6's top left five nets over
the check's 0.30 that its setup rounds on the routed wires, the last such
step, had brought there and no step judged (run S40). A judgement runs the
noise script on the routed wires as above and times setup, hold and the
slew and load limits on their extraction. A round repairs the nets that the
last judgement put over the threshold and routes them again; then, on the
extraction of those wires, it repairs the limits with the level's slew
margin, setup to ``::eco_routed_setup_margin`` and hold to
``::eco_routed_hold_margin`` wherever they fall short, and routes again; then
it judges the new wires. Setup comes after the noise repair's routes because
a clock branch on other layers moves the arrivals of its registers.

The closing rounds repair noise more strongly than the passes before them:

- A buffer or inverter that drives the net takes the next size up, and the
  driver is held, so that the later setup and hold repair does not shrink
  it.
- At the top, the net routes on TopMetal1 and TopMetal2
  (``::noise_repair_layers`` in ``flow/poulton_rml/clock.tcl``) with a rule
  that spaces Metal1 to Metal5 three times and the top metals at their own
  spacing (``::noise_repair_spacing``). The nets over the threshold there are
  long branches of the trees, mostly driven by a buf_16 already, whose
  figure came from over 1,000 ohms of Metal4 and Metal5 wire; on the top
  metals the same nets held about 200 ohms, and the nine over 0.27 on
  release 1.6's layout fell from up to 0.38 to 0.23 and below (run Z1).
- Elsewhere the net keeps the rule that it has, since the tree builder's rule
  spaces Metal1 to Metal5 wider than the quiet rule, and a net without one
  takes the quiet rule. The partition keeps the router's layers: its only
  thick metal runs one way, and trials on the top metals there put its worst
  clock branch from 0.312 to 0.434 or more (run Z2).
- A net that a closing round mended is mended again only over the check's
  0.30, since such a net under it came out of a second route as often worse
  as better.
- The antenna repair of each route frees the nets that have layers of their
  own, since a held net takes no diode and the repair would route it on
  other layers instead (run Z3).

Each round is a trial of the router's own, and the stage keeps the wires
that judged best: first by the count of setup, hold and limit misses, then
by the worst noise figure, then by the count of nets over 0.30. A round that
judges worse stays open, so that the next round can repair what it broke,
and if no later round judges at least as well, every open round is taken
back. No cell is locked in these rounds, since a repair leaves a locked cell
at its size. The stage thus always ends on wires that were judged after the
last change to them, and it prints each net that the last kept judgement
leaves over the threshold. The passes before the closing rounds keep
release 1.6's repair, which moved clock branches far less: applied from the
first pass on, the closing repair left two to six nets over 0.30 and setup
short after the edits' own routes (run Z4).

The 0.03 below the check's threshold leaves room for the change that the new
routes make. The clock nets over the threshold in release 1.3 were long
nets of the tree run side by side on Metal5 and TopMetal1, and which ones
cross 0.30 changes with every new layout (``runs/noise_repair.rst``), so the
repair judges the routed wires instead of a rule on a class of nets.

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
   setup repair to a margin of 0.1 ns      the flow's extraction reads the partition's
                                           worst path as sign-off does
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
   setup repair to a margin of 0.2 ns      the partition's views moved the top's sign-off
                                           slack by up to 0.18 ns between releases, which
                                           the margin covers on the top's own paths
   hold padding to 0.08 ns                 the store macros' data inputs read about 20 ps
                                           tighter at the fast corner in sign-off's
                                           extraction than in the flow's
   up to two rounds of setup repair to     detailed routing lengthened nets of the
   0.1 ns on the routed wires, after the   collector's queues so much that the edits,
   edits are routed                        timed on the old wires and on estimates for
                                           their own buffers, left -0.34 ns (run V1)
   ======================================= ==================================================

A round of the last edit extracts the routed wires, repairs setup and pads
hold with the edits' margin, and routes the nets whose pins changed or moved.
No cell is locked in it, since a round with every cell locked resized and
added nothing (run V2), so the detailed placer may move a neighbour of a
resized cell. The stage stops the rounds once every scene meets the margin
(one round in run V2). The closing rounds keep the same margins at the top.
The partition's closing rounds repair setup only under 0.05 ns, half the
margin of its edits, so that a round that only repairs noise does not
rebuild paths that met on extracted wires, and pad hold to 0.05 ns.

A level without ``flow/BLOCK/eco.tcl`` goes from ``5_route`` straight to the
final stage.

Final database and GDS
----------------------

The final stage writes ``6_final.odb`` and ``6_final.def`` before it extracts
the wires, because extraction drops the router's patches. It then writes
``6_final.spef`` and a report for each scene (``6_final.slow.rpt``,
``6_final.fast.rpt``, ``6_final.shift_slow.rpt``, ``6_final.shift_fast.rpt``)
with the clock latency and skew, the worst setup and hold paths and the limit
violations. Last, it writes the router's extraction of every pair of nets
(``6_final.pairs.spef``) and notes the router's own noise estimate in
``6_final.router_noise``, both for the noise check.

The GDS is streamed by KLayout. Every cell takes its layout from the kit's
cell GDS, the SRAM GDS or the GDS of a hardened block, and the stream fails
on a cell without a layout, except the SRAMs' empty placeholder cells, and on
a pin without its shape and label. The check for the withdrawn SRAM then
reads the result.

The routed abstract (``rml_vote.lef`` and ``rml_vote_slow.lib``,
``_typ.lib``, ``_fast.lib``) is written from ``6_final.odb`` one corner to a
session, and replaces the placed one. Each session extracts the wires, writes
them as SPEF with the capacitance scaled to its corner and reads them back,
since the timer sees extracted wires only from a SPEF. Sign-off times the slow
corner with maximum and the fast corner with minimum RC, 1.12 and 0.88 times
the nominal capacitance, and the views take the same scale. Each session
reads the SDC without its driving cells, which the model would otherwise count
into every arc. The top's stages depend on the routed abstract, so a new
partition layout rebuilds the top from synthesis. The hand-off views of both
levels (``make views``) are written from these abstracts and the final DEF.

.. table:: rml_vote routed views (run R8)

   ====== ============================ ===========
   corner clock tree path (ns)         clk pin cap
   ====== ============================ ===========
   slow   1.16 to 1.54                 29 fF
   typ    0.72 to 0.96                 29 fF
   fast   0.48 to 0.63                 29 fF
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
net is found. It prints the layers of each net over the threshold from the
level's DEF.

The router has an estimate of its own, for nets ahead of set and reset pins
only, which it prints during the repair of slew and load (``tools/README.rst``
says how it is read). It names the worst net and a count, not each net's
figure.

Check
~~~~~

``scripts/noise_check.sh`` judges both levels' final layouts in ``make
signoff``, after the sign-off runs, at the four corners above: sign-off's
SPEF from ``build/signoff/LEVEL/parasitics`` and the final stage's
``6_final.pairs.spef``. A level fails when a net is over the threshold, or
when ``6_final.router_noise`` is missing or names a net that the router's
estimate flags. ``NOISE_SIGNOFF_RUNS`` points the check at sign-off's
parasitics of another run, for example of ``signoff run signoff/LEVEL.toml
--only parasitics --out build/DIR/LEVEL``.

.. table:: Worst figures of this flow's layouts (run N3, on run R8)

   =========== ====== =============================== ============ ===========
   level       worst  net                             driver       release 1.1
   =========== ====== =============================== ============ ===========
   rml_vote    0.284  ``net12865``, reset             buf_8        0.401
   poulton_rml 0.255  ``scan_east_c1_1_1_1_out``,     buf_16       0.552
                      scan enable
   =========== ====== =============================== ============ ===========

The router's estimate flags no net at either level, where it flagged the
top's ``reset_trunk_5_out`` in release 1.1. With the ECO stage's noise repair,
release 1.4's worst figures are 0.281 (``clknet_0_clock_gate_net12656``, a
buf_4 head of a gated branch) in the partition and 0.282 (a clock leaf
driven by a buf_2) at the top, in the check of run S32.

Landing checks
--------------

``make ci`` (``scripts/ci.sh``) runs the landing checks in three lanes side by
side, each of which runs its steps one after another with a fixed share of
the cores. The shares add up to ``CI_CORES``, by default what ``nproc``
gives. With fewer than 8 cores the lanes share them and the run is slower.

.. table:: Lanes of the landing checks

   ======= ============ =====================================================
   lane    cores        steps
   ======= ============ =====================================================
   flow    4 (pinned)   the partition through global placement, its two
                        equivalence jobs, floorplan and withdrawn-shape
                        checks and early checks, then the top's synthesis
                        and early checks, then the partition's function
                        checks with mutants
   top     2            tools present, lock, model self-test, bank-map
                        sweep, then the top's design, bench and coverage
   mutants the rest     the top's mutants
   ======= ============ =====================================================

The flow lane runs at 4 threads whatever the machine, since placement repeats
exactly only at a fixed thread count. Every step logs to
``build/ci/NAME.log``, a failed step prints the last lines of its log, and
``build/ci/times.csv`` gives each step's lane, cores, seconds and result.
