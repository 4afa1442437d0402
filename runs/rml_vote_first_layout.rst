Partition: first placement and route
====================================

The first floorplan took the plan's outline of about 1,030 by 1,340 um. With
the real netlist of 17,751 cells and the four macros, that gave a starting
utilization of 62.2%, against the specification's 54%. The outline was grown
at 1.3:1 to 1,073.28 by 1,394.82 um (1.2996:1), which gives 54.2%. The four
macros sit in two facing pairs at the north side, around channels of
123.85 um, with the ports on the south edge.

Placement (P1) met timing with margin, so no RTL change was needed for the
layout. The worst paths were in the retire unit's report flags and the
rasterizer's pool:

.. code-block:: text

   1.688  u_retire.stage_rd[2]          -> u_retire.report_flags[5]
   1.778  u_raster.slot_half            -> u_raster.pool_valid[1]
   2.042  u_raster.g_pool[2].bank_q[0]  -> g_bank[2].u_bank.g_entry[0].stored[1]

The first route (R1) built the tree with a buffer distance of 640 um, which
gave 1.18 to 1.48 ns of insertion against 2.5 to 2.8 ns at 160 um. Sign-off's
slack and electrical checks then gave two faults, both mended in the
partition's ECO script:

- removal in shift mode, 9 ps short, from rst_n to the reset synchronizer at
  the fast corner, because the layout SDC holds test_mode at 0; one delay
  cell in front of the two reset pins.
- a port that meets logic without a buffer of its own (scan_out[5:7], then
  rst_n); the ECO buffers every such port.

.. table:: Before and after the first ECO (sign-off, slack and electrical)

   ================== ======================= =====================
   item               before                  after
   ================== ======================= =====================
   removal/shift/fast -0.009 ns               met
   port buffers       3 ports fail            pass
   setup (slow)       +2.07 ns (flow)         +2.14 ns
   hold (fast)        +0.10 ns (flow)         +0.08 ns
   ================== ======================= =====================

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=8.474 setup_slack_ns=2.1396 hold_slack_ns=0.080753

Not run on R1: the kit's DRC and LVS decks, IR drop and the whole sign-off.
The flow extracts one nominal corner, while sign-off uses maximum RC at slow
and minimum RC at fast, so the flow's hold at fast reads 0.02 ns better.
