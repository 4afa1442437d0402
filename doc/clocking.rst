Clocks, resets and test
=======================

poulton-rml has two clocks. The core clock ``clk`` runs every unit of both
levels and all twenty SRAMs. The APB clock ``pclk`` runs only the APB bridge
at the top, which reaches the registers on clk through a request and
acknowledge handshake.

.. table:: Clocks

   ===== ====== ========= ========= =================================================
   clock port   func      shift     notes
   ===== ====== ========= ========= =================================================
   clk   clk    8.474 ns  40 ns     enters at the south-west corner; all registers
                                    and macros of both levels
   pclk  pclk   20 ns     40 ns     asynchronous to clk, enters on the north edge;
                                    in shift the bridge is clocked from clk
   ===== ====== ========= ========= =================================================

Uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes, with 5%
derates early and late on cells and nets. The mode ``func`` holds test_mode
and scan_en at 0. The mode ``shift`` holds test_mode at 1, so the clock mux
``rml_clock_mux`` gives the bridge clk and every scan chain shifts on one
clock. It leaves scan_en free as a port on clk with the tester's 10 ns budget,
so its trees to every scan select and clock gate test enable are timed, and
so are the capture paths at the shift period.

Clock tree
----------

The core clock must reach every register and macro clock pin of both levels
within 5.1 ns of the clk port, with at most 0.7 ns between the earliest and
the latest. From the south-west corner the trunk runs up the west margin to
the middle band, where it splits to the four partition clock pins and to the
band's own tree. The top's tree allows for each partition's internal latency,
as its timing views give it. Skew is held over register and macro clock pins
alike. The SRAMs need up to 1.2 ns of hold on their data and mask inputs at
the slow corner, so their clocks may arrive a little early, within the skew
limit, and delay cells cover the rest.

Crossings
---------

.. table:: Clock-domain crossings

   ======================== ============ ===========================================
   signal                   to           scheme
   ======================== ============ ===========================================
   rst_n                    clk          reset synchronizer at each level
   presetn                  pclk         reset synchronizer at the top
   APB request              clk          two-flop synchronizer; the core acts on its
                                         rising edge only
   acknowledge              pclk         two-flop synchronizer, cleared to 1 by
                                         presetn
   core-in-reset flag       pclk         the core's reset level through a two-flop
                                         synchronizer and two more pclk flops, all
                                         cleared by presetn alone
   write data, address,     clk, pclk    held stable from before the request (or the
   read data                             acknowledge) rises until it falls
   ======================== ============ ===========================================

Resets
------

Both resets are asserted asynchronously and released synchronously, each
through its own synchronizer at each level. In test mode the synchronizers
pass the reset port straight through, so a scan tester controls every reset.
What each reset does alone, and its minimum length, are in the specification
("Resets").

Scan
----

Every flop is a scan flop, and every clock gate (``sg13g2_slgcp_1`` behind
``rml_clock_gate``) takes scan_en on its test enable. Each partition has 8
chains, balanced and stitched by location after the first global placement.
The top's chain i runs through the top's own flops and then through chain i
of u_vote0, u_vote1, u_vote2 and u_vote3, from scan_in[i] to scan_out[i]. No
chain ends on the first stage of a synchronizer.
