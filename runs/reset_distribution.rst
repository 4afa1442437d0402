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

Open points
-----------

The repair step's noise estimate at global routing flags four reset nets of
the new trees (``reset_east_1_1_out`` the worst, 0.70 of the supply), against
two other reset nets in the frozen layout. A first build with buf_4 leaves
and buf_8 branches had eight. Sign-off has no crosstalk check, so nothing
judges these.

A first attempt fixed the synchronizer in the floorplan stage. It changed
global placement, and the collector's queue then missed setup by 0.339 ns at
global route (``u_collect.queue_valid[4]`` to ``u_collect.g_queue[3].entry_q[13]``),
which stopped the stage. Moving the synchronizer in the detailed placement
stage left global placement as it was.

Not run on the new layout: the whole sign-off (only ``slack`` and
``electrical``), flat timing, the clock tree check, IR drop and current
density, scan shift, crossings, DRC and LVS. The four-state check passed on
its routed netlist. The partition was not rebuilt. Its detailed placement and
clock tree stages read the changed ``flow/lib/place_detail.tcl`` and
``flow/lib/cts.tcl`` and will run again under make, with no reset script of
their own.
