# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_top, clean make signoff of commit 0b09df4](runs/images/lda_top_clean_signoff.png)

**The figures come from one `make signoff NUM_CORES=6` of commit `0b09df4` from a fresh clone, with `build/` linked
to an empty folder and an empty HOME (`runs/clean_signoff.rst`).** `make handoff` wrote the hand-off files from
that build. Commit `355dcb9` adds one check to the testbench's `+test=bist` run, the edge at which `BIST_DONE`
shows (`doc/verification.rst`, Mutants); it changes no RTL, constraint or flow file, and later commits change only
documents. One clean `make signoff NUM_CORES=6` of `355dcb9` (`runs/bist_edge_signoff.rst`) gave `SIGNOFF PASS` at
both levels with every own check passing, the new check passing on the netlists, and every figure on sign-off's
figures line equal to that of `0b09df4`; `make handoff` was not run on it.

**The design is signed off.** Each of these two runs gave `SIGNOFF PASS lda_slice` (30 checks passed) and `SIGNOFF PASS
lda_top` (30 passed), power and static drop included, and every own check passed; flat timing across both levels
meets setup and hold in every mode at both corners. Power and drop rest on the macro's typical-only model and are
estimates: 59.8 mW a slice and 260.0 mW for the whole block on the workload at TT, drop 0.570% (VDD) and 0.467% (VSS)
in the slice against 0.75%, and 1.793% (VDD) and 2.018% (VSS) at the top against 2.25%.

The RTL is frozen at commit `b6e12de`: a change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the clean `make signoff` of commit `0b09df4` (`runs/clean_signoff.rst`). Its netlists and DEF of
both levels are byte for byte those of the earlier build of `0b4962e` (`runs/core_reset.rst`), and the slice's those of
releases 1.1 and 1.2 (`runs/slice_base_route.rst` holds its detail). Every figure that rests on the macro's
typical-only model or on a slice view is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the whole design's final netlists, the top's with each slice's (`make march-netlist`, 33 of 33 macros), and the fault run fails on its one bit | `make march-netlist`, sign-off `gatesim` |
| coverage | 90% of lines and branches | top 99.7% and 99.7%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup +50.0 ps (SS), hold +6.2 ps (FF), +14.7 ps (TT), +16.6 ps (SS), in `func`, `bist` and `shift`; no pin over the slew limit (worst 301.2 ps at SS) | [runs/clean_signoff.rst](runs/clean_signoff.rst), [runs/slice_base_route.rst](runs/slice_base_route.rst) |
| top setup and hold, all modes, extracted | no violation | setup +27.8 ps (SS), hold +26.1 ps (SS), +14.2 ps (TT) and +3.2 ps (FF) in `func`, `bist` and `shift`, after the eco stage's 35 hold swaps; no pin over the 320 ps limit, the slices' input pins included (worst 301.3 ps at SS) | [runs/clean_signoff.rst](runs/clean_signoff.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | setup +19.7 ps (SS), hold +18.8 ps (SS) and +1.3 ps (FF, `u_slice0` into its spine station); every output constrained in every mode | `make flat-sta`, [runs/clean_signoff.rst](runs/clean_signoff.rst) |
| slice routing | no global-route overflow, no DRC | global route 0 overflow with its repairs kept; 0 router violations after 10 passes (1 h 5 min, 12.1 GB); `routing`, `lvs` and `drc` pass | [runs/clean_signoff.rst](runs/clean_signoff.rst), [runs/slice_base_route.rst](runs/slice_base_route.rst) |
| top routing | no overflow, no DRC | global route 0 overflow (7.26% used); 0 router violations after 5 passes (44 min, 16.1 GB, against 7 passes and 24.5 GB with the full rail-cut array in release 1.1); `routing`, `lvs` and `drc` pass, with no marker beyond the classes that stock blocks show | [runs/clean_signoff.rst](runs/clean_signoff.rst), [runs/router_cost.rst](runs/router_cost.rst) |
| IR drop | 0.75% slice, 2.25% top | slice 0.570% VDD and 0.467% VSS (59.8 mW); top 1.793% VDD and 2.018% VSS (260.0 mW, each slice at its own run's 59.8 mW); estimates on the macro's typical-only model | sign-off `power` and `ir` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 26,969 after routing | `make check-targets-slice` |
| top's own cells | estimate 15,000, corrected planned size 25,000, ceiling 30,000 | 25,674 at synthesis (the stations kept as modules), 29,989 after routing | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54%, die at most 10,180 um^2 | outline 1.490:1 (core 1.500:1), 54.4%, 10,172 um^2 | `make check-targets-slice`, sign-off `goals` |
| top outline | 1.3:1, start utilization 52%, die at most 88,000 um^2 | outline 1.295:1 (core 1.300:1), 52.7%, 87,946 um^2 | `make check-targets-top`, sign-off `goals` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 21.2%, top 13.2% | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 270, with 80 through the slices; all 104 top chains and all 20 slice chains shift in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL and on the routed netlists of both levels | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | mean insertion 251 ps and skew 66 ps (SS); worst register clock slew 40.2 ps against 60 ps (TT); port skew 38.4 ps against 44.5 ps | sign-off `clocks`, [runs/slice_base_route.rst](runs/slice_base_route.rst) |
| top clock trees | `clk` and `aclk` balanced, slices level with the top's registers | `clk` insertion 348 ps and skew 38.6 ps (SS); slices' registers, in their mean, +3.3 to +14.6 ps from the top's mean at SS and -6.5 to -1.1 ps at FF (final clock report, after the eco stage's one feed-buffer swap); slices' clock pins at 24 to 27 ps of slew from feed buffers between the straps, the DMA macro's at 32 ps; `aclk` +0.2 ps (SS) and -9.9 ps (FF) from `clk`; worst register clock slew 34.2 ps at TT; port skew 21.0 ps against 44.5 ps | [runs/clean_signoff.rst](runs/clean_signoff.rst), [runs/router_cost.rst](runs/router_cost.rst), [runs/top_round3.rst](runs/top_round3.rst) |

## Closed and open

Closed: the specification, interface, integration notes and review table (`doc/`), the reference model with its case
files, the RTL of both levels at full size, the top-level testbench (twelve runs) and the slice testbench (two runs)
with coverage and mutants at both levels, scan at both levels (shifted in simulation), the four-state check, the march
test on the whole design's netlists, the slice's base route as its product (global route without overflow and with
its repairs, M5 kept off the macros' pin edges, repair's wire estimate fitted to extraction on M2 and M3), the slice's
grid and routed abstract with its registers' mean clock latency beside each view, the top's clock designed from the
floorplan (one feed structure for the slices between the straps, levelled by their registers' mean, an SLVT register
tree, the DMA macro's clock buffer beside it, `aclk` balanced to `clk` by a chain of the trees' own flavour), a driver
in each spine station for its own slice, the design's transition limit at the slices' input pins, scan chains stitched
leaf by leaf after the tree with a check that no functional load moves, the inputs' hold repaired with a margin for the
global route's estimate (wider on the scan and digest inputs), the top's outline fixed at the limits, every top output
budgeted in every mode, every timing exception listed with its reason (`doc/signoff.rst`), a single top ECO stage of
threshold swaps with no routing, the hand-off scripts, and the project's target and floorplan checks, each seen
failing once on a bad input (`doc/signoff.rst`, `doc/verification.rst`); power and static drop measured by sign-off at
both levels; one clean `make signoff` of both levels to `SIGNOFF PASS`, with every own check passing
(`runs/clean_signoff.rst`). Releases 1.0 to 1.2 (`runs/release_1_0.rst`, `runs/release_1_1.rst`,
`runs/release_1_2.rst`) are earlier clean builds of both levels.

Open (nothing is listed in `signoff/pending`):
- `signoff run --release` was not run on either build (nothing is pending, and no fault is marked for releases only);
- the top's fast-corner hold margin is +3.2 ps at sign-off and +1.3 ps in flat timing (from `u_slice0` into its spine
  station), read and not looked into further;
- the slice's grid keeps the full rail-cut array, and its detailed route takes over an hour at 12.1 GB; spaced cuts
  were not tried on the slice;
- three known surviving mutants at the top (sign-off draws some of them in each run), which pass the bars and which no
  test at the top's ports can catch: a repeated comparison finds no output of `lda_top` that differs in any cycle
  (`doc/verification.rst`); the epoch-base fault among them is caught at the slice's own ports by the slice testbench;
- power comes from a workload run without cell delays, so glitch power is left out (sign-off's note), and the macro's
  power is only what its typical model states.

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the model's tests, the slice through global placement with its
floorplan check, and `signoff run --early` on the placed slice and on the top synthesized over the placed slice's views.
It took 15 minutes (913 s) on this machine at commit `0763540`, from a clean clone with an empty HOME, with
nothing else running.

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice`; the final stage is the slice's product, which sign-off, its views and hand-off read |
| `make slice-eco` | an ECO stage that routes the slice again, into the flow variant `eco` (`runs/slice_eco.rst`); no longer the product, outside the build and CI, and last run as the product at commit `37699d5` |
| `make slice-abstract` | the routed slice's LEF and one Liberty view a corner, each in its own session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | `lda_top` by stage to GDS, with the slice as a hardened block |
| `make top-eco` | the slices levelled with the top's registers, pins near the transition limit, setup misses (from release 1.2) and the last hold misses of the routed top mended (timed with sign-off's 5% OCV, from `cd123ec`), all by threshold swaps with no wire routed again, into the flow variant `eco`: the top's product, which sign-off and hand-off read |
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

`scripts/power_standin.py` is outside the build and CI: it runs sign-off's power and drop on copies of the
configurations whose limits carry a macro power entry of 0.0, which the locked limits no longer have, and it last ran
at commit `0b4962e`.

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
