Flow and sign-off extraction
============================

Up to release 1.4 the flow read the routed wires much lighter than sign-off
does. On release 1.4's layouts (run S32), sign-off's extraction gives the
partition's nets a median of 5.9 times the flow's resistance and the top's
6.0 times, and the partition's worst setup path 0.17 ns less slack than the
flow reported. The ECO stages made up for it with setup margins of 0.9 and
0.95 ns, and the top with a copy of its extraction scaled by one median
factor. The flow now extracts as sign-off does, and both levels' worst setup
and hold slacks on one routed database lie within 31 ps of sign-off's, most
within 1 ps.

Comparison
----------

Both extractions were compared net by net on run S32's routed databases with
``scripts/correlation/spef_compare.py``, which reads two SPEF files and gives
each net's resistance, capacitance to ground and coupling capacitance as a
ratio of the first file's. Sign-off's typical SPEF is the reference. Runs X1
(partition) and X2 (top) are these comparisons and the timing sessions
below, all on the databases of run S32 with the 118 MHz constraints.

.. table:: The flow's extraction against sign-off's, median ratio (tenth to ninetieth percentile)

   ============================== ==================== ==================== ====================
   figure                         release 1.4 flow     kit's vias           kit's vias, engine
                                                                            e6c046fa
   ============================== ==================== ==================== ====================
   partition resistance           0.169 (0.123-0.272)  0.996 (0.992-0.997)  0.998 (0.994-1.002)
   partition ground capacitance   0.849 (0.622-1.245)  0.849                1.049 (0.980-1.320)
   partition coupling             1.540 (1.066-5.121)  1.541                0.990
   partition total capacitance    1.067 (1.004-1.226)  1.067                1.029 (0.984-1.175)
   top resistance                 0.166 (0.121-0.318)  not run              0.997 (0.994-1.001)
   top total capacitance          1.087 (1.017-1.262)  not run              1.041 (0.997-1.197)
   ============================== ==================== ==================== ====================

The differences have three causes:

- Via resistance. The kit's technology LEF gives Via1 to Via4 20 ohm a cut,
  TopVia1 4 ohm and TopVia2 2.2 ohm, and sign-off's extraction sets these
  before it runs. The platform's wire settings, which every flow stage
  sources, set every via to a tenth of that, and the database keeps the
  value, so the flow's extraction read the vias at a tenth. With the kit's
  values the resistance of every net agrees within 1% at the median, so the
  wire resistance by layer, which both take from the same rules file, never
  differed.
- Corner scaling. Sign-off extracts once with the kit's nominal rules and
  times the slow corner with 1.12 and the fast corner with 0.88 times the
  capacitance, by the unit line of each corner's SPEF. Resistance is not
  scaled. The flow read one nominal SPEF into every corner.
- Capacitance. The router's current extraction engine reads 4 to 7% more
  total capacitance than the extractor that sign-off runs on the same rules,
  and splits it differently between ground and coupling. Its older engine of
  commit e6c046fa reads 1.3% more in sum and splits it as sign-off does.
  Options that set the coupling threshold, the search reach or the context
  depth changed nothing.

Timing on one database
----------------------

Each column times the same routed database in the flow's timer with the
flow's own multi-scene session (functional and shift modes, slow and fast
corners). The last column reads sign-off's own SPEF files into that session,
which shows that the timers agree to 1 ps once the parasitics are equal.

.. table:: Worst setup slack at slow and hold slack at fast, ns (runs X1, X2)

   ========== ============ ============== ============== ============== ===========
   level      sign-off     release 1.4    kit's vias,    kit's vias,    sign-off's
              (run S32)    flow           corner scale   corner scale,  SPEF
                                                         e6c046fa
   ========== ============ ============== ============== ============== ===========
   partition  +0.709       +0.875         +0.629         +0.694         +0.708
   setup
   partition  +0.082       +0.100         +0.087         +0.089         +0.083
   hold
   top setup  +1.107       +1.085         not run        +1.087         +1.106
   top hold   +0.142       +0.154         not run        +0.146         +0.142
   ========== ============ ============== ============== ============== ===========

The top's worst setup path agreed before the change only because the top's
ECO had already repaired its long nets on the scaled copy, which left its
worst paths in logic.

Release layout
--------------

On the layouts of run G12, built with the fix above, the partition agreed
within 47 ps and the top's worst setup path, which runs from a store read
register into the collector's lane 0 over long nets, came out 0.100 ns
behind sign-off (``slack_compare.py`` failed on it). The older engine still
reads the top's nets 4.2% heavier at the median (2.0% in sum), and each net
of that path a few femtofarads more. The flow therefore no longer extracts
for timing with its own tool: OpenROAD's extractor, which sign-off runs,
extracts the stage's DEF (run X3, the same databases read by a flow session).

.. table:: Worst slack at 7.518 ns on run G12's layouts, ns

   ================= ============ ================ ================= ============
   figure            sign-off     flow, engine     flow, OpenROAD    sign-off's
                     (run S34)    e6c046fa (G12)   extraction (X3)   SPEF
   ================= ============ ================ ================= ============
   partition setup   +0.095       +0.048           +0.094            not run
   partition hold    +0.102       +0.103           +0.102            not run
   top setup         +0.282       +0.182           +0.281            +0.281
   top hold          +0.113       +0.137           +0.144            +0.144
   ================= ============ ================ ================= ============

The top's worst hold path in sign-off starts at the scan input
``scan_in[4]``, whose budget counts from the mean clock arrival at the port
registers. The flow's session computes that mean from its own multi-corner
timing and reads the path 31 ps better; the same difference stands with
sign-off's own SPEF, so it lies in the port's reference and not in the wires.

Fix
---

- Every flow session sets each cut layer's resistance to the value in the
  technology LEF after the platform's wire settings (``flow_via_resistance``
  in ``flow/lib/common.tcl``), so that estimates and extraction read the
  kit's vias.
- Routed wires are extracted by OpenROAD from each stage's DEF with the
  kit's rules (``flow_extract_nominal``, ``flow/lib/extract.tcl``), written
  as a nominal SPEF, and each corner reads a copy with sign-off's
  capacitance scale in its unit (``flow_extract``). The partition's timing
  views take the same extraction and scale. The noise check's extraction of
  every pair of nets keeps the layout tool's, with which its threshold was
  set.
- The final stage writes the worst setup endpoints at slow and hold
  endpoints at fast (``BLOCK/6_final.endpoints.tsv``), and
  ``scripts/correlation/slack_compare.py`` holds them against sign-off's
  slack of the same endpoints, failing beyond 50 ps. It failed as meant on
  a limit of 0.5 ps, on a line that it could not read, and on the top of
  run G12.
- The top's scaled copy (``scripts/scale_spef.py``) and the ECO stages'
  setup margins of 0.9 and 0.95 ns are gone. The partition's ECO repairs to
  0.1 ns and the top's to 0.2 ns, the margin that the top keeps against a
  change of the partition's views.
