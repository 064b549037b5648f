# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_slice after detailed routing](runs/images/lda_slice_final.png)

The design is not signed off. Both levels have been taken to GDS and through a whole `signoff run` in all three
modes. The slice misses only a few items by small margins. The top was built and judged on the views of the placed
slice, which are estimates, and it has not been rebuilt on the routed slice's views yet. Every miss stands in
`signoff/pending`.

The RTL is frozen at commit `9fa6093`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of both levels and the project's own checks, made on commit `9fa6093`
(`runs/signoff.csv`, written by `signoff run --record`). The top's database in those runs was built on the placed
slice's views (`runs/top_route_placed_views.rst`). Every figure that rests on the macro's typical-only timing view or
on a slice view is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the top's synthesized and final netlists with the slices' RTL, and on the slice's netlists (sign-off `gatesim`, `+test=bist`, `+test=bist_fault`) | whole sign-off runs |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup -59 ps (12 endpoints, `rst_n` into the collars), hold -22 ps (90 scan links at FF) (**open**) | [runs/slice_routed.rst](runs/slice_routed.rst) |
| top setup and hold, all modes, extracted | no violation | setup -5.66 ns, hold -6.18 ns at the slices' pins, on the placed slice views (**open**) | [runs/top_route_placed_views.rst](runs/top_route_placed_views.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | setup -162.6 ps (slow), hold -158.9 ps (slow) and -155.4 ps (fast) across the slice boundary, with the top built on the placed slice's views (**open**) | `make flat-sta` on both sign-off runs' netlists and SPEF |
| slice routing | no global-route overflow, no DRC | 13 overflowed global-route edges, routed over; 0 router violations | [runs/slice_routed.rst](runs/slice_routed.rst) |
| top routing | no overflow, no DRC | 0 overflow, 0 router violations; 193 deck markers in the power grid's via stacks (**open**) | [runs/top_route_placed_views.rst](runs/top_route_placed_views.rst) |
| IR drop | 0.75% slice, 2.25% top | slice 0.86% VDD, 0.90% VSS; top 27.0% VDD at the placed views' slice clock buffers (**open**) | sign-off `ir` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 26,147 routed | `make check-targets-slice` |
| top's own cells | estimate 15,000, ceiling 30,000 | 25,000 at synthesis, 33,400 routed | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54% | outline 1.490:1 (core 1.500:1), 54.4% | `make check-targets-slice` |
| top outline | 1.3:1, start utilization 52% | outline 1.295:1 (core 1.300:1), 52.5% | `make check-targets-top` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 22.0%, top 6.0% (routed) | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 258, with 80 through the slices; every chain shifts in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL, synthesized and routed netlists | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | insertion 216 to 322 ps, skew 70 ps (slow); 19 clock pins over the 60 ps slew limit at TT (**open**) | [runs/slice_routed.rst](runs/slice_routed.rst) |
| top clock trees | `clk` and `aclk` balanced | `aclk` mean 13.3 ps after `clk` (slow), 10.7 ps before it (fast); `clk` skew 46.5 ps | [runs/top_route_placed_views.rst](runs/top_route_placed_views.rst) |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the reference model with its case files, the RTL of
both levels at full size, the top-level testbench (eleven runs) with coverage and mutants at both levels, scan at both
levels (stitched by location and clock domain, shifted in simulation), the four-state check, clock trees and routing
to GDS at both levels, the slice's routed abstract (one corner a session, without a driver on the inputs), the hand-off
views (`make handoff`), and the project's target checks, each seen failing once on a bad input (`doc/signoff.rst`,
`doc/verification.rst`).

Open (each with its figure in `signoff/pending`):
- the top has not been rebuilt on the routed slice's views; its slack, electrical and drop misses come from the placed
  views, whose `clk` and `scan_en` pins carry 1,566 fF and 5,155 fF (the routed views carry 15 fF and 1.3 fF);
- the top's power grid: 193 deck markers in the M5 to M8 via stacks over the slices and the DMA buffer;
- the slice's last misses: 12 setup endpoints from `rst_n` (-59 ps), 90 hold endpoints on scan links at FF (-22 ps),
  871 scan-enable pins over the slew limit, 19 clock pins over 60 ps at TT, scan inputs without a port buffer, and a
  drop of 0.86% and 0.90% against 0.75%; no ECO stage has been written yet;
- 13 global-route overflows in the slice's corridor, cleared by detailed routing (review findings R1 and S8);
- the top's `scan_out[1]` is untimed in every mode, cause not traced;
- the locked limits budget `scan_out` in `shift` only and the functional outputs in `func` and `bist` only, so the
  `constrained` items cannot all pass (the fix belongs in the limits);
- flat timing misses the hold at every slice input by up to 159 ps, because the top's tree was balanced against
  views that carry no slice clock latency; the `levels` check needs the slice's GDS in the top's configuration once the
  top is rebuilt on the routed views;
- four surviving mutants, which pass the bars and which no test at the ports can catch (`doc/verification.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the model's tests, the slice through global placement with its
floorplan check, and `signoff run --early` on the placed slice and on the top synthesized over the placed slice's views.
It took 11 minutes on this machine at commit `a6ffdde`, from a clean clone with an empty HOME.

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice` |
| `make slice-abstract` | the routed slice's LEF and one Liberty view a corner, each in its own session |
| `make top-place`, `top-cts`, `top-route`, `top-final` | `lda_top` by stage to GDS, with the slice as a hardened block |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make handoff` | GDS, LEF, Liberty (slow, typical, fast), netlist, SPEF and one SDC a mode of each level, in `build/handoff` |
| `make check-targets-slice`, `check-targets-top` | utilization, aspect ratio, channels, SLVT share, scan chains and cells against the targets |
| `make flat-sta` | timing of the top with its four slices flat, in all three modes at the slow and fast corners |
| `make scan-shift-slice`, `scan-shift-top` | a shift simulation through every scan chain |
| `make four-state`, `four-state-netlist`, `four-state-layout` | no control output unknown after reset, on RTL and netlists |
| `make slice-check-floorplan` | the slice's floorplan and scan targets on the placed database (CI) |
| `make test` | the model's tests |

Each stage reruns when the content of its inputs changes. `build/` may be a link to a cache folder.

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
