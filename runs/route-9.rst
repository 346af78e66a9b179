.. ---------------------------------------------------------------
.. route-9.rst  Release run of release 1.0
.. ---------------------------------------------------------------

===================================
route-9: release run of release 1.0
===================================

1. Runs
=======

``make signoff HLR_RUN=route-9 SIGNOFF_ARGS=--record`` ran unattended on a
clean clone of commit 616e9f4 with an empty build folder, 8 threads, while a
second run shared the machine: flow to GDS in 61 minutes, hand-off views in
3, then sign-off (signoff-6) and the project checks. ``signoff run
signoff/ijssel_hlr.toml --release`` then ran on the same build (release-1).
route-8, the same command on commit 3d86632, which differs from 616e9f4 only
in documents, run records and ``signoff/pending``, gave the same final
netlist, the same flow reports and ``SIGNOFF PASS`` (signoff-5).

Compared with route-6, the timing ECO balances the register clock leaves on
the extracted tree (route-7) and repairs the design rules on global routes
that include its new nets. The ECO's report reads as follows.

.. code-block:: text

   ECO: 160 cells added or resized for timing, 231 nets on them routed again
   ECO: 5 cells added or resized for design rules, 8 nets on them routed again
   routed                   fast  hold    -0.001 ns      1 failing endpoints
   clk registers from 2.156 to 2.554 ns before the ECO, 143 leaves before 2.294 ns delayed by 159 sg13g2_buf_2
   repaired, new nets estimated fast  hold     0.052 ns      0 failing endpoints

The timing repair saw the 159 new clock nets without parasitics
(``EST-0027 ... Using wire load models``). They are short, and the final
extraction put fast hold 8 ps below the repair's figure.

2. Flow against sign-off
========================

The flow's final figures at the sign-off corners (``make corners``) are
listed below beside sign-off's, in ns. They agree within 2 ps.

.. table:: Worst slack, flow and sign-off

   ========================= ========== ========== ========== ==========
   Check                     Slow flow  Slow       Fast flow  Fast
                                        sign-off              sign-off
   ========================= ========== ========== ========== ==========
   setup, functional         +0.333     +0.333     +2.483     +2.482
   hold, functional          +0.185     +0.185     +0.044     +0.044
   setup, scan shift         +24.967    +24.968    +28.903    +28.902
   hold, scan shift          +0.185     +0.185     +0.044     +0.044
   ========================= ========== ========== ========== ==========

3. Sign-off
===========

signoff-6 passed every check that had something to judge:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS ijssel_hlr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock report, the stall path report, the scan shift, the four-state reset
check, the utilization report and the floorplan check passed, and each failed
on its bad input. The clock report read a register spread of 0.266 ns at the
slow corner and 0.123 ns at the fast one, SRAM pins 0.486 ns early and
``axi_clk`` 0.030 ns before ``clk``. The stall path report, on sign-off's
parasitics, is excerpted in ``route-9-stall-paths.txt``.

.. table:: Closure from route-5 to route-9

   ================================== ============ ============ ============
   Figure                             route-5      route-6      route-9
   ================================== ============ ============ ============
   setup, functional, slow            -0.459 ns    +0.374 ns    +0.333 ns
   hold, fast                         -0.085 ns    +0.074 ns    +0.044 ns
   capacitance over the limit         none         1 pin        none
   clk register spread, slow          0.489 ns     0.399 ns     0.266 ns
   die area                           2,034,719    2,034,719    2,034,719
                                      um2          um2          um2
   power on the workload              78.2 mW      78.0 mW      78.5 mW
   static IR drop                     0.34%        0.38%        0.38%
   ================================== ============ ============ ============

release-1, ``signoff run signoff/ijssel_hlr.toml --release -j 8 --out
build/signoff/release`` on the route-9 build, also compared the run's main
figures with ``runs/signoff.csv`` and ended as follows.

.. code-block:: text

   SIGNOFF PASS ijssel_hlr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not checked here: the west and east pin positions of the abstract, beyond
edge and layer, and antenna data in the abstract, which OpenROAD does not
write.
