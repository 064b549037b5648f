Verification
============

The top-level testbench ``lda_tb`` (``tb/lda_tb.sv``) drives ``lda_top`` at its ports only and checks every record,
trailer, counter and register against its own scoreboard, which implements the interface specification. The
``model`` run plays the case files that the Python reference model writes (``model/gen_cases.py`` into
``tests/cases/``) and compares the stream, slice by slice, with the model's expected beats. The slice is tested where
it stands, as the four instances ``dut.u_slice0`` to ``dut.u_slice3``, and at its own ports by the slice testbench.

Each run is a plusarg set of design.json. All eleven take about 3 s of simulation together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - all eight digest ports valid every cycle over several epochs; prints ``FIGURE digests_per_cycle`` from the
       counters and ``FIGURE export_cycles`` from ``EXPORT_CYCLES``; the activity for power
   * - ``+test=model``
     - the six model cases: hazards, collisions, loss, rebase (stamps before the base and a ``tod_ns`` wrap), epochs
       (parity reuse, late and discarded egress, wrong tags) and mixed traffic
   * - ``+test=hazards``
     - hits on one bucket 1, 2, 3 and 4 cycles apart and chains of them, on both sides
   * - ``+test=saturation``
     - one flow above 32,767 packets in an epoch
   * - ``+test=epochs``
     - late egress in each of the last cycles of the guard, stamps just before the base, disable and ``aresetn`` alone
       in mid-epoch with traffic in flight
   * - ``+test=backpressure``
     - a sweep that must end behind a blocked stream (see Mutants and coverage), ``m_axis_tready`` low across
       switches with overruns, a full DMA buffer at the end of an epoch, end markers meeting backpressure, full export
       queues in every slice, a lone slice streaming one record a cycle
   * - ``+test=bist``
     - the march over AXI4-Lite on all 33 macros, refusals during traffic, during export and with records buffered,
       ``ENABLE`` and ``BIST_START`` written together
   * - ``+test=bist_fault +macro_fault``
     - one stuck read bit in every macro; all 33 fail bits must be set
   * - ``+test=bist_fault +macro_fault=u_bank_p1``
     - a stuck bit in the parity-1 slice macros alone; exactly their fail bits must be set
   * - ``+test=resets``
     - each reset alone in mid-traffic at its minimum length, both together from a random state, a reset in each cycle
       of a register transfer between the clocks, an access in the first cycle after each reset, and old-tag egress
       during the idle hold after ``rst_n``
   * - ``+test=axil``
     - every register, a read and a write of one register together, an unmapped address, byte strobes, a register
       write meeting a switch

Slice testbench
---------------

``lda_slice_tb`` (``tb/lda_slice_tb.sv``) drives one ``lda_slice`` at its own ports as the spine stations do and
checks every beat that the slice sends toward the spine. It is an ``[[extra_bench]]`` of ``signoff/lda_slice.toml``,
so it counts for the slice's coverage and mutants but not at a release. Its two runs take about 0.5 s together.

``rst_n`` is held low for 32 cycles, the core reset's minimum length, and ``ready`` must rise 127 to 132 cycles after
the release. Epochs then follow the epoch timer's rules. A switch loads ``ep_tag`` and the new parity's base in the
same cycle and raises ``ep_late_ok`` for a guard of 200 cycles, ``exp_start`` comes in the cycle in which
``ep_late_ok`` falls, and a switch waits until the previous sweep has ended and its end marker has been taken. Each
epoch has 40 flows with delays of 16 to 179 cycles. A third of them lose 30% of their egress digests, and egress that
comes after the guard is discarded, so many records carry loss. A quarter of the ingress digests repeat one of the
last four flows, the first digests of an epoch are stamped up to 12 ns before its base, and 3% carry a wrong tag. Flow
0 of each epoch maps to bucket 0 of row 0, the first that the sweep reads, and its delay of 240 cycles outlasts the
guard. One of its egress digests is sampled in the last cycle of the guard and must be counted, and one is sampled
with ``exp_start`` and must be discarded.

The scoreboard judges each digest with the epoch control sampled at the same edge, updates its own buckets with the
hash, rebase and bucket functions of ``tb/lda_tb_pkg.sv``, and at ``exp_start`` pairs the retired parity's buckets in
sweep order. Every record on ``rec_data`` is compared in all four fields, the delay sum included. The testbench also
checks the count pulses in every cycle, the end marker (its own beat, zero data, after the last record), the credits
(its receive buffer holds eight beats and returns each credit three cycles after taking the beat), the sweep length
(cycles of low ``exp_done`` less ``exp_stall`` pulses and ``SWEEP_START_DELAY``, 120 to 136) and every output during
reset. A run fails if it checked no record with loss in either parity, or none without loss.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Result
   * - ``+test=traffic``
     - five epochs (tags 1, 2, 3, 0, 1) and a close to the idle tag, ingress in 80% of cycles, beats taken in 85% of
       cycles. The two bases of each parity are complements (``0x01234568`` and ``0xFEDCBA97``, ``0x76543210`` and
       ``0x89ABCDEF``), so every base bit is 0 in one epoch and 1 in another. The fifth base, ``0xFFFFFF00``, lets the
       time of day wrap within the epoch.
     - 294 records, 97 with loss, five sweeps of 126 cycles
   * - ``+test=credits``
     - ingress in every cycle. After each ``exp_start`` no beat is taken for 150 cycles and then one in 40% of cycles,
       so the export queue fills and the sweep stalls. A core reset of 32 cycles falls 100 cycles into the second
       export, with records queued and credits out, and three more epochs and a close follow.
     - 240 records, 89 with loss, four sweeps of 126 cycles, 458 stalled cycles

The testbench answers the epoch base survivor at the slice (see Mutants and coverage). With bit 22 of ``ep_base1_q``
stuck at 1, every rebased time of a parity-1 epoch whose base has that bit clear moves by 2^20 units, so the delay of a
record with loss ``L`` moves by ``L`` x 2^20 modulo 2^30. The check was seen to fail on a copy of the RTL in which the
port stage loads ``ep_base1_q`` with bit 22 set. ``+test=traffic`` reported 22 mismatches, all in the export of the
first epoch (base ``0x01234568``), such as ``expected flow 8024 count 14 loss 3 delay 1073741750, seen flow 8024 count
14 loss 3 delay 3145654``, and ``+test=credits`` reported 43 in its two exports of parity-1 epochs whose base has bit
22 clear. A copy whose export engine waits one cycle less before its first read failed both runs as well (188 and 119
errors), because the sweep then reads bucket 0 at the edge at which the egress digest of the last guard cycle is
written there.

Mutants and coverage
--------------------

``signoff`` draws the mutants and measures coverage, and both pass at both levels. With ``lda_tb`` and the slice
testbench, ``signoff run signoff/lda_slice.toml --only bench,mutants,coverage -j 3`` caught 30 of 30 mutants (one more
proved equivalent) and 20 of 20 in control logic, and covered 100% of the slice's lines and branches. ``lda_tb`` alone
catches 29 of 30, the figure that binds at a release. The slice testbench alone, run against each mutant of that draw,
catches 27 of 30 and 16 of 20. It misses six BIST mutants, since it runs no BIST, and the export engine's committed
count below. The same run for ``lda_top`` caught 29 of 30 and 18 of 20.

The first phase of the backpressure run answers a survivor of the export engine. With bit 1 of its committed count
stuck at 1, the sweep also stalls when the count is exactly ``EXPORT_QUEUE_DEPTH``, that is when the queue could still
take the two records of the next index. While records drain, such a stall lasts a few cycles, and ``EXPORT_CYCLES``
leaves stalled cycles out. The stall lasts until the stream moves only when the queue holds ``EXPORT_QUEUE_DEPTH - 2``
records behind a full record path. The phase therefore holds ``m_axis_tready`` low and gives slice 0 alone 160
records, all from buckets below index 112. The path below the slice holds 138 of them: 127 in the DMA buffer, whose
last entry is kept for the trailer, one read ahead at the macro's read port, two in the output register and eight in
the receive buffer. The other 22 stay in the export queue, which then has room for every later index, so the sweep
must reach index 127 with the stream still blocked. 1,500 cycles after the guard, ``EXPORT_CYCLES`` of every slice,
zero since ``rst_n``, must read 120 to 136. The correct design reads 126. The check was seen to fail on a copy of the
engine with that bit forced, which read 0, and in the slice's mutant run, where ``test=backpressure`` catches the
mutant.

The survivors that remain change no output of ``lda_top``. Each fault was built by hand in a copy of the RTL, in every
slice when it lies in the slice, and the outputs of ``lda_top`` and the functional outputs of slices 0 and 1 were
compared with those of the correct design in every cycle of all eleven runs.

- A fault in bits 2 to 31 of an epoch base register, such as bit 22 stuck at 1 (slice) or bit 21 inverted in
  ``u_slice1`` (top). A base is loaded only at a switch to a tag of its parity, and a switch waits until the guard of
  the epoch before, the last one of that parity, has ended. The base is therefore constant while digests of its
  parity are accepted, and every rebased time of the epoch moves by one multiple of 4 ns, modulo 2^30. The divider
  gives a mean only when the loss is zero and the count is below 32,767, so the ingress and egress counts are then
  equal and exact, and the shift cancels in the delay. The slice's own ``rec_data`` does change, in the delay field
  of records with loss, and the divider drops that field. In the comparison ``rec_data`` differed in 117 beats with
  bit 22 stuck at 1 and in 145 with bit 21 inverted, each of them a record with loss. ``rec_data`` is not an output
  of ``lda_top``, so the mutant survives at the top. At the slice, ``+test=traffic`` of the slice testbench catches
  it. Bits 0 and 1 change the rounding and show in the mean.
- The arbiter's condition ``!trailer_pending`` in ``marker_ready``. A trailer is pending for the eight stages of the
  divider after the fourth end marker is taken. The timer starts the next export only after the arbiter has taken all
  four markers, and a slice sends its end marker after the last index of its sweep, more than 130 cycles later. In
  the comparison no marker stood at a receive buffer's head while a trailer was pending, and the shortest time from a
  trailer's token to the next marker was 278 cycles.
- The BIST controller's condition ``&ready_fell`` in the test that ends its wait for the clear after the march. Every
  slice holds ``ready`` low from a few cycles after ``bist_en`` rises until its clear has ended, so ``&slice_ready``
  is false when the wait starts, and ``ready_fell`` is all ones one cycle later.

The lost reset of the update stage's valid bit in a pipeline changes nothing that lasts, and the slice run proved it
equivalent. During a reset of at least 32 cycles the bit follows its upstream valid, which is reset, so it clears one
cycle later, and the clear after the reset overwrites every bucket.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` writes a level's netlist from its database with OpenROAD (``write_verilog``) and shifts a
pattern through every chain in Icarus. The cells are the PDK's Verilog models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, the macro is a stub whose read data is unknown, and every functional
input is left open, so a chain that depends on anything but its scan path shows unknown bits. ``scan_en`` and
``test_mode`` are high and both clocks run at 100 MHz. At the top, the slice's netlist, written from its own database,
stands for each of the four instances.

The PDK has models for the RVT cells only. The script writes a library into its work folder in which the LVT and SLVT
cells take the RVT model of the same function. The models have no delays, so a flop clocked behind a clock gate or a
clock buffer could sample its neighbour's new value in the same time step, depending on the simulator's order of
events. Every flop output in that library is therefore delayed by 20 ps. On the placed slice, which has clock gates
but no clock tree, the run also passed without the delay.

Each chain first gets 320 cycles of 0, then 428 cycles of its own pattern: a 1, the chain number in eight bits, pairs
and alternating bits, then an LFSR seeded by the chain number. The cycle at which the leading 1 reaches ``scan_out``
gives the chain's length. ``SDFHx*`` has only a ``QN`` output, so a chain of odd length inverts, and the flushed value
must match the length's parity. Every later bit is compared with the pattern, inverted for an odd length. A chain
fails when its ``scan_out`` is unknown, when nothing arrives within the window, when any bit differs, or when it holds
more than 300 flops. The lengths must then add up to the level's scan flops, with a block's flops counted once for
each instance, and no flop without a scan input may remain.

.. list-table::
   :header-rows: 1

   * - Command
     - Database
     - Result
     - Time
   * - ``make scan-shift-slice``
     - slice, ``3_place.odb``
     - 20 of 20 chains pass, two of 201 flops, four of 209, five of 210 and nine of 217. All 4,241 scan flops are on
       the chains.
     - 27 s
   * - ``make scan-shift-top``
     - top, ``3_place.odb``, with the slice's ``3_place.odb``
     - 104 of 104 chains pass. The top's own chain 0 (``aclk``) holds 116 flops, chains 1 to 22 hold 257 or 258 and
       chain 23 holds 246. The 80 slice chains have the slice's lengths. All 22,981 scan flops are on the chains.
     - 2 min 49 s
   * - ``make scan-shift-fault``
     - slice, ``3_place.odb``, with the scan input of the 100th flop of chain 6 left open in the netlist
     - fails with ``FAIL chain 6: scan_out is x after 320 cycles of 0``, and the other 19 chains pass
     - 23 s
   * - ``scripts/scan_shift.py --cut-chain 1`` on the top's ``3_place.odb``
     - top, with the scan input of the 100th flop of chain 1 left open in the netlist
     - fails with ``FAIL chain 1: scan_out is x after 320 cycles of 0``, and the other 103 chains pass
     - 2 min 54 s

The fault is made in the netlist that the script writes, never in the database. ``make scan-shift-fault`` passes only
when the run fails with exactly the cut chain listed. The databases default to ``6_final.odb`` where it exists and to
``3_place.odb`` otherwise, and ``SCAN_SLICE_ODB`` and ``SCAN_TOP_ODB`` name others.

Four-state simulation
---------------------

``tb/xcheck/xcheck_tb.sv`` drives ``lda_top`` in Icarus, which starts every register and macro word unknown. No
register is initialized by the testbench. ``scripts/four_state.py`` builds it from the RTL of ``design.json`` with the
macro model ``tb/models/fakeregfile_128x64.sv`` and the PDK's ``ICGx1`` model, or from netlists with the cell library
of the scan shift simulation.

Both resets are low from time 0 for their minimum lengths from the interface specification: ``aresetn`` for 8
``aclk`` cycles and ``rst_n`` for 32 ``clk`` cycles. The design then idles while the slices clear their macros and the
epoch timer holds the idle tag. Register writes set ``GUARD_NS`` to 400, ``EPOCH_NS`` to 2,400 and ``CTRL.ENABLE``,
and ``tod_ns`` advances 8 ns a cycle. For 160 cycles of the first epoch every digest port carries digests of a few
flows, and the export of that epoch and of the next runs to its trailers. ``m_axis_tready`` is low about one cycle in
eight. A register is read every 60 cycles, and one read goes to an unmapped address. The run lasts 1,200 ``clk``
cycles.

.. list-table:: Outputs checked at every rising edge of ``clk``
   :header-rows: 1

   * - Output
     - Checked
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_bresp``, ``s_axil_arready``,
       ``s_axil_rvalid``, ``s_axil_rresp``
     - from cycle 17, the first edge after ``aresetn`` rises
   * - ``s_axil_rdata``
     - while ``s_axil_rvalid`` is high
   * - ``epoch_out``, ``m_axis_tvalid``, ``m_axis_tlast``
     - from cycle 33, the first edge after ``rst_n`` rises
   * - ``m_axis_tdata``
     - while ``m_axis_tvalid`` is high
   * - ``rec_valid``, ``rec_last``, ``ready``, ``exp_done``, ``exp_stall``, ``cnt_ig_ok``, ``cnt_eg_ok``,
       ``cnt_ig_drop``, ``cnt_eg_drop``, ``bist_fail`` of each slice instance
     - from cycle 33
   * - ``rec_data`` of each slice instance
     - while its ``rec_valid`` is high

The run fails on any unknown bit, on a register access that is not answered within 200 ``aclk`` cycles, and when no
record or trailer reaches ``m_axis``. ``scan_out`` is not checked in ``func``, because it shows the last flop of each
chain, which may be an unreset datapath register. In the RTL an unknown ``if`` condition takes the ``else`` branch, which
can hide an unknown. The netlist runs have no such optimism.

.. list-table::
   :header-rows: 1

   * - Command
     - Design
     - Result
     - Time
   * - ``make four-state``
     - RTL
     - pass with no unknown bit, after 669 digests, 120 cycles of slice records, 114 beats with 2 trailers and 15
       register reads
     - 1 s
   * - ``make four-state-netlist``
     - synthesized top (``1_2_yosys.v``) with the synthesized slice
     - pass, with the same figures
     - 39 s
   * - ``make four-state-layout``
     - top's ``3_place.odb`` with the slice's ``3_place.odb``, both with their scan flops
     - pass, with the same figures
     - 61 s
   * - ``make four-state-fault``
     - RTL, ``aresetn`` left out
     - fails with ``s_axil_bvalid`` and ``s_axil_rvalid`` unknown from cycle 17, 8,231 unknown samples in all
     - 1 s
   * - ``scripts/four_state.py --omit-reset rst_n`` on the synthesized netlists
     - ``rst_n`` left out
     - fails with ``epoch_out``, ``m_axis_tvalid`` and the slices' outputs unknown from cycle 33, 31,554 unknown
       samples in all
     - 58 s

``make four-state-fault`` passes only when the run fails with an unknown ``s_axil_*`` output.

On the routed databases (``6_final.odb`` of both levels, the top's built on the placed slice's views),
``make four-state-layout`` passed with no unknown bit and the same figures, ``make scan-shift-slice`` passed 20 of 20
chains (201 to 217 flops) and ``make scan-shift-top`` passed 104 of 104 (longest 258 flops), with all 22,981 scan
flops of the top and its four slices on the chains. The clock trees' buffers and the hold buffers on the scan links
are in these netlists. On the top built on the routed slice's views (commit ``32343fb``), with buffers at its scan
ports and beside the slices' ``scan_out`` pins, ``make scan-shift-top`` again passed 104 of 104 chains and ``make
four-state-layout`` found no unknown control output (669 digests, 120 slice records, 114 stream beats, 2 trailers).

Netlist simulation
------------------

The sign-off ``gatesim`` check runs all eleven testbench runs on the synthesized and the final netlists of each level,
from three random start states and from all ones: at the top with the slices as RTL, at the slice with the slice's
netlist inside the top's RTL. All passed in the whole sign-off runs recorded in ``runs/signoff.csv``, including the
march test started over AXI4-Lite (``+test=bist``) and both fault runs. At the top the final netlist is the one built
on the routed slice's views (commit ``32343fb``).

Not run yet
-----------

The review's rule that no update and sweep use one macro port in the same cycle cannot be asserted from the ports; it
rests on the late-egress cases of ``+test=epochs`` and ``+test=model``.
