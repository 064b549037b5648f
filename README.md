# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_slice after its ECO stage](runs/images/lda_slice_eco.png)

The design is not signed off as a whole. The slice is: its ECO variant, on a grid with straps at the channel edges, is
the slice's product and passes its whole `signoff run` (`SIGNOFF PASS lda_slice`, commit `81e841c`, on the build of
commit `f93b348`), and clean clones of commits `caf6eae` and `352ba70` rebuilt it from RTL through `make signoff` to
the same verdict. The top is built on that slice's views and finished by eight ECO stages (`runs/top_eco.rst`, rounds
4 to 8). Its whole sign-off after eco8 at commit `85ad98f` meets setup, hold and slew in every mode and corner and is
open only on two items: the drop at the slices (2.51% against 2.25%, where the locked macro power adds 3 mW to the
macro model's own 6.2 mW, and 1.66% at most on eco8 with each macro at the 3 mW that the requirements take, an
estimate) and the `constrained` output budgets that the locked limits give in some modes only. Flat timing across both
levels meets setup everywhere and hold in `shift`, and no path from a register misses hold; in `func` and `bist` hold
misses by 2.4 ps at one input at SS and by 1.5 ps behind `m_axis_tready` at FF (-47.8 and -15.6 ps before round 8),
where the flat budgets count from the slices' registers too. Every miss stands in `signoff/pending`.

The RTL is frozen at commit `9fa6093`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of both levels and the project's own checks (`runs/signoff.csv`, written by
`signoff run --record`): the slice after its ECO stage, round 4 (`runs/slice_eco.rst`, build of commit `f93b348`,
sign-off at commit `81e841c`), and the top after its eighth ECO stage (`runs/top_eco.rst`, round 8, build and
sign-off at commit `85ad98f`). Every figure that rests on the macro's typical-only timing view or on a
slice view is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the top's synthesized and final netlists with the slices' RTL, and on the slice's netlists (sign-off `gatesim`, `+test=bist`, `+test=bist_fault`) | whole sign-off runs |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup +40.0 ps (SS), hold +6.0 ps (FF), +10.1 ps (TT), +13.1 ps (SS), in `func`, `bist` and `shift`; no pin over the slew limit, every port buffered | [runs/slice_eco.rst](runs/slice_eco.rst), round 4 |
| top setup and hold, all modes, extracted | no violation | after eco8 (round 8): setup +7.0 ps (SS); hold +8.2 ps (FF), +29.1 ps (SS) and +16.9 ps (TT) in `func` and `bist`; `shift` met (hold +8.2 ps at FF); no pin over the slew limit (worst 0.293 ns at SS), every port buffered | [runs/top_eco.rst](runs/top_eco.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | top after eco8 on the slice's ECO: setup +11.3 ps; `shift` met; no hold miss on a path from a register; in `func` and `bist` hold -2.4 ps (SS) at one input and -1.5 ps (FF) at 24 registers behind `m_axis_tready`, whose flat budgets count from the slices' registers too (**open**; -47.8 and -15.6 ps on eco5) | `make flat-sta`, [doc/signoff.rst](doc/signoff.rst) |
| slice routing | no global-route overflow, no DRC | the ECO's fresh global route overflows 20 edges in the corridor, which detailed routing clears (**open** as a global-route figure); 0 router violations; `routing`, `lvs` and `drc` pass (36 of 117 windows) | [runs/slice_eco.rst](runs/slice_eco.rst), round 4 |
| top routing | no overflow, no DRC | eco7's incremental global route wrote no congestion report; every signal net routed again, 0 router violations after 5 iterations; eco8 routes nothing; `routing`, `lvs` and `drc` pass, with no marker beyond the classes that stock blocks show | [runs/top_eco.rst](runs/top_eco.rst), rounds 6 to 8 |
| IR drop | 0.75% slice, 2.25% top | slice 0.706% VDD, 0.521% VSS (the channel-edge straps, [runs/slice_eco.rst](runs/slice_eco.rst) rounds 3 and 4); top 2.51% on VDD (eco8) at the slices with each macro at 9.2 mW, the locked 3 mW added to the model's own 6.2 mW (**open**); 1.66% VDD and 1.11% VSS on eco8 with each macro at 3 mW as the requirements take it (an estimate, `make signoff-top-ir-estimate`) | sign-off `ir` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 27,445 after the ECO stage | `make check-targets-slice` |
| top's own cells | estimate 15,000, ceiling 30,000 | 25,000 at synthesis, 37,500 after eco8 | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54% | outline 1.490:1 (core 1.500:1), 54.4% | `make check-targets-slice` |
| top outline | 1.3:1, start utilization 52% | outline 1.295:1 (core 1.300:1), 52.5% | `make check-targets-top` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 21.0% (after its ECO), top 5.8% (after eco8) | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 258, with 80 through the slices; every chain shifts in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL, synthesized and routed netlists | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | mean insertion 250 ps and skew 62 ps (SS); worst register clock slew 57.2 ps against 60 ps (TT); port skew 23.3 ps against 44.5 ps | sign-off `clocks`, [runs/slice_eco.rst](runs/slice_eco.rst) round 4 |
| top clock trees | `clk` and `aclk` balanced, slices level with the top's registers | after eco8: `aclk` mean 14.3 ps after `clk` (slow); `clk` skew 37.4 ps, insertion 541 ps (slow); slices' registers 37 to 66 ps before the top's (slow) and from 17 ps before to 21 ps after them (fast), the views' latency added to the pin (**open** as a balance); edges at the slices' `clk` pins 36 to 53 ps (fast, eco5); worst register clock slew 29.0 ps; port skew 21.0 ps against 44.5 ps | [runs/top_eco.rst](runs/top_eco.rst), rounds 5 to 8 |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the reference model with its case files, the RTL of
both levels at full size, the top-level testbench (eleven runs) and the slice testbench (two runs) with coverage and
mutants at both levels, scan at both levels (stitched by location and clock domain, shifted in simulation), the
four-state check, clock trees and routing to GDS at both levels, the slice's ECO stage as its product with its whole
sign-off passing (`SIGNOFF PASS lda_slice`: slack, slew, port buffers, clock slew and drop met), rebuilt from a clean
clone through `make signoff` to the same verdict, the slice's grid with a strap pair at each channel edge (`make
slice-check-grid`), the slice's routed abstract (one corner a session, without a driver on the inputs), the top built
on it with its own clock feed to each slice, the slice's GDS merged into the top's under its own via names, the top's
power grid on M5, M8 and M9 drawn by pdngen with no VDD to VSS short (`routing` and `lvs` pass) and checked after each
floorplan by `scripts/check_grid.py`, the top's eight ECO stages (`make top-eco` to `top-eco8`; eco8 is the top that
sign-off and hand-off read) with setup, hold and slew met in sign-off, a repeater on each slice's clock feed so that
the slices' `clk` pins see sharp edges, the `ep_base` broadcasts buffered into the slices, the top's inputs repaired
for hold against the flat design's budgets, flat timing with no hold miss on a path from a register and none in
`shift`, `levels` at the top, and the project's target checks, each seen failing once on a bad input
(`doc/signoff.rst`, `doc/verification.rst`).

Open (each with its figure in `signoff/pending`):
- the top's drop at the slices, 2.51% on VDD against 2.25%: sign-off adds the locked 3 mW to each macro model's own
  6.2 mW and counts each slice at its own run's 83.8 mW, while the requirements take each macro at 3 mW; with each
  slice at 34.2 mW (its 10.2 mW outside the macros and eight macros at 3 mW) the drop on eco8 is 1.66% on VDD and 1.11% on VSS at 158.6 mW
  (`signoff/lda_top_ir_estimate.toml`, an estimate); the locked setting is listed as misstating the requirements;
- flat timing misses hold in `func` and `bist` by 2.4 ps at one input at the slow corner and by 1.5 ps at 24
  registers behind `m_axis_tready` at the fast one, whose flat budgets count from every register of the flat design,
  slices included; `m_axis_tready` took that budget without the hold margin, since its paths had 13 ps of setup slack
  at SS ([doc/signoff.rst](doc/signoff.rst));
- the slices' registers stand 37 to 66 ps before the top's at the slow corner and from 17 ps before to 21 ps after
  them at the fast one: the feeds carry more wire delay than the register tree, and wire delay does not scale between
  corners as cell delay does. eco4 repaired hold at the slices' inputs with margins taken from flat timing of eco3,
  and those margins stay;
- the locked limits budget `scan_out` in `shift` only and the functional outputs in `func` and `bist` only, so the
  `constrained` items cannot all pass (the fix belongs in the limits);
- the slice ECO's fresh global route overflows 20 edges in the corridor, which detailed routing clears (review
  findings R1 and S8), and its router peaked at 20.2 GB; the top's routers peak at 26 to 28 GB, so no two run side by
  side;
- `make signoff` and `make handoff` from a clean checkout have not run to their end on the ECO products. Clean
  clones of commits `caf6eae` and `352ba70` rebuilt the slice from RTL and passed its whole sign-off (`SIGNOFF PASS
  lda_slice`, 30 checks, its `record` matching `runs/signoff.csv`); the second one's slice netlist, database, LEF and
  Liberty views are byte-identical to the cached build's, and its GDS differs only in the dates of its library and
  structure records. On that build folder, clean clones of later commits have passed the slice's whole sign-off
  again (commits `2c17dcd` and `989874f`, the latter with the slice testbench) and built the top through its base
  route, `eco` and `eco2` (0 router violations each); the rest of the chain (eco3 to eco8, four of them routers of 45
  to 60 minutes, then the top's sign-off) takes longer than the rest of one working session. `make handoff` on the
  cached products wrote every hand-off view of both levels: the slice's from its ECO at commit `4234584`, the top's
  from eco8 at commit `85ad98f`;
- weaknesses that sign-off does not judge: on eco8, 17 slice input pins over 288 ps at SS, 4 of them scan inputs over
  the library's 320 ps (worst 335 ps; 616 ps and 168 pins over 320 ps on eco5), which the slice's views give no limit;
  the DMA macro's clock pins at 383 ps (SS), 116 um from their buffer (sign-off's clock slew check reads the
  registers' clock pins); the repairs of eco5 to eco7 timed their new nets without wires;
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
It took 13 minutes on this machine at commit `2730d8e`, from a clean clone with an empty HOME, while other runs shared
the machine.

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice` |
| `make slice-eco` | the ECO stage on the routed slice, into the flow variant `eco`: the slice's product, which sign-off, its views and hand-off read |
| `make slice-abstract` | the routed slice's LEF and one Liberty view a corner, each in its own session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | `lda_top` by stage to GDS, with the slice as a hardened block |
| `make top-eco` | the ECO stage on the routed top (slew, hold and setup repair, every net routed again), into the flow variant `eco` |
| `make top-eco2`, `top-eco3` | slew, hold and setup repair on the eco variant's extraction with every net routed again on its guides (`eco2`), then threshold swaps for slew with no routing (`eco3`) |
| `make top-eco4` | hold repair at the slices' inputs with margins from flat timing, every net routed again on its guides |
| `make top-eco5` | a repeater halfway along the last stage of each slice's clock feed, hold and setup repair, every net routed again on its guides |
| `make top-eco6` | the slices' input pins buffered under 288 ps, hold at the inputs repaired against the flat design's budgets, every net routed again on its guides |
| `make top-eco7` | setup and the inputs' flat hold repaired on eco6's extraction, every net routed again on its guides |
| `make top-eco8` | threshold swaps on eco7's wires for input paths under 5 ps of setup, no wire routed again: the top that sign-off and hand-off read |
| `make signoff-top-ir-estimate` | the top's power and drop with each macro at 3 mW, an estimate beside the whole sign-off |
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
