Interface
=========

This document specifies what is seen at the ports and registers of ``lda_top`` and of the slice partition
``lda_slice``, complete enough to verify from. Times are in cycles of ``clk`` (889 ps) unless a port of ``aclk`` is
named, and an edge is a rising edge of the clock named.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz. ``aclk`` runs at 562.5 MHz from the same source, and each rising edge of ``aclk`` coincides
with every other rising edge of ``clk``. Every transfer between the two is a timed synchronous path.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low time
     - Becomes active
     - Becomes inactive
   * - ``rst_n``
     - ``clk``: slices, spine, epoch timer, record path, counters, BIST controller
     - 32 ``clk`` cycles
     - first ``aclk`` edge after the first ``clk`` edge after ``rst_n`` falls
     - first ``aclk`` edge after the first ``clk`` edge after ``rst_n`` rises
   * - ``aresetn``
     - ``aclk``: register block
     - 8 ``aclk`` cycles
     - second ``aclk`` edge after ``aresetn`` falls
     - second ``aclk`` edge after ``aresetn`` rises

Both inputs are asynchronous and pass through two-stage synchronizers. ``rst_n`` is sampled by a ``clk`` register whose
output is registered on ``aclk``, so the core reset changes only at ``aclk`` edges: with ``rst_n`` falling after
``clk`` edge e, it becomes active at edge e + 2 when e is even (an ``aclk`` edge) and at e + 3 when e is odd, and it
becomes inactive by the same count after ``rst_n`` rises. ``aresetn`` passes through two ``aclk`` registers. The minimum lengths cover the synchronizer,
the two spine stations, the slice pipelines and the credit loop. Both clocks must run during ``rst_n``, and ``aclk``
during ``aresetn``.

Reset of ``rst_n`` alone:

- Digests are not counted and not accepted while the core reset is active. A digest is counted, as accepted or
  discarded, when the core reset is inactive at the edge at which the port samples it. A digest sampled at the edge at
  which the core reset becomes inactive is counted.
- ``epoch_out`` is 0, which is the idle tag after reset. ``m_axis_tvalid`` is low, and beats that the stream had not
  yet delivered are lost with the export that they belong to.
- The slices, the record path, the DMA buffer pointers, the counters, the BIST controller and its results return to
  reset. The register block keeps ``CTRL``, ``EPOCH_NS`` and ``GUARD_NS``.
- ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low at every ``aclk`` edge after the one at which
  the core reset becomes active, up to and including the one at which it becomes inactive, so no register access is
  accepted while the logic behind it is in reset: with ``rst_n`` falling after edge e, nothing is taken from edge
  e + 4 (e even) or e + 5 (e odd) until the edge after the one at which the core reset becomes inactive. A transfer
  taken at the edge at which the core reset becomes active is completed, and a ``BIST_START`` write taken there is
  decided when the core reset has ended, by the usual rule.
- After release each slice writes zero to its eight macros (128 cycles) and then raises ``ready``. A ``STATUS`` read
  taken 131 or more ``clk`` edges after the edge at which the core reset becomes inactive shows ``READY``. The epoch
  timer keeps the idle tag on ``epoch_out`` until the first edge whose sampled ``tod_ns`` gives (``tod_ns`` -
  ``tod_ns`` at release) mod 2^32 >= ``GUARD_NS``, with the ``GUARD_NS`` in force when the core reset becomes
  inactive, so that packets stamped before the reset have left the switch. It opens the first epoch, with tag 1, only
  when ``CTRL.ENABLE`` is set and every slice is ready.

Reset of ``aresetn`` alone:

- The register block returns to its reset values, ``CTRL.ENABLE`` falls, and the AXI4-Lite outputs are low.
- The cleared enable closes an open epoch by the normal switch to the idle tag. The guard and export of the closed
  epoch run as usual with the lengths copied at its start, and its records and trailer are sent.
- After that switch only retired digests within the guard are accepted, and every other digest is discarded. A
  ``BIST_START`` write taken at the ``aclk`` edge at which ``aresetn`` becomes active is lost, and one taken at an
  earlier edge is decided as usual. No request is seen when ``aresetn`` rises. A BIST run in progress goes on, and its
  results stay readable.

With both resets, each domain behaves as for its own reset. A ``BIST_START`` write that the core reset holds is lost
if ``aresetn`` becomes active at or before the edge at which the core reset becomes inactive.

Top ports
---------

Every port except the clocks and resets is on the south edge. ``p`` is the pipe, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``aclk``
     - in
     - 1
     -
     - register clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous
   * - ``aresetn``
     - in
     - 1
     -
     - register block reset, active low, asynchronous
   * - ``ig<p>_valid``
     - in
     - 1
     - ``clk``
     - ingress digest valid, no backpressure
   * - ``ig<p>_flow``
     - in
     - 16
     - ``clk``
     - flow index
   * - ``ig<p>_time``
     - in
     - 32
     - ``clk``
     - timestamp in ns
   * - ``ig<p>_epoch``
     - in
     - 2
     - ``clk``
     - epoch tag stamped by the ingress pipe from ``epoch_out``
   * - ``eg<p>_valid``
     - in
     - 1
     - ``clk``
     - egress digest valid, no backpressure
   * - ``eg<p>_flow``
     - in
     - 16
     - ``clk``
     - flow index
   * - ``eg<p>_time``
     - in
     - 32
     - ``clk``
     - timestamp in ns
   * - ``eg<p>_epoch``
     - in
     - 2
     - ``clk``
     - the tag that the packet was stamped with at ingress
   * - ``epoch_out``
     - out
     - 2
     - ``clk``
     - tag of the open epoch, or the idle tag
   * - ``tod_ns``
     - in
     - 32
     - ``clk``
     - time of day in ns, wrapping
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - record or trailer
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - the beat is an epoch's trailer
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - the DMA takes the beat
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``aclk``
     - write address
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``aclk``
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - ``aclk``
     - write address taken
   * - ``s_axil_wdata``
     - in
     - 32
     - ``aclk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``aclk``
     - byte lanes to write
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``aclk``
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - ``aclk``
     - write data taken
   * - ``s_axil_bresp``
     - out
     - 2
     - ``aclk``
     - write response, OKAY or SLVERR
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``aclk``
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - ``aclk``
     - write response taken
   * - ``s_axil_araddr``
     - in
     - 12
     - ``aclk``
     - read address
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``aclk``
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - ``aclk``
     - read address taken
   * - ``s_axil_rdata``
     - out
     - 32
     - ``aclk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``aclk``
     - read response, OKAY or SLVERR
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``aclk``
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - ``aclk``
     - read data taken
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, which holds every clock gate open
   * - ``scan_in``
     - in
     - 104
     -
     - chain inputs: 0 to 23 are the top's own chains, ``24 + 20 s`` to ``43 + 20 s`` are slice ``s``
   * - ``scan_out``
     - out
     - 104
     -
     - chain outputs, numbered as ``scan_in``

In functional operation ``scan_en`` and ``test_mode`` are 0. The top's ports have no ``AWPROT`` or ``ARPROT``, and
``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]`` are not read.

Digests and epochs
------------------

A digest is sampled at every ``clk`` edge at which its ``valid`` is high. Pipe ``p`` feeds slice ``p``. The ingress
pipe stamps each packet's tag from ``epoch_out``, and the egress digest of the packet carries the same tag.

Epoch timer
~~~~~~~~~~~

Tags count 0, 1, 2, 3 and wrap. Epoch parity is bit 0 of the tag. The timer works on ``tod_ns`` as sampled at each
edge. It has three phases: idle, open, and the guard after a switch.

- **Open.** Epoch ``E`` opens when ``CTRL.ENABLE`` is set, every slice is ready, no BIST run, request or clear is in
  progress, no guard or export is in progress, the arbiter has taken the end markers of the last export, and the hold
  after ``rst_n`` has passed. ``epoch_out`` then changes to the tag after the current one. The start time of the epoch
  is the ``tod_ns`` value sampled one edge before the edge that loads the new tag into ``epoch_out``. ``EPOCH_NS`` and
  ``GUARD_NS`` are copied at that edge and serve epoch ``E`` and the guard after it.
- **Switch.** At the first edge whose sampled ``tod_ns`` gives ``(tod_ns - start) mod 2^32 >= EPOCH_NS`` (the copied
  value), the timer decides to switch, and the next edge loads the next tag. The edge that loads a tag is the first
  that can decide its switch. That tag opens epoch ``E+1`` if ``CTRL.ENABLE`` is still set and is the idle tag
  otherwise. Clearing ``CTRL.ENABLE`` switches to the idle tag in the same way without waiting for ``EPOCH_NS``. A
  ``CTRL.ENABLE`` write taken at an ``aclk`` edge acts as a decision at that edge, and the next ``clk`` edge loads the
  new tag. A switch waits until the guard and export of the previous epoch are done in every slice, but not for the
  arbiter to take that export's end markers, and a switch that waits counts one overrun (``OVERRUN_COUNT``). A
  decision stands while the switch waits, whatever ``tod_ns`` and ``CTRL.ENABLE`` do meanwhile.
- **Guard.** After each switch that closes a real epoch, the retired tag is still accepted up to and including the first
  edge whose sampled ``tod_ns`` gives ``(tod_ns - switch start) mod 2^32 >= GUARD_NS`` (the copied value), where the
  switch start is the start time recorded at the switch. If the arbiter has not yet taken all four end markers of the
  previous export by then, the guard is extended until it has, and it then ends even if ``tod_ns`` has stepped back
  meanwhile. At the end of the guard the export of the retired epoch starts.
- **Idle.** With the idle tag on ``epoch_out`` no digest is accepted except retired ones during a guard. Setting
  ``CTRL.ENABLE`` again opens the tag after the idle one, never the idle tag itself.

After ``rst_n`` the idle tag is 0, and the first epoch opens tag 1 after the hold given in Clocks and resets.

Acceptance
~~~~~~~~~~

A digest sampled at a port edge is judged with the timer's state as that same edge leaves it:

- It is accepted if an epoch is open and its tag equals ``epoch_out``.
- It is accepted if its tag is the retired tag (``epoch_out - 1`` mod 4) and the guard of that epoch is running.
- It is discarded otherwise, including while a slice is not ready (during its clear and during BIST).

Every sampled digest is counted once, in the accepted or the discarded counter of its slice and side. A digest of the
new tag sampled at the first edge after ``epoch_out`` changes is accepted into the new epoch. A retired digest sampled
at the last edge of the guard is still accepted, and one sampled at the next edge is discarded.

Buckets
~~~~~~~

Each slice keeps, for each side (ingress, egress), row (0, 1) and parity, 128 buckets of 64 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 14:0
     - count, saturating at 32,767
   * - 46:15
     - sum of rebased times, modulo 2^32
   * - 62:47
     - flow index of the first digest
   * - 63
     - collision flag

The rebased time of a digest is ``((time - base[tag[0]]) mod 2^32) >> 2``, 30 bits, where ``base[p]`` is the start
time of the epoch of parity ``p``.

The bucket of a flow ``f`` in row ``r`` is ``h_r(f)``, the XOR of column ``k`` of matrix ``r`` over every set bit
``k`` of ``f``. Ingress and egress use the same matrix for a row.

.. list-table:: Hash columns (7 bits, hexadecimal), bit 0 of the flow first
   :header-rows: 1

   * - Row
     - Columns for flow bits 0 to 15
   * - 0
     - 53 4A 58 6A 3A 25 5C 32 72 56 2D 03 79 3C 2E 16
   * - 1
     - 5A 6D 22 43 2F 75 16 2E 63 1D 45 46 64 41 2B 52

An accepted digest updates its bucket in both rows of its side and parity:

- An empty bucket (count 0) takes count 1, the rebased time as its sum, the digest's flow and a clear flag.
- Otherwise the count increments unless it is 32,767, the sum adds the rebased time, the flow is kept, and the flag is
  set if the digest's flow differs from the bucket's. Once set, the flag stays set.

Digests to one bucket in consecutive cycles, or 2, 3 or 4 cycles apart, or in longer chains, give the result of
applying them one after another in the order in which they were sampled. Each slice takes one ingress and one egress
digest every cycle without stalling.

Export
~~~~~~

At the end of the guard each slice sweeps the retired parity's buckets 0 to 127 and writes zero to each one. For each
index and each row, in the order index ascending and row 0 before row 1, the ingress bucket ``I`` and the egress
bucket ``G`` give a record when ``I.count`` is not zero, neither flag is set, and ``G`` is empty or holds ``I``'s
flow. Its fields are:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - flow
     - ``I.flow``
   * - count
     - ``I.count``
   * - loss
     - ``(I.count - G.count) mod 2^15``
   * - delay
     - ``(G.sum - I.sum) mod 2^30``, in units of 4 ns

A flow that stands alone in both rows gives two equal records. The sweep reads all four retired macros of a slice in
one cycle. ``exp_done`` is low for 132 cycles plus one for each ``exp_stall`` pulse, so ``EXPORT_CYCLES`` reads 126
after every sweep.

Record stream
-------------

The top divides each record's delay by its count and sends 64-bit records on ``m_axis``.

.. list-table:: Record beat (``m_axis_tlast`` low)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - flow
   * - 47:33
     - count, where 32,767 means that the bucket saturated and that loss and mean are not meaningful
   * - 32:18
     - loss
   * - 17:2
     - mean delay in units of 4 ns: ``min(floor(delay / count), 65535)`` when loss is zero and count is below
       32,767, otherwise 0
   * - 1:0
     - slice

.. list-table:: Trailer beat (``m_axis_tlast`` high)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:32
     - epoch sequence number: 0 for the first epoch opened after ``rst_n``, one more for each epoch opened
   * - 31:0
     - number of record beats of this epoch

Every export of a real epoch ends with one trailer, also when it has no records. The records of one slice keep their
sweep order. Records of different slices interleave in an order that is free. Every record of epoch ``E`` and its
trailer precede every record of epoch ``E+1``. ``m_axis_tvalid`` stays high with stable data until ``m_axis_tready`` is
seen high. The DMA buffer holds 128 beats in its macro, one more at the macro's read port and two in the output
register, and one entry is always kept for the trailer, so no beat is lost or reordered however long ``m_axis_tready``
is low. While the stream is stalled the slices stall their sweeps, and switches that come due wait and count overruns.

Register block
--------------

AXI4-Lite on ``aclk``, with 12-bit byte addresses and 32-bit data.

.. list-table:: Access rules
   :header-rows: 1

   * - Item
     - Rule
   * - write address
     - taken when no write is held and no write response is waiting
   * - write data
     - taken at an edge after its address, so a write takes at least two ``aclk`` edges
   * - write effect
     - at the ``aclk`` edge that takes the data, in the byte lanes whose ``wstrb`` bit is set
   * - write response
     - ``bvalid`` rises at the edge that takes the data and stays until ``bready``
   * - read address
     - taken when no read response is waiting
   * - read data
     - one snapshot of all the register's bits, taken at the edge that takes the address. ``rvalid`` rises at that
       edge and stays until ``rready``
   * - outstanding
     - one write and one read at a time, independent of each other
   * - response
     - OKAY, or SLVERR for an address that holds no register. Such a write is ignored, and such a read returns 0
   * - address bits 1:0
     - ignored
   * - read-only register
     - a write is ignored and answered OKAY
   * - core reset
     - ``awready``, ``wready`` and ``arready`` are low while the core reset is active, at the edges given in Clocks and
       resets

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - control (fields below)
   * - 0x004
     - ``EPOCH_NS``
     - RW
     - 1,000,000
     - epoch length in ns
   * - 0x008
     - ``GUARD_NS``
     - RW
     - 2,000
     - guard for late egress in ns
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - status (fields below)
   * - 0x010
     - ``BIST_FAIL_LO``
     - RO
     - 0
     - fail bit of macro ``k`` of slice ``s`` at bit ``8 s + k``
   * - 0x014
     - ``BIST_FAIL_HI``
     - RO
     - 0
     - bit 0: the DMA buffer macro
   * - 0x018
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - switches that waited for the previous epoch's guard or export, wrapping
   * - 0x01C
     - ``EPOCH_SEQ``
     - RO
     - 0
     - number of epochs opened since ``rst_n``
   * - 0x100 + 0x20 s
     - ``IG_OK(s)``
     - RO
     - 0
     - ingress digests accepted by slice ``s``, wrapping
   * - 0x104 + 0x20 s
     - ``EG_OK(s)``
     - RO
     - 0
     - egress digests accepted, wrapping
   * - 0x108 + 0x20 s
     - ``IG_DROP(s)``
     - RO
     - 0
     - ingress digests discarded, wrapping
   * - 0x10C + 0x20 s
     - ``EG_DROP(s)``
     - RO
     - 0
     - egress digests discarded, wrapping
   * - 0x110 + 0x20 s
     - ``EXPORT_CYCLES(s)``
     - RO
     - 0
     - cycles of the last export sweep of slice ``s`` in bits 15:0: the cycles that its ``exp_done`` was low, less its
       ``exp_stall`` pulses and less the fixed start delay ``SWEEP_START_DELAY`` (6). Bits 31:16 read 0

Every other address holds no register. ``s`` is 0 to 3, and macro ``k`` of a slice is ``4 side + 2 row + parity``,
with side 0 for ingress.

.. list-table:: ``CTRL`` fields
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``ENABLE``
     - epochs run while it is set, and clearing it closes the open epoch
   * - 1
     - ``BIST_START``
     - writing 1 requests a BIST run, and the bit reads 0
   * - 31:2
     -
     - read 0, writes ignored

Both fields are in byte lane 0, and a write with ``wstrb[0]`` low leaves ``CTRL`` as it is. A write that sets
``BIST_START`` also writes ``ENABLE``, so software that requests BIST during traffic keeps bit 0 at its current value.

.. list-table:: ``STATUS`` fields
   :header-rows: 1

   * - Bit
     - Name
     - Description
   * - 0
     - ``READY``
     - every slice is ready
   * - 1
     - ``BIST_DONE``
     - a BIST run has finished
   * - 2
     - ``BIST_FAIL``
     - any fail bit of the last run is set
   * - 3
     - ``BIST_REFUSED``
     - a BIST request was refused since the last accepted one
   * - 4
     - ``BIST_BUSY``
     - a BIST run or the clear after it is in progress
   * - 5
     - ``RUNNING``
     - an epoch is open
   * - 31:6
     -
     - read 0

``CTRL``, ``EPOCH_NS`` and ``GUARD_NS`` are reset by ``aresetn``. Every other register lives in the ``clk`` domain, is
reset by ``rst_n`` and is read as one snapshot. A write of ``EPOCH_NS`` or ``GUARD_NS`` that takes effect at the edge
of a switch is not seen by that switch and serves from the next one. A digest sampled at ``clk`` edge ``n`` changes its
counter at edge ``n + 5``, so a read taken at edge ``n + 6`` or later includes it. ``EXPORT_CYCLES(s)`` changes when a
sweep of slice ``s`` ends.

BIST
----

Writing ``CTRL.BIST_START`` requests a march of all 33 macros. The request is accepted only when no BIST run or the
clear after one is in progress, no epoch is open, no guard or export is in progress, the arbiter has taken the end
markers of the last export, and the receive buffers, the divider, the DMA buffer and the output register are empty.
Otherwise ``STATUS.BIST_REFUSED`` is set and nothing else changes. An accepted run clears ``BIST_REFUSED``,
``BIST_DONE`` and the fail bits and sets ``BIST_BUSY``. A run accepted while a slice is still clearing its macros starts
its march once every slice is ready.

The run is March C- with all-zero and all-one words: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0);
up (r0). The two parities of the slice macros are marched in turn, each with its own comparisons. When the march and
the clear that follows it have finished in every slice, ``BIST_BUSY`` falls, ``BIST_DONE`` rises and the fail bits
show the run. A macro whose read differs from the expected word sets its fail bit. Digests that arrive during the run
are discarded and counted. From an idle block whose slices are ready, a ``STATUS`` read taken 1,700 or more ``clk``
edges after the edge that takes the ``BIST_START`` write shows ``BIST_DONE``, and an earlier one ``BIST_BUSY``.

Slice ports
-----------

``lda_slice`` has one clock. Every input is registered at the slice's port stage and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronizer through the spine
   * - ``ig_valid``
     - in
     - 1
     - ingress digest valid
   * - ``ig_flow``
     - in
     - 16
     - ingress flow index
   * - ``ig_time``
     - in
     - 32
     - ingress timestamp in ns
   * - ``ig_epoch``
     - in
     - 2
     - ingress tag
   * - ``eg_valid``
     - in
     - 1
     - egress digest valid
   * - ``eg_flow``
     - in
     - 16
     - egress flow index
   * - ``eg_time``
     - in
     - 32
     - egress timestamp in ns
   * - ``eg_epoch``
     - in
     - 2
     - egress tag
   * - ``ep_tag``
     - in
     - 2
     - tag on ``epoch_out``
   * - ``ep_base0``
     - in
     - 32
     - start time of the latest epoch of parity 0
   * - ``ep_base1``
     - in
     - 32
     - start time of the latest epoch of parity 1
   * - ``ep_run``
     - in
     - 1
     - an epoch is open with tag ``ep_tag``
   * - ``ep_late_ok``
     - in
     - 1
     - the retired tag is accepted (guard)
   * - ``exp_start``
     - in
     - 1
     - one-cycle pulse: start the export of the retired parity
   * - ``rec_valid``
     - out
     - 1
     - a beat: a record, or the end marker when ``rec_last`` is high
   * - ``rec_data``
     - out
     - 76
     - ``{delay[29:0], loss[14:0], count[14:0], flow[15:0]}``, zero with the marker
   * - ``rec_last``
     - out
     - 1
     - end marker of this slice's export, a beat of its own
   * - ``rec_credit``
     - in
     - 1
     - one-cycle pulse: one receive buffer entry freed
   * - ``ready``
     - out
     - 1
     - level: not in reset, clear or BIST
   * - ``exp_done``
     - out
     - 1
     - level: low from ``exp_start`` until the last zero of the sweep is written, high after reset
   * - ``exp_stall``
     - out
     - 1
     - one pulse for each sweep cycle stalled on a full export queue
   * - ``cnt_ig_ok``
     - out
     - 1
     - one pulse for each ingress digest accepted
   * - ``cnt_eg_ok``
     - out
     - 1
     - one pulse for each egress digest accepted
   * - ``cnt_ig_drop``
     - out
     - 1
     - one pulse for each ingress digest discarded
   * - ``cnt_eg_drop``
     - out
     - 1
     - one pulse for each egress digest discarded
   * - ``bist_en``
     - in
     - 1
     - BIST owns the macros
   * - ``bist_cmd``
     - in
     - 19
     - ``{parity, rd_en, rd_addr[6:0], rd_expect, wr_en, wr_addr[6:0], wr_data}``
   * - ``bist_fail``
     - out
     - 8
     - sticky fail bit for each macro, cleared when ``bist_en`` rises
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 20
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - chain outputs

The slice judges a digest with ``ep_tag``, ``ep_run``, ``ep_late_ok`` and the base of the digest's parity as sampled at
the same edge, by the rule of Acceptance. Its first sweep read comes ``SWEEP_START_DELAY`` (6) edges after the port
register sampled the last digest that ``ep_late_ok`` admitted.

Each beat on ``rec_*`` spends one credit. The slice starts with eight credits after reset, and the top returns one for
each beat that its arbiter takes from the slice's receive buffer, the end marker included. ``bist_cmd`` words apply to
every macro of the named parity. The write data and the expected read data are a 64-bit word of all ``wr_data`` or all
``rd_expect`` bits. A command never reads and writes one address in the same cycle. After ``bist_en`` falls the slice
clears its macros and raises ``ready``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - digests to one bucket 1, 2, 3 or 4 cycles apart, and chains of them
     - as if applied one after another in the order in which they were sampled
   * - ingress and egress digests of one slice in one cycle
     - independent, since they update different macros
   * - a read and a write of one macro address in one cycle
     - happens when a digest follows another to its bucket by three cycles. The read word is replaced by the
       forwarded result from W. The sweep, the clear and BIST never read and write one address in one cycle, and the
       macro model returns the inverted word on such a read, so a missing forward shows in simulation
   * - update against export sweep
     - the sweep starts a fixed number of cycles after ``exp_start``, when every accepted digest of the retired epoch
       has been written, and touches only the retired parity, which no accepted digest can reach until the next switch
   * - records of different slices at the arbiter
     - one record a cycle in round-robin order. The order between slices is free, and each slice's records keep their
       order
   * - epoch switch against digests in flight
     - judged with the timer's state at the edge at which the port sampled them (see Acceptance)
   * - AXI4-Lite write and read of one register taken at the same ``aclk`` edge
     - the read returns the value from before the write. A read taken at a later edge returns the written value
   * - AXI4-Lite write and read of different registers at the same edge
     - independent
   * - a write of ``CTRL.BIST_START`` and a read of ``STATUS`` taken at the same edge
     - the read shows ``STATUS`` from before the request. A read taken at a later edge shows the run accepted
       (``BIST_BUSY``) or refused (``BIST_REFUSED``)
   * - register write meeting the epoch switch
     - the switch copies the value from before the write
   * - ``BIST_START`` during traffic (an epoch open, a guard or export running, or records anywhere between the
       receive buffers and the output register)
     - refused. ``BIST_REFUSED`` is set, and with ``ENABLE`` written at its current value the epoch, the export and
       the stream go on as before
   * - ``BIST_START`` during a BIST run or its clear
     - refused, and the run goes on
   * - ``ENABLE`` and ``BIST_START`` written together while idle, or ``ENABLE`` set during a run
     - BIST runs first, and the epoch opens after the run and its clear
   * - digests during a BIST run
     - discarded and counted as discarded
   * - ``ENABLE`` cleared while the guard or export of the previous epoch is running
     - the open epoch stays open and accepts its digests until that export has finished in every slice, then closes
       by the switch to the idle tag with its own guard and export. The wait counts one overrun
   * - ``ENABLE`` cleared and set again before the closing switch has taken place
     - the decision stands. Once that export has finished in every slice the switch loads the next tag, which opens the
       next epoch because ``ENABLE`` is set. The wait counts one overrun
   * - ``ENABLE`` set during the guard or export of a closed epoch
     - the next epoch opens when that export has finished in every slice and its end markers have been taken
   * - ``m_axis_tready`` low across an epoch switch
     - the trailer of the earlier epoch precedes every record of the later one. The later export's sweep starts only
       after the arbiter has taken all four end markers of the earlier one
   * - ``aresetn`` during an open epoch
     - as clearing ``ENABLE``: the epoch closes with its guard and export, with the lengths copied at its start
   * - ``rst_n`` during an export
     - the export ends without its trailer, and ``m_axis_tvalid`` falls. The next trailer's sequence number starts
       again at 0
