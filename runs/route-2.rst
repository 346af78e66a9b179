.. ---------------------------------------------------------------
.. route-2.rst  First full flow run to GDS
.. ---------------------------------------------------------------

================================
route-2: First full run to GDS
================================

1. Run
======

The ``make gds FLOW_CORES=8`` run of route-1 rebuilt from synthesis when the
RTL changed, so it ran the whole flow on the RTL of commit 451ba92 with the
flow settings of the working tree at that time (the clock tree, routing and
finishing hooks were still being written). It took 70 minutes on 8 threads
and wrote ``6_final.gds``. The figures below are the flow's own reports,
with its own extraction. No sign-off check has read this layout.

2. Results
==========

Timing at the slow corner stayed close to the clock through the stages.

.. table:: route-2 by stage, slow corner

   ================ ========== ========== ==========================================
   Stage            WNS (ns)   TNS (ns)   Notes
   ================ ========== ========== ==========================================
   global place     +0.106     0.000      place-3
   clock tree       -0.43      -5.87      before the repair at global routing
   global route     -0.08      -0.67      no overflow, Metal2 58.5%, Metal3 52.3%
   detailed route   n/a        n/a        0 violations (DRT-0199), 17.5 minutes
   finish           -0.06      -0.09      flow's extraction, hold violation count 0
   ================ ========== ========== ==========================================

The worst path at finish is a recovery check from the core reset
synchronizer's last stage (``u_core_reset.stage[2]``) to a bisection bound
register, -0.06 ns. The reset tree is the first thing to buffer earlier in
the next run.

3. Clock tree
=============

The flow's skew report repeats the finding of route-1 at a smaller size:

.. code-block:: text

   2.10 source latency u_output_buffer.advance$_DFF_PN0_/CLK ^
  -1.02 target latency u_bisect.gen_step[3].gen_search.u_gate_red.u_cell/CLK ^
   1.33 setup skew

The ``advance`` register is clocked about 1 ns after the clock gates that it
enables. ``scripts/clock_report.sh`` measures the tree against the plan's
targets by sink group, with the flow's extraction. It fails on route-2, which
was built before the tree had its own settings:

.. code-block:: text

   Clock arrivals at the slow corner (ns)
   group           sinks      min     mean      max   spread
   axi_clk/register    100    0.578    0.593    0.606    0.028
   clk/gate           76    1.143    1.413    1.706    0.564
   clk/register     4924    1.786    2.038    2.236    0.450
   clk/sram            7    1.843    1.990    2.096    0.253
   MISS clk registers spread 0.450 ns, above 0.3
   MISS SRAM clock pins 0.048 ns before the registers, outside 0.3 to 0.6
   MISS axi_clk insertion differs from clk by 1.445 ns, above 0.15

At the fast corner the register spread is 0.192 ns, and the SRAM and
``axi_clk`` targets miss alike (0.010 and 0.663 ns). The next clock tree run
must take the SRAM clock pins from the tree ahead of the register leaves, pad
the ``axi_clk`` root, and place the ``advance`` register early.

4. Stall paths
==============

``scripts/stall_paths.sh`` on this run's database and the flow's SPEF found
510 endpoints from the ``advance`` and ready port registers, all with
positive slack: worst setup +2.147 ns at the slow corner (an upsampler clock
gate enable) and worst hold +0.185 ns at the fast corner.
``route-2-stall-paths.txt`` has the excerpt. This is not the sign-off report,
which needs sign-off's extraction.

The picture ``route-2.png`` is the flow's final layout view, reduced.
