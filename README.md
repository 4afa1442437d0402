# poulton-rml

poulton-rml is the concentric-ring marker locator of a camera's vision ASIC.
It takes edge points from the edge detector, lets each edge vote along its
gradient line for the centres it points at, finds the local maxima of the
votes, checks each one against the stored edges around it, and sends a 64-bit
record for each ring marker that it decodes. It is built for IHP SG13G2 at
118 MHz as a hierarchy: four placed copies of the voting partition `rml_vote`
under the top `poulton_rml`, with 20 SRAM macros in all.

<img src="runs/poulton_rml_routed.png" width="300" alt="poulton_rml routed: four partitions around the middle band with the edge store">

**Status.** Release 1.3 is built from new RTL, with clock gates on the
register groups that hold their value at the workload, a clock tree with
smaller cells, and the noise treatment in the flow's own stages, so no ECO
stage follows the routed levels (records
[power_recovery](runs/power_recovery.rst) and
[noise_flow](runs/noise_flow.rst)). Its RTL gives the same port and SRAM-pin
traces as release 1.2's on every run of both level testbenches (the lockstep
check). The workload power fell from 37.4 to 32.1 mW a partition, 0.3 mW
above the goal of 31.8 mW after three attempts, and from 171.1 to 144.3 mW
at the top, within its goal of 145.4 mW. The top's hold rose from +0.012 to
+0.133 ns, since the flow now repairs shift mode too. Run S19, the whole
sign-off of both levels on 1518eba's layouts with the figures recorded, gave
SIGNOFF OPEN for both: the partition on its power goal, the top on the
partition's verdict, every other check passed. Of the project's scripts the
outline check reports the starting utilization open (65.8% against 54%) and
the noise check finds three of the partition's clock nets at 0.305 to 0.320
of the supply against its threshold of 0.30. These three items stand in
`signoff/pending`, so **the design is not signed off** on them. On a clean
checkout of release 1.3, commit d7250ec, `make signoff THREADS=8` (run S20,
64 min, record [release_1.3](runs/release_1.3.rst)) rebuilt both final
layouts byte for byte as S19's and gave the same verdicts; the release runs
(S21) fail on the same open items, and `make views` passed its read-back. Releases 1.0
(f5e68e4), 1.1 (025f3e1) and 1.2 (2520fdf) stay buildable from their
commits.

## Targets and results

Figures come from run S19 (the whole sign-off of both levels and the
project's scripts on the layouts of commit 1518eba, which later commits do
not change), unless the row names another source. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner for hold.

| target | limit | rml_vote | poulton_rml |
|---|---|---|---|
| setup, worst mode and corner | 0 ns at 8.474 ns, 0.25 ns uncertainty | +0.586 ns | +0.912 ns |
| hold, worst mode and corner | 0 ns, 0.05 ns uncertainty | +0.087 ns | +0.133 ns (release 1.2: +0.012 ns, 1.1: +0.076 ns) |
| flat timing over both levels (project script) | met in func and shift, slow and fast | | setup +0.586 ns, hold +0.087 ns |
| core clock insertion, flat (project script) | at most 5.1 ns | | 3.828 ns |
| core clock skew over registers and macros, flat (project script) | at most 0.7 ns | | 0.563 ns |
| vote loop latency (`vote_loop_cycles`) | at most 5 cycles | 4 | 4 |
| edge rate, workload (`edge_interval_x100`) | at most 400 | | 285 |
| edge rate, worst straight line or bars (`worst_interval_x100`) | at most 400 | | 344 (rate model: 347 over every direction and start) |
| power at the workload (typical) | partition 31.8 mW, top 145.4 mW (15% below release 1.2) | **32.09 mW, missed** (release 1.2: 37.43): clock 5.18, flops 10.16, logic 2.49, macros 14.26 mW; 27.28 internal, 4.80 switching, 0.01 leakage | 144.29 mW (release 1.2: 171.13), of it 15.93 mW in the top's own cells: clock 3.62, flops 4.55, logic 1.81, store macros 5.95 mW (estimate: the partitions' share is their own run's) |
| static IR drop per rail | 1.5% a level, 3% in all | 0.07% | 0.06%, 0.13% summed over both levels (estimate, as for power) |
| DC current density (project script) | kit's LEF limits | worst 9.6% of its limit | worst 8.7% of its limit |
| coupling noise on the reset, scan enable and clock trees (project script) | at most 0.30 of the supply | **worst 0.320, 3 clock nets over** | worst 0.277, none over |
| router's noise estimate on nets ahead of set and reset pins | nothing flagged | nothing flagged | nothing flagged |
| lockstep traces against release 1.2's RTL (project script) | the same on every bench run | 12 of 12 | 12 of 12 |
| partition starting utilization (project script) | 54%, and no more than release 1.2's 65.9% | **65.8%, missed** (54.3% at RTL freeze) | |
| outlines (locked die area) | partition 1.3:1, top 1.4:1 | 1073.28 x 1394.82 um (1.300:1) | 2413.92 x 3379.32 um (1.400:1) |
| plain channels between partitions | at most 60 um | | 60.00 um |
| scan chains (project script) | 8 a partition, 8 at the top | 8, all shift (7,144 flops) | 8, all shift through u_vote0 to u_vote3 (31,901 flops) |
| control outputs known after reset (project script, RTL and routed netlists) | no X | pass | pass |
| withdrawn 2P 512x32 shape | in no netlist, DEF or GDS | none | none |
| DRC, LVS | no marker, no mismatch | pass | pass (main rules) |
| mutants caught (sign-off) | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 26 of 30, 19 of 20 |
| cells | about 77,000 in all | 29,509 logic cells a copy (30,872 synthesized) | 131,469 logic cells over all levels (13,433 of the top's own) |

## Using the repository

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the open tools of the
machine (OpenROAD, KLayout, Verilator, Python 3) and the installed `signoff`
command, which is the project's sign-off. The tools that run synthesis,
layout, simulation and equivalence, the step each one runs, and their
versions are listed in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: tools present, lock, model self-tests, each level's design, bench, coverage and mutants, the partition through global placement with two equivalence jobs and the floorplan checks, and the early constraint checks of both levels, in three lanes side by side on `CI_CORES` cores (default: all) with the flow pinned at 4 threads (10 minutes on 15 cores on release 1.3's d7250ec, run C5 in [landing_checks](runs/landing_checks.rst)) |
| `make signoff THREADS=8` | both levels from RTL to their final database and GDS, then the whole sign-off of each level and the project's own scripts |
| `make views THREADS=8` | the hand-off views of both levels in `build/views/`, each read back once |
| `make lockstep` | the port and SRAM-pin traces of every bench run against release 1.2's RTL |
| `make power` | each level's workload power by unit, cell class and register group, from its last sign-off run, and the SRAM accesses of the workload |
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

- **Partition workload power.** 32.09 mW against the goal of 31.8 mW, 14.3%
  below release 1.2, after three attempts (clock gates on the groups that
  hold, gated enables and the first older copy on its need, a clock tree
  with smaller cells). The four accumulator macros keep 14.3 mW. The largest
  saving left, 8,777 retire writes that clear lanes already zero (about 2.9
  mW by the macro's energy per access), would leave the locked testbench's
  retire check nothing to match, so it was not built. Listed in
  `signoff/pending`; the top's goal is met.
- **Coupling noise on three clock nets.** In the partition two heads of
  gated branches (buf_4) and one buf_16 leaf come out at 0.305 to 0.320 of
  the supply against the project's threshold of 0.30; the top has none over,
  and the router's estimate flags no net at either level. The small clock
  cells save 2 mW of clock power; larger clock buffers by net span and double
  spacing on clock nets each left other nets over (runs M11 and M12 in the
  power record). Listed in `signoff/pending`.
- **Partition starting utilization.** The partition fills 65.8% of its core
  at the floorplan against the specification's 54%. The outline was fixed at
  RTL freeze from 54.3% and is locked, and the rate closure grew the
  partition to 31,962 synthesized cells. Area recovery
  (runs/area_recovery.rst) and the clock gates of release 1.3, which took out
  enable multiplexers, brought it to 30,872. Flip-flops of the specified
  storage, two line buffers first, take 60% of the standard-cell area, so the
  target needs a change to the memory plan or the outline. The outline check
  reports it open.
- **Size.** 131,469 logic cells in all against about 77,000: the rate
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
- **Noise method.** Sign-off has no crosstalk check; the project's noise
  script (`scripts/net_noise.py`, method and threshold in the
  [flow document](doc/flow.rst)) stands in, in `make signoff`. It takes no
  timing window, does not judge the nets that ties hold, and sees no
  coupling between the top's wires and a partition's own wires.
- **Views.** The Liberty views are written from the flow's extraction scaled
  to each corner, not from sign-off's extractor, and the block has no metal
  fill; see the integration notes.
