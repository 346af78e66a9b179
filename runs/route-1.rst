.. ---------------------------------------------------------------
.. route-1.rst  First trial route of the full design
.. ---------------------------------------------------------------

=====================================
route-1: First trial route, 6 steps
=====================================

1. Run
======

``make gds FLOW_CORES=8`` was started on commit a239beb (``BISECT_STEPS`` =
6) to learn the routing time and the clock tree before the stage settings
were final. It reached detailed routing. Its finishing stage did not run,
because the flow saw newer RTL (the bisection fix of place-2) and rebuilt
from synthesis, so no GDS, extracted timing or sign-off check exists for
this netlist. The figures below are the flow's own reports of each stage.

2. Results
==========

The clock tree stage closed with a setup miss, which repair at global
routing reduced.

.. table:: route-1 by stage, slow corner

   ================ ========== ========== ==========================================
   Stage            WNS (ns)   TNS (ns)   Notes
   ================ ========== ========== ==========================================
   global place     -0.464     -4.995     the last bisection step (place-2)
   clock tree       -0.72      -18.91     clk minimum period 9.05 ns
   global route     -0.07      -0.49      after repair, 33 hold buffers at GRT
   detailed route   not read   not read   0 violations after 5 iterations (DRT-0199)
   ================ ========== ========== ==========================================

Global routing had no overflow. The usage was 59% on Metal2, 52% on Metal3,
22% on Metal4 and 7% on Metal5, and TopMetal1 and TopMetal2 carried no
signal. Detailed routing went from 9,978 violations after the first
iteration to 0, with 2.27 m of wire, in 21 minutes on 8 threads.

3. Observations for the clock tree
==================================

The tree report shows the largest setup skew on the stall register:

.. code-block:: text

   2.56 source latency u_output_buffer.advance$_DFF_PN0_/CLK ^
  -1.25 target latency u_rolloff.u_gate_p6_pass.u_cell/CLK ^
   1.56 setup skew

The ``advance`` register was clocked 1.3 ns later than the clock gates that
it enables. The stall path has one cycle to reach every gate enable, so the
register must instead sit early in the tree. This is the first item for the
clock tree stage, together with the early SRAM clocks of the plan.
