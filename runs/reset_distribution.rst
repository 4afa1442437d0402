Reset distribution at the top
=============================

The top's core reset reached its 508 clears through buffers that synthesis
and the repair steps had strung along the band, with no plan behind them. On
the frozen layout (RTL 6598d4f) the synchronized release from
``u_core_reset`` ran through 123 buffers, 84 of them buf_1, up to 17 in a row,
and the port net from rst_n to the four partition pins and the two
synchronizers through 17 more. The worst recovery path at sign-off (func,
slow) crossed ten buf_1 in a row, each driving 6 to 8 clears over about 50 fF:

.. code-block:: text

   Startpoint: u_core_reset.release_n$_DFF_PN0_
   Endpoint: u_regs.stat_edges[26]$_DFF_PN0_ (recovery check against rising-edge clock clk)
        4   38.8102    0.2531    0.2841    5.2751 ^ rebuffer5838/X (sg13g2_buf_1)
        8   47.6994    0.3086    0.4014    5.6765 ^ rebuffer5852/X (sg13g2_buf_1)
        ...
        8   54.2694    0.3495    0.4528    9.1166 ^ rebuffer5802/X (sg13g2_buf_1)
                                           1.6024   slack (MET)

This path was not the top's worst. Sign-off's worst setup path of the frozen
top, +0.128 ns in func at the slow corner, is the broadcast data path
``u_normalize.out_y[0]`` to ``bc_data_q[115]``, where a nor2_2 and two inv_1
drive 120 to 250 fF. The reset's release had 1.602 ns in hand.

Fix
---

``flow/poulton_rml/reset_tree.tcl`` now builds both nets by location in the
detailed placement stage, before the first repair. It moves the synchronizer
to the clock trunk's tap in the middle of the band, takes off the earlier
buffers, and builds a tree of buf_8 leaves and buf_16 branches for each side
of the column channel below a buf_16 root. The port net gets six buf_16
repeaters along the clock trunk's way, with one buf_16 for each column's pair
of partition pins. All 85 buffers and their nets are held, and the clock tree
stage checks their fanout as it does the scan enable's:

.. code-block:: text

   reset: rst_n had 12 buffers, 8 loads
   reset: _01130_ had 107 buffers, 508 loads
   reset: trunk of 6 buffers from rst_n, 4 other loads at its end
   reset: 85 held buffers
   cts: rst_n tree of 8 buffers, widest fanout 5
   cts: u_core_reset tree of 77 buffers, widest fanout 8

The top was rebuilt from synthesis to GDS at THREADS=4 in a scratch copy,
with the partition's frozen routed views. A control run of the unchanged
scripts at THREADS=4 from the floorplan gave a final netlist identical to the
frozen one, so the figures below differ by the reset trees alone. Sign-off
ran ``slack`` and ``electrical`` on the new layout, both passing (48 of 48 and
19 of 19 items).

.. table:: Reset paths at sign-off, worst slack (ns)

   ============================== ============ ========= ===========
   path                           mode, corner frozen    reset trees
   ============================== ============ ========= ===========
   release to the top's clears    func, slow   1.602     5.713
   release to the top's clears    func, fast   5.607     7.054
   rst_n to the partition pins    func, slow   2.179     3.367
   rst_n to the partition pins    func, fast   3.356     3.789
   rst_n to the synchronizers     func, slow   1.733     2.859
   rst_n to the synchronizers     func, fast   3.125     3.610
   rst_n to the clears (bypass)   shift, slow  21.188    26.593
   rst_n to the clears (bypass)   shift, fast  26.222    28.221
   ============================== ============ ========= ===========

.. table:: The top's worst paths at sign-off (ns)

   ============ ====== ======================================== ========================================
   mode, corner check  frozen                                   reset trees
   ============ ====== ======================================== ========================================
   func, slow   setup  +0.128 u_normalize.out_y[0] to           +0.143 u_edge_store.tag_macro[2][1] to
                       bc_data_q[115]                           u_collect.g_lane[0].u_lane.near_a
   func, fast   setup  +3.125                                   +3.362
   shift, slow  setup  +21.188 rst_n to u_regs.stat_edges[26]   +25.229 psel to u_apb_bridge.req_addr[9]
   shift, fast  setup  +26.222                                  +28.107
   func, slow   hold   +0.317                                   +0.339
   func, fast   hold   +0.108                                   +0.106
   shift, slow  hold   +0.317                                   +0.300
   shift, fast  hold   +0.108                                   +0.093
   ============ ====== ======================================== ========================================

.. table:: Flow figures of the top

   ======================================== ========= ===========
   figure                                   frozen    reset trees
   ======================================== ========= ===========
   final setup WNS, slow (flow extraction)  +0.438    +0.451
   final hold WNS, slow and fast            +0.290,   +0.332,
                                            +0.127    +0.126
   cells without fill                       18,938    18,792
   buffers                                  4,231     4,064
   gcell edges over the adjusted capacity   361       602
   router violations after the ECO          0         0
   ======================================== ========= ===========

The top's worst setup path in func moved to the collector lane's store read
and gained 15 ps. In shift the reset no longer leads. Hold in shift at the
fast corner lost 15 ps (+0.093 ns, ``u_apb_reset.release_n`` to
``u_regs.rsp_rdata[27]``), and is still met.

Noise estimate on the reset nets
--------------------------------

The repair step's noise estimate at global routing flagged four reset nets
of these trees, against two other reset nets in the frozen layout; a first
build with buf_4 leaves and buf_8 branches had had eight. Rebuilt on this
machine at THREADS=4, the tree above gave the same routed layout as the
release build (5_route.def and .v of equal sha256), and the same warning,
which names four nets and the worst one (``reset_east_1_1_out``, 0.67 of the
supply). The log lines are kept in tools/logs/reset_noise.txt. The warning
names the worst net alone. Taking the hold off the named net in a repair
trial that is undone afterwards names the next, which gave all four:

.. table:: Flagged nets of the tree by location (routed lengths from 5_route)

   ====================== ======= ==== ======= ===== ======================================
   net                    driver  pins HPWL um wire  where the loads are
   ====================== ======= ==== ======= ===== ======================================
   reset_east_1_1_out     buf_16  6    1068    2041  leaves in all three store channels
   reset_east_0_7_out     buf_8   8    682     818   4 flops below the store, 4 above it
   reset_east_0_12_out    buf_8   8    1033    1675  flops in all three channels, x 1700 to 2221
   reset_west_0_21_out    buf_8   8    420     1191  3 flops between the store rows, 5 above
   ====================== ======= ==== ======= ===== ======================================

The store macros block Metal1 to Metal4, so each of these nets climbed to
Metal5 and TopMetal1 over the store rows, or ran round them, beside the
store's data (``u_edge_store.dout_q``, ``cand_data_q``): 65% of
``reset_east_1_1_out``'s 276 fF was coupling. The cause was the grouping,
which cut the band's loads by count along its long side and took loads from
two or three store channels into one net. A driver cannot cure that
(``reset_east_1_1_out`` already had buf_16, the kit's largest), nor did
spacing: ``create_ndr -spacing *2`` with ``assign_ndr`` on all 86 nets of both reset trees
left three flagged (worst 0.68), and setup before repair at global route fell from +0.020 to -0.153 ns.

``flow/poulton_rml/reset_tree.tcl`` now builds one tree for each store
channel of each side. Loads more than 100 um apart go to different leaves; a
spine of buf_16 repeaters runs from the column channel along the store
channel, one every 320 um, and each leaf hangs on the nearest, through
branch buffers where one would drive more than 8; the first repeater, the
channel's top, stands in the column channel, and the root beside the
synchronizer drives the six tops there. A first version with the channels'
tops at their middles still had three flagged (the region net over the
store rows, 0.68), and one with the tops in the column channel but no spine
one (the channel's 1.2 mm top net, 0.64); the taps to the partitions' pins
then needed one repeater each (``reset_trunk_5_out``, 0.66).

.. code-block:: text

   reset: west region, channel 0, 58 loads, 4 repeaters, top at 1207.0, 1447.0
   reset: west region, channel 1, 160 loads, 4 repeaters, top at 1207.0, 1717.2
   reset: west region, channel 2, 179 loads, 4 repeaters, top at 1207.0, 1946.4
   reset: east region, channel 0, 21 loads, 3 repeaters, top at 1207.0, 1435.7
   reset: east region, channel 1, 21 loads, 4 repeaters, top at 1207.0, 1704.7
   reset: east region, channel 2, 69 loads, 3 repeaters, top at 1207.0, 1971.9
   reset: west column buffer at 637.4, 1689.7, 1 repeaters from its tap
   reset: east column buffer at 1770.7, 1689.7, 1 repeaters from its tap
   reset: 111 held buffers
   cts: rst_n tree of 10 buffers, widest fanout 5
   cts: u_core_reset tree of 101 buffers, widest fanout 8

Neither 3_2_place_dp.log nor 5_route.log has the warning any more. The
estimate stayed clean when the global route was disturbed in a scratch
session, with a double-spacing rule on ``reset_trunk_5_out`` alone or on all
113 reset nets. Sign-off ran ``slack`` and ``electrical`` on the new layout
(``signoff run signoff/poulton_rml.toml --only slack,electrical``), both
passing, 48 of 48 and 19 of 19 items. The before column is the release
build's sign-off, whose routed layout equals the rebuilt one.

.. table:: Before and after the trees by channel

   ========================================== ====================== ===============================
   figure                                     by location (release)  by channel
   ========================================== ====================== ===============================
   reset nets flagged (route)                 4                      0
   worst figure                               0.67 (east_1_1)        none flagged
   sign-off setup, worst (func, slow)         +0.503 ns              +0.478 ns
   sign-off hold, worst (func, fast)          +0.091 ns              +0.068 ns
   held reset buffers                         84                     111
   buffers in the final layout                4,329                  4,250
   gcell edges over the adjusted capacity     1,957                  1,893
   setup WNS after repair at global route     +0.002 ns              +0.673 ns
   router violations, route and ECO           0, 0                   0, 0
   ========================================== ====================== ===============================

The worst hold path after the change is a scan path of the collector's queue
(``u_collect.g_queue[7].entry_q[18]`` to ``g_queue[3].entry_q[20]``, SCD), no
reset path; it lost 23 ps and is met.

Over the release 1.1 partition
-------------------------------

The partition of release 1.1 has a new abstract, and the top's placement moved
with it. The rebuilt top (commit 12a573e, the same reset scripts) has one
flagged net, the trunk's tap ``reset_trunk_5_out``: 0.73 of the supply after
detailed placement and 0.66 at routing, against the four nets of release 1.0.
It is the net that needed the tap repeaters above. The whole sign-off of
this layout is run S13. Release 1.2's noise ECO rerouted it with twice the
spacing, after which the estimate flags no net; :doc:`noise_eco` has the
figures, and the project's noise script, which judges every reset net, found
it at 0.27 of the supply before the ECO.

Not run on the layout over the release 1.0 partition: the whole sign-off (only ``slack`` and
``electrical``), flat timing, the clock tree check, IR drop and current
density, scan shift, crossings, DRC and LVS. Sign-off has no crosstalk
check, so the flags are judged by the flow's estimate alone. The partition
was rebuilt unchanged; it has no reset script of its own.
