rml_vote floorplan
==================

The partition is a portrait rectangle of 1.3:1 with all of its ports on the
south edge, which faces the top's middle band. Its four accumulator macros
stand at the north edge in two facing pairs, each pair around a channel that
holds the two banks' read-modify-write pipelines. The rasterizer, the bank
queues, the retire unit and the links fill the half next to the port edge and
the two columns beside the macros. The floorplan script is
``flow/rml_vote/floorplan.tcl`` and its settings are in
``flow/rml_vote/setup.tcl``. It finds the macros by their master name, so it
does not depend on instance names.

Outline
-------

The outline follows from the synthesized area at the starting utilization of
54%. The first full synthesis of the RTL gave 17,751 cells with 407,165 um2
of standard cells, and the four macros add 4 x 96,266.6 um2. The core must
therefore hold 792,231 / 0.54 = 1,467,094 um2. A core of width w and height
1.3 w less the margins gives w = 1,062.9 um. Rounded to whole sites (0.48 um)
and rows (3.78 um), the core has 2,214 sites and 365 rows.

.. table:: Outline

   ======================= ========================== ==========================
   quantity                value                      derivation
   ======================= ========================== ==========================
   core                    1,062.72 x 1,379.70 um     2,214 sites, 365 rows
   starting utilization    54.0%                      792,231 um2 over the core
   margins                 7.56 um south and north,   two rows and eleven sites
                           5.28 um west and east      for pin access
   die                     1,073.28 x 1,394.82 um     1.2996:1
   ======================= ========================== ==========================

The scan swap adds about 15 um2 to each of the 5,957 flops, and placement adds
buffers and one tie cell to each tied pin, so the placed utilization is about
62%. If the RTL grows, you change ``::core_rows`` and ``::core_sites``
together and keep the ratio within 1%, which the floorplan check enforces.

Macros
------

Each macro (RM_IHPSG13_2P_256x32_c2_bm_bist, 702.83 x 136.97 um) has all of
its signal pins on the bottom edge of its master, on Metal2, with the address
and clock pins in the middle and the data and mask bits spread along the
whole edge. The upper macro of a pair is placed R0 and the lower one MX, so
that both pin edges face the channel between them. The two pairs meet back to
back across one halo. The stack is centered across the core, which leaves a
column of 170 um on each side for the logic and for the wires that leave the
channels towards the port edge.

.. table:: Macro placement (lower left corners in the die)

   ========= ================ ============ =========================================
   bank      place (um)       orientation  neighbour
   ========= ================ ============ =========================================
   3         185.28, 1247.40  R0           north edge 2.9 um above
   2         185.28, 986.58   MX           channel of 123.85 um to bank 3
   1         185.28, 839.16   R0           10.45 um back to back with bank 2
   0         185.28, 578.34   MX           channel of 123.85 um to bank 1
   ========= ================ ============ =========================================

The channel is set to 32 rows
(120.96 um) and grows to 123.85 um because each macro is placed on a row
boundary. A halo of 10 um surrounds every macro, and no row lies under a
macro or its halo, so a channel keeps 103.85 um (27 rows) for cells. With the
first-choice sizes of about 1,100 cells a bank, both pipelines of a channel
fill about 70% of it, and the rest spreads into the side columns. The lowest
macro starts at 578.34 um, which leaves 560.78 um of full-width rows between
its halo and the port edge.

Pins
----

Every signal port lies on the south edge, on Metal4, at a pitch of 2.88 um
(six tracks), with 20.16 um between groups. ``clk`` sits in the middle of the
edge at x = 536.64 um. West of it, from the middle outwards, lie the test
group (``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``), the configuration
(``part_id``, ``cfg_threshold``) and the broadcast link (``bc_*``). East of it
lie ``scan_out``, the candidate link (``cand_*``) and the statistics
(``stat_*``). The ports span x = 335.04 to 781.44 um. The top places the
north partitions R0 and the south ones MX, so the same edge faces its band in
all four copies.

Power grid
----------

The grid has three layers. Metal1 rails of 0.44 um follow the rows. TopMetal1
straps of 2.2 um run north to south at a pitch of 75.6 um (offset 13.6 um),
one strap of each net in every pitch, and they are the partition's supply
pins, which the top joins from TopMetal2. Metal5 straps of 2.0 um at a pitch
of 20.16 um cross each macro's Metal4 supply pins (``VDD!``, ``VDDARRAY!``
and ``VSS!``) and join the TopMetal1 straps above them. The macro grid ends
1 um past the macro, so that the first rails beside it keep their vias up.
Signals route on Metal2 to TopMetal1, and nothing of the partition uses
TopMetal2, which belongs to the top.

Static IR drop is shared out as 1.5% per level, 18 mV of the 1.2 V supply in
the partition. The estimate below takes 50 mW, which is 38 mW from a power
report of the placed design at the typical corner with an input activity of
0.1, and an allowance for the clock tree. These are estimates, and sign-off's
IR check measures the drop with the workload's activity.

.. table:: IR drop estimate for one rail at 42 mA

   ================================ ======================================= ========
   part                             basis                                   drop
   ================================ ======================================= ========
   Metal1 rail between two straps   0.73 uA/um (three times the mean),      0.2 mV
                                    0.307 ohm/um, 75.6 um between taps
   via stack Metal1 to TopMetal1    55 uA a stack, about 21 ohm             1.2 mV
   TopMetal1 strap                  3 mA a strap, fed by the top's          < 0.1 mV
                                    TopMetal2 about every 50 um
   Metal5 straps over a macro       2.4 mA a macro over seven straps        < 0.1 mV
   total                                                                    < 2 mV
   ================================ ======================================= ========

The kit's DC limits leave a wide margin too. A rail carries at most about
55 uA against 0.44 mA, a strap about 3 mA against 33 mA, and a via stack
55 uA against 0.4 mA a cut.

Scan
----

After the floorplan every plain flop is replaced by its scan twin
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1`` and so on), with its scan enable
on ``scan_en``, and the test enable of every clock gate stays on ``scan_en``.
After global placement the flops are stitched into 8 chains. The flops are cut
into 8 stripes of equal count from west to east, and each chain climbs the
west half of its stripe and comes back down the east half, so that both of
its ends lie near the port edge. No chain ends on the first stage of a
synchronizer, and a scan output whose last flop also feeds logic gets a
buffer of its own. With 5,957 flops the chains hold 744 or 745 flops each.

Checking the floorplan
----------------------

You check a placed partition against these targets with::

   make -f flow/flow.mk rml_vote_check_floorplan

It reads the global placement's DEF and the floorplan's DEF and holds them
to the aspect ratio within 1%, the starting utilization within 2 points, the
macro rows alternating R0 and MX from the north, the halos and the rows
around them, every signal port on the south edge, the supply pins on
TopMetal1, no layer above TopMetal1, and 8 complete and balanced scan chains.
The global placement stage itself stops on an unconstrained endpoint, a
constraint that matches nothing, a macro that is not fixed inside the core
or that overlaps another, and a supply pin or grid that is not connected.
