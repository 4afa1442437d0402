Closing the 133 MHz grade
=========================

The 133 MHz grade runs the core clock at 7.518 ns, 0.956 ns less than the
118 MHz grade, with every other limit the same. It is closed in layout alone:
the RTL is release 1.4's less the bank's unused cycle-4 address registers,
and one layout serves both grades. The partition is synthesized, placed and
given its clock tree at the 118 MHz period and repaired on routed wires to
the 133 MHz period. The top takes the 133 MHz period at every stage, and its
clock tree keeps each store macro's clock ahead of its read registers.

Release 1.4 against 7.518 ns
----------------------------

Sign-off's timing group with the 133 MHz configurations, each with its own
output folder, on run S32's layouts (run G0):

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 100 s
           fail setup/func/slow_1p08V_125C: -0.24707 ns (at least 0), u_retire.queue_wr[0]$_DFFE_PN0P_/Q to g_bank[0].u_bank.g_entry[7].u_gate.u_cell/GATE; 328 of 14675 endpoints miss, by 25.77 ns in all
   FAIL  slack        47 of 48 items passed, 56 s
           fail min_period/func/slow_1p08V_125C: -0.27425 ns (at least 0), u_vote0/clk; 4 of 4 endpoints miss, by 1.097 ns in all

.. table:: Failing path families of release 1.4 at 7.518 ns (run G0)

   ============================================ ========= ========= =============================
   family                                       worst ns  endpoints cause
   ============================================ ========= ========= =============================
   retire unit's queue write select into the    -0.247    25        flow: repaired for 8.474 ns,
   bank queue entries' clock gates                                  on wires read 5.9 times too
                                                                    light in resistance
   the same into the entries' stored words      -0.228    260       flow, as above
   rasterizer pool's valid bits into the        -0.220    16        flow, as above
   entries' gates and words
   pool's bank field into the entries' words    -0.090    20        flow, as above
   and merge flags
   retire queue write select into a queue count -0.130    1         flow, as above
   rasterizer slot map into the guard and mark  -0.055    2         flow, as above
   registers
   top: the partition's own clock period, from  -0.274    4         the partition's paths above
   its view's minimum period
   top: store macro read into its read          +0.15     248       floorplan and flow: holds only
   registers                                    to +0.35            while the tree clocks the
                                                                    macros first (design review G2)
   ============================================ ========= ========= =============================

The partition's failing paths start at the queue write select of the retire
unit and the rasterizer's pool valid bits and run through about 35 cells,
6.1 ns at the slow corner, into the 32 queue entries. Many end at an entry's
clock gate, whose clock comes about 0.9 ns ahead of the flops behind it. No
path of the vote loop is among them. Release 1.4's layout was repaired for
8.474 ns, and its flow read the wires so much lighter than sign-off (see the
extraction record) that it met that period only with 0.9 ns of margin. So
the cause lay in the flow, and the layout was closed first, without the
registered offer stage.

The top's worst own path at 7.518 ns was +0.151 ns, from the edge store into
the collector's lane 0. The store macro reads kept +0.15 to +0.35 ns only
because the tree happened to clock the four macros 0.19 to 0.33 ns before
their read registers.

Partition
---------

.. table:: Partition runs, setup at 7.518 ns and power at the 118 MHz workload

   ===== ===================================================== ========== ======= ======== =======
   run   layout                                                setup ns   hold ns  clock    power
                                                                                   buffers  mW
   ===== ===================================================== ========== ======= ======== =======
   G1    every stage at 7.518 ns                               +0.302     +0.063   1,199    31.86
   G2    G1 with power recovery after the tree and in the ECO  +0.170     +0.022   1,199    31.87
   G3    G1 with clock gate buffers from 100 um                +0.242     +0.024   1,514    31.84
   G6    every stage at 8.474 ns                               -0.275     +0.088   1,164    31.43
   G7    G1 with the tree's skew bound at 0.15 ns              +0.190     +0.091   1,072    31.81
   G8    synthesis, placement and tree at 8.474 ns, routed     +0.127     +0.088   1,164    31.50
         stages at 7.518 ns
   G9    G8 on the RTL without the cycle-4 registers           +0.118     +0.086   1,099    31.88
   G10   G9 with leaf clusters of up to 150 um                 +0.066     +0.042   981      31.74
   G11   G9 with leaf clusters of up to 200 um                 +0.095     +0.102   984      31.56
   ===== ===================================================== ========== ======= ======== =======

Closing the partition at 7.518 ns was easy once the flow read the wires as
sign-off does: G1 met it by 0.302 ns. Its power was the problem. Both grades'
goals hold the same energy a cycle, 31.8 mW at 118 MHz and 35.8 mW at
133 MHz, so a layout must stay under about 31.77 mW at the 118 MHz workload
to meet either. G1 took 31.86 mW, 0.43 mW over a layout built at 8.474 ns
(G6), 0.29 mW of it in the clock tree. Power recovery freed almost nothing
and cost hold (G2), and a larger distance before the clock gates' buffers
made the tree larger (G3).

Building synthesis, placement and the tree at 8.474 ns and only the repairs
on routed wires at 7.518 ns (G8) kept the cheap tree and still met 7.518 ns.
The RTL change then moved the tree again (G9, 31.88 mW, 0.37 mW over G8 at
118 MHz and about 0.42 mW at 133 MHz at the same energy a cycle, all of it
in the clock tree; with release 1.4's flow the same change cost 0.17 mW, as
the verification page gives). There the free
tree, whose sinks are mostly the 225 clock gates spread over the whole
partition, had 179 leaf buffers for about 570 sinks. Leaf clusters of up to
200 um instead of 100 um filled them (G11: 984 clock buffers, 31.56 mW).

Top
---

At the top the store macros' reads bind. Built at 7.518 ns without a target
for the macros' clock, the tree clocked macro 1 about 0.02 ns after its read
registers, and the read missed by 0.069 ns, where no sizing helps (G4). The
clock tree stage now delays the read registers' leaves, one buffer a step,
until each macro leads its read registers by 0.35 ns as the tree estimates
it before routing, since routing took 0.17 ns of the estimated lead from
macro 1 in G4. With that step the top met 7.518 ns by 0.133 ns in the
flow (G5), and its worst path moved to the collector's queues. The clock
check holds the routed lead to at least 0.10 ns.

Placing the top at 8.474 ns, as the partition is, left the collector's lane
0 at -0.29 ns after the repair on global routes (G12), so the top takes
7.518 ns at every stage. The top has about 3 mW in hand against its 118 MHz
goal.

Noise
-----

The noise check of the released layouts finds one net a level over the
project's threshold of 0.30 of the supply (run S37): the partition's clock
branch ``clknet_0__00362_`` at 0.312, which the ECO's repair had judged at
0.278 on its own pair extraction and given a buf_8, and the top's scan enable
net to the north partitions at 0.366, spaced behind a buf_16, the largest
buffer. Three stronger repairs were tried on the partition of run G12, none
kept. A second pass with a split of the nets whose driver has no larger size
left a clock branch at 0.310 and the split scan enable net at 0.301 (G13). A
third pass stopped on a held load of a split (G14). Widening the clock nets
instead, with a third pass, put a split inner clock net at 0.417 and hold at
+0.031 ns (G15). The item stands open in ``signoff/pending``.
