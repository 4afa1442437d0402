# poulton-rml

poulton-rml is the concentric-ring marker locator of a camera's vision ASIC.
It takes edge points from the edge detector, lets each edge vote along its
gradient line for the centres it points at, finds the local maxima of the
votes, checks each one against the stored edges around it, and sends a 64-bit
record for each ring marker that it decodes. It is built for IHP SG13G2 as a
hierarchy: four placed copies of the voting partition `rml_vote` under the
top `poulton_rml`, with 20 SRAM macros in all. One RTL and one layout serve
two speed grades, 118 MHz and 133 MHz.

<img src="runs/poulton_rml_routed.png" width="300" alt="poulton_rml routed: four partitions around the middle band with the edge store">

## Status

| grade | configurations | status | release | run |
|---|---|---|---|---|
| 118 MHz (8.474 ns) | `rml_vote`, `poulton_rml` | SIGNOFF PASS at both levels; the project's noise check is open in the partition | 1.7, commit 67ef20a | S42 |
| 133 MHz (7.518 ns) | `rml_vote_133`, `poulton_rml_133` | SIGNOFF PASS at both levels; the project's noise check is open in the partition | 1.7, commit 67ef20a | S42 |

The sign-off command passes every configuration, but the project's noise
check fails on one net of the partition, so by the project's own rule
(SIGNOFF PASS and every project script) neither grade of release 1.7 is
fully signed off; the item is open in `signoff/pending`. Release 1.7 ends the
flow's ECO stage in closing rounds that judge the routed wires for noise,
setup, hold and limits after the last change and repair them, which took the
top from five nets over the noise limit to none
([release_1.7](runs/release_1.7.rst)); RTL and constraints are release
1.6's. Release 1.6 (01fbea7, run S40) mended the APB bridge's view of a core
reset and lost CTRL.FLUSH writes, and timed scan_en in the shift mode, and
release 1.5 (794ea2a, run S37) added the 133 MHz grade; both were signed off
by the command with the noise check open.
Releases 1.0 to 1.5 stay buildable from their commits; the lock check of 1.0
to 1.4 fails, because the 133 MHz grade's locked limits did not exist then.

## Targets and results

Figures come from run S42, `make signoff THREADS=8` on a clean checkout of 67ef20a (122 min, beside the landing checks), which gave SIGNOFF PASS for all four configurations and 16 of the project's 17 steps; the noise check failed on the partition. Timing is at the slow corner (1.08 V, 125 C)
with 5% OCV for setup and at the fast corner for hold, both with 0.25 and
0.05 ns uncertainty.

| target | limit | 118 MHz | 133 MHz |
|---|---|---|---|
| setup, partition | 0 ns, 0.25 ns uncertainty | +1.048 ns | +0.092 ns |
| setup, top | 0 ns | +1.103 ns (release 1.6: +1.098) | +0.147 ns (release 1.6: +0.142) |
| hold, partition and top | 0 ns, 0.05 ns uncertainty | +0.102 and +0.148 ns | the same |
| scan_en in the shift mode, partition and top (10 ns tester budget) | met | partition setup +27.108 ns, hold +0.168 ns (layout of release 1.6, S40); top met in sign-off's shift mode, not read out alone in S42 | the same mode |
| flat timing over both levels (project script) | met | setup +1.014 ns, hold +0.102 ns; scan_en setup +25.765 ns, hold +0.402 ns | setup +0.058 ns, hold +0.102 ns |
| flow's slack against sign-off's, same layout | within 50 ps | not compared (the flow times 7.518 ns) | within 1 ps at both levels, setup and hold |
| core clock insertion and skew, flat (project script) | at most 5.1 and 0.7 ns | 3.670 and 0.681 ns | the same layout |
| store macros' clock lead over their read registers (project script) | at least 0.10 ns | 0.314 ns | the same layout |
| vote loop latency (`vote_loop_cycles`) | at most 5 cycles | 4 | 4 |
| edge rate, workload and worst class (`edge_interval_x100`) | at most 400 | 285 and 344 | 285 and 344 |
| workload power, partition | 31.8 mW; 35.8 mW | 31.55 mW | 35.56 mW |
| workload power, top | 145.4 mW; 163.8 mW | 142.6 mW | 160.65 mW |
| coupling noise on the reset, scan enable and clock trees (project script) | at most 0.30 of the supply | **open**: one net of the partition at 0.312; the top 0.277 (release 1.6: five nets, worst 0.384) | the same layout |
| partition starting utilization (project script) | 54% | **open**: 65.7% | the same layout |
| IR drop, all levels, and DC current (project script) | 3% in all; the kit's limits | 0.12%, 10.3% of its limit | 0.13%, 11.6% of its limit |
| lockstep against release 1.3's RTL, DRC, LVS, scan shift, four-state, outlines, withdrawn shape | pass | pass (24 of 24 lockstep runs, with the mended bridge, registers and input taken into the reference) | the same layout |
| control bench: core reset at the bridge, flush writes behind a full input | pass | pass (both fail on release 1.5's RTL, run V3) | the same RTL |
| mutants caught (sign-off) | 85% of 30, 70% of 20 in control | partition 27 of 30 and 16 of 20, top 27 of 30 and 19 of 20 | the same RTL |

## Using the repository

You need the installed IHP SG13G2 kit (`$PDK_ROOT`), the open tools of the
machine (OpenROAD, KLayout, Verilator, Python 3) and the installed `signoff`
command, which is the project's sign-off. The tools that run synthesis,
layout, simulation and equivalence, the step each one runs, and their
versions are listed in [tools/](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: the landing checks in three lanes on `CI_CORES` cores (default: all), including the early sign-off of all four configurations and the control bench (17 min 38 s on 15 cores, run C14) |
| `make signoff THREADS=8` | both levels from RTL to GDS, the whole sign-off of all four configurations and the project's scripts for each grade |
| `make views THREADS=8` | the hand-off views of both levels, with a functional SDC for each grade, each read back |
| `make lockstep` | port, SRAM-pin and bank return traces of every bench run against release 1.3's RTL |
| `make power` | workload power by unit, cell class and register group |
| `make bench` | every testbench in the simulator, the control bench included |
| `make survivor-tests` | the unit tests of the partition's surviving mutants |
| `make proofs` | the induction proofs for the partition's two untested mutant survivors (outside CI; fails while mutant 96's proof does not close) |
| `make rate`, `make model`, `make sweep` | the rate model, the protocol models and the bank-map sweep |

Keep `THREADS=8` for layout runs, which repeat exactly only at a fixed thread
count. Build output goes to `build/`, which you can point at a cache folder
with a link. The [integration notes](doc/integration.rst) tell the chip team
how to place, clock, reset, test and power the block at either grade.

## Open items

- **Coupling noise.** One clock branch of the partition is at 0.312 of the supply, over the project's 0.30 (signoff/pending); the top has none over. Every repair tried in the partition made it worse ([release_1.7](runs/release_1.7.rst), Z2 and S42; G13 to G15 on release 1.5).
- **Clock skew.** The skew over all clock sinks is 0.681 ns of the 0.7 ns limit, up from 0.628 ns, since the lifted branch to the store macros brought their clocks earlier.
- **Partition starting utilization.** 65.8% at the floorplan against 54% in the locked outline (signoff/pending, outline check).
- **Size.** About 131,000 logic cells over all levels against the planned 77,000.
- **Mutant survivors.** Of the partition's two survivors without a test, the retire unit's zero take is proved unobservable (`make proofs`); the proof of a bank's merge limit does not close in 20 minutes, so `make proofs` fails and that claim rests on reasoning (verification page).
- **Noise method.** Sign-off has no crosstalk check; the project's noise script stands in, without timing windows.
- **DRC at the top** runs the kit's main rules only, and the block has no metal fill.
- **Retire check and other streams.** The bench's retire check matches within 400 ns, and streams outside the three rate classes run slower than 4 cycles an edge, among them long frames with candidates (5.05 cycles an edge for a frame of 11,000 edges with a candidate every 1,100, run V3).

The [integration notes](doc/integration.rst) give each open item's figure and detail.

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
