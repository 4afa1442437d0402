Top: first placement
====================

The top's outline follows from the partition's: 2,381.28 by 3,333.96 um
(1.4001:1), with 87.36 um side margins, a 60.00 um channel between the two
columns of partitions and a middle band of 503.64 um. The band holds the four
store macros in two facing rows with a 60.48 um channel between them, and the
top's logic. The partitions are placed R0 in the north row and MX in the south
row, so their ports face the band.

Left to the placer, the store's read registers ended up behind three buffers,
with 0.04 ns of slack on the macro's 6.5 ns clock-to-output. The floorplan
now places the 248 read registers under their macro output pins and fixes
them. Soft blockages keep the top's logic within 302 um of the band, since
the placer had put the APB bridge a millimetre away across a partition.

Placement (P2) met timing with ideal clocks:

.. code-block:: text

   0.470  u_edge_store.tag_macro[2][1]  -> u_collect.g_lane[0].u_lane.near_a
   0.785  u_collect.queue_read[0]       -> u_collect.state[0]
   0.836  rst_n                         -> u_vote1/rst_n

The static IR drop, estimated by the flow with an activity of 0.2 and no
current drawn by the partitions, set the TopMetal1 pitch:

.. table:: Estimated IR drop by TopMetal1 strap pitch

   ======== ====== ======
   pitch    VDD    VSS
   ======== ====== ======
   75.6 um  1.73%  2.38%
   37.8 um  0.56%  1.31%
   25.2 um  0.40%  0.39%
   ======== ====== ======

The pitch is 25.2 um, inside the top's share of 1.5%. A trial clock tree gave
2.37 to 2.67 ns to the top's sinks, which leaves about 1 ns under the 5.1 ns
insertion limit once a partition's own 1.2 to 1.5 ns is added. P2 ran with
two lanes, before the lane count was set to 1.
