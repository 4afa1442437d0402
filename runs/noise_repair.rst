Noise repair in the ECO stage
=============================

Release 1.3 failed the noise check on three clock nets of the partition, at
0.305 to 0.320 of the supply against the threshold of 0.30 (runs S19 and
S20). Release 1.2 had none over. Release 1.4 repairs such nets in the ECO
stage of both levels, where the noise check's own script judges the routed
wires, and both levels pass the check (run S32).

The three nets
--------------

The figures are from run S20's layout of the partition. The lengths by layer
come from its DEF, and the couplings from the router's extraction of every
pair, scaled by 1.12, which gave the worst figure of each net.

.. table:: Clock nets over the threshold in release 1.3 (run S20)

   ================================ =================== ====== ========== ===========================
   net                              driver              span   wire       total, coupled, worst
                                                                          neighbours
   ================================ =================== ====== ========== ===========================
   ``clknet_0_clock_gate_net12670`` buf_4 heading the   440 um 434 um M5, 81 fF, 40 fF coupled;
                                    branch of bank 2's         15 um M4   ``clknet_0__00318_`` 8.0 fF,
                                    cycle-3 gate, 6                       ``clknet_0_clock_gate_net``
                                    buf_4 copies along                    ``12671`` 6.0 fF
                                    the bank's channel
   ``clknet_0_clock_gate_net12671`` buf_4 heading the   483 um 474 um M5, 90 fF, 47 fF coupled;
                                    branch of bank 2's         16 um M4   ``clknet_6_9__f_clk``
                                    cycle-5 gate, 7                       8.3 fF, the net above
                                    copies along the                      6.0 fF
                                    same channel
   ``clknet_leaf_1_clk``            buf_16 of the free  1157   985 um     223 fF, 140 fF coupled;
                                    tree, driving two   um     TopMetal1, ``clknet_leaf_0_clk``
                                    trunk buffers and a        267 um M5  4.2 fF
                                    gate along the
                                    west side
   ================================ =================== ====== ========== ===========================

The two heads are over because a buf_4 (about 1.9 kOhm) holds 450 to 490 um
of Metal5 that runs beside three other clock nets of the same channel, so
half of their capacitance is coupling and their time constant (159 and 178
ps) is longer than their neighbours' ramps. The builder stands each branch's
root in the middle of its sinks, and bank 2's cycle-3 and cycle-5 groups
spread along the whole channel. The trunk net is held well (281 ohm, 63 ps),
but 63% of its capacitance couples to the parallel trunk net
``clknet_leaf_0_clk`` on TopMetal1 and Metal5 and to the wires under it.

Rules in the stages
-------------------

Run K1 tried a rule on each of the two kinds: a buf_8 on every clock net whose
pins span 300 um or more (26 drivers), and double spacing on the clock nets
of 800 um or more (the trunk nets). It cleared the two heads (0.278 for the
first) but not the trunk net (0.307), and four other nets came out over,
among them ``clknet_0__00326_`` (a buf_4 head of 49 fF with 64% coupled, at
0.320) and a scan enable net at 0.315. The faster heads also moved the gated
branches' arrivals, and the flow's setup at the slow corner fell from +0.709
to +0.240 ns. Sign-off's power check read 32.15 mW, 0.06 mW more. Which nets
cross 0.30 changed with every layout, as in runs M11 and M12 of release 1.3,
so no rule on a class of nets was kept.

Repair stage
------------

The ECO stage now extracts every pair of nets on the routed database, runs
``scripts/net_noise.py`` at the slow and fast scales with a threshold of
0.27, and repairs only the nets over it: the next larger driver where the
kit has one, double spacing, the same spacing for a neighbour that alone
gives half of the figure, and a new route. Setup is then repaired, and the
level's edits pad hold. :doc:`../doc/flow` gives the rule. The stage runs in
``make signoff`` like every other stage, and there is no ``eco/`` patch.

.. code-block:: text

   noise: clock_gate_net13564 at 0.308, driver kept
   noise: clknet_0__00326_ at 0.287, clkbuf_0__00326_ to sg13g2_buf_8
   noise: clknet_0_clock_gate_net13562 at 0.285, clkbuf_0_clock_gate_net13562 to sg13g2_buf_8
   noise: net13441 at 0.281, driver kept
   noise: 4 nets over 0.27, 2 drivers resized

These are the partition's repairs in run K4. The first net runs from a clock
gate (about 7 kOhm) to the buffer beside it, and came out at 0.293 after its
new route. In the release layout the stage gave five buf_4 heads of gated
branches a buf_8 (0.273 to 0.290 before), and at the top one clock leaf of
the tree below the trunk (0.314).

Setup
-----

The new RTL and the repaired layout gave the partition +0.400 ns of setup at
sign-off (run K2), 0.186 ns below release 1.3. The worst paths run from the
rasterizer's pool into the bank queues' entries, and sign-off read them 0.16
ns behind the flow's extraction, whose wires have a third to a sixth of the
resistance that sign-off's extraction gives (the median over 11,041 nets is
4.9 times). The partition's ECO edits now repair setup on the extracted wires
up to a margin of 0.9 ns.

.. table:: Partition runs of this record, sign-off's checks of power, parasitics, slack, clocks and electrical

   ===== ======== ==================================== ========= ========= =========== =========
   run   commit   change                               setup     hold      power       worst
                                                                                       noise
   ===== ======== ==================================== ========= ========= =========== =========
   S20   d7250ec  release 1.3                          +0.586 ns +0.087 ns 32.089 mW   0.320
   K1    d7250ec+ buf_8 on clock nets of 300 um,       n/a (flow n/a        32.152 mW   0.320
                  spacing on those of 800 um           +0.240)
   K2    93aa194+ skipped reads, noise repair stage    +0.400 ns +0.098 ns 31.967 mW   0.293
   K3    1ce89f1+ and setup repair to 0.7 ns           +0.510 ns +0.098 ns 32.019 mW   0.293
   K4    8cd1ee2  and setup repair to 0.9 ns           +0.685 ns +0.098 ns 32.060 mW   0.293
   S23   faa8dc3  head compares registered (release)   +0.709 ns +0.082 ns 31.579 mW   0.281
   ===== ======== ==================================== ========= ========= =========== =========

The top's setup fell from +0.912 ns in release 1.3 to +0.732 ns in run S24,
with the same RTL and ECO edits: the partition's new abstract gave the top a
new layout. Sign-off's five worst paths of the top ran from the edge store's
write count into a store macro's clock gate enable (+0.732 ns) and from the
store's read registers into collector lane 0 (+0.751 to +0.826 ns), with
single-size cells driving 95 to 250 fF (an a22oi_1 took 2.08 ns on 122 fF).
The flow's extraction read the same paths at +1.12 and +1.90 ns. Over the
5,229 top nets of 50 ohm or more, sign-off's extraction of run S26 gives a
median of 3.8 times the flow's resistance (2.2 to 5.8 from the tenth to the
ninetieth percentile), with more segments and the cut resistances on each
net, and 1.08 times its capacitance. The flow's own worst path, a macro's
read data into the store's read registers (+1.09 ns), reads the same in
both.

.. table:: Top runs on the layout of run S26, sign-off's slack check

   ===== ======== ======================================== ========= =========
   run   commit   change                                   setup     hold
   ===== ======== ======================================== ========= =========
   S26   578f89a  release candidate, setup repair to 0.4   +0.732 ns +0.144 ns
                  ns on the flow's wires
   T1    578f89a+ setup repair to 1.3 ns on the flow's     +0.743 ns +0.143 ns
                  wires: the macro paths at +1.09 ns stop
                  it, and it changes no cell
   T2    fd529f0  slow scenes on a copy of the extraction  +1.107 ns +0.142 ns
                  scaled by the medians, setup repair to
                  0.95 ns: 39 buffers from slew and load
                  repair, 370 from setup repair
   T3    2a98e1e  and a second noise repair after the      +1.107 ns +0.142 ns
                  top's edits: two clock leaves resized,
                  one neighbour spaced, four nets routed
                  again
   ===== ======== ======================================== ========= =========

T2 became the top's ECO edit (the flow document gives it). Its ``make
signoff`` (run S30, on d937838) then failed the noise check at the top: two
clock leaves driven by buf_2 cells, ``clknet_leaf_9__00579_`` and
``clknet_leaf_3__00599_``, came out at 0.377 and 0.356 of the supply, with
the net of a new repair buffer (``net9628``) as their worst neighbour. The
noise repair had run before the edits. The top's ECO stage now judges its
routes again after the edits and repairs the nets then over 0.27 in the same
way (T3): both drivers became buf_4, the neighbour was spaced, and the
worst net of the check is 0.282. The partition does not take the second
pass, and its layout stays the same. On the scaled
copy the flow read the worst path at +0.418 ns before the repairs, below
sign-off's +0.732 ns, since the one scale is too large for some nets; the
repair aims at 0.95 ns there. The partition keeps its margin of 0.9 ns on
the flow's wires.

The noise figures of K1 to K4 and S23 are the worst of the router's
extraction at both scales, and for K4 also of sign-off's SPEFs; the noise
check of run S32 gives the release's figures. The router's estimate
flags no net in any of them.

Not done
--------

- The noise script's figure ignores timing windows, so it counts clock nets
  that switch with the victim at the same edge as aggressors.
- The stage repairs what the flow's extraction shows; sign-off's own
  parasitics are read only in the final check.
