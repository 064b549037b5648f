Slice routed to GDS
===================

``make slice-final NUM_CORES=6`` took ``lda_slice`` to GDS with the M4 tracks laid through the macro pins
(``slice_detailed_route``), placement and clock tree unchanged from that run. Global routing still left 13 overflowed
edges at the corridor, so this run lets detailed routing start over them. The router ended with no violation and
the slice has a GDS for the first time.

.. image:: images/lda_slice_final.png

Global route
------------

A first attempt gave the corridor, and one global routing cell beyond it into each macro row, a layer adjustment of
0.15 in place of 0.25 on M2 and M4 with ``set_global_routing_region_adjustment``. It did the opposite of what was
meant: the reported resource of M2 and M4 grew from about 200,000 to 7.9 and 7.7 million, and the overflow rose to
2,492. It was dropped. A second attempt gave the global route 100 extra iterations with ``-allow_congestion``. The
overflow ended at 21, no better than after 30, and the incremental route after the stage's repairs then stopped on it:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

Every incremental route of the stage stops on any overflow, so the stage now keeps its database as it failed
(``GENERATE_ARTIFACTS_ON_FAILURE=1``), without the repairs that follow the first route. Setup and hold were met
after the tree's own repair (+73.7 ps and +9.7 ps with placement parasitics). A failed global route keeps no routes,
so ``flow/lda_slice/route_guides.tcl`` (``PRE_DETAIL_ROUTE_TCL``) routes again with the overflow allowed:

.. code-block:: text

   M2              193322         94476           48.87%             1 /  0 /  3
   M3              270557        137394           50.78%             0 /  4 /  4
   M4              211792         57260           27.04%             1 /  0 /  4
   M5              198679         20188           10.16%             0 /  2 /  2
   Total           874350        309318           35.38%             2 /  6 / 13

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 7
     - 11 to 24
     - 25
   * - violations
     - 11,435
     - 1,779
     - 1,263
     - 64
     - 15
     - 2
     - 1
     - 0

The first iteration's markers were on M2 and M3 (3,243 end-of-line keep-outs on M2, 1,017 shorts), no longer on the
macro pins' M4 and V4 as in ``slice_detailed_route``, so the tracks through the pin centres cleared the pin access.
Detailed routing took 57 minutes on six threads at a peak of 12.1 GB. Antenna checks found no violation (ASAP7 has no
antenna rules).

Timing in the flow's own mode
-----------------------------

The final report times the flow's mode (``constraints/lda_slice/flow.sdc``), in which ``scan_en`` is free and carries
the ports' 350 ps input budget:

.. code-block:: text

   slow: worst setup slack -215.2 ps, total negative slack -39217.0 ps, worst hold slack 1.4 ps
   fast: worst setup slack -110.4 ps, total negative slack -7723.7 ps, worst hold slack -21.7 ps

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_pipe_ig_r1/r_index[0]$_DFF_P_
                      350.0  631.9 v input external delay
    72  101.2   22.6   69.6  876.1 v place2715/Y (BUFx10_ASAP7_75t_L)
               930.0  308.8 1184.8 v u_pipe_ig_r1/r_index[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
                            -215.2   slack (VIOLATED)

The worst paths run from ``scan_en`` to the scan enables, which the sign-off modes hold by case analysis (``func``
and ``bist``) or time at 10 ns (``shift``). The sign-off figures are in ``runs/signoff.csv`` and the README.

Clock tree
----------

``flow/lda_slice/clock_report.tcl`` on the extracted layout, slow corner:

.. code-block:: text

   registers 4241, insertion delay earliest 216.1, latest 321.9, mean of latest 279.6, skew 70.2
   macro u_pipe_eg_r1/u_bank_p0/u_sram/u_macro/rclk at 323.5, +43.9 from the mean
   eg_flow             16     251.9     260.1  -27.7 -19.5

Each macro clock pin arrives 16 to 44 ps after the registers' mean. The report gives each port's registers against
the mean.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``slice_detailed_route`` (M4 tracks as built)
     - this run
   * - global route overflow
     - 0
     - 13, routed over
   * - detailed route
     - stopped at 10,568 violations after five iterations
     - 0 violations after 26 iterations
   * - cells in ``6_final``
     - not reached
     - 26,147 (22,355 at synthesis), SLVT 22.0%
   * - utilization
     - 54.2% placed
     - 58.2% in ``6_final``

Left open: the 13 overflowed global routing edges stay a miss of the target of no overflow, because detailed routing
alone cleared them. The drop on the thinned rails is read by the sign-off ``ir`` check.

Whole sign-off run
------------------

``signoff run signoff/lda_slice.toml -j 6 --record`` took about 30 minutes. Of 29 checks, 25 passed, among them DRC,
LVS, routing, equivalence, crossings, the bench on the synthesized and final netlists, coverage, mutants and the
floorplan fault. Four failed:

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.059471 ns, rst_n to u_pipe_ig_r0/u_bank_p0/u_collar.rd_en$_SDFF_PN0_/D; 12 of 9145 endpoints miss
                      hold/func/FF: -0.021663 ns, u_queue/g_entry[23].stored[3]$_DFF_P_/QN to u_queue/g_entry[21].stored[1]$_DFF_P_/SI; 90 of 9145
   FAIL  electrical   slew/func/SS: 871 pins over; worst u_pipe_ig_r1/u_valid$_SDFF_PN0_/SE 0.9454 ns (at most 0.32)
                      port_buffers: 30 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11] ...
   FAIL  clocks       slew/func/TT: 77.447 ps (at most 60), u_pipe_ig_r0/a_time[28]$_DFF_P_/CLK; 19 of 4241 pins over
   FAIL  ir           drop/VDD: 0.86071 % (at most 0.75), 6.02 mV at u_pipe_ig_r1/d_index[4]$_DFF_P_ (45.279, 78.84)
                      drop/VSS: 0.89743 % (at most 0.75), 6.28 mV at u_pipe_ig_r1/d_index[3]$_DFF_P_ (45.225, 78.57)

The scan-enable slew, the hold misses on the scan links and the setup misses from ``rst_n`` are what the global route
stage's repairs would have treated, which this run left out. They are the work of an ECO stage on this database. The
drop peaks in the north channel of the row 1 ingress pipeline, near the thinned rail stacks.

Views for the top
-----------------

``make slice-abstract`` wrote the routed slice's LEF and Liberty, one corner a session. The clock pin carries 15.3 fF
(slow) and ``scan_en`` 1.3 fF, against 1,566 fF and 5,155 fF in the placed views that the top was built on. The top
has not been rebuilt on them yet.
