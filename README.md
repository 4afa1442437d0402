# poulton-rml

poulton-rml is the concentric-ring marker locator of a camera's vision ASIC.
It takes edge points from the edge detector, lets each edge vote along its
gradient line for the centres it points at, finds the local maxima of the
votes, checks each one against the stored edges around it, and sends a 64-bit
record for each ring marker that it decodes. It is built for IHP SG13G2 at
118 MHz as a hierarchy: four placed copies of the voting partition `rml_vote`
under the top `poulton_rml`, with 20 SRAM macros in all.

<img src="runs/poulton_rml_routed.png" width="300" alt="poulton_rml routed: four partitions around the middle band with the edge store">

**Status.** `make signoff` on a clean checkout of caeb0c8 rebuilt both
levels from RTL to GDS, both gave SIGNOFF PASS in the whole sign-off of the
installed `signoff` command, and the project's own sign-off scripts passed
(run S4 in [runs/](runs/README.rst)). One
requirement is still open: the sustained edge rate for streams made only of
the 23 worst-case directions (see [Open items](#open-items)). RTL is frozen
at commit 6598d4f.

## Targets and results

Figures come from the whole sign-off runs S2 (`rml_vote`, commit 1f68c0f)
and S3 (`poulton_rml`, commit 9ba3d44) on the layouts built from RTL 6598d4f,
unless the row names another source.

| target | limit | rml_vote | poulton_rml |
|---|---|---|---|
| setup, worst mode and corner | 0 ns, 8.474 ns at slow, 5% OCV, 0.25 ns uncertainty | +1.899 ns | +0.128 ns |
| hold, worst mode and corner | 0 ns, 0.05 ns uncertainty | +0.093 ns (fast) | +0.108 ns (fast) |
| flat timing over both levels (project script) | met in func and shift, slow and fast | | setup +0.128 ns, hold +0.071 ns |
| core clock insertion, flat (project script) | at most 5.1 ns | | 3.126 ns |
| core clock skew over registers and macros, flat (project script) | at most 0.7 ns | | 0.517 ns |
| vote loop latency (`vote_loop_cycles`) | at most 5 cycles | 4 | 4 |
| edge rate (`edge_interval_x100`, workload) | at most 400 | | 288 |
| static IR drop per rail | 1.5% a level, 3% in all | 0.06% | 0.08%, 0.13% summed over both levels (estimate: the partitions' current comes from their abstract) |
| DC current density (project script) | kit's LEF limits | | worst 10.3% of its limit |
| partition starting utilization | 54% | 54.3% | |
| outlines | partition 1.3:1, top 1.4:1 | 1073.28 x 1394.82 um (1.300:1) | 2413.92 x 3379.32 um (1.400:1) |
| plain channels between partitions | at most 60 um | | 60.00 um |
| scan chains (project script) | 8 a partition, 8 at the top | 8, all shift | 8, all shift through u_vote0 to u_vote3 |
| control outputs known after reset (project script) | no X | pass | pass |
| withdrawn 2P 512x32 shape | in no netlist, DEF or GDS | none | none |
| DRC, LVS | no marker, no mismatch | pass | pass (main rules) |
| cells | about 77,000 in all | 17,106 logic cells a copy | 81,673 over all levels |
| power (workload, typical) | | 35.3 mW | 161.9 mW (estimate, as for IR) |

## Using the repository

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the open tools of the
machine (OpenROAD, KLayout, Verilator, Python 3) and the installed `signoff`
command, which is the project's sign-off. The tools that run synthesis,
layout, simulation and equivalence, and their versions, are listed in
[tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model self-tests, each level's design, bench, coverage and mutants, the partition through global placement with equivalence and floorplan checks, and the early constraint checks of both levels (about 10 minutes) |
| `make signoff THREADS=8` | both levels from RTL to GDS, then the whole sign-off of each level and the project's own scripts |
| `make views THREADS=8` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/` |
| `make bench` | both testbenches in the simulator |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make sweep` | the bank-map sweep of the reference model |

Keep `THREADS=8` for layout runs: results repeat exactly only at a fixed
thread count. Build output goes to `build/`, which you can point at a cache
folder with a link.

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst) and
  [units](doc/microarchitecture.rst)
- [Clocks, resets and test](doc/clocking.rst), [partition floorplan](doc/floorplan.rst),
  [top floorplan](doc/floorplan_top.rst), [flow](doc/flow.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst),
  [reference model](doc/model.rst), [protocol models](doc/protocol_models.rst),
  [sign-off scripts](doc/signoff_scripts.rst)

## Open items

- Straight edges in 23 of the 128 directions need 5 updates in one bank per
  edge for some start positions, so a stream made only of those directions
  runs at 5 cycles an edge instead of 4. The workload and every case of the
  bench meet the rate; combining queued updates across edges is not built.
  The item stands in `signoff/pending`.
- The design's size is 81,673 logic cells against the planned 77,000, with
  the smallest lane count; the retire unit's second line buffer is the main
  addition.
- The top's DRC runs the kit's main rules, as a release of over 10,000 cells
  does; the extra rules were not run at the top.
- The top's worst setup path is the release of the core reset through a chain
  of small buffers, +0.128 ns at sign-off.
