.. ---------------------------------------------------------------
.. route-7.rst  Register leaves balanced on the routed tree
.. ---------------------------------------------------------------

====================================================
route-7: register leaves balanced on the routed tree
====================================================

1. Run
======

``make signoff HLR_RUN=route-7`` ran on a clean clone of commit ed88035, which
adds the balancing of the register leaves to the timing ECO after detailed
routing. Placement, tree and global route equal those of route-6. The run
was stopped during its sign-off step, once commit 3d86632 had changed the
ECO's design-rule repair, so it has no sign-off record. The figures below
are the flow's own, from its final extraction at the sign-off corners.

2. Clock leaves
===============

The ECO read the routed tree at the slow corner and delayed every leaf more
than 0.26 ns before the latest register:

.. code-block:: text

   clk registers from 2.156 to 2.554 ns before the ECO, 143 leaves before 2.294 ns delayed by 159 sg13g2_buf_2
   ECO: 167 cells added or resized, 244 nets on them routed again

The clock report of the final design met every target:

.. table:: Clock targets, route-6 and route-7

   ============================== ============ ============ ==============
   Figure                         route-6      route-7      Target
   ============================== ============ ============ ==============
   clk register spread, slow      0.399 ns     0.266 ns     at most 0.3
   clk register spread, fast      0.155 ns     0.122 ns     at most 0.3
   SRAM pins early, slow          0.456 ns     0.486 ns     0.3 to 0.6
   axi_clk after clk, slow        +0.001 ns    -0.030 ns    within 0.15
   axi_clk after clk, fast        +0.035 ns    +0.022 ns    within 0.15
   ============================== ============ ============ ==============

3. Timing
=========

The moved capture and launch edges cost some slack, which stayed positive:

.. table:: Final timing at the sign-off corners, functional mode

   ======================= ============ ============
   Figure                  route-6      route-7
   ======================= ============ ============
   setup, slow, max RC     +0.373 ns    +0.333 ns
   hold, slow, max RC      +0.224 ns    +0.185 ns
   hold, fast, min RC      +0.074 ns    +0.043 ns
   ======================= ============ ============

The ECO's estimate of fast hold before rerouting was +0.052 ns, 9 ps above the
final extraction. The detailed router finished with no violation.
