# magnolia-lda

magnolia-lda is the per-flow latency and loss estimator of a data-center switch ASIC. Each of the four packet pipes
sends one ingress and one egress digest per packet to its own slice, which counts packets and sums timestamps in hashed
buckets for the open epoch. When an epoch retires, each slice pairs its ingress and egress buckets, keeps those that
one flow alone has hit, and sends loss and delay sums to the top, which divides delay by count and streams 64-bit
records to the telemetry DMA on AXI4-Stream. The block has four mirrored slice partitions (`lda_slice`, eight
128 x 64 macros each) around a spine in the top (`lda_top`, one more macro for the DMA buffer), memory BIST and full
scan, and targets ASAP7 at 1.125 GHz with OpenROAD-flow-scripts.

![lda_slice after global placement](runs/images/lda_slice_place.png)

The design is not signed off. It has been taken through global placement at both levels; clock trees, routing, GDS
and the whole sign-off run are the next work.

## Targets and results

Figures come from commit `67694b7` (the slice run, repeated from a clean checkout by `make ci`) unless a row names another run. Timing figures after placement use ideal clocks at
the slow corner with 5% derates, 10% on the macros and 25 ps setup uncertainty; they are not sign-off figures. Every
figure that rests on the macro's abstract or typical-only timing view is an estimate.

| target | requirement | result | from |
|---|---|---|---|
| throughput | 8 digests per cycle | 8.00 | bench `+test=workload` (`FIGURE digests_per_cycle`) |
| export sweep | at most 136 cycles, stalls excluded | 126 | bench `+test=workload` (`FIGURE export_cycles`) |
| march test over AXI4-Lite on all 33 macros | passes in netlist simulation | passes on RTL; all 33 fail bits set with one stuck bit per macro; netlist simulation not run | bench `+test=bist`, `+test=bist_fault` |
| slice timing at 889 ps | WNS no worse than -44 ps at placement | +147.7 ps, TNS 0 | [runs/slice_fenced_placement.rst](runs/slice_fenced_placement.rst) |
| top timing at 889 ps | WNS no worse than -44 ps at placement | +9.0 ps, TNS 0, hold +14.7 ps, on the first slice abstract | [runs/top_first_placement.rst](runs/top_first_placement.rst) |
| slice cells | estimate 22,000, ceiling 44,000 | 20,353 at flat synthesis, 21,868 placed (hierarchical synthesis) | queue depth 24, [runs/slice_queue_depth.rst](runs/slice_queue_depth.rst) |
| top's own cells | estimate 15,000, ceiling 30,000 | 25,000 at synthesis | [runs/top_first_placement.rst](runs/top_first_placement.rst) |
| slice outline | 1.5:1, start utilization 54% | core 123.12 x 82.08 um (1.500:1), 54.9% | floorplan check |
| top outline | 1.3:1, start utilization 52% | core 333.13 x 256.23 um (1.300:1), 52.2% | top floorplan check |
| channel between stacked slices | at most 12 um | 3.78 um | top floorplan check |
| SLVT share | at most 35% at each level | slice 25.9%, top 6.8% (placed) | placement reports |
| scan chains | at most 300 flops | slice: 20 chains of 201 to 217; top: not stitched yet | floorplan check |
| slice global route | no overflow | 20 at a trial route after placement, down from 1,428 (**open**) | [runs/slice_fenced_placement.rst](runs/slice_fenced_placement.rst) |
| IR drop | 0.75% slice, 2.25% top | not run | |
| setup and hold in all modes, both corners, extracted | no violation | not run | |
| DRC and LVS | clean | not run | |

## Closed and open

Closed: the specification and interface (`doc/`), the review table, the reference model with its case files, the RTL of
both levels at full size, the top-level testbench (eleven runs, all passing, about 3 s of simulation), `signoff run
--only lock,design,bench,mutants,coverage` at both levels, and both levels through global placement on designed
floorplans. The slice's channels are 18 um, not the plan's 14 um (review finding S8).

Open (each with its figure in `signoff/pending` where it is a miss):
- 20 overflowed edges in the slice's corridor at a trial global route after placement (review findings R1 and S8);
- three early `constrained` items at the top, where the locked limits budget the functional outputs in `func` and
  `bist` only and `scan_out` in `shift` only;
- four surviving mutants, which pass the bars and which no test at the ports can catch (reasons in `doc/verification.rst`);
- the top's placement was run on the first slice abstract (14 um channels) and has not been repeated on the current one;
- scan stitching at the top, clock trees, routing, GDS, flat timing, IR drop, DRC, LVS, netlist and scan shift
  simulation, and the four-state check: none has run yet.

## Tools

The project needs the machine's `signoff` command (the sign-off; only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout and Python 3 with pytest (`.ci/run` installs pytest).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the model's tests, the slice through global placement with its floorplan
check, and `signoff run --early` on the placed slice and the synthesized top. It took 14 minutes on this machine at
commit `67694b7`.

| command | what it does |
|---|---|
| `make slice-place` | synthesis, floorplan and global placement of `lda_slice` under `build/lda_slice` |
| `make slice-check-floorplan` | the slice's floorplan and scan targets on the placed database |
| `make slice-abstract` | the slice's LEF and one Liberty view per corner for the top |
| `make top-place` | the top through global placement, with the slice as a hardened block |
| `make top-check-floorplan` | the top's floorplan targets |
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
| `scripts/` | floorplan checks and the CI script |
