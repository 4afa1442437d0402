# poulton-rml

poulton-rml is the concentric-ring marker locator of a camera's vision ASIC.
It takes edge points from the edge detector, lets each edge vote along its
gradient line for the centres it points at, finds the local maxima of the
votes, checks each one against the stored edges around it, and sends a 64-bit
record for each ring marker that it decodes. It is built for IHP SG13G2 at
118 MHz as a hierarchy: four placed copies of the voting partition `rml_vote`
under the top `poulton_rml`, with 20 SRAM macros in all.

<img src="runs/poulton_rml_placed.png" width="300" alt="poulton_rml placed: four partitions around the middle band with the edge store">

**Status: not signed off.** The design is at its trial-netlist stage: both
levels are placed at full size and the partition is routed. See
[Open items](#open-items).

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 118 MHz (8.474 ns) at slow, 1.08 V, 125 C | partition routed: setup +2.14 ns, hold +0.08 ns (sign-off slack, extracted) | R1, 7d453b5+ |
| | | top placed: setup +0.47 ns, ideal clocks | P2, 7d453b5+ |
| vote loop latency | at most 5 cycles | 4 cycles (`vote_loop_cycles`) | bench, 040c585 |
| edge rate | one edge every 4 cycles sustained | 2.88 cycles (`edge_interval_x100` = 288) | bench workload, 040c585 |
| partition starting utilization | 54% | 54.2% | P1 |
| outlines | top 1.4:1, partitions 1.3:1 | 1.4001:1 and 1.2996:1 | P2, P1 |
| channels between partitions | at most 60 um | 60.00 um | P2 |
| planned cells | about 77,000 | 84,715 at synthesis (COLLECT_LANES = 1) | S1 |
| withdrawn 2P 512x32 shape | in no netlist, DEF or GDS | none found | every flow stage |
| clock insertion, skew | at most 5.1 ns, 0.7 ns | partition alone 1.18 to 1.48 ns; top not built yet | R1 |
| static IR drop | 3% per rail, 1.5% a level | not measured at sign-off yet | |

Run names refer to the table in [runs/](runs/README.rst).

## Using the repository

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the open tools of the
machine (OpenROAD, KLayout, Verilator, Python 3) and the installed `signoff`
command, which is the project's sign-off. The tools that run synthesis,
layout, simulation and equivalence, and their versions, are listed in
[tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-tests, each level's design, bench and mutants, the partition through global placement with equivalence and floorplan checks, and the early constraint checks of both levels |
| `make bench` | both testbenches in the simulator |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make sweep` | the bank-map sweep of the reference model |
| `make -f flow/flow.mk THREADS=8 rml_vote_gds` | the partition from RTL to GDS |
| `make -f flow/flow.mk THREADS=8 poulton_rml_place_detail` | the top through detailed placement |

Build output goes to `build/`, which you can point at a cache folder with a
link.

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst) and
  [units](doc/microarchitecture.rst)
- [Clocks, resets and test](doc/clocking.rst), [partition floorplan](doc/floorplan.rst),
  [top floorplan](doc/floorplan_top.rst), [flow](doc/flow.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst),
  [reference model](doc/model.rst), [protocol models](doc/protocol_models.rst),
  [sign-off scripts](doc/signoff_scripts.rst)

## Open items

- The top is placed but not yet routed, and no whole sign-off run has been
  made at either level.
- The mutant score of the benches is below the bar at the top.
- Straight edges in some directions need 5 updates in one bank per edge, so
  a stream of only those directions cannot keep one edge every 4 cycles (see
  the specification's bank map sweep).
