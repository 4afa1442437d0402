Top floorplan
=============

``poulton_rml`` is a portrait die of 1.4:1. The four copies of ``rml_vote``
stand in two rows of two as placed hard macros, and a band across the middle
of the die holds the top's own logic and the four edge-store macros. All four
partitions face the band with their port edge, and the store macros face each
other across a channel in the middle of the band, so that nearly every wire of
the top stays in the band or runs straight into it.

The floorplan script (``flow/poulton_rml/floorplan.tcl``) finds the partitions
and the store macros by their master names, reads their outlines, and derives
the die, the macro places, the pins and the power grid from them. The spaces
that it adds are set in ``flow/poulton_rml/setup.tcl``. A new partition outline
moves the whole floorplan with it. The figures below follow from the partition
outline in the first table.

Outline
-------

The die height is the two partition rows, a strip along the north and the
south edge, and the band. The band is the two store rows, the store channel
between them, and a port gap between each store row and the partitions that
face it. The die width follows from the height and the aspect ratio, and what
is left beside the two partition columns and their channel goes to the west
and east margins. The height is rounded up to whole rows (3.78 um), and the
rows that this adds go to the store channel. The width is rounded to whole
sites (0.48 um). The side margins are rounded up too, so that the channel
between the columns never exceeds its limit of 60 um.

.. table:: Derivation of the outline (um)

   ==================== ========================================== =========
   quantity             derivation                                 value
   ==================== ========================================== =========
   partition            abstract of ``rml_vote``                   1073.28 x
                                                                   1394.82
   store macro          RM_IHPSG13_1P_512x64_c2_bm_bist            784.48 x
                                                                   191.34
   edge strip           5 rows, no placement rows                  18.90
   port gap             12 rows                                    45.36
   store channel        20 rows, and the rows that rounding adds   78.48
   band                 2 x 45.36 + 2 x 191.34 + 75.60, then       551.88
                        rounded
   die height           2 x 1394.82 + 2 x 18.90 + 549.00,          3379.32
                        up to whole rows
   die width            3379.32 / 1.4, to whole sites              2413.92
   side margin          (2413.92 - 2 x 1073.28 - 60) / 2           103.68
   column channel       2413.92 - 2 x 103.68 - 2 x 1073.28         60.00
   aspect ratio         3379.32 / 2413.92                          1.3999
   ==================== ========================================== =========

The port gap takes the top's registers for the partition ports, which the
interface asks to stand next to the pins, and the horizontal wires of the
broadcast and candidate links. The store channel takes the store's address,
data and mask registers, the registers that catch each macro's outputs, and
the hold delay cells on the macro inputs. Both carry the links from one end
of the band to the other. With port gaps of 8 rows and a store channel of 16,
global routing left 50 gcell edges in the south port gap with more wires than
tracks, even with the layer reserves lowered. With 12 and 20 rows the top
routes with every edge inside its tracks, and detailed routing ends clean. The
core leaves out the two edge strips, so the partitions stand on the core's
edge and no cell is placed where the grid has no strap.

Macros
------

.. table:: Macro places (lower-left corner, um)

   ====================== ================== ================= =============
   instance               place              orientation       role
   ====================== ================== ================= =============
   u_vote0                103.68, 1965.60    R0                stripe 0
   u_vote1                1236.96, 1965.60   R0                stripe 1
   u_vote2                103.68, 18.90      MX                stripe 2
   u_vote3                1236.96, 18.90     MX                stripe 3
   store macro 0          392.16, 1728.90    R0                north row
   store macro 1          1236.96, 1728.90   R0                north row
   store macro 2          392.16, 1459.08    MX                south row
   store macro 3          1236.96, 1459.08   MX                south row
   ====================== ================== ================= =============

The partitions are sorted by instance name and placed north-west, north-east,
south-west and south-east, so that u_vote0 to u_vote3 are stripes 0 to 3 from
west to east and north to south. The north pair is placed R0, with the port
edge to the south, and the south pair MX, with the port edge to the north. The
store macros are sorted the same way. The north row is placed R0 and the south
row MX, so that the pins of all four, which lie on one long edge, face the
store channel. Both rows stand flush with the column channel, which leaves
about 392 um at each end of the band for the rest of the top's logic.

Every macro is fixed and has a keep-out of 4.8 um at its sides and 3.78 um
(one row) above and below, and the rows under the macros and keep-outs are
cut.

The store's read registers are the one group that the floorplan places itself.
A store macro's clock to output takes up to 6.9 ns of the 8.47 ns period at the
slow corner, with derates, and each output may drive only 64 fF. Each read
register therefore stands fixed in one of the first two rows outside the
keep-out, under its own output pin. The pins lie 11.24 um apart, so
neighbouring bits alternate between the two rows, where even the scan flop
(16.8 um wide) fits. The script finds each register as the flop whose D pin is
on the macro output's net, and reports any output that drives no register
directly (bits 31 and 63 of each macro, the stored frame parity, which the
collector does not read).

Outside the band, logic may stand in the side margins and the column channel
only within 302.4 um (80 rows) of the band. Farther out these strips carry the
clock trunk, the reset, and the APB and test wires, and a cell there would
pull its wires across or around a partition. Soft placement blockages cover
them, which still take the repeaters that those wires need.

No region guide is set for the other units. The placer puts the input skid
buffer and the normalizer at the west end, next to the edge pins, the
histogram, decoder and output FIFO at the east end, next to the mark pins, and
the store datapath and the collector lanes in the store channel and around the
store rows.

Pins
----

.. table:: Pin places

   ============== ====================================== ======= ====================
   interface      ports                                  edge    span (um)
   ============== ====================================== ======= ====================
   core clock,    clk, rst_n                             south   0 to 40 (south-west
   reset                                                         corner)
   edge stream    edge_valid, edge_ready, edge_data      west    store rows,
                                                                 1459 to 1920
   marker records mark_valid, mark_ready, mark_data      east    store rows,
                                                                 1459 to 1920
   APB3           pclk, presetn, psel, penable, pwrite,  north   column channel,
                  paddr, pwdata, prdata, pready,                 1177 to 1237
                  pslverr
   test           test_mode, scan_en, scan_in, scan_out  south   column channel,
                                                                 1177 to 1237
   ============== ====================================== ======= ====================

Pins lie on Metal2 and Metal4 on the north and south edges and on Metal3 and
Metal5 on the west and east edges. Within its span, each group is ordered by
the pin placer for the shortest wires.

Clock
-----

The core clock enters at clk in the south-west corner and must reach every
register and macro clock pin of both levels within 5.1 ns, with at most 0.7 ns
between the earliest and the latest arrival. The top builds it in three
steps: a trunk of its own, a tree below the trunk that the tree builder makes,
and a few buffers that hold back each partition's clock pin. The settings are
in ``flow/poulton_rml/clock.tcl``.

The trunk (``flow/poulton_rml/clock_trunk.tcl``) runs from the pin up the
middle of the west margin, clear of the partitions, to the middle of the band,
and east along the store channel to the column channel, about 2.8 mm in all.
A buf_16 stands at the pin and five more follow at equal steps of about
570 um, within the buffer distance of 640 um. The script finds the margin,
the band and the column channel from the placed partitions, so the trunk
follows a new outline. It ends in the middle of the band, from where both ends
of the band and all four partition pins are about equally far, and the common
part of every clock path is as long as it can be.

Below the trunk the tree builder makes one tree for the top's registers, the
four store macros and the four partition clock pins. It is given the nets
behind the clock gates and the clock mux first and the trunk's tap second, so
that the tap's tree counts the delay behind the gates. The builder takes each
partition pin's internal latency from the partition's timing view (a clock
tree path of 1.20 to 1.48 ns at the slow corner), and so delivers the
partition pins that much earlier than the top's registers. It aims the latest
register of a partition at the top's registers, which leaves the middle of
the partition's registers about 0.1 ns early.

The balance step (``flow/poulton_rml/clock_balance.tcl``) compares each
partition pin's arrival, plus the middle of the view's latency (1.34 ns), with
the mean arrival of the top's own sinks, and puts buf_2 cells before the pin
until it is no longer more than 50 ps early. Each pin takes two.

.. table:: Clock arrival at the slow corner after the tree (flow estimate)

   ============================== ================
   sinks                          arrival (ns)
   ============================== ================
   partition clock pins           2.06 to 2.11
   partition registers, by view   3.26 to 3.59
   top registers and store macros 3.16 to 3.47
   ============================== ================

Over both levels flat, with sign-off's parasitics and without derates, the
project's clock tree check measured the following on the routed layout.

.. table:: Core clock over both levels, routed

   ====== ===================== =============== ===============
   corner sinks                 insertion (ns)  skew (ns)
   ====== ===================== =============== ===============
   slow   27,376 (36 macros)    3.21            0.53
   fast   27,376                1.39            0.23
   ====== ===================== =============== ===============

The earliest sinks are the store macros' clock pins (2.68 ns at the slow
corner) and the latest are registers inside u_vote0 (3.21 ns). The store
macros need up to 1.2 ns of hold on their data and mask inputs at the slow
corner, so their early clock helps, within the skew limit, and delay cells in
the store channel make up the rest.

pclk enters on the north edge in the column channel and reaches only the APB
bridge, through the clock mux. In scan shift the mux gives the bridge clk.

Reset
-----

The core reset enters at rst_n in the south-west corner, beside clk. It feeds
two nets. The port net reaches the four partition pins, each partition having
its own synchronizer, and the top's two synchronizers on rst_n (the core's,
``u_core_reset``, and the APB bridge's pin synchronizer). The core's
synchronized release then clears 508 registers of the top, spread over the
whole band: about 370 west of the column channel and 140 east of it, 65 of
them in the edge store.

The script ``flow/poulton_rml/reset_tree.tcl`` lays out both nets by location
in the detailed placement stage, in the same way as the clock trunk:

- ``u_core_reset`` is moved to the trunk's root, where the column channel
  crosses the store channel in the middle of the band.
- A buf_16 beside the synchronizer drives one region buffer for each side of
  the column channel. Below each region buffer, the loads are split by
  location into groups of 8, each with a buf_8 at its middle, and the leaves
  into groups of 8 below a buf_16. Every reset pin is four buffers from the
  synchronizer.
- The port net follows the clock trunk's way from the pin, up the west
  margin and east along the store channel to the synchronizer, with six
  buf_16 repeaters no more than 640 um apart. The west partitions' pins hang
  on the repeater nearest the west end of the band, the east partitions' pins
  on the trunk's end, each pair through a buf_16 in the store channel between
  its two pins.

Every buffer and net of both trees is held, and the clock tree stage checks
that no net of them drives more than 8 loads. The trees replace 123 buffers
on the synchronized release, 84 of them buf_1 and up to 17 in a row, and 17 on
the port net, which synthesis and repair had strung along the band.

.. table:: Reset paths at sign-off, worst slack (ns)

   ============================== ============ ========= ===========
   path                           mode, corner frozen    reset trees
   ============================== ============ ========= ===========
   release to the top's clears    func, slow   1.602     5.713
   release to the top's clears    func, fast   5.607     7.054
   rst_n to the partition pins    func, slow   2.179     3.367
   rst_n to the partition pins    func, fast   3.356     3.789
   rst_n to the partition pins    shift, slow  26.164    27.319
   rst_n to the partition pins    shift, fast  28.228    28.637
   rst_n to the synchronizers     func, slow   1.733     2.859
   rst_n to the synchronizers     func, fast   3.125     3.610
   rst_n to the clears (bypass)   shift, slow  21.188    26.593
   rst_n to the clears (bypass)   shift, fast  26.222    28.221
   ============================== ============ ========= ===========

In shift the synchronizer is bypassed, so rst_n reaches the clears directly.

Power grid
----------

The top routes on all seven layers, Metal2 to TopMetal2 for signals. TopMetal2
is the chip's power feed, and its straps are the supply pins of the top.

.. table:: Power grid

   ============ ======================== ======== ========= =========================
   layer        use                      width    pitch     grid
   ============ ======================== ======== ========= =========================
   Metal1       rails on the cell rows   0.44     3.78      top
   Metal5       straps across the store  2.00     20.16     store macros
                macros' Metal4 supply
                pins
   TopMetal1    vertical straps          2.20     25.20     top, cut at the partitions
   TopMetal2    horizontal straps, pins  5.00     50.40     top, also over the
                                                            partitions
   ============ ======================== ======== ========= =========================

Each pitch holds one VDD and one VSS strap. The Metal1 rails join the TopMetal1
straps through via stacks, and the TopMetal1 straps join the TopMetal2 straps.
The store macros' supply pins (VDD!, VDDARRAY! and VSS!) run upright on
Metal4, so a macro grid crosses each store macro with Metal5 straps and joins
them to the Metal4 pins below and to the TopMetal1 straps above. Each
partition has its supply pins on TopMetal1, and a macro grid of its own joins
them to the TopMetal2 straps that pass over it, with vias only. The macro grids
keep 1 um (store) and 2 um (partitions) of halo, less than the keep-outs, so
that the rails next to a macro still reach a strap.

The static IR drop of each rail at the top may be at most 1.5% of the supply,
since the partitions take the other 1.5% of the 3% in all. A partition's
current enters its TopMetal1 pins through the vias right under a TopMetal2 pin,
so nearly all of the top's own drop lies in its rails. The TopMetal1 pitch was
brought down from the kit's 75.6 um to 25.2 um because the normalizer and the
collector lanes draw their current along the rails between straps.

.. table:: Static IR drop at placement, by TopMetal1 pitch (estimate)

   ================ ========== ==========
   TopMetal1 pitch  VDD        VSS
   ================ ========== ==========
   75.6 um          1.73%      2.38%
   37.8 um          0.56%      1.31%
   25.2 um          0.40%      0.39%
   ================ ========== ==========

These figures come from the power grid analysis of the placed layout at the
slow corner (1.08 V), with an input activity of 0.2 and about 71 mW in the
top's own cells and store macros. The partitions' timing views carry no power,
so their current is left out. Sign-off measures the drop with the workload's
activity and the partitions' own power.

Running the floorplan
---------------------

Each stage of the top runs into ``build/poulton_rml/``. The top reads the
partition's routed abstract, so make routes the partition first.

.. code-block:: sh

   make poulton_rml_place_detail
   make poulton_rml_check_floorplan
   make poulton_rml_gds

The floorplan stage prints the die, the side margins, the column channel, the
band and the read registers that it placed. The detailed placement stage
writes its timing reports next to its database: ``3_2_place_dp.timing.rpt``
with the scan enable free, as layout times it, and ``3_2_place_dp.func.rpt``
in the functional mode.
