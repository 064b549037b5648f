Design review
=============

The plan was reviewed against the statement of work before design work began, and each finding was shown by a concrete
case worked through it. Findings R1 to R12 came from that review, S1 to S6 from a second one, S7 from the first
synthesis and S8 from the first placement. Every fix is in the interface specification and the
specification. The bench runs are those of the top-level testbench (``+test=NAME``). A run or check marked open does
not exist yet, and its finding stays unverified until it does.

High means that the design could not be built or gave wrong results in normal operation. Medium means that it failed in
a reachable special case or missed a target. Low means that a result could not be interpreted.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macros block M1 to M4 and the slice's top layer, M5, is vertical, so no east-west wire crosses a macro. In
       the first column layout about 390 nets (three pipelines of 119 nets and control) had to pass one gap of 13.8 um
       with about 445 usable tracks.
     - high
     - Macros in a 2 x 4 grid with a corridor of 14.9 um, ingress row north and egress row south, each pipeline's two
       macros facing across its channel, shared digest buses, and the pairing beside the macros so that records rather
       than raw words cross. About 320 nets pass the corridor's mouth.
     - ``lda_slice`` global route of the base product with no overflow after the router's own iterations, and no
       guide over a macro below M5 (run record Slice base route, build of commit ``cdd5f10``)
   * - R2
     - A macro column needs 2 x 33.6 + 14.8 = 82.0 um against a core height of 81 um, so the macro placement was
       illegal.
     - high
     - Core of 123.1 x 82.08 um (304 rows) with a band of 14.9 um between the macro rows.
     - ``signoff run --early`` on the placed slice, and the floorplan check script in CI
   * - R3
     - The slices draw about 4.6 W/mm^2, twice the top's average. A drop split of 1% in the slice and 2% at the top left
       the top short.
     - medium
     - Split of 0.75% in the slice and 2.25% at the top. The top's mesh on M8 and M9 and its bumps, at a pitch of at
       most 40 um, are sized for the slices' density.
     - ``signoff`` check ``ir`` at both levels in the full run
   * - R4
     - An ingress digest stamped 4 ns before its epoch's base rebases to 2^30 - 1. A delay taken modulo 2^32 is then off
       by 3 x 2^30 and the mean saturates.
     - high
     - The 30-bit rebase is kept and the delay difference is taken modulo 2^30, which is exact while a bucket's true
       delay sum is below 2^30 units.
     - ``+test=model`` with the ``rebase`` case file (digests stamped just before the base and across a time-of-day
       wrap, checked against the reference model), and ``+test=epochs`` with stamps just before each epoch base
   * - R5
     - With backpressure or an overrun, a slice that finished early starts the export of epoch E while another still
       sends E-1, and records of E precede the trailer of E-1.
     - medium
     - ``exp_start`` for E waits until the arbiter has taken all four end markers of E-1.
     - ``+test=backpressure`` with ``m_axis_tready`` held low across two switches that wait, every record checked
       against its trailer
   * - R6
     - A digest accepted in the last cycle of the guard is still in the port or hash stage when the sweep reads index 0,
       and its update is lost or meets the sweep on a macro port.
     - medium
     - The sweep starts a fixed delay after ``exp_start``, equal to the depth from the slice's port register to W.
     - ``+test=epochs`` with late egress at the end of the guard. A bench assertion that no update and sweep use one
       macro port together is open.
   * - R7
     - At full rate the count pulses are high in every ``clk`` cycle, and a counter on ``aclk`` reads 500 for 1,000
       digests.
     - high
     - Counters and status are kept in the ``clk`` domain and read as timed values with a snapshot.
     - ``+test=workload``, counters equal to the digests driven and ``FIGURE digests_per_cycle``
   * - R8
     - No slice port reported export stalls or the end of the clear, so the export time could not be measured and the
       top could not tell when a slice was ready.
     - medium
     - The slice outputs ``exp_stall``, one pulse for each stalled cycle, and ``ready`` as a level.
     - ``+test=workload`` with ``FIGURE export_cycles`` at most 136, and ``+test=resets`` waiting on ready
   * - R9
     - With the enable cleared, ``m_axis_tready`` low and 100 records in the DMA buffer, a BIST start overwrites the
       records and the pointers then send 100 zero words.
     - medium
     - A start is accepted only with the timer idle, every export done and every buffer and pipeline empty, and is
       otherwise refused and flagged.
     - ``+test=bist``, starts during traffic, during an export and with records held in the DMA buffer refused, then a
       march that passes on 33 macros
   * - R10
     - Clearing the enable closed epoch E at once and dropped the egress in flight, so every flow of the last epoch
       showed false loss. ``aresetn`` also reset ``GUARD_NS`` in the middle of the close.
     - high
     - Clearing the enable switches to an idle tag and runs the guard and export with ``EPOCH_NS`` and ``GUARD_NS``
       copied into the ``clk`` domain at the switch. Setting it again opens the tag after the idle one.
     - ``+test=epochs`` with a disable and with ``aresetn`` alone in mid-epoch, both with traffic in flight, no false
       loss and records equal to the bench's model
   * - R11
     - Four credits over a round trip of about seven cycles let a lone slice send 0.57 records a cycle.
     - medium
     - Receive buffers and credits of eight.
     - ``+test=backpressure`` with one slice alone and many records
   * - R12
     - The 64-bit record has no room for a saturation flag, so a saturated count could not be told from a true one.
     - low
     - A count of 32,767 is defined as saturated, with loss and mean not meaningful.
     - ``+test=saturation``, flows above, at and one below 32,767 packets in an epoch
   * - S1
     - After ``rst_n`` alone, egress of packets from before the reset was counted in a new epoch.
     - medium
     - The idle tag is held for ``GUARD_NS`` after release before the first epoch opens.
     - ``+test=resets``, old egress during the idle hold after ``rst_n``
   * - S2
     - The DMA buffer kept no entry for the trailer, so with ``m_axis_tready`` low a full buffer had no room for it.
     - medium
     - The arbiter's room check always keeps one entry for the trailer, and no record of the next export is taken until
       the trailer is written.
     - ``+test=backpressure``, a disable with ``m_axis_tready`` low so that the DMA buffer fills at the end of the epoch
   * - S3
     - BIST read the eight macros of a slice through its four read data registers, so half of them were never observed.
     - high
     - The march runs the two parities in turn. A parity bit in ``bist_cmd`` steers the read select and enables only
       that parity's comparisons.
     - ``+test=bist_fault`` with ``+macro_fault``, a stuck bit in every macro and all 33 fail bits expected
   * - S4
     - Whether the end marker spends a credit was not stated, so the slice's and the top's credit counts could disagree.
     - medium
     - The marker is a beat of its own in the receive buffer and spends one credit, which returns when the arbiter takes
       it.
     - ``+test=backpressure``, periodic stalls meeting end markers and trailers
   * - S5
     - ``ENABLE`` and ``BIST_START`` written together started an epoch and a march on the same macros.
     - medium
     - Both requests are decided in one place, BIST first, and no epoch opens until the run and the clear after it have
       finished.
     - ``+test=bist``, ``ENABLE`` and ``BIST_START`` written together
   * - S6
     - The register port accepted a BIST start while the core domain was in reset, and the request was lost.
     - medium
     - The core reset's last synchronizer stage is clocked by ``aclk``, and the core reset holds ``s_axil_awready``,
       ``s_axil_wready`` and ``s_axil_arready`` low at every ``aclk`` edge after the one at which it becomes active. A start taken at that edge is held until
       the reset ends.
     - ``+test=resets`` with a read waiting on ``rst_n``, an access in the first cycle after each reset, and a
       ``BIST_START`` write meeting the core reset after an even and an odd edge
   * - S7
     - The first synthesis of the top gave 6,165 flops in its own logic, and the plan's 16 chains of at most 300 flops
       hold 4,800.
     - high
     - The top has 24 chains of its own, so ``scan_in`` and ``scan_out`` are 104 bits wide, with slice ``s`` on chains
       ``24 + 20 s`` to ``43 + 20 s``.
     - ``make scan-shift-top``: all 104 chains shift on the final netlists (round 3, commit ``6293ced``, releases 1.0
       to 1.2, commits ``526051a``, ``4af5380`` and ``9fe44ed``, and the build of ``cd123ec``), and ``make
       check-targets-top``: 24 chains of the top's own flops, at most 300 each
   * - S8
     - At the first placement a pipeline of about 317 um^2 filled its 14 um channel to 79%, the row-1 pipelines spilled
       east of their macros, and a trial global route overflowed 1,428 times at the corridor's mouth.
     - high
     - Channels of 18 um (59% full), a fence for each pipeline in its channel and for each pairing in the corridor,
       hierarchical synthesis so that the fences find their cells, and scan chains stitched within each fence.
     - ``lda_slice`` global route of the base product with no overflow and detailed route with no violation (run
       record Slice base route, build of commit ``cdd5f10``, releases 1.0 to 1.2, commits ``526051a``, ``4af5380`` and
       ``9fe44ed``, and the clean run of ``8ce3311``), and the floorplan check's ``fences`` and ``corridor_cells`` items
       in CI

One finding was not taken.

.. list-table::
   :header-rows: 1
   :widths: 35 8 32 25

   * - Case
     - Severity
     - Reason for no change
     - Covered by
   * - The ``cells`` limits of 44,000 for the slice and 30,000 for the top were read as relaxing the estimates of 22,000
       and 15,000.
     - none
     - The limit is a ceiling on the synthesized netlist, which synthesis settings alone move by half. The planned size
       is held by ``EXPORT_QUEUE_DEPTH``, by the first synthesis count reported against the estimate, and by the
       utilization targets of the floorplan.
     - ``signoff`` check ``size`` at both levels (the top's 23,944 cells against 45,000 on round 3 at commit ``6293ced`` and in releases 1.0 to 1.2),
       and ``make check-targets-top``, which reads the synthesized count against the estimate of 15,000 and the
       corrected planned size of 25,000

The review also worked through these cases and found them sound: forwarding at distances of 1 to 4 cycles against the
macro's synchronous read and same-edge write, chains of three hits, the bucket and record widths, the reuse of an epoch
parity, the arrival of a tag ahead of the first digest stamped with it, the two-entry stream output register, the
slice's pin count on its edge, and the macro read path at the slow corner.
