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
modes. The slice misses a few items by small margins; its ECO variant meets timing and slew but not yet clock slew
and drop, and a grid with straps at the channel edges brings the drop of a rebuilt slice under its limit. The top is
built on the routed slice's views with a power grid on M5, M8 and M9 and finished by its ECO stage: its setup is met
(+13.9 ps), its hold misses by 1.4 ps at two inputs at the fast corner, 16 pins behind the slice's unbuffered
`scan_out` miss the slew limit, and its drop at the slices is 2.89% against 2.25%. Every miss stands in
`signoff/pending`.

The RTL is frozen at commit `9fa6093`. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of both levels and the project's own checks (`runs/signoff.csv`, written by
`signoff run --record`): the slice as routed on commit `9fa6093`, and the top after its ECO stage on commit `5808fc3`
(`runs/top_eco.rst`, round 2, on the top built at commit `6d31aab`, `runs/top_grid.rst`). Every figure that rests on the macro's typical-only timing view or on a slice view
is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on the top's synthesized and final netlists with the slices' RTL, and on the slice's netlists (sign-off `gatesim`, `+test=bist`, `+test=bist_fault`) | whole sign-off runs |
| coverage | 90% of lines and branches | top 99.7% and 99.3%, slice 100% and 100% | sign-off `coverage` |
| slice setup and hold, all modes, SS/TT/FF, extracted | no violation | setup -59 ps (12 endpoints, `rst_n` into the collars), hold -22 ps (90 scan links at FF) (**open**); the ECO stage (round 2) signs off setup +41.3 ps and hold +0.5 ps (FF) with no slew pin, not yet taken | [runs/slice_routed.rst](runs/slice_routed.rst), [runs/slice_eco.rst](runs/slice_eco.rst) |
| top setup and hold, all modes, extracted | no violation | after the ECO stage (round 2): setup +13.9 ps (SS); hold -1.4 ps and -0.5 ps at two inputs at FF in `func` and `bist` (**open**), `shift` met (+4.0 ps at FF); the base build missed hold by 2.2 ps and by 19.8 ps in `shift` | [runs/top_eco.rst](runs/top_eco.rst) |
| flat timing across both levels | all modes, slow and fast, no violation | on the eco top (commit `5808fc3`): setup +4.9 ps; hold -49.0 ps at the top's inputs (slow; the flat input budgets count from the slices' registers) and -23.3 ps on the slice's own scan links (fast) (**open**) | `make flat-sta`, [doc/signoff.rst](doc/signoff.rst) |
| slice routing | no global-route overflow, no DRC | 13 overflowed global-route edges, routed over; 0 router violations | [runs/slice_routed.rst](runs/slice_routed.rst) |
| top routing | no overflow, no DRC | 0 overflow, 0 router violations after the ECO's route of every net, 0 antenna violations, no short; `routing`, `lvs` and `drc` pass (the deck ran on 184 of 918 windows, with no marker beyond the classes that stock blocks show) | [runs/top_eco.rst](runs/top_eco.rst) |
| IR drop | 0.75% slice, 2.25% top | slice 0.86% VDD, 0.90% VSS (**open**; a rebuild with the channel-edge straps now in the grid reads 0.71% and 0.55%, [runs/slice_eco.rst](runs/slice_eco.rst) round 3, not yet the slice's product); top 2.89% VDD and 2.53% VSS at the slices, from the bumps, with the macro model's 9.2 mW a macro (the specification takes 3 mW) (**open**) | sign-off `ir` |
| slice cells | estimate 22,000, ceiling 44,000 | 22,355 at synthesis, 26,147 routed | `make check-targets-slice` |
| top's own cells | estimate 15,000, ceiling 30,000 | 25,000 at synthesis, 35,865 after the ECO stage | `make check-targets-top` |
| slice outline | 1.5:1, start utilization 54% | outline 1.490:1 (core 1.500:1), 54.4% | `make check-targets-slice` |
| top outline | 1.3:1, start utilization 52% | outline 1.295:1 (core 1.300:1), 52.5% | `make check-targets-top` |
| channel between stacked slices | at most 12 um | 3.78 um | `make check-targets-top` |
| SLVT share | at most 35% at each level | slice 22.0%, top 5.7% (routed) | `make check-targets-*` |
| scan chains | at most 300 flops | slice 20 of 201 to 217; top 24 of 116 to 258, with 80 through the slices; every chain shifts in simulation | `make check-targets-*`, `make scan-shift-*` |
| control outputs after reset | never unknown | none unknown on RTL, synthesized and routed netlists | `make four-state*` |
| slice clock tree | balanced, macros on the register tree | insertion 216 to 322 ps, skew 70 ps (slow); 19 clock pins over the 60 ps slew limit at TT (**open**) | [runs/slice_routed.rst](runs/slice_routed.rst) |
| top clock trees | `clk` and `aclk` balanced, slices level with the top's registers | `aclk` mean 20.2 ps after `clk` (slow), 21.0 ps before it (fast); `clk` skew 42.1 ps, insertion 557 ps (slow); slices' registers 31 to 76 ps before the top's (slow, the views' 243.5 ps latency added to the pin) | [runs/top_eco.rst](runs/top_eco.rst) |

## Closed and open

Closed: the specification, interface and review table (`doc/`), the reference model with its case files, the RTL of
both levels at full size, the top-level testbench (eleven runs) with coverage and mutants at both levels, scan at both
levels (stitched by location and clock domain, shifted in simulation), the four-state check, clock trees and routing
to GDS at both levels, the slice's routed abstract (one corner a session, without a driver on the inputs), the top
built on it with its own clock feed to each slice, the slice's GDS merged into the top's under its own via names, the
power grid on M5, M8 and M9 drawn by pdngen with no VDD to VSS short (`routing` and `lvs` pass) and checked after
each floorplan by `scripts/check_grid.py`, the top's ECO stage (`make top-eco`, the top that sign-off and hand-off
read), the shift mode's timing of `scan_out[1]`, and the project's target checks,
each seen failing once on a bad input (`doc/signoff.rst`, `doc/verification.rst`).

Open (each with its figure in `signoff/pending`):
- the top's drop at the slices, 2.89% on VDD and 2.53% on VSS against 2.25%, with M8 and M9 straps at the deck's
  widest and eight-row stacks; each slice draws 83.5 mW in its own run, 73.6 mW of it in macros that the macro's
  typical-only model puts at 9.2 mW each, where the specification takes 3 mW (an estimate);
- the top's hold after its ECO, -1.4 ps and -0.5 ps at two inputs at FF: the ECO's second hold repair, at the
  fresh global route, sees the input paths against clock arrivals that its estimate places elsewhere than the
  extraction; a repair on the routed database with only the changed nets routed again is the next step (its
  incremental route stopped on DRT-1231 in a first form of the stage);
- 16 pins over the slew limit at the top, the buffers beside the slices' unbuffered `scan_out` pins;
- the slice's last misses: 12 setup endpoints from `rst_n` (-59 ps), 90 hold endpoints on scan links at FF (-22 ps),
  871 scan-enable pins over the slew limit, 19 clock pins over 60 ps at TT, 30 scan ports without a port buffer, and a
  drop of 0.86% and 0.90% against 0.75% at channel edges whose rails are fed from one end; the grid now adds a strap
  pair inside each such edge (checked by `make slice-check-grid`), and a rebuild of the slice with it reads 0.71% and
  0.55% in sign-off's `ir`, but the slice's product, its views and the top have not been built again with it;
- the slice's ECO stage (`make slice-eco`, round 2) routes clean and its own sign-off passes setup (+41.3 ps), hold
  (+0.5 ps at FF) and slew, but fails clock slew at 5 pins (115.6 ps at TT, one clock copy driving a far group across
  a macro) and the drop (0.82% and 0.86%), so the slice's views and the top still take the routed slice before the
  ECO; round 3 (a clock copy at its far group's centroid, hold to 10 ps) on the rebuilt slice was stopped in
  detailed routing with 12 violations at its 21st pass and has no sign-off;
- 13 global-route overflows in the slice's corridor, cleared by detailed routing (review findings R1 and S8);
- `levels` at the top waits for the slice's own run to pass;
- the locked limits budget `scan_out` in `shift` only and the functional outputs in `func` and `bist` only, so the
  `constrained` items cannot all pass (the fix belongs in the limits);
- flat timing misses hold by 49.0 ps at the top's inputs, whose flat budgets count from the slices' registers, and by
  23.3 ps on the slice's own scan links;
- `make handoff` has been tried piece by piece, not run to its end;
- `make signoff` from a clean checkout has not run to its end: a run of commit `c6b84a3` was stopped in the slice's
  detailed routing; a run of commit `7d3c617` showed that one make with `-j2` passed its job slots to the flow's own
  make, which ran the slice's synthesis steps out of order (fixed in `89832a7`). A run of `make signoff` on a clean
  clone of `89832a7`, whose top product was still the base variant, rebuilt both levels to GDS and ran both sign-offs:
  `SIGNOFF OPEN` at each, with the figures of the builds above (the top: hold -2.2 ps at FF and -19.8 ps in `shift`,
  17 slew pins, 2.89% and 2.53%). Its own checks and `make handoff` had not ended when these figures were written;
- four surviving mutants, which pass the bars and which no test at the ports can catch (`doc/verification.rst`).

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the model's tests, the slice through global placement with its
floorplan check, and `signoff run --early` on the placed slice and on the top synthesized over the placed slice's views.
It took 14 minutes on this machine at commit `4384185`, from a clean clone with an empty HOME, while other runs shared
the machine.

| command | what it does |
|---|---|
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final` | `lda_slice` by stage to GDS under `build/lda_slice` |
| `make slice-eco` | the ECO stage on the routed slice, into the flow variant `eco` (not yet the slice's product) |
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
