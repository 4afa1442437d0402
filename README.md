# poulton-rml

poulton-rml is the concentric-ring marker locator of a camera's vision ASIC.
It takes edge points from the edge detector, lets each edge vote along its
gradient line for the centres it points at, finds the local maxima of the
votes, checks each one against the stored edges around it, and sends a 64-bit
record for each ring marker that it decodes. It is built for IHP SG13G2 at
118 MHz as a hierarchy: four placed copies of the voting partition `rml_vote`
under the top `poulton_rml`, with 20 SRAM macros in all.

<img src="runs/poulton_rml_routed.png" width="300" alt="poulton_rml routed: four partitions around the middle band with the edge store">

**Status.** Release 1.4 is **signed off**: on a clean checkout of commit
2a98e1e, `make signoff THREADS=8` (run S32, record
[release_1.4](runs/release_1.4.rst)) gave SIGNOFF PASS for `rml_vote` and
for `poulton_rml`, and every project script passed, with one open item, the
starting utilization, which the outline check reports (below). The release
runs (S33) passed at both levels, and `make views` passed its read-back.
Release 1.4 keeps release 1.3's design and adds three changes. A bank no
longer reads its accumulator macro for a word that its select stage takes
from the pipeline (the fourth power attempt,
[power_recovery](runs/power_recovery.rst)), which took the partition from
32.09 to 31.58 mW, within its goal of 31.8 mW, and the top from 144.29 to
142.46 mW. The ECO stage now repairs the nets that the noise check would put
over its threshold ([noise_repair](runs/noise_repair.rst)), so the three
clock nets of release 1.3 at 0.305 to 0.320 of the supply are gone, and no
net of either level is over 0.30. The top's ECO stage repairs setup on
slow-corner wires scaled to sign-off's extraction, then judges its routes for
noise once more, which took the top's setup from +0.732 ns in the first
candidate (578f89a, runs S24 to S27) to +1.107 ns, above release 1.3's
+0.912 ns. The RTL gives the same port
traces, macro writes and returned words as release 1.3's on every bench run,
and reads the macro exactly when its select takes the macro's word (the
lockstep check). Releases 1.0 (f5e68e4), 1.1 (025f3e1), 1.2 (2520fdf) and
1.3 (d7250ec) stay buildable from their commits.

## Targets and results

Figures come from run S32 (`make signoff THREADS=8` on a clean checkout of
2a98e1e, within 2% of the figures that run S29 recorded), unless the row names another
source. Timing is at the slow
corner (1.08 V, 125 C) with 5% OCV for setup and at the fast corner for hold.

| target | limit | rml_vote | poulton_rml |
|---|---|---|---|
| setup, worst mode and corner | 0 ns at 8.474 ns, 0.25 ns uncertainty | +0.709 ns (release 1.3: +0.586 ns) | +1.107 ns (release 1.3: +0.912 ns) |
| hold, worst mode and corner | 0 ns, 0.05 ns uncertainty | +0.082 ns (release 1.3: +0.087 ns) | +0.142 ns (release 1.3: +0.133 ns, 1.2: +0.012 ns) |
| flat timing over both levels (project script) | met in func and shift, slow and fast | | setup +0.709 ns, hold +0.083 ns |
| core clock insertion, flat (project script) | at most 5.1 ns | | 3.677 ns |
| core clock skew over registers and macros, flat (project script) | at most 0.7 ns | | 0.578 ns |
| vote loop latency (`vote_loop_cycles`) | at most 5 cycles | 4 | 4 |
| edge rate, workload (`edge_interval_x100`) | at most 400 | | 285 |
| edge rate, worst straight line or bars (`worst_interval_x100`) | at most 400 | | 344 (rate model: 347 over every direction and start) |
| power at the workload (typical) | partition 31.8 mW, top 145.4 mW (15% below release 1.2) | 31.58 mW (release 1.3: 32.09, 1.2: 37.43): clock 5.12, flops 9.96, logic 2.53, macros 13.98 mW; 26.81 internal, 4.76 switching, 0.01 leakage | 142.46 mW (release 1.3: 144.29, 1.2: 171.13), of it 16.14 mW in the top's own cells: clock 3.77, flops 4.54, logic 1.88, store macros 5.95 mW (estimate: the partitions' share is their own run's) |
| static IR drop per rail | 1.5% a level, 3% in all | 0.06% | 0.06%, 0.12% summed over both levels (estimate, as for power) |
| DC current density (project script) | kit's LEF limits | worst 10.9% of its limit | worst 9.7% of its limit |
| coupling noise on the reset, scan enable and clock trees (project script) | at most 0.30 of the supply | worst 0.281, none over (release 1.3: 0.320, 3 over) | worst 0.282, none over (d937838: two clock leaves over at 0.356 and 0.377, run S30) |
| router's noise estimate on nets ahead of set and reset pins | nothing flagged | nothing flagged | nothing flagged |
| lockstep traces against release 1.3's RTL (project script) | the same ports, writes and returned words on every bench run; reads exactly where the select takes the macro's word | 12 of 12 | 12 of 12 |
| partition starting utilization (project script) | 54%, and no more than release 1.3's 65.8% | **65.8%, missed** (65.77%; 54.3% at RTL freeze) | |
| outlines (locked die area) | partition 1.3:1, top 1.4:1 | 1073.28 x 1394.82 um (1.300:1) | 2413.92 x 3379.32 um (1.400:1) |
| plain channels between partitions | at most 60 um | | 60.00 um |
| scan chains (project script) | 8 a partition, 8 at the top | 8, all shift (7,120 flops) | 8, all shift through u_vote0 to u_vote3 |
| control outputs known after reset (project script, RTL and routed netlists) | no X | pass | pass |
| withdrawn 2P 512x32 shape | in no netlist, DEF or GDS | none | none |
| DRC, LVS | no marker, no mismatch | pass | pass (main rules) |
| mutants caught (sign-off) | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | 26 of 30, 19 of 20 |
| cells | about 77,000 in all | 29,562 logic cells a copy (30,926 synthesized) | 131,531 logic cells over all levels (13,283 of the top's own) |

## Using the repository

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the open tools of the
machine (OpenROAD, KLayout, Verilator, Python 3) and the installed `signoff`
command, which is the project's sign-off. The tools that run synthesis,
layout, simulation and equivalence, the step each one runs, and their
versions are listed in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: tools present, lock, model self-tests, the tests of the partition's surviving mutants, each level's design, bench, coverage and mutants, the partition through global placement with two equivalence jobs and the floorplan checks, and the early constraint checks of both levels, in three lanes side by side on `CI_CORES` cores (default: all) with the flow pinned at 4 threads (10 minutes on 15 cores for release 1.4, run C8 on bbe8508, and 30 minutes on 6 cores beside a sign-off run, run C7 on 2a98e1e, in [landing_checks](runs/landing_checks.rst)) |
| `make signoff THREADS=8` | both levels from RTL to their final database and GDS, then the whole sign-off of each level and the project's own scripts |
| `make views THREADS=8` | the hand-off views of both levels in `build/views/`, each read back once |
| `make lockstep` | the port, SRAM-pin and bank return traces of every bench run against release 1.3's RTL, with reads allowed to drop where the select takes the pipeline's copy |
| `make power` | each level's workload power by unit, cell class and register group, from its last sign-off run, and the SRAM accesses of the workload |
| `make bench` | every testbench in the simulator |
| `make survivor-tests` | the unit tests of the partition's surviving mutants, each on the RTL and on a copy with the mutant |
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

- **Partition starting utilization.** The partition fills 65.8% of its core
  at the floorplan against the specification's 54%. The outline was fixed at
  RTL freeze from 54.3% and is locked, and the rate closure grew the
  partition to 31,962 synthesized cells. Area recovery
  (runs/area_recovery.rst) and the clock gates of release 1.3, which took out
  enable multiplexers, brought it to 30,872; release 1.4 has 30,926 and
  65.77%, since its registered forwarding compares let synthesis drop the
  bank's cycle-4 address. Flip-flops of the specified
  storage, two line buffers first, take 60% of the standard-cell area, so the
  target needs a change to the memory plan or the outline. The outline check
  reports it open.
- **Unused bank registers in the RTL.** Since the forwarding compares are
  made on the queue head, the bank's cycle-4 address register, its valid bit
  and their clock gate feed nothing in the design. Synthesis removes them
  (7,120 registers against 7,144), and they stay in `rml_bank.sv`, where the
  access counters of `make power` read them.
- **New mutant survivors.** Sign-off's partition draw has four survivors
  besides the three old_pending ones that the verification page describes.
  Two unit benches catch two of them (the retire unit's single-report logic
  and the rasterizer's second pick, `make survivor-tests`), but sign-off's
  draw runs only the level bench, so it still counts them. No input was found
  that shows the other two (a bank's merge limit and the retire unit's zero
  take); the verification page gives the runs. The counts meet the bars (27
  of 30, 16 of 20).
- **Size.** 131,531 logic cells in all against about 77,000: the rate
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
  cores (run C8); with 6 cores given (run C7, beside a sign-off run) it took
  30, held by the top's mutants on 2 cores. The 20-minute aim needs about 10
  cores.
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
  coupling between the top's wires and a partition's own wires. The ECO
  stage repairs what the flow's own extraction shows (threshold 0.27).
- **Views.** The Liberty views are written from the flow's extraction scaled
  to each corner, not from sign-off's extractor, and the block has no metal
  fill; see the integration notes.
