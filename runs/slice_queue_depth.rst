Slice queue depth from the first synthesis
==========================================

The first synthesis of ``lda_slice`` (slow corner, LVT, RVT and SLVT cells, no adder map, ``-noabc``, ``DFFHQx4``
barred) gave 16,799 cells including the eight macros at the planned export queue depth of 16, against the estimate of
22,000. The queue depth is the slice's sizing parameter, so the same RTL was synthesized at each depth that the
specification allows.

.. list-table::
   :header-rows: 1

   * - ``EXPORT_QUEUE_DEPTH``
     - Cells
     - Cell area (um2)
   * - 8
     - 13,020
     - 3,967
   * - 12
     - 14,964
     - 4,185
   * - 16
     - 16,799
     - 4,399
   * - 20
     - 18,533
     - 4,612
   * - 24
     - 20,353
     - 4,825

Each entry adds about 460 cells and 53 um2. Depth 24 comes nearest to 22,000 and was set in ``rtl/lda_pkg.sv``. At
that depth the slice has 3,789 flops and 24 clock gates.

The starting utilization of the planned core (123.12 x 82.08 um) is then 51.7% against 54%. The core's height is set
by two macros and the corridor, and its width by the 1.5:1 outline, so the miss stands in ``signoff/pending``.

The top's own logic synthesized to 25,000 cells with the same settings (6,165 flops, 52 clock gates) against the
estimate of 15,000, under the ceiling of 30,000. Its receive buffers (2,496 flops), divider and counters take most of
it. The flop count is more than the plan's 16 top scan chains of 300 hold, so the top has 24 chains (review row S7).
