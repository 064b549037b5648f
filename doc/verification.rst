Verification
============

The top-level testbench ``lda_tb`` (``tb/lda_tb.sv``) drives ``lda_top`` at its ports only and checks every record,
trailer, counter and register against its own scoreboard, which implements the interface specification. The
``model`` run plays the case files that the Python reference model writes (``model/gen_cases.py`` into
``tests/cases/``) and compares the stream, slice by slice, with the model's expected beats. The slice is tested where
it stands, as the four instances ``dut.u_slice0`` to ``dut.u_slice3``, and at its own ports by the slice testbench.
Each figure below names the commit or build that gave it.

Top-level testbench
-------------------

Each run is one plusarg set of ``design.json``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - all eight digest ports valid every cycle over several epochs. It prints ``FIGURE digests_per_cycle`` from the
       counters and ``FIGURE export_cycles`` from ``EXPORT_CYCLES``, and gives the activity for power
   * - ``+test=model``
     - the six model cases: hazards, collisions, loss, rebase (stamps before the base and a ``tod_ns`` wrap), epochs
       (parity reuse, late and discarded egress, wrong tags) and mixed traffic
   * - ``+test=hazards``
     - hits on one bucket 1, 2, 3 and 4 cycles apart and chains of them, on both sides
   * - ``+test=saturation``
     - one flow a slice: far above 32,767 packets in an epoch, above it with egress lost, one below it and at it
   * - ``+test=epochs``
     - late egress in each of the last cycles of the guard, stamps just before the base, a disable and ``aresetn``
       alone in mid-epoch with traffic in flight
   * - ``+test=backpressure``
     - a sweep that must end behind a blocked stream (see Mutants), ``m_axis_tready`` low across switches with
       overruns, a full DMA buffer at the end of an epoch, end markers meeting backpressure, full export queues in every
       slice, and a lone slice streaming one record a cycle
   * - ``+test=bist``
     - the march over AXI4-Lite on all 33 macros, refusals during an epoch, during an export and with records held in
       the DMA buffer, digests arriving during the march, the edge at which ``BIST_DONE`` shows (see Mutants), and
       ``ENABLE`` and ``BIST_START`` written together
   * - ``+test=bist_fault +macro_fault``
     - one stuck read bit in every macro, with all 33 fail bits expected
   * - ``+test=bist_fault +macro_fault=u_bank_p1``
     - a stuck bit in the parity-1 slice macros alone, with their fail bits and no others expected
   * - ``+test=resets``
     - each reset alone in mid-traffic at its minimum length, both together from a random state, a reset in each cycle
       of a register transfer between the clocks, an access in the first cycle after each reset, and old-tag egress
       during the idle hold after ``rst_n``. Then a ``BIST_START`` write whose address is taken before ``rst_n`` falls
       and whose data, with a ``STATUS`` read, meets the first ``aclk`` edge three or more edges after the fall
       (after an even edge, one ``aclk`` edge after the core reset becomes active, and after an odd one, at the edge
       at which it becomes active): the core reset becomes active at the reset table's edge, neither is taken while
       it is active, and the start then runs to ``BIST_DONE``. The readies are checked low at every ``aclk``
       edge that the interface specification closes
   * - ``+test=axil``
     - every register, read and write of one register taken at one edge with the read 0 to 3 ``aclk`` cycles later,
       unmapped addresses, byte strobes, writes to read-only registers, and a register write meeting a switch
   * - ``+test=waits``
     - 160 records of one epoch held behind ``m_axis_tready``: the next epoch switches at its natural edge with no
       overrun once every sweep has ended, ``EXPORT_CYCLES`` reads 126, its guard accepts a retired digest while held
       for the end markers, and ends with them after ``tod_ns`` has stepped back into it. Then a switch decided while
       the previous export is held, with ``tod_ns`` stepped back to the epoch's start plus 5 ns during the wait, and a
       close decided by clearing ``ENABLE`` that is set again during the wait: each switch follows the end of the held
       export

``signoff run signoff/lda_top.toml --only bench -j 2`` on the RTL and testbench of commit ``f0b6870`` passed all
eleven runs in 1.6 s of simulation (54 s with compilation). The slice's configuration (``signoff/lda_slice.toml``)
passed the same eleven runs there.

.. list-table:: Results on the RTL and testbench of commit ``f0b6870``
   :header-rows: 1

   * - Run
     - Records checked
     - Trailers
     - Exports predicted
   * - ``workload``
     - 1,800
     - 5
     - 5
   * - ``model``
     - 2,134
     - 18
     - 18
   * - ``hazards``
     - 144
     - 5
     - 5
   * - ``saturation``
     - 8
     - 1
     - 1
   * - ``epochs``
     - 4,314
     - 14
     - 14
   * - ``backpressure``
     - 6,142
     - 15
     - 15
   * - ``bist``
     - 1,600
     - 7
     - 7
   * - ``bist_fault`` (both)
     - 0
     - 0
     - 0
   * - ``resets``
     - 1,903
     - 18
     - 20
   * - ``axil``
     - 740
     - 4
     - 4

The whole sign-off of the top in the ``make signoff`` of commit ``92ec8f1`` (the run record Core reset at the first
aclk edge, and input hold margins), whose RTL and testbench are those of ``b6e12de``, passed all twelve runs. ``waits`` checked 2,208 records
and 9 trailers, and ``resets`` 1,786 records and 17 trailers of 19 predicted exports.

The workload run printed ``FIGURE digests_per_cycle 8.00`` and ``FIGURE export_cycles 126``, against the targets of 8
and at most 136. In ``resets`` the scoreboard predicted 20 exports and saw 18 trailers, because a core reset in
mid-traffic drops the exports in flight from its expectations.

Slice testbench
---------------

``lda_slice_tb`` (``tb/lda_slice_tb.sv``) drives one ``lda_slice`` at its own ports as the spine stations do and
checks every beat that the slice sends toward the spine. It is an ``[[extra_bench]]`` of ``signoff/lda_slice.toml``, so
it counts for the slice's coverage and mutants but not at a release.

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

.. list-table:: Results at commit ``0d98324``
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

Both runs took about 0.5 s together. The testbench catches the epoch base survivor of the top at the slice (see
Mutants). With bit 22 of ``ep_base1_q`` stuck at 1, every rebased time of a parity-1 epoch whose base has that bit clear
moves by 2^20 units, so the delay of a record with loss ``L`` moves by ``L`` x 2^20 modulo 2^30. The check was seen to
fail on a copy of the RTL in which the port stage loads ``ep_base1_q`` with bit 22 set. ``+test=traffic`` reported 22
mismatches, all in the export of the first epoch (base ``0x01234568``), such as ``expected flow 8024 count 14 loss 3
delay 1073741750, seen flow 8024 count 14 loss 3 delay 3145654``, and ``+test=credits`` reported 43 in its two exports
of parity-1 epochs whose base has bit 22 clear. A copy whose export engine waits one cycle less before its first read
failed both runs as well (188 and 119 errors), because the sweep then reads bucket 0 at the edge at which the egress
digest of the last guard cycle is written there.

Coverage and mutants
--------------------

``signoff`` draws the mutants and measures coverage, and both pass at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Benches
     - Mutants caught
     - In control logic
     - Lines and branches covered
     - Commit
   * - ``lda_top``
     - ``lda_tb``
     - 29 of 30
     - 18 of 20
     - 99.7% and 99.7%
     - ``b6e12de`` (sign-off of the build of ``92ec8f1``)
   * - ``lda_top``
     - ``lda_tb``
     - 29 of 30 in each of two runs
     - 19 of 20 (CI) and 18 of 20
     - 99.7% and 99.7%
     - ``355dcb9`` (CI, and one ``signoff run --only`` of the same commit)
   * - ``lda_top``
     - ``lda_tb``
     - 29 of 30
     - 19 of 20
     - 99.7% and 99.7%
     - ``355dcb9`` (clean ``make signoff``, ``runs/bist_edge_signoff.rst``)
   * - ``lda_slice``
     - ``lda_tb`` and the slice testbench
     - 29 of 30 in each of two runs
     - 20 of 20
     - 100% and 100%
     - ``355dcb9`` (CI, and one ``signoff run --only`` of the same commit)
   * - ``lda_slice``
     - ``lda_tb`` and the slice testbench
     - 30 of 30, one more proved equivalent
     - 20 of 20
     - 100% and 100%
     - ``355dcb9`` (clean ``make signoff``, ``runs/bist_edge_signoff.rst``)
   * - ``lda_slice``
     - ``lda_tb`` and the slice testbench
     - 30 of 30, one more proved equivalent
     - 20 of 20
     - 100% and 100%
     - ``0d98324``
   * - ``lda_slice``
     - ``lda_tb`` alone, the figure that binds at a release
     - 29 of 30
     -
     -
     - ``c5f2ff4``
   * - ``lda_slice``
     - the slice testbench alone, against each mutant of that draw
     - 27 of 30
     - 16 of 20
     -
     - ``0d98324``

The slice testbench alone misses six BIST mutants, since it runs no BIST, and the export engine's committed count
below.

The first phase of ``+test=backpressure`` answers a survivor of the export engine. With bit 1 of its committed count
stuck at 1, the sweep also stalls when the count is ``EXPORT_QUEUE_DEPTH``, that is when the queue could still take the
two records of the next index. While records drain, such a stall lasts a few cycles, and ``EXPORT_CYCLES`` leaves
stalled cycles out. The stall lasts until the stream moves only when the queue holds ``EXPORT_QUEUE_DEPTH - 2`` records
behind a full record path. The phase therefore holds ``m_axis_tready`` low and gives slice 0 alone 160 records, all
from buckets below index 112. The path below the slice holds 138 of them: 127 in the DMA buffer, whose last entry is
kept for the trailer, one read ahead at the macro's read port, two in the output register and eight in the receive
buffer. The other 22 stay in the export queue, which then has room for every later index, so the sweep must reach index
127 with the stream still blocked. 1,500 cycles after the guard, ``EXPORT_CYCLES`` of every slice, zero since
``rst_n``, must read 120 to 136. The correct design reads 126. The check was seen to fail on a copy of the engine with
that bit forced, which read 0, and in the slice's mutant run, where ``test=backpressure`` catches the mutant.

The edge at which ``BIST_DONE`` shows is checked in ``+test=bist``. The interface specification's BIST section states
that, from an idle block whose slices are ready, a ``STATUS`` read taken 1,700 or more ``clk`` edges after the edge
that takes the ``BIST_START`` write shows ``BIST_DONE``, and an earlier one ``BIST_BUSY``. After the first march, the
run starts two more, each from that state and each with one ``STATUS`` read whose address meets a chosen ``aclk`` edge:
1,698 edges after the edge that takes the write (the last ``aclk`` edge before the bound), where ``BIST_BUSY`` alone of
bits 1 to 4 must be set, and 1,700 edges after it, where ``STATUS`` must read ``READY`` and ``BIST_DONE`` alone
(0x03). The bench also fails if the read is not taken at the chosen edge. The RTL reads 0x10 and 0x03, and so do
the top's synthesized and final netlists in sign-off's ``gatesim`` and the whole design's final netlists in ``make
march-netlist`` (``runs/bist_edge_signoff.rst``). The check was
seen to fail on a copy of the RTL whose BIST controller ends its lead count when the count is all ones in place of zero
(``rtl/lda_bist_ctrl.sv``, state ``LEAD``): the march then starts one cycle late and ``BIST_DONE`` shows one ``clk``
edge later, and sign-off's ``bench`` failed ``+test=bist`` with ``STATUS read 1700 edges after the BIST_START write is
0x11`` (commit ``355dcb9``).

Survivors at the top
~~~~~~~~~~~~~~~~~~~~

Three mutants survive at the top, and none changes an output of ``lda_top``. Each fault was built by hand in a copy of
the RTL, in every slice when it lies in the slice, and the outputs of ``lda_top`` and the functional outputs of slices 0
and 1 were compared with those of the correct design in every cycle of all eleven runs (commit ``c5f2ff4``).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no output of ``lda_top`` changes
   * - a fault in bits 2 to 31 of an epoch base register, such as bit 22 stuck at 1 (slice) or bit 21 inverted in
       ``u_slice1`` (top)
     - A base is loaded only at a switch to a tag of its parity, and a switch waits until the guard of the epoch before,
       the last one of that parity, has ended. The base is therefore constant while digests of its parity are accepted,
       and every rebased time of the epoch moves by one multiple of 4 ns, modulo 2^30. The divider gives a mean only
       when the loss is zero and the count is below 32,767, so the ingress and egress counts are then equal and exact,
       and the shift cancels in the delay. The slice's ``rec_data`` does change, in the delay field of records with
       loss, and the divider drops that field. In the comparison ``rec_data`` differed in 117 beats with bit 22 stuck
       at 1 and in 145 with bit 21 inverted, each of them a record with loss. ``rec_data`` is not an output of
       ``lda_top``, so the mutant survives there, and ``+test=traffic`` of the slice testbench catches it at the slice.
       Bits 0 and 1 change the rounding and show in the mean.
   * - the arbiter's condition ``!trailer_pending`` in ``marker_ready``
     - A trailer is pending for the eight stages of the divider after the fourth end marker is taken. The timer starts
       the next export only after the arbiter has taken all four markers, and a slice sends its end marker after the
       last index of its sweep, more than 130 cycles later. In the comparison no marker stood at a receive buffer's
       head while a trailer was pending, and the shortest time from a trailer's token to the next marker was 278
       cycles.
   * - the BIST controller's condition ``&ready_fell`` in the test that ends its wait for the clear after the march
     - Every slice holds ``ready`` low from a few cycles after ``bist_en`` rises until its clear has ended, so
       ``&slice_ready`` is false when the wait starts, and ``ready_fell`` is all ones one cycle later.

The mutation run of commit ``fb9426c``, whose RTL and testbench are those of ``c5f2ff4``, drew the same mutants and
left the same three survivors. The comparison was repeated there on every output of ``lda_top``, with no difference in
any cycle of the eleven runs. A count over the same runs of the cycles in which a mutated term would change the value
that it drives found none for ``!trailer_pending`` (an end marker at a receive buffer's head while a trailer is
pending) and none for ``&ready_fell`` (``&slice_ready`` true in the wait while ``ready_fell`` is incomplete). The
inverted base bit moved the rebased time of every accepted parity-1 digest of slice 1 (5,764 ingress digests in
``workload`` and 33,500 in ``saturation``) and still changed no output. The testbench observes ``lda_top`` at its
ports only, so no run of it can catch these three, and no run was added for them.

The lost reset of the update stage's valid bit in a pipeline changes nothing that lasts, and the slice run proved it
equivalent. During a reset of at least 32 cycles the bit follows its upstream valid, which is reset, so it clears one
cycle later, and the clear after the reset overwrites every bucket.
The mutants are drawn afresh in each run. The slice's release run of release 1.2 drew this fault again, in the logic of
``u_pipe_ig_r0.r_valid``, and counted it as a survivor, not as proved equivalent, beside the base bit 22 stuck at 1
(28 of 30 caught, against the bar of 85%). The reasoning above covers it; no test was added for it.

The two runs of commit ``355dcb9`` drew the same 50 faults at the slice, where the lost reset of
``u_pipe_ig_r0.r_valid`` survived alone, counted as a survivor. At the top they drew 49 faults alike. Both left the
epoch-base fault (``u_slice1.u_port.ep_base1_q[21]`` inverted) and ``!trailer_pending`` stuck at 1. The fiftieth
control fault was ``&ready_fell`` stuck at 1 in the ``signoff run --only`` run, which survived, and in CI a stuck
``sweep_write`` in a bucket bank of ``u_slice3``, which ``+test=axil`` caught.
The clean ``make signoff`` of the same commit left the same two faults at the top (29 of 30 and 19 of 20). At the
slice it drew the lost reset of ``u_pipe_ig_r0.r_valid`` as well, and there sign-off proved it equivalent, so none
survived (30 of 30, one more proved equivalent).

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
each instance, and no flop without a scan input may remain. The fault is made in the netlist that the script writes,
never in the database, and ``make scan-shift-fault`` passes only when the run fails with the cut chain alone listed.

.. list-table::
   :header-rows: 1

   * - Command
     - Database
     - Result
     - Commit
   * - ``make scan-shift-slice``
     - slice, ``3_place.odb``
     - 20 of 20 chains pass, two of 201 flops, four of 209, five of 210 and nine of 217, with all 4,241 scan flops on
       the chains (27 s)
     - ``9ec4830``
   * - ``make scan-shift-top``
     - top, ``3_place.odb``, with the slice's ``3_place.odb``
     - 104 of 104 chains pass. The top's chain 0 (``aclk``) holds 116 flops, chains 1 to 22 hold 257 or 258 and chain
       23 holds 246. The 80 slice chains have the slice's lengths, and all 22,981 scan flops are on the chains
       (2 min 49 s)
     - ``9ec4830``
   * - ``make scan-shift-fault``
     - slice, ``3_place.odb``, with the scan input of the 100th flop of chain 6 left open in the netlist
     - fails with ``FAIL chain 6: scan_out is x after 320 cycles of 0``, and the other 19 chains pass (23 s)
     - ``9ec4830``
   * - ``scripts/scan_shift.py --cut-chain 1``
     - top, ``3_place.odb``, with the scan input of the 100th flop of chain 1 left open in the netlist
     - fails with ``FAIL chain 1: scan_out is x after 320 cycles of 0``, and the other 103 chains pass (2 min 54 s)
     - ``9ec4830``
   * - ``make scan-shift-slice``, ``make scan-shift-top``
     - ``6_final.odb`` of both levels, the top built on the placed slice's views
     - 20 of 20 slice chains (201 to 217 flops) and 104 of 104 top chains (longest 258 flops) pass, with all 22,981
       scan flops on the chains
     - not recorded
   * - ``make scan-shift-top``
     - the top built on the routed slice's views, with buffers at its scan ports and beside the slices' ``scan_out``
       pins
     - 104 of 104 chains pass
     - ``32343fb``
   * - ``make scan-shift-slice``
     - the slice's ECO, ``6_final.odb``
     - 20 of 20 chains pass, 201 to 217 flops
     - build of ``f93b348``
   * - ``make scan-shift-top``
     - the top's eco8, ``6_final.odb``, with the slice's ECO
     - 104 of 104 chains pass
     - ``85ad98f``

The final databases hold the clock trees' buffers and the hold buffers on the scan links. The databases default to
``6_final.odb`` of each level's product where it exists and to ``3_place.odb`` otherwise, and ``SCAN_SLICE_ODB`` and
``SCAN_TOP_ODB`` name others.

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
chain, which may be an unreset datapath register. In the RTL an unknown ``if`` condition takes the ``else`` branch,
which can hide an unknown. The netlist runs have no such optimism. ``make four-state-fault`` passes only when the run
fails with an unknown ``s_axil_*`` output.

.. list-table::
   :header-rows: 1

   * - Command
     - Design
     - Result
     - Commit
   * - ``make four-state``
     - RTL
     - pass with no unknown bit, after 669 digests, 120 cycles of slice records, 114 beats with 2 trailers and 15
       register reads (1 s)
     - ``f0b6870``
   * - ``make four-state-netlist``
     - synthesized top (``1_2_yosys.v``) with the synthesized slice
     - pass, with the same figures (39 s)
     - ``9ec4830``
   * - ``make four-state-layout``
     - top's ``3_place.odb`` with the slice's ``3_place.odb``, both with their scan flops
     - pass, with the same figures (61 s)
     - ``9ec4830``
   * - ``make four-state-layout``
     - ``6_final.odb`` of both levels, the top built on the placed slice's views
     - pass, with the same figures
     - not recorded
   * - ``make four-state-layout``
     - the top built on the routed slice's views
     - pass (669 digests, 120 slice records, 114 stream beats, 2 trailers)
     - ``32343fb``
   * - ``make four-state-layout``
     - the top's eco8 with the slice's ECO
     - pass
     - ``85ad98f``
   * - ``make four-state-fault``
     - RTL, ``aresetn`` left out
     - fails with ``s_axil_bvalid``, ``s_axil_bresp``, ``s_axil_rvalid`` and ``s_axil_rresp`` unknown from cycle 17,
       8,231 unknown samples in all
     - ``f0b6870``
   * - ``scripts/four_state.py --omit-reset rst_n`` on the synthesized netlists
     - ``rst_n`` left out
     - fails with ``epoch_out``, ``m_axis_tvalid`` and the slices' outputs unknown from cycle 33, 31,554 unknown
       samples in all (58 s)
     - ``9ec4830``

Netlist simulation
------------------

The sign-off ``gatesim`` check runs all eleven testbench runs on the synthesized and the final netlists of each level,
from three random start states and from all ones: at the top with the slices as RTL, and at the slice with the slice's
netlist inside the top's RTL. It passed in the whole sign-off runs whose figures ``runs/signoff.csv`` records, which
include the march test started over AXI4-Lite (``+test=bist``) and both fault runs: the slice's ECO at commit
``81e841c`` (build of ``f93b348``) and the top's eco8 at commit ``85ad98f``. The slice's whole sign-off passed again at
commit ``989874f``, with the slice testbench among its benches.

The march test also runs on the whole design's netlists. ``make march-netlist`` writes the final netlists of both
levels from the top's and the slice's ``6_final.odb`` with OpenROAD, takes the slice's netlist for each of the four
instances and ``tb/models/fakeregfile_128x64.sv`` for all 33 macros, and gives the PDK's cell models the 20 ps
clock-to-output of the scan shift simulation. ``lda_tb`` runs ``+test=bist`` in Verilator, with every register and
memory starting at all ones, and a monitor at the register port requires ``BIST_DONE`` and all 33 fail bits to read
pass. ``make march-netlist-fault`` runs ``+test=bist_fault +macro_fault=u_slice2.u_pipe_eg_r1.u_bank_p0`` on the same
build and must fail on fail bit 22 alone. At commit ``95ad9a4``, on the top's eco8 and the slice's ECO, the march
passed on 33 of 33 macros (11,708 cycles) after a build of 464 s and a run of 274 s, and the fault run failed on bit 22
alone in 44 s. Verilator has no unknown state, so a fail bit that reset leaves alone is not seen as unknown here, and
only the fail bits read after the first march of ``+test=bist`` are judged.

On the rebuilt top (build of commit ``98a7c76``, checks at commit ``81dc438``), ``make scan-shift-top`` shifted all
104 chains (the longest 270 flops), ``make four-state-layout`` found no control output unknown, ``make march-netlist``
passed on 33 of 33 macros, and the top's whole sign-off passed ``gatesim`` (22 items) and ``equiv``.

On the top's round 2 (build of commit ``50e321b``, eco stage and checks at commit ``967f3ff``), the same four ran
again: ``make scan-shift-top`` shifted all 104 chains, ``make four-state-layout`` found no control output unknown,
``make march-netlist`` passed on 33 of 33 macros, ``make march-netlist-fault`` failed on the stuck bit's macro alone,
and the whole sign-off passed ``gatesim`` (22 items) and ``equiv``.

On the slice's base route (build of commit ``cdd5f10``) and the top's round 3 on it (build and checks of commit
``6293ced``), ``make scan-shift-slice`` shifted all 20 chains (the longest 217 flops), ``make scan-shift-top`` all 104
(the longest 271 flops), ``make four-state`` and ``make four-state-layout`` found no control output unknown, ``make
march-netlist`` passed on 33 of 33 macros, ``make march-netlist-fault`` failed on the stuck bit's macro alone (fail bit 22), and both whole sign-offs passed ``gatesim`` and ``equiv`` (22 items each).

Flat timing
-----------

``make flat-sta`` times ``lda_top`` with its four slices flat in OpenSTA, in all three modes at the slow and fast
corners, with each level's extracted SPEF. Its method, its items and the runs before eco8 are given in the project
checks document, section Flat timing. On the views of the whole sign-off runs of the top after eco8 (commit ``85ad98f``)
and of the slice after its ECO, it gave these figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - ``func``, ``bist``
     - slow
     - +11.3
     - -2.4 (1 endpoint)
     - -2.4
   * - ``func``, ``bist``
     - fast
     - +194.6
     - -1.5 (24 endpoints)
     - -17.2
   * - ``shift``
     - slow
     - +724.8
     - +14.3
     - 0
   * - ``shift``
     - fast
     - +787.0
     - +3.8
     - 0

No path from a register misses hold. The slow corner's miss is the input ``eg3_time[17]`` into
``g_pipe[3].u_eg_input.out_time[17]``, and the fast corner's are 24 registers of ``u_stream_out`` behind
``m_axis_tready``. The flat port budgets count from the mean clock arrival of every register of the flat design, slices
included, while the top's own sign-off counts them from its own registers and meets hold at every input. These misses
stand open in ``signoff/pending`` as ``flat_sta_func_*_hold`` and ``flat_sta_bist_*_hold``. On eco5 (commit
``49ab60d``) the same run read -47.8 ps at the slow corner and -15.6 ps at the fast one.

On the top's round 2 (commit ``967f3ff``), whose tree levels the slices by their registers' mean, every mode meets
setup and hold at both corners: setup +18.9 ps at SS, hold +8.7 ps at SS and +1.3 ps at FF, the worst from a spine
station into slice 3. The ``flat_sta_*_hold`` rows are removed (the project checks document, section Flat timing).

On the top's round 3 on the slice's base route (commit ``6293ced``), every mode meets setup and hold at both corners:
setup +16.6 ps at SS, hold +11.6 ps at SS and +3.1 ps at FF, the worst at FF from slice 1 into its spine station.

Not run
-------

- No assertion checks that an update and the sweep never use one macro port in the same cycle. The rule rests on the
  late-egress cases of ``+test=epochs`` and ``+test=model`` and on the slice testbench's last-cycle egress.
- The slice testbench runs no BIST, and it does not count at a release.
- ``make signoff`` from a clean checkout of commit ``0b09df4`` (the run record One clean make signoff with power and
  drop) built both levels, gave ``SIGNOFF PASS`` at both and passed every own check, and ``make handoff`` ran after it
  in the same folder. Releases 1.0, 1.1 and 1.2 (commits ``526051a``, ``4af5380`` and ``9fe44ed``) are earlier clean
  runs, each with ``make handoff`` after it.
- The scan shift and four-state simulations use the PDK's zero-delay models, so they check connectivity and reset
  values, not timing. The slice's netlist stands for all four instances at the top.
