# poulton-rml

poulton-rml is the concentric-ring marker locator of a camera's vision ASIC.
It takes edge points from the edge detector, lets each edge vote along its
gradient line for the centres it points at, finds the local maxima of the
votes, checks each one against the stored edges around it, and sends a 64-bit
record for each ring marker that it decodes. It is built for IHP SG13G2 at
118 MHz as a hierarchy: four placed copies of the voting partition `rml_vote`
under the top `poulton_rml`, with 20 SRAM macros in all.

<img src="runs/poulton_rml_routed.png" width="300" alt="poulton_rml routed: four partitions around the middle band with the edge store">

**Status.** Release 1.2 is release 1.1 after an ECO against coupling noise
on the nets of the reset, scan enable and clock trees of both levels (record
[noise_eco](runs/noise_eco.rst)). It starts from release 1.1's finished
layouts, which `make` rebuilds from the unchanged RTL and scripts of 025f3e1,
reroutes 64 nets with twice the spacing (20 of them also on the upper layers),
and gives the 24 drivers whose nets metal left over the threshold, or within
0.02 of it, a larger size in the fill beside them or in the nearest fill
that holds them; no cell is added or removed. Each ECO'd level
has its own sign-off configuration (`signoff/rml_vote_eco.toml`,
`signoff/poulton_rml_eco.toml`) with the locked limits and a `[frozen]` table
from release 1.1's layout. No net of these trees is over 0.30 of the supply
by the project's noise script (worst 0.280), and the router's own estimate
flags none, where release 1.1 had 54 nets over and the router flagged
`reset_trunk_5_out`. On a clean checkout of release 1.2, commit 2520fdf,
`make signoff THREADS=8` (run S17, record
[release_1.2](runs/release_1.2.rst)) gave SIGNOFF PASS for both ECO'd levels,
the frozen check included, and every project script passed but the outline
check, which reports one target open. The partition's starting utilization
(65.9% against the specification's 54%) stays in `signoff/pending`, so **the
design is not signed off** on it. Releases 1.0 (f5e68e4) and 1.1 (025f3e1)
stay buildable from their commits.
After the release, the landing checks were put into lanes that run side by
side: on a clean checkout of bd2913a with an empty HOME, `.ci/run` passed
all 15 steps of `make ci` in 10 minutes on 15 cores (run C1, record
[landing_checks](runs/landing_checks.rst)), where they took 24 minutes one
after another; the checks are the same, the mutant draws too.

## Targets and results

Figures come from run S17 (`make signoff` on a clean checkout of 2520fdf,
release 1.2: release 1.1's levels rebuilt from RTL, the noise ECO of each,
the whole sign-off of each ECO'd level and the project's scripts), unless
the row names another source. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV for setup and at the fast corner for hold.

| target | limit | rml_vote | poulton_rml |
|---|---|---|---|
| setup, worst mode and corner | 0 ns at 8.474 ns, 0.25 ns uncertainty | +0.524 ns | +0.459 ns |
| hold, worst mode and corner | 0 ns, 0.05 ns uncertainty | +0.090 ns | +0.012 ns (shift, fast: a scan hop into the APB clock's tree, which the ECO's reroute made later; release 1.1 +0.076) |
| flat timing over both levels (project script) | met in func and shift, slow and fast | | setup +0.459 ns, hold +0.012 ns |
| core clock insertion, flat (project script) | at most 5.1 ns | | 3.252 ns |
| core clock skew over registers and macros, flat (project script) | at most 0.7 ns | | 0.526 ns |
| vote loop latency (`vote_loop_cycles`) | at most 5 cycles | 4 | 4 |
| edge rate, workload (`edge_interval_x100`) | at most 400 | | 285 |
| edge rate, worst straight line or bars (`worst_interval_x100`) | at most 400 | | 344 (rate model: 347 over every direction and start) |
| static IR drop per rail | 1.5% a level, 3% in all | 0.06% | 0.07%, 0.13% summed over both levels (estimate: the partitions' current comes from their abstract) |
| DC current density (project script) | kit's LEF limits | worst 10.1% of its limit | worst 8.7% of its limit |
| coupling noise on the reset, scan enable and clock trees (project script) | at most 0.30 of the supply | worst 0.280 (release 1.1: 0.401, 7 nets over) | worst 0.279 (release 1.1: 0.552, 47 nets over) |
| router's noise estimate on nets ahead of set and reset pins (run E1) | nothing flagged | nothing flagged | nothing flagged (release 1.1: `reset_trunk_5_out`, 0.62) |
| noise ECO against release 1.1 (sign-off's frozen check and goals) | netlist, placement, base layers, pins and outline kept but for the listed cells | 1 driver resized and moved, 130 nets rerouted | 23 drivers resized, 17 of them moved, 1,381 nets rerouted |
| partition starting utilization (project script) | 54% | **65.9%, missed** (66.8% in release 1.0, 54.3% at RTL freeze; 78.4% routed) | |
| outlines (locked die area) | partition 1.3:1, top 1.4:1 | 1073.28 x 1394.82 um (1.300:1) | 2413.92 x 3379.32 um (1.400:1) |
| plain channels between partitions | at most 60 um | | 60.00 um |
| scan chains (project script) | 8 a partition, 8 at the top | 8, all shift | 8, all shift through u_vote0 to u_vote3 |
| control outputs known after reset (project script, RTL and routed netlists) | no X | pass | pass |
| withdrawn 2P 512x32 shape | in no netlist, DEF or GDS | none | none |
| DRC, LVS | no marker, no mismatch | pass | pass (main rules) |
| mutants caught (sign-off) | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 26 of 30, 18 of 20 |
| cells | about 77,000 in all | 29,770 logic cells a copy (31,170 synthesized) | 132,305 logic cells over all levels (13,225 of the top's own) |
| power (workload, typical) | | 37.4 mW | 171.1 mW (estimate, as for IR) |

## Using the repository

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the open tools of the
machine (OpenROAD, KLayout, Verilator, Python 3) and the installed `signoff`
command, which is the project's sign-off. The tools that run synthesis,
layout, simulation and equivalence, the step each one runs, and their
versions are listed in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: tools present, lock, model self-tests, each level's design, bench, coverage and mutants, the partition through global placement with two equivalence jobs and the floorplan checks, and the early constraint checks of both levels, in three lanes side by side on `CI_CORES` cores (default: all) with the flow pinned at 4 threads (10 minutes on 15 cores on bd2913a, run C1 in [landing_checks](runs/landing_checks.rst)) |
| `make signoff THREADS=8` | both levels from RTL to GDS as release 1.1 builds them, the noise ECO of each, then the whole sign-off of each ECO'd level and the project's own scripts |
| `make views THREADS=8` | the hand-off views of both ECO'd levels in `build/views/`, each read back once |
| `make bench` | every testbench in the simulator |
| `make rate` | the partition's rate model by stream class, for the frozen and the changed design |
| `make survivors` | the rate cost of the top's rate-only surviving mutants, in the rate model |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make sweep` | the bank-map sweep of the reference model |

Keep `THREADS=8` for layout runs. Build output goes to `build/`, which you can
point at a cache folder with a link.

## Hand-off

`make views` writes, for each level, the filled GDS as signed off, the LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own), the routed netlist with and without supply pins, SPEF at
each extraction corner, and a stand-alone SDC for each mode with its port
budgets written out. The [integration notes](doc/integration.rst) tell the
chip team how to place, clock, reset, test and power the block, and list
every open item with its figure.

## Documents

- [Specification](doc/specification.rst), [interface](doc/interface.rst) and
  [units](doc/microarchitecture.rst)
- [Clocks, resets and test](doc/clocking.rst), [partition floorplan](doc/floorplan.rst),
  [top floorplan](doc/floorplan_top.rst), [flow](doc/flow.rst)
- [Design review](doc/design_review.rst), [verification](doc/verification.rst),
  [reference and rate models](doc/model.rst), [protocol models](doc/protocol_models.rst),
  [sign-off scripts](doc/signoff_scripts.rst), [integration notes](doc/integration.rst)
- [Runs](runs/README.rst): the table of layout and sign-off runs and a record
  of each run that decided something

## Open items

- **Partition starting utilization.** The partition fills 65.9% of its core
  at the floorplan against the specification's 54%, and 78.4% routed. The
  outline was fixed at RTL freeze from 54.3% and is locked, and the rate
  closure grew the partition to 31,962 synthesized cells. Of three area
  recovery attempts (runs/area_recovery.rst), mapping at high effort and a
  bank return path without its copy register were kept (31,170 cells); the
  third only moved buffers to a later stage. Flip-flops of the specified
  storage, two line buffers first, take 60% of the standard-cell area, so the
  target needs a change to the memory plan or the outline. The outline check
  reports it open, so the design is not signed off on it.
- **Size.** 132,305 logic cells in all against about 77,000: the rate
  closure's merging queues, two offers a bank and slot maps roughly doubled
  the partition.
- **Mutants.** The survivors that no legal input shows stay with their
  reasons on the [verification page](doc/verification.rst): at the top, two
  unreset synchronizer first stages and zero_dropped, which the clock clears
  within reset, and one rasterizer mutant of u_vote0 that changes only the
  rate, by at most 3.1% over 1,600 stripe-0 streams of the rate model (`make
  survivors`), inside the bench's agreement of -2.4% to +3.6% with the model.
  The partition's three old_pending survivors and one directed test that
  catches no broken copy are listed there too.
- **Retire check.** The check at the accumulator pins cannot tell which of a
  word's two rows an unchanged write retires, and matches it by a count
  within 400 ns, so a read of a group never voted shows only where no other
  row of that address was counted close to it in time.
- **Landing checks on fewer cores.** `make ci` takes 10 minutes on 15
  cores (run C1); with 6 cores given (run C4) it took 30, held by the top's
  mutants on 2 cores. The 20-minute aim needs about 10 cores.
- **Rate of other streams.** Streams outside the three specified classes (a
  dotted line, dashes of a steep line, frames of under 256 edges) run slower
  than 4 cycles an edge, as the specification's Throughput section states.
- **DRC at the top** runs the kit's main rules, as a release of over 10,000
  cells does; the extra rules and the stricter antenna deck were not run at
  the top.
- **Coupling noise.** Sign-off has no crosstalk check; the project's noise
  script (`scripts/net_noise.py`, method and threshold in the
  [flow document](doc/flow.rst)) stands in, in `make signoff`. It takes no
  timing window, does not judge the nets that ties hold (750 in the
  partition, 413 at the top), and sees no coupling between the top's wires
  and a partition's own wires. Sign-off's extraction counts the couplings of
  crossings to ground, so the script also reads the router's extraction,
  which gives most of the figures. The script does not flag
  `reset_trunk_5_out`, which the router's estimate flagged in release 1.1
  (0.27 against the router's 0.62); the ECO treated it all the same.
- **Views.** The Liberty views are written from the flow's extraction scaled
  to each corner, not from sign-off's extractor, and the block has no metal
  fill; see the integration notes.
