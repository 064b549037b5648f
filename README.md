# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_top, rebuilt, after its final stage](runs/images/lda_top_rebuild.png)

The design is not signed off. The top was rebuilt this round from synthesis with its clock, its drivers into the
slices and its scan chains designed in (`runs/top_rebuild.rst`): `clk` enters at the north end of the spine and feeds
the four slices through a hub, the slices' registers stand level with the top's within 10 ps at SS and FF on their
views' latency, each spine station drives its own slice, and the chains are stitched leaf by leaf after the tree. It
routes in one pass with no ECO stage, and its whole sign-off (build of commit `98a7c76`, sign-off at commit
`81dc438`) fails only on hold, by 6.5 ps at a few digest inputs and 7.0 ps at one scan input, besides the power and
drop checks that sign-off cannot run: it refuses the limits' macro power of 0.0, and a stand-in run of sign-off with
0.001 mW measures the drop instead. The slice's product is still its ECO variant, whose whole sign-off passed before
the limits changed (`SIGNOFF PASS lda_slice`, commit `81e841c`) and is `SIGNOFF OPEN` with them, open only on the
power rows (commit `15dedef`). Flat timing across both levels meets setup
everywhere but misses hold at the inputs by about 35 ps, because the slices' registers stand later than their views'
latency says. Every miss stands in `signoff/pending`, and release 1.0 is not made.

The RTL is frozen at commit `9fa6093`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of both levels and the project's own checks: the slice after its ECO stage,
round 4 (`runs/slice_eco.rst`, build of commit `f93b348`, sign-off at commit `81e841c`, `runs/signoff.csv`), and the
rebuilt top (`runs/top_rebuild.rst`, build of commit `98a7c76`, sign-off and checks at commit `81dc438`). Every figure
that rests on the macro's typical-only timing view or on a slice view is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the whole design's final netlists, the top's with each slice's (`make march-netlist`, 33 of 33 macros), and the fault run fails on its one bit | `make march-netlist`, sign-off `gatesim` |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup +40.0 ps (SS), hold +6.0 ps (FF), +10.1 ps (TT), +13.1 ps (SS), in `func`, `bist` and `shift`; no pin over the slew limit, every port buffered | [runs/slice_eco.rst](runs/slice_eco.rst), round 4 |
| top setup and hold, all modes, extracted | no violation | setup +12.0 ps (SS); hold -6.5 ps at SS and FF at 3 to 6 digest inputs in `func` and `bist`, -7.0 ps (SS) and -3.2 ps (FF) at scan inputs in `shift` (**open**); no pin over the 320 ps limit, the slices' input pins included (worst 310 ps at SS) | [runs/top_rebuild.rst](runs/top_rebuild.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | setup +12.0 ps (SS); hold -35.5 ps (SS) and -33.9 ps (FF) at the inputs, -36.0 ps at scan inputs in `shift` (**open**); no hold miss on a path from a register; every output constrained in every mode | `make flat-sta`, [doc/signoff.rst](doc/signoff.rst) |
| slice routing | no global-route overflow, no DRC | the ECO's fresh global route overflows 20 edges in the corridor, which detailed routing clears (**open** as a global-route figure); 0 router violations; `routing`, `lvs` and `drc` pass | [runs/slice_eco.rst](runs/slice_eco.rst), round 4 |
| top routing | no overflow, no DRC | global route 0 overflow (7.3% used); 0 router violations after 7 passes (40 min, 24.4 GB); `routing`, `lvs` and `drc` pass, with no marker beyond the classes that stock blocks show | [runs/top_rebuild.rst](runs/top_rebuild.rst) |
| IR drop | 0.75% slice, 2.25% top | sign-off refuses the limits' macro power of 0.0 (**open**, a `tool:` row); the stand-in with 0.001 mW reads the slice at 0.706% VDD and 0.521% VSS (59.8 mW) and the rebuilt top at 1.79% VDD and 2.01% VSS (260.2 mW, each slice at 59.8 mW) | `make signoff-power-standin` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 27,445 after the ECO stage | `make check-targets-slice` |
| top's own cells | estimate 15,000, corrected planned size 25,000, ceiling 30,000 | 25,462 at synthesis (the stations kept as modules), 30,296 after routing | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54%, die at most 10,180 um^2 | outline 1.490:1 (core 1.500:1), 54.4%, 10,172 um^2 | `make check-targets-slice`, sign-off `goals` |
| top outline | 1.3:1, start utilization 52%, die at most 88,000 um^2 | outline 1.295:1 (core 1.300:1), 52.7%, 87,946 um^2 | `make check-targets-top`, sign-off `goals` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 21.0% (after its ECO), top 13.8% | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 270, with 80 through the slices; all 104 shift in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL, synthesized and routed netlists | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | mean insertion 250 ps and skew 62 ps (SS); worst register clock slew 57.2 ps against 60 ps (TT); port skew 23.3 ps against 44.5 ps | sign-off `clocks`, [runs/slice_eco.rst](runs/slice_eco.rst) round 4 |
| top clock trees | `clk` and `aclk` balanced, slices level with the top's registers | `clk` insertion 402 ps and skew 48.7 ps (SS, 541 ps before); slices' registers -1.4 to +4.1 ps from the top's at SS and +5.5 to +10.1 ps at FF, the views' latency added to the pin; slices' and DMA macro's clock pins at 23 and 32 ps of slew (383 ps before); `aclk` +10.8 ps (SS) and -20.2 ps (FF) from `clk`; port skew 30.5 ps against 44.5 ps | [runs/top_rebuild.rst](runs/top_rebuild.rst) |

## Closed and open

Closed: the specification, interface, integration notes and review table (`doc/`), the reference model with its case
files, the RTL of both levels at full size, the top-level testbench (eleven runs) and the slice testbench (two runs)
with coverage and mutants at both levels, scan at both levels (shifted in simulation), the four-state check, the march
test on the whole design's netlists, the slice's ECO stage as its product with its whole sign-off passing before the
limits changed, the slice's grid and routed abstract, the top rebuilt with its clock designed from the floorplan (one
feed structure for the slices, SLVT register tree, the DMA macro's clock buffer beside it), a driver in each spine
station for its own slice, the design's transition limit at the slices' input pins, scan chains stitched leaf by leaf
after the tree with a check that no functional load moves, the top's outline fixed at the limits, every top output
budgeted in every mode (`constrained` passes), a single top ECO stage, the hand-off scripts, the power stand-in, and
the project's target checks, each seen failing once on a bad input (`doc/signoff.rst`, `doc/verification.rst`).

Open (each with its figure in `signoff/pending`):
- hold at the top: -6.5 ps at 3 to 6 digest inputs (`func`, `bist`, SS and FF) and -7.0 ps at one scan input
  (`shift`, SS). The global route's repair left +10 ps on its estimate, which extraction took away. `make top-eco`
  mends hold by threshold swaps with no routing and found one cell to swap; adding hold buffers made the router go
  over the whole die again, so the next round repairs these inputs before the detailed route;
- flat timing misses hold at the inputs by about 35 ps: its budgets count from every register of the flat design, and
  the slices' registers stand later than their views' latency (the slice's register mean is 268.9 ps at SS against
  the views' 236.6 ps). The top levels the slices by the views' latency; leveling them by the slice's measured register
  mean is the next step;
- power and drop: sign-off refuses the limits' `macro_mw` of 0.0 at both levels (`tool:` rows); the stand-in measures
  them with sign-off itself;
- the slice's base route is not yet its product: the ECO's fresh global route overflows 20 edges in the corridor
  (review findings R1 and S8), and the slice's ECO routes every net again;
- detailed routing costs 40 minutes and 24 GB at the top and an hour and 10 to 16 GB at the slice, so the two do not run
  side by side, and `make signoff` from a clean checkout has not run to its end within one session;
- three surviving mutants at the top, which pass the bars and which no test at the top's ports can catch; the
  epoch-base fault among them is caught at the slice's own ports by the slice testbench (`doc/verification.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the model's tests, the slice through global placement with its
floorplan check, and `signoff run --early` on the placed slice and on the top synthesized over the placed slice's views.
It took 12 minutes on this machine at commit `92e2b99`, from a clean clone with an empty HOME, while other runs shared
the machine.

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice` |
| `make slice-eco` | the ECO stage on the routed slice, into the flow variant `eco`: the slice's product, which sign-off, its views and hand-off read |
| `make slice-abstract` | the routed slice's LEF and one Liberty view a corner, each in its own session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | `lda_top` by stage to GDS, with the slice as a hardened block; the final stage is the top that sign-off and hand-off read |
| `make top-eco` | the last hold misses of the routed top mended by threshold swaps with no wire routed again, into the flow variant `eco` (not the product yet) |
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
