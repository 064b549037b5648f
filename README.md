# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_top, release 1.1](runs/images/lda_top_release_1_1.png)

**Release 1.1 is commit `4af5380`.** One `make signoff NUM_CORES=6` on a fresh clone of it, with `build/` linked to an
empty folder and an empty HOME, built both levels to GDS, ran the whole sign-off of each, the power stand-in and the
project's own checks in 3 h 43 min; `signoff run --release` then ran at both levels and `make handoff` wrote the
hand-off files (`runs/release_1_1.rst`). Release 1.1 is release 1.0 (commit `526051a`, `runs/release_1_0.rst`) with
the top's eco stage levelling the slices by their branch buffers' flavour (`runs/top_slice_levelling.rst`), which
brings the upper slices from 17.2 ps to 4.4 ps behind the top's registers at SS.

**The design is not signed off.** Sign-off refuses the locked macro power of 0.0 at both levels, so its `power` and
`ir` checks cannot run (`tool:` rows in `signoff/pending`). The whole sign-off of release 1.1 is `SIGNOFF OPEN
lda_slice` with 28 checks passed and `SIGNOFF OPEN lda_top` with 27 passed, open only on those rows and on the top's
`levels`, which reads the slice's open run. The release runs end in `SIGNOFF FAIL` on the same checks alone, since a
release admits no open row. A stand-in run of sign-off with 0.001 mW in place of 0.0 measures power and drop, and
passes. Flat timing across both levels meets setup and hold in every mode at both corners, and every own check passes.

After the release, `main` (commit `9fe44ed`) spaces the top's rail cuts to one every 0.18 um, places each slice's feed
buffer midway between two straps, and lets the eco stage mend a routed setup miss by faster flavours. On a build of
that change the top's detailed route peaked at 16.1 GB against 24.7 GB, the stand-in's VSS drop fell from 1.990% to
1.835%, and the whole sign-off was OPEN on the same rows with setup +5.7 ps (`runs/router_cost.rst`, feed buffers
between the straps). It has not yet been through a clean `make signoff`.

The RTL is frozen at commit `9fa6093`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from release 1.1: the clean `make signoff` run of commit `4af5380` and its release runs
(`runs/release_1_1.rst`). Every build stage of that run gave the same result as the builds recorded in
`runs/slice_base_route.rst`, `runs/top_round3.rst` and `runs/top_slice_levelling.rst`, which hold the detail. Every figure that rests on the macro's
typical-only timing view or on a slice view is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the whole design's final netlists, the top's with each slice's (`make march-netlist`, 33 of 33 macros), and the fault run fails on its one bit | `make march-netlist`, sign-off `gatesim` |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup +50.0 ps (SS), hold +6.2 ps (FF), +14.7 ps (TT), +16.6 ps (SS), in `func`, `bist` and `shift`; no pin over the slew limit (worst 301.2 ps at SS) | [runs/slice_base_route.rst](runs/slice_base_route.rst) |
| top setup and hold, all modes, extracted | no violation | setup +18.3 ps (SS), hold +26.6 ps (SS), +17.9 ps (TT) and +6.0 ps (FF) in `func`, `bist` and `shift`; no pin over the 320 ps limit, the slices' input pins included (worst `u_slice3/scan_in[11]`, 296.1 ps at SS, after the eco stage's two driver swaps) | [runs/release_1_1.rst](runs/release_1_1.rst), [runs/top_slice_levelling.rst](runs/top_slice_levelling.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | setup +17.6 ps (SS), hold +25.5 ps (SS) and +3.2 ps (FF) in every mode; every output constrained in every mode | `make flat-sta`, [runs/release_1_1.rst](runs/release_1_1.rst) |
| slice routing | no global-route overflow, no DRC | global route 0 overflow with its repairs kept; 0 router violations after 10 passes (1 h 9 min, 12.3 GB, in release 1.1's run); `routing`, `lvs` and `drc` pass | [runs/release_1_1.rst](runs/release_1_1.rst), [runs/slice_base_route.rst](runs/slice_base_route.rst) |
| top routing | no overflow, no DRC | global route 0 overflow (7.25% used); 0 router violations after 7 passes (42 min, 24.5 GB, in release 1.1's run; 38 min and 16.1 GB with `main`'s spaced rail cuts, `runs/router_cost.rst`); `routing`, `lvs` and `drc` pass, with no marker beyond the classes that stock blocks show | [runs/release_1_1.rst](runs/release_1_1.rst), [runs/top_round3.rst](runs/top_round3.rst) |
| IR drop | 0.75% slice, 2.25% top | sign-off refuses the limits' macro power of 0.0 (**open**, a `tool:` row); the stand-in with 0.001 mW reads the slice at 0.570% VDD and 0.467% VSS (59.8 mW) and the top at 1.79% VDD and 1.99% VSS (260.1 mW, each slice at 59.8 mW; on `main`'s build with the feed buffers between the straps 1.79% and 1.84%) | `make signoff-power-standin` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 26,969 after routing | `make check-targets-slice` |
| top's own cells | estimate 15,000, corrected planned size 25,000, ceiling 30,000 | 25,462 at synthesis (the stations kept as modules), 29,546 after routing | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54%, die at most 10,180 um^2 | outline 1.490:1 (core 1.500:1), 54.4%, 10,172 um^2 | `make check-targets-slice`, sign-off `goals` |
| top outline | 1.3:1, start utilization 52%, die at most 88,000 um^2 | outline 1.295:1 (core 1.300:1), 52.7%, 87,946 um^2 | `make check-targets-top`, sign-off `goals` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 21.2%, top 13.9% | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 270, with 80 through the slices; all 104 top chains and all 20 slice chains shift in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL and on the routed netlists of both levels | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | mean insertion 251 ps and skew 66 ps (SS); worst register clock slew 40.2 ps against 60 ps (TT); port skew 38.4 ps against 44.5 ps | sign-off `clocks`, [runs/slice_base_route.rst](runs/slice_base_route.rst) |
| top clock trees | `clk` and `aclk` balanced, slices level with the top's registers | `clk` insertion 347 ps and skew 45.0 ps (SS); slices' registers, in their mean, +4.3 to +12.3 ps from the top's mean at SS and -6.2 to -4.2 ps at FF after the eco stage's levelling (final clock report) (+11.8 to +17.2 ps and -4.5 to -0.1 ps before it); slices' and DMA macro's clock pins at 23 and 33 ps of slew; `aclk` +5.0 ps (SS) and -4.7 ps (FF) from `clk`; worst register clock slew 32.9 ps at TT; port skew 22.8 ps against 44.5 ps | [runs/release_1_1.rst](runs/release_1_1.rst), [runs/top_round3.rst](runs/top_round3.rst) |

## Closed and open

Closed: the specification, interface, integration notes and review table (`doc/`), the reference model with its case
files, the RTL of both levels at full size, the top-level testbench (eleven runs) and the slice testbench (two runs)
with coverage and mutants at both levels, scan at both levels (shifted in simulation), the four-state check, the march
test on the whole design's netlists, the slice's base route as its product with no ECO stage (global route without
overflow and with its repairs, M5 kept off the macros' pin edges, repair's wire estimate fitted to extraction on M2 and
M3), the slice's grid and routed abstract with its registers' mean clock latency beside each view, the top's clock
designed from the floorplan (one feed structure for the slices, levelled by their registers' mean, an SLVT register
tree, the DMA macro's clock buffer beside it, `aclk` balanced to `clk` by a chain of the trees' own flavour), a driver
in each spine station for its own slice, the design's transition limit at the slices' input pins, scan chains stitched
leaf by leaf after the tree with a check that no functional load moves, the inputs' hold repaired with a margin for the
global route's estimate, the top's outline fixed at the limits, every top output budgeted in every mode, every timing
exception listed with its reason (`doc/signoff.rst`), a single top ECO stage of threshold swaps with no routing, the
hand-off scripts, the power stand-in, and the project's target and floorplan checks, each seen failing once on a bad
input (`doc/signoff.rst`, `doc/verification.rst`), one clean `make signoff` of both levels in 3 h 51 min (release 1.0) and another in 3 h 43 min (release 1.1), each
with its wall time by stage, release runs at both levels and hand-off files (`runs/release_1_0.rst`,
`runs/release_1_1.rst`), the slices levelled within 12.3 ps of the top's registers at both corners by the eco stage
(release 1.1), and, on `main` after release 1.1, the top's detailed route brought from 24.7 to 16.1 GB by spaced rail
cuts with the feed buffers between the straps (`runs/router_cost.rst`).

Open (each with its figure in `signoff/pending` where sign-off or a project check reports it):
- power and drop: sign-off refuses the limits' `macro_mw` of 0.0 at both levels (`tool:` rows), so `power` and `ir`
  cannot run and the top's `levels` reads the slice's open run; the stand-in measures power and drop with sign-off
  itself;
- the router-memory change on `main` (commit `9fe44ed`: 0.18 um rail cuts, feed buffers between the straps, setup
  swaps in the eco stage) was checked on a build of the top alone, with its whole sign-off, the stand-in and flat
  timing, not yet by a clean `make signoff`, the release runs or the other own checks. Its top setup slack is +5.7 ps
  against release 1.1's +18.3 ps: the base stages' repair sized the same counter chain differently, and the eco stage's
  swap took it from -0.1 ps to its margin of 5 ps (`runs/router_cost.rst`, setup margin). The slice's grid keeps its
  full array, and its detailed route takes 1 h 9 min at 12.3 GB;
- three surviving mutants at the top, which pass the bars and which no test at the top's ports can catch: a repeated
  comparison finds no output of `lda_top` that differs in any cycle (`doc/verification.rst`); the epoch-base fault
  among them is caught at the slice's own ports by the slice testbench.

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the model's tests, the slice through global placement with its
floorplan check, and `signoff run --early` on the placed slice and on the top synthesized over the placed slice's views.
It took 15 minutes (912 s) on this machine at commit `5c43acd`, from a clean clone with an empty HOME, while two
builds shared the machine (10 minutes, 599 s, at commit `659ee13` beside one).

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice`; the final stage is the slice's product, which sign-off, its views and hand-off read |
| `make slice-eco` | an ECO stage that routes the slice again, into the flow variant `eco` (`runs/slice_eco.rst`); no longer the product |
| `make slice-abstract` | the routed slice's LEF and one Liberty view a corner, each in its own session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | `lda_top` by stage to GDS, with the slice as a hardened block |
| `make top-eco` | the slices levelled with the top's registers, pins near the transition limit, setup misses (on `main` after release 1.1) and the last hold misses of the routed top mended, all by threshold swaps with no wire routed again, into the flow variant `eco`: the top's product, which sign-off and hand-off read |
| `make signoff-power-standin` | power and drop of both levels by `signoff` with 0.001 mW in place of the limits' refused 0.0 (`-fault`: with 10 mW added, must fail) |
| `make slice-check-grid` | the slice's grid at floorplan: no rail without a cut, no VDD-VSS overlap, a cut within 0.6 um of each rail end at a macro |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and one SDC a mode of each level, in `build/handoff` |
| `make check-targets-slice`, `check-targets-top` | utilization, aspect ratio, channels, SLVT share, scan chains and cells against the targets |
| `make flat-sta` | timing of the top with its four slices flat, in all three modes at the slow and fast corners |
| `make scan-shift-slice`, `scan-shift-top` | a shift simulation through every scan chain |
| `make march-netlist`, `march-netlist-fault` | the BIST march over AXI4-Lite on the whole design's final netlists in Verilator, and its fault run |
| `make four-state`, `four-state-netlist`, `four-state-layout` | no control output unknown after reset, on RTL and netlists |
| `make slice-check-floorplan` | the slice's floorplan and scan targets on the placed database (CI) |
| `make top-check-floorplan`, `top-check-floorplan-fault` | the top's floorplan, pin and scan targets on the placed database, and the same on a copy with one chain cut, which must fail |
| `make test` | the model's tests |

Each stage reruns when the content of its inputs or its command line changes, the thread count included, so give
every target the same `NUM_CORES` (6, the default). `build/` may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro's simulation model |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `bist`, `shift`) |
| `flow/` | flow settings, floorplan, pin, power-grid and scan scripts by level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | target checks, flat timing, scan and four-state simulations, hand-off views and the CI script |
| `mk/` | make fragments for sign-off, hand-off, simulations and checks |
