Noise treatment in the flow
===========================

Release 1.2 cured coupling noise on the reset, scan enable and clock trees
with an ECO on each level's finished database (:doc:`noise_eco`). Release 1.3
is a new implementation from RTL, so that ECO does not carry over. Its causes
now lie in the stages that build the nets, and both levels built from RTL
pass the noise check with no ECO stage.

Cause and fix
-------------

Repair built the reset and scan enable trees from buf_1, buf_2, inv_1 and
inv_2 cells for timing, and later repairs were free to shrink or rebuffer
them. The top's scan enable tree came from repair too and ran nets of over 1
mm across the store rows. The reset port's other loads hung on the trunk's
end, so ``reset_trunk_5_out`` ran 1.4 mm on Metal5 to the APB bridge's pin
synchronizer, and the partition's ``clk`` port net had no routing rule.

.. table:: Scan enable tree cells by stage in release 1.1's layouts

   =========== ============ ===== ===== ===== ===== ===== ===== ===========
   level       stage        buf_1 buf_2 buf_4 buf_8 inv_1 inv_2 inv_4 and up
   =========== ============ ===== ===== ===== ===== ===== ===== ===========
   rml_vote    3_2_place_dp   142   591    36     8   190   208         124
   rml_vote    4_cts          282   454    28    13   225   188         109
   rml_vote    6_final        350   431    24    13   236   180         106
   poulton_rml 3_2_place_dp   658    35     2     9     0     0           0
   poulton_rml 4_cts          469     9     0     1   145    16           5
   poulton_rml 6_final        507     9     0     1   145    16           5
   =========== ============ ===== ===== ===== ===== ===== ===== ===========

The flow now sizes the drivers of these trees by the span of their nets at
detailed placement and holds them (``flow/lib/quiet_nets.tcl``), gives their
nets of 100 um or more and the clock ports' nets a rule of twice the spacing
before global routing, builds the top's scan enable tree by store channel as
the reset tree is, reaches every partition pin of both trees along the
column channel, hangs the reset port's other loads on the nearest trunk
buffer, and puts a buffer beside every clock gate before the tree is built.
:doc:`../doc/flow` gives the settings and their reasons.

The top's worst hold path of release 1.2 (+0.012 ns, mode shift, fast
corner, ``u_regs.u_req_sync.meta`` to ``u_apb_bridge.u_ack_sync.q``) is a
scan hop into an APB register. In shift, ``rml_clock_mux`` clocks the APB
registers from clk through a branch of the tree behind the mux, whose capture
clock arrived 0.217 ns after the launch clock. The flow timed only the
functional mode with scan_en free, in which hold between clk and pclk is a
false path, so hold repair never saw the hop. Release 1.1 held +0.076 ns
without its being repaired, and the ECO's reroute took 64 ps off it. From the
clock tree on, every stage now also reads the shift constraints into a mode
of its own, and setup and hold repair take both modes at both corners.

Runs
----

.. table:: Runs of this record

   ===== ======================================================================
   run   what
   ===== ======================================================================
   L1    trial of sizing, holding, the routing rule and the shift scenes
   L2    trial of a second repair round on the global routes at the top
   L3    trial of the top's scan enable tree by channel
   L4    trial of a buffer of its own for each partition pin
   R8    both levels from an empty build folder to GDS and routed abstracts
         at 8 threads on df7362c, with release 1.2's RTL, 5 min 19 s
   N3    sign-off's parasitics check on R8, then ``scripts/noise_check.sh``
   N4    sign-off's slack check of ``rml_vote`` on R8
   N5    sign-off's slack check of ``poulton_rml`` on R8
   F3    ``scripts/flat_timing.tcl`` and ``scripts/clock_tree_check.tcl`` on
         N3's netlists and SPEF
   ===== ======================================================================

L1 to L4 judged the noise with the noise script on the router's extraction
of every pair of nets alone, scaled by 1.12 and 0.88, which gave every worst
figure in N1 and N3. In L1 the partition reached the final stage with one
scan enable net at 0.316 (a buf_8 on a net spanning 423 um), so nets of 300
um and more take size 16. The top stopped at global routing, where the
incremental route sent a net of the collector's lanes round a crowded place
and left setup at -0.535 ns; a second repair round brought it to +0.011 ns
(L2). In L2 four scan enable nets were still over, up to 0.366 on a net of
1,390 um to u_vote0's pin, and a buf_16 gave 0.345, so the tree had to be
built by channel. L3 left the buffers between each column's two partition
pins at 0.307 and 0.325, and L4 a clock gate driving 190 um to its branch's
root at 0.305. R8 has none over.

Figures
-------

.. table:: Noise check, worst net of each class (N3 against runs N1 and N2)

   =========== =========== ================================== =========== ===========
   level       class       R8, no ECO                         release 1.1 release 1.2
   =========== =========== ================================== =========== ===========
   rml_vote    reset       0.284 (``net12865``, buf_8)        0.401       0.274
   rml_vote    scan enable 0.243 (``net10085``, inv_16)       0.388       0.280
   rml_vote    clock       0.259 (``clknet_6_2_0_clk``)       0.312       0.205
   poulton_rml reset       0.196 (``reset_trunk_5_out``)      0.337       0.245
   poulton_rml scan enable 0.255 (``scan_east_c1_1_1_1_out``) 0.552       0.279
   poulton_rml clock       0.234 (``clknet_0_pclk``)          under 0.30  0.224
   =========== =========== ================================== =========== ===========

.. code-block:: text

   net_noise: rml_vote: 0 over 0.30, 0 not listed
   noise_check: the router's estimate flags no net of rml_vote
   net_noise: poulton_rml: 0 over 0.30, 0 not listed
   noise_check: the router's estimate flags no net of poulton_rml
   noise_check: PASS

.. table:: Sign-off's worst hold at the fast corner (N4, N5)

   =========== ===== ========= ===========
   level       mode  hold, ns  release 1.2
   =========== ===== ========= ===========
   rml_vote    func  +0.088    +0.090
   rml_vote    shift +0.088
   poulton_rml func  +0.099    +0.017
   poulton_rml shift +0.090    +0.012
   =========== ===== ========= ===========

The top's worst hold is now ``u_regs.rsp_rdata[7]`` to
``u_apb_bridge.prdata[7]`` in shift at the fast corner. Setup at the slow
corner is +0.545 ns for the partition and +0.693 ns for the top. F3 passed
flat timing (setup +0.545 ns, hold +0.088 ns over both modes and corners)
and the clock tree check (3.204 ns insertion, 0.465 ns skew).

The noise check was seen to fail with a router note that flags
``reset_trunk_5_out`` and with a note missing (exit 2). These runs used
release 1.2's RTL. Release 1.3's figures, with the clock gates and the new
clock tree settings, are in :doc:`release_1.3`.

Not run here
------------

The whole sign-off, the views and the landing checks ran only on release
1.3 (see :doc:`release_1.3`). The noise figures keep the method's limits:
no timing window, ties not judged, and no coupling between the top's wires
and a partition's own wires. The top's synthesis reads the partition's
routed abstract, so each partition change gives the top a new placement:
over the trials its global route had 26 to 688 gcell edges over the adjusted
capacity, and one trial needed the second repair round.
