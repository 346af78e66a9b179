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
enables. The stall path report and the clock tree targets of the plan
(register skew within 0.3 ns, SRAM clock pins 0.3 to 0.6 ns early) are the
work of the next pass, and none of them has been measured here.

The picture ``route-2.png`` is the flow's final layout view, reduced.
