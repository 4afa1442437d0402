Sign-off scripts
================

The sign-off command judges each level on its own: the partition with its
macros, and the top with the partition as a hardened block timed by its
Liberty view. The targets that span both levels, and a few that the command
does not measure, are held by the project's own scripts in ``scripts/``.
``make signoff`` runs them after the command has passed at both levels, and
the design is signed off only when they pass too. A miss stands in
``signoff/pending`` under the script's name until it is mended.

Every script prints its progress as it runs and ends with one line that
starts with ``PASS`` or ``FAIL`` and gives the figure that was judged. It
exits with 0 when every target is met, 1 on a miss and 2 when it cannot run.
A missing or unreadable input, a tool that stops, and a line that cannot be
parsed all count as a failure to run, never as a pass.

.. table:: Scripts and the targets that they hold

   ========================== ============================================== ===================================
   script                     target                                         limit
   ========================== ============================================== ===================================
   ``flat_timing.tcl``        setup and hold slack of both levels flat, in   no negative slack
                              ``func`` and ``shift``, at the slow corner
                              with maximum RC and the fast one with minimum
                              RC
   ``clock_tree_check.tcl``   insertion delay of ``clk`` from its port, and  5.1 ns and 0.7 ns, and a lead of
                              skew, over every register and macro clock pin  at least 0.10 ns
                              of both levels, at each corner, and the
                              smallest lead of each store macro's clock over
                              its read registers at the slow corner
   ``ir_em_check.py``         static IR drop of the partition and the top    3% of the supply, and the
                              added up on each rail, and DC current density  technology LEF's DC limits
                              of every supply segment and via
   ``scan_shift_sim.sh``      a shift through all 8 chains of each level     every flop on one chain
   ``xcheck_sim.sh``          no control output unknown after reset, in a    none unknown
                              four-state simulation of each level's RTL
                              and routed netlist
   ``check_outline.py``       outlines, the partition's starting             1.3:1 and 1.4:1 within 1%, 54%
                              utilization, and plain channels between        within 2 points, 60 um
                              partitions
   ``noise_check.sh``         coupling noise on every net of the reset,      0.30 of the supply, the project's
                              scan enable and clock trees of both levels     own, and no net flagged by the
                              (``net_noise.py``), and the router's own       router's estimate
                              estimate
   ``lockstep.sh``            port, SRAM-pin and bank return traces of every the same in every cycle; reads
                              bench run against those of release 1.3's RTL   only where the select takes them
   ========================== ============================================== ===================================

The limits are the specification's: the clock targets from "Clocks, resets
and test" (section Clock tree), the IR budget and the channels from "Top
floorplan", and the scan structure from "Clocks, resets and test" (section
Scan). The store lead is the project's own target, set for the 133 MHz
grade and derived from run S32's layout in "Layout flow" (section Lead of the
store macros).

Inputs
------

The scripts read what the flow and the sign-off runs leave in ``build/``. By
default they take the sign-off runs' own exports, so that they judge exactly
the layout that the command passed.

.. table:: Default inputs

   ===================================================== ==========================================
   file                                                  used by
   ===================================================== ==========================================
   ``build/signoff/LEVEL/layout/final.v``                flat timing, clock tree, scan shift
   ``build/signoff/LEVEL/parasitics/CORNER.spef``        flat timing, clock tree
   ``build/signoff/LEVEL/layout/final.def``              current density
   ``build/signoff/LEVEL/ir/NET.voltage.csv``,           IR drop and current density
   ``NET.current.csv``
   ``constraints/poulton_rml_MODE.sdc``                  flat timing, clock tree
   ``build/rml_vote/2_1_floorplan.def``                  starting utilization
   ``build/rml_vote/6_final.def``,                       outlines and channels
   ``build/poulton_rml/6_final.def``
   ``build/platform/``                                   Liberty, LEF and cell models of the kit
   ===================================================== ==========================================

LEVEL is ``rml_vote`` or ``poulton_rml``, CORNER is ``slow_1p08V_125C`` or
``fast_1p32V_m40C``, and NET is each supply net that the ir check analysed.

Flat timing
-----------

``flat_timing.tcl`` reads the final netlists of both levels, links the top
with the partition as a module, and reads the top's SPEF and the partition's
SPEF once for each of ``u_vote0`` to ``u_vote3`` (``read_spef -path``). It
then sources the top's SDC of the mode with the clock tree built, propagates
the clocks and reports setup and hold WNS and TNS. Each mode and corner runs
in a session of its own, as in sign-off, because several corners in one
session mix their latencies on generated clocks.

.. code-block:: sh

   tclsh scripts/flat_timing.tcl
   MODES=func CORNERS=slow tclsh scripts/flat_timing.tcl

You can start it from ``tclsh``, ``sta`` or ``openroad``. The sessions
always run in ``sta`` (``TIMER`` names another), because its hierarchical
network joins the parasitics of the two levels at the partition's pins. A
session fails when a loaded driver has no parasitics or when a net is
annotated on one side of a partition pin only, since the slack would then be
optimistic. The one exception is a partition net that reaches two of its
ports (a chain's last flop that also drives a functional output). The timer
cannot join such a net at its second port, so the session lists these drivers
in a note instead. Each session prints the five worst endpoints of each check and
the full worst path of a check that misses.

Every input can be set from the environment: ``PARTITION_NETLIST``,
``TOP_NETLIST``, ``PARTITION_SPEF`` and ``TOP_SPEF`` (the word ``CORNER`` in
the path is replaced by the corner's name), ``SDC`` (the word ``MODE`` is
replaced by the mode), ``MODES``, ``CORNERS`` (``slow``, ``typ`` and
``fast``) and ``PLATFORM_DIR``. ``IDEAL_CLOCKS=1`` keeps the clocks ideal,
which lets you try the script on a placed layout with estimated parasitics.

Clock tree
----------

``clock_tree_check.tcl`` loads the design as flat timing does, in mode
``func``, and measures the arrival of the rising edge of ``clk`` at every
register and macro clock pin that it reaches, in both levels. Clock gates are
not sinks, and the APB registers, which take ``pclk`` through the clock mux in
``func``, are counted apart. The OCV derates are removed for this measurement, so the figures
are the tree's own delays at the corner. The insertion delay is the latest
arrival, and the skew is the latest less the earliest. It runs each corner in
its own session and takes the same environment settings, with ``CLOCK`` and
``MODE`` in addition.

The same sessions measure the store lead. The read registers of a store macro
are the registers whose D pin its ``A_DOUT`` pins reach, directly or through
buffers and inverters. The lead over a register is the register's clock
arrival less the macro's, and the script prints the smallest and the mean lead of each macro at
each corner. Only the smallest lead at the slow corner is judged, because the
read is longest there. The lead is a difference of arrivals, so it reads the
same at 118 and at 133 MHz. The check cannot run, and exits with 2, when the
number of store macros differs from ``STORE_COUNT``, when a macro has no read
register or no single clock arrival, when a read register gets no arrival of
``clk``, or when ``CORNERS`` leaves out the slow corner.

.. table:: Store lead settings

   ================== ==================================== ==============================================
   variable           default                              meaning
   ================== ==================================== ==============================================
   ``STORE_MACRO``    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  library cell of the store macros
   ``STORE_COUNT``    4                                    number of store macros that the top must hold
   ``MIN_STORE_LEAD`` 0.10                                 smallest lead allowed at the slow corner, in ns
   ================== ==================================== ==============================================

You can judge a layout against another target, as in the second line:

.. code-block:: sh

   tclsh scripts/clock_tree_check.tcl
   MIN_STORE_LEAD=0.15 tclsh scripts/clock_tree_check.tcl

The script ends with a table of the leads. On the hand-made top of the script
tests (case ``clock_tree_good``) it printed:

.. code-block:: text

   clock_tree_check: store lead in ns, the same at any core period, target 0.10 at slow
   clock_tree_check: corner macro                                    registers    clock smallest     mean
   clock_tree_check: slow  store                                            2    0.106    0.157    0.157  met
   clock_tree_check: fast  store                                            2    0.048    0.065    0.065  reported
   clock_tree_check: PASS insertion 0.396 ns (limit 5.1), skew 0.291 ns (limit 0.7) over 2 corners, store lead 0.157 ns (target 0.10 at slow)

IR drop and current density
---------------------------

``ir_em_check.py`` reads the voltage files that the sign-off's ir check wrote
for each level. For each rail it takes the drop inside the partition and adds
the top's drop at the partitions' pins (its rows for ``u_vote*``), and
compares the larger of that sum and the top's own worst drop with 3% of the
supply. Where the top's file has no row for a partition, the top's worst drop
is added instead. The supply is 1.2 V, the typical corner at which sign-off
measures power (``--supply`` changes it).

The current files give the current of every resistor of the solver's grid
model. Each segment on one layer is matched to the widest supply wire or pin
of the DEF that holds it, and its current over that width is compared with the
layer's ``DCCURRENTDENSITY AVERAGE`` from the technology LEF, in mA/um. Each
segment between two layers is matched to the via there, and its current
divided by the number of cuts is compared with the cut layer's value, in mA a
cut, as the kit's process specification states these figures (section
Maximum Current Densities). The solver joins a via to the nearest node of each
layer, so where straps are far apart the via can lie up to 10 um from the
segment's ends. Segments inside a cell, a macro or a block, which
the solver adds along their own pins, are left to those views and counted. A
segment that carries current and lies on no wire fails the check.

.. code-block:: sh

   python3 scripts/ir_em_check.py
   python3 scripts/ir_em_check.py --partition-run build/signoff/rml_vote --top-run build/signoff/poulton_rml

Scan shift
----------

``scan_shift_sim.sh`` simulates each level's final netlist in Verilator with
cell models written from the kit's typical Liberty, the testbench's own model
of the clock gate cell, and the memory models of ``tb/models``. The bench
holds ``test_mode`` and ``scan_en`` high and ``rst_n`` inactive, starts from a
random state, and drives a random pattern into each of the 8 scan inputs for
longer than the longest possible chain. Each scan output must repeat its
input exactly one chain length later. The check passes when all 8 chains
shift and their lengths add up to the number of flops in the netlist, so that
every flop is on exactly one chain. At the top the count includes the four
copies of the partition, whose chains continue the top's.

.. code-block:: sh

   scripts/scan_shift_sim.sh
   scripts/scan_shift_sim.sh --level rml_vote --netlist rml_vote=build/rml_vote/3_2_place_dp.v

Four-state reset check
----------------------

``xcheck_sim.sh`` runs a short bench of each level in the four-state
simulator, first from the RTL and then from the routed netlists, with the
kit's cell models and without timing. Registers and memories start unknown.
The bench asserts the resets for longer than their minimum, releases them and
checks every control output at every clock edge from the second cycle of reset
on. The routed netlists are the sign-off runs' exports, the partition's alone
and the top's with the partition's, and ``PARTITION_NETLIST`` and
``TOP_NETLIST`` name others. ``--rtl`` and ``--routed`` run one source only,
and ``--netlist`` runs the netlists that you give.

.. table:: Control outputs checked

   ============== ====================================================================
   level          outputs
   ============== ====================================================================
   rml_vote       bc_credit, cand_valid, cand_eof
   poulton_rml    edge_ready, mark_valid, pready, pslverr, and the three of each partition
   ============== ====================================================================

The partition's bench waits for the 8 broadcast credits of the clear sweep,
sends one flush and returns a credit for each candidate message, and expects
9 credits and one end-of-frame. The top's bench waits for ``edge_ready``,
reads ``ID`` and writes ``CTRL.FLUSH`` over APB. A bench whose traffic does not
complete fails as well. The simulator's command comes from the tools' make
include (``SIM4_RUN``).

Each run prints its verdict and time, as in this run on the frozen layouts:

.. code-block:: text

   xcheck_sim: PASS rml_vote netlist build/signoff/rml_vote/layout/final.v in 0 s
   xcheck_sim: PASS poulton_rml netlist build/signoff/poulton_rml/layout/final.v,build/signoff/rml_vote/layout/final.v in 1 s
   xcheck_sim: PASS every level and source (rtl routed)

``--self-test-routed`` ties the reset pin of the partition's candidate count
(``u_link.cand_count[0]``) high in a copy of the routed partition netlist and
passes only when the check fails on it. The count holds its value until a
candidate arrives, so cand_valid and cand_eof stay unknown from the first
cycle after release. A control output's own flop would not do, because its
input is known from the first clock edge of reset. ``make signoff`` runs this
negative test after the check itself (step ``four_state_tied_reset``).

.. code-block:: sh

   scripts/xcheck_sim.sh
   scripts/xcheck_sim.sh --routed
   scripts/xcheck_sim.sh --self-test-routed
   scripts/xcheck_sim.sh --level poulton_rml \
       --netlist poulton_rml=build/poulton_rml/1_synth.v,build/rml_vote/1_synth.v

Outlines and channels
---------------------

``check_outline.py`` reads the partition's floorplan DEF for its starting
utilization (cells and macros over the rows' area, fill and decap left out),
and the final DEFs of both levels for the outlines. It measures the gap
between each pair of partitions that stand side by side, which is the plain
channel between the columns. The band between the partition rows holds the
top's logic and is reported, not judged. The placed CI check holds the same
targets earlier in the flow.

.. code-block:: sh

   python3 scripts/check_outline.py

Coupling noise
--------------

``noise_check.sh`` runs ``net_noise.py`` on each level's final layout with
four corners: sign-off's SPEF of the level's run at the slow and at the fast
corner, and the router's extraction of every pair of nets, which the final
stage writes (``build/LEVEL/6_final.pairs.spef``), scaled by 1.12 and 0.88
in capacitance. It also reads the router's own noise estimate, which the
final stage notes in ``build/LEVEL/6_final.router_noise``, and fails on a
flagged net or a missing note. The method and the threshold are in the flow
document; the threshold is the project's own, since the specification sets
none. The CSV of every judged net goes to ``build/checks/noise/``.
``NOISE_STAGE``, ``NOISE_SIGNOFF_RUNS`` and ``NOISE_BLOCK_VIEWS`` point it at
another layout.

The lockstep check (``scripts/lockstep.sh``) is described in
:doc:`verification`.

.. code-block:: sh

   scripts/noise_check.sh

Testing the scripts
-------------------

``tests/run_script_tests.sh`` runs every script on small inputs of its own in
``tests/cases/``. Each has one input that must pass and one that must fail,
and a missing input that must fail to run. It ends with ``N passed, N
failed``. ``scan_shift_sim.sh`` and ``xcheck_sim.sh`` also take
``--self-test``, which runs their negative test alone.

.. table:: Cases

   ==================== ============================================================================
   folder               bad input
   ==================== ============================================================================
   check_outline        a top of 1.3:1 with an 80 um channel between two partitions
   ir_em_check          a top whose drop at the partition adds up to 3.13%, and a rail and a via
                        over their DC limits
   flat_timing          a partition SPEF with a 9 pF net between two registers, in every copy
   clock_tree_check     a partition SPEF with a 4 pF clock net, which puts its registers 5 ns late,
                        and the good case with a store lead target of 0.20 ns
                        (``clock_tree_store_lead_bad``)
   scan_shift_sim       a partition whose chain 3 skips its first flop
   net_noise            a reset net held by a buf_1 with 60 of its 102 fF coupled to a flop's
                        output, and a SPEF line that the script does not understand
   xcheck_sim           a partition whose candidate valid comes from a register without reset, and
                        (``--self-test-routed``, not in this suite) the routed partition with the
                        reset pin of ``u_link.cand_count[0]`` tied high
   ==================== ============================================================================

The clock tree cases use the hand-made hierarchy of ``flat_timing``. Its top
holds one store macro, so they run with ``STORE_COUNT=1``. The macro's
``A_DOUT`` reaches two read registers, one of them through a ``sg13g2_buf_1``,
and a ``sg13g2_buf_2`` clocks them behind the macro, which gives a lead of
0.157 ns at the slow corner.
