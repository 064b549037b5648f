Verification
============

The top-level testbench ``lda_tb`` (``tb/lda_tb.sv``) drives ``lda_top`` at its ports only and checks every record,
trailer, counter and register against its own scoreboard, which implements the interface specification. The
``model`` run plays the case files that the Python reference model writes (``model/gen_cases.py`` into
``tests/cases/``) and compares the stream, slice by slice, with the model's expected beats. The slice is tested where
it stands, as the four instances ``dut.u_slice0`` to ``dut.u_slice3``.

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
     - ``m_axis_tready`` low across switches with overruns, a full DMA buffer at the end of an epoch, end markers
       meeting backpressure, full export queues in every slice, a lone slice streaming one record a cycle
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

Mutants and coverage
--------------------

``signoff`` draws the mutants and measures coverage, and both pass at both levels. Four survivors remain that no test
at the ports can catch:

- A fault in bits 2 to 31 of an epoch base register shifts every rebased time of that epoch by one constant, modulo
  2^30. The delay of a record is used only when its loss is zero, that is when its ingress and egress counts are equal,
  and the shift then cancels. Bits 0 and 1 change the rounding and would show in the mean.
- The arbiter's condition ``!trailer_pending`` in ``marker_ready`` never decides anything. A trailer is pending for
  the eight cycles of the divider, and the next export's markers cannot arrive earlier than its guard and sweep, more
  than 130 cycles later.
- Bit 1 of the export engine's committed count stuck at 1 only makes the sweep stall at 24 committed entries in place
  of 25. The queue never runs empty because of it, and ``EXPORT_CYCLES`` leaves stalled cycles out, so no port shows
  it.
- A lost reset of the update stage's valid bit in a pipeline changes nothing that lasts: during a reset of at least 32
  cycles the bit follows its upstream valid, which is reset, so it clears one cycle later, and the clear after the
  reset overwrites every bucket. The proof of equivalence did not finish in one of two runs, so it stays a survivor.

Not run yet
-----------

Gate-level simulation of the synthesized and final netlists, the scan shift simulation through every chain, and the
four-state simulation in which no control output is unknown after reset. The review's rule that no update and sweep use
one macro port in the same cycle cannot be asserted from the ports; it rests on the late-egress cases of
``+test=epochs`` and ``+test=model``.
