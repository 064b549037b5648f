# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_slice after its ECO stage](runs/images/lda_slice_eco.png)

The design is not signed off as a whole. The slice is: its ECO variant, on a grid with straps at the channel edges,
is the slice's product and passes its whole `signoff run` (`SIGNOFF PASS lda_slice`, commit `81e841c`, on the build
of commit `f93b348`). The top signed off so far was built on the earlier slice's views with a power grid on M5, M8
and M9 and finished by its ECO stage (commit `5808fc3`): its setup is met (+13.9 ps), its hold misses by 1.4 ps at two
inputs at the fast corner, 16 pins behind that slice's unbuffered `scan_out` miss the slew limit, and its drop at the
slices is 2.89% against 2.25%. The top has been built again on the new slice's views through an ECO stage that sources
its SDC after the parasitics and lowers the inputs' hold budgets by 12 ps for its hold repair at the global route;
the flow reads setup -4.9 ps and hold -6.0 ps on it, and it has no sign-off yet. Every miss stands in `signoff/pending`.

The RTL is frozen at commit `9fa6093`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of both levels and the project's own checks (`runs/signoff.csv`, written by
`signoff run --record`): the slice after its ECO stage, round 4 (`runs/slice_eco.rst`, build of commit `f93b348`,
sign-off at commit `81e841c`), and the top after its ECO stage on commit `5808fc3` (`runs/top_eco.rst`, round 2, on
the top built at commit `6d31aab` over the earlier slice's views, `runs/top_grid.rst`). Every figure that rests on the macro's typical-only timing view or on a slice view
is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the top's synthesized and final netlists with the slices' RTL, and on the slice's netlists (sign-off `gatesim`, `+test=bist`, `+test=bist_fault`) | whole sign-off runs |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup +40.0 ps (SS), hold +6.0 ps (FF), +10.1 ps (TT), +13.1 ps (SS), in `func`, `bist` and `shift`; no pin over the slew limit, every port buffered | [runs/slice_eco.rst](runs/slice_eco.rst), round 4 |
| top setup and hold, all modes, extracted | no violation | after the ECO stage (round 2): setup +13.9 ps (SS); hold -1.4 ps and -0.5 ps at two inputs at FF in `func` and `bist` (**open**), `shift` met (+4.0 ps at FF); the base build missed hold by 2.2 ps and by 19.8 ps in `shift` | [runs/top_eco.rst](runs/top_eco.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | on the eco top (commit `5808fc3`): setup +4.9 ps; hold -49.0 ps at the top's inputs (slow; the flat input budgets count from the slices' registers) and -23.3 ps on the slice's own scan links (fast) (**open**) | `make flat-sta`, [doc/signoff.rst](doc/signoff.rst) |
| slice routing | no global-route overflow, no DRC | the ECO's fresh global route overflows 20 edges in the corridor, which detailed routing clears (**open** as a global-route figure); 0 router violations; `routing`, `lvs` and `drc` pass (36 of 117 windows) | [runs/slice_eco.rst](runs/slice_eco.rst), round 4 |
| top routing | no overflow, no DRC | 0 overflow, 0 router violations after the ECO's route of every net, 0 antenna violations, no short; `routing`, `lvs` and `drc` pass (the deck ran on 184 of 918 windows, with no marker beyond the classes that stock blocks show) | [runs/top_eco.rst](runs/top_eco.rst) |
| IR drop | 0.75% slice, 2.25% top | slice 0.706% VDD, 0.521% VSS (the channel-edge straps, [runs/slice_eco.rst](runs/slice_eco.rst) rounds 3 and 4); top 2.89% VDD and 2.53% VSS at the slices, from the bumps, with the macro model's 9.2 mW a macro (the specification takes 3 mW) (**open**) | sign-off `ir` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 27,445 after the ECO stage | `make check-targets-slice` |
| top's own cells | estimate 15,000, ceiling 30,000 | 25,000 at synthesis, 35,865 after the ECO stage | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54% | outline 1.490:1 (core 1.500:1), 54.4% | `make check-targets-slice` |
| top outline | 1.3:1, start utilization 52% | outline 1.295:1 (core 1.300:1), 52.5% | `make check-targets-top` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 21.0% (after its ECO), top 5.7% (after its ECO) | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 258, with 80 through the slices; every chain shifts in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL, synthesized and routed netlists | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | mean insertion 250 ps and skew 62 ps (SS); worst register clock slew 57.2 ps against 60 ps (TT); port skew 23.3 ps against 44.5 ps | sign-off `clocks`, [runs/slice_eco.rst](runs/slice_eco.rst) round 4 |
| top clock trees | `clk` and `aclk` balanced, slices level with the top's registers | `aclk` mean 20.2 ps after `clk` (slow), 21.0 ps before it (fast); `clk` skew 42.1 ps, insertion 557 ps (slow); slices' registers 31 to 76 ps before the top's (slow, the views' 243.5 ps latency added to the pin) | [runs/top_eco.rst](runs/top_eco.rst) |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the reference model with its case files, the RTL of
both levels at full size, the top-level testbench (eleven runs) with coverage and mutants at both levels, scan at both
levels (stitched by location and clock domain, shifted in simulation), the four-state check, clock trees and routing
to GDS at both levels, the slice's ECO stage as its product with its whole sign-off passing (`SIGNOFF PASS
lda_slice`: slack, slew, port buffers, clock slew and drop met), the slice's grid with a strap pair at each channel
edge (`make slice-check-grid`), the slice's routed abstract (one corner a session, without a driver on the inputs),
the top built on it with its own clock feed to each slice, the slice's GDS merged into the top's under its own via
names, the top's power grid on M5, M8 and M9 drawn by pdngen with no VDD to VSS short (`routing` and `lvs` pass) and
checked after each floorplan by `scripts/check_grid.py`, the top's ECO stage (`make top-eco`, the top that sign-off
and hand-off read), the shift mode's timing of `scan_out[1]`, and the project's target checks, each seen failing
once on a bad input (`doc/signoff.rst`, `doc/verification.rst`).

Open (each with its figure in `signoff/pending`):
- the top on the slice's ECO views: rebuilt through its ECO stage (round 4 of `runs/top_eco.rst`, commit `90798a0`),
  routed with 0 violations, but the flow's own final report reads setup -4.9 ps (SS) and hold -6.0 ps at one input
  (FF), and its whole sign-off had not ended when these figures were written; the top's figures in the table are
  those of the top built on the earlier slice's views;
- the top's drop at the slices, 2.89% on VDD and 2.53% on VSS against 2.25%, with M8 and M9 straps at the deck's
  widest and eight-row stacks; each slice drew 83.5 mW in the earlier slice's own run (83.8 mW after its ECO), 73.6 mW
  of it in macros that the macro's typical-only model puts at 9.2 mW each, where the specification takes 3 mW (an
  estimate);
- the top's hold after its ECO (round 2), -1.4 ps and -0.5 ps at two inputs at FF: a scratch session showed the
  global route's estimate reading these inputs about 11 ps better than the extraction, and the SDC, sourced before
  the parasitics, counting their budgets from another register than sign-off; the ECO stage now sources the SDC
  after the parasitics and repairs hold at the global route with the inputs' budgets 12 ps lower
  ([runs/top_eco.rst](runs/top_eco.rst), round 3), not yet signed off;
- 16 pins over the slew limit at the top, the buffers beside the earlier slice's unbuffered `scan_out` pins, which the
  slice's ECO buffers; they go once the top is built on its views;
- the slice ECO's fresh global route overflows 20 edges in the corridor, which detailed routing clears (review
  findings R1 and S8), and its router peaked at 20.2 GB;
- `levels` at the top, which reads the slice's whole run: that run now passes, so its pending row is removed, and the
  top's run has not been repeated since;
- the locked limits budget `scan_out` in `shift` only and the functional outputs in `func` and `bist` only, so the
  `constrained` items cannot all pass (the fix belongs in the limits);
- flat timing misses hold by 49.0 ps at the top's inputs, whose flat budgets count from the slices' registers, and by
  23.3 ps on the earlier slice's own scan links (top of commit `5808fc3`); it has not been run on the slice's ECO;
- `make signoff` and `make handoff` from a clean checkout have not run to their end on the ECO products: a run of
  commit `89832a7` (base variants) rebuilt both levels to GDS and gave `SIGNOFF OPEN` at each with the figures of the
  cached builds; a run of commit `f93b348` was stopped in the slice's detailed routing to leave the machine's memory to
  the product builds;
- four surviving mutants, which pass the bars and which no test at the ports can catch (`doc/verification.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the model's tests, the slice through global placement with its
floorplan check, and `signoff run --early` on the placed slice and on the top synthesized over the placed slice's views.
It took 15 minutes on this machine at commit `8127a11`, from a clean clone with an empty HOME, while other runs shared
the machine.

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice` |
| `make slice-eco` | the ECO stage on the routed slice, into the flow variant `eco`: the slice's product, which sign-off, its views and hand-off read |
| `make slice-abstract` | the routed slice's LEF and one Liberty view a corner, each in its own session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | `lda_top` by stage to GDS, with the slice as a hardened block |
| `make top-eco` | the ECO stage on the routed top (slew, hold and setup repair, every net routed again), into the flow variant `eco`: the top that sign-off and hand-off read |
| `make slice-check-grid` | the slice's grid at floorplan: no rail without a cut, no VDD-VSS overlap, a cut within 0.6 um of each rail end at a macro |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and one SDC a mode of each level, in `build/handoff` |
| `make check-targets-slice`, `check-targets-top` | utilization, aspect ratio, channels, SLVT share, scan chains and cells against the targets |
| `make flat-sta` | timing of the top with its four slices flat, in all three modes at the slow and fast corners |
| `make scan-shift-slice`, `scan-shift-top` | a shift simulation through every scan chain |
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
