.. ---------------------------------------------------------------
.. route-6.rst  Registered AXI request and sign-off corners
.. ---------------------------------------------------------------

=====================================================
route-6: registered AXI request and sign-off corners
=====================================================

1. Run
======

``make signoff HLR_RUN=route-6 SIGNOFF_ARGS=--record`` ran unattended on a
clean clone of commit ae8443c with an empty build folder, 8 threads: flow to
GDS in 41 minutes, hand-off views in 2, sign-off in 34, project checks in 4.
The sign-off step started in its own cleared folder. The commit holds the
registered AXI request in the register block, the flow's estimates and final
extraction at the sign-off RC corners, and the timing ECO after detailed
routing. The outline was held at the RTL-freeze size (core 1607.04 x
1236.06 um, die 2,034,719 um2 against the goal of 2,040,000), and synthesis
gave 45,761 cells, 53.07% of the core at the start of placement.

2. Correlation
==============

The flow now estimates with the capacitance of each sign-off corner (1.12 x
nominal at slow, 0.88 x at fast) and the LEF's via resistance, and reports
its final timing from per-corner copies of its extraction. On route-5 the
corner copies of the flow's extraction read exactly what sign-off read, and
on route-6 the flow's final figures lie within 1 ps of sign-off's.

.. table:: Flow against sign-off, functional mode

   ======================= ============= ============ ============= ============
   Figure                  route-5 flow  signoff-3    route-6 flow  signoff-4
   ======================= ============= ============ ============= ============
   setup, slow, max RC     -0.12 (1)     -0.459       +0.373        +0.374
   hold, slow, max RC      met (1)       +0.155       +0.224        +0.224
   setup, fast, min RC     met (1)       +2.491       +2.500        +2.501
   hold, fast, min RC      3 failing (1) -0.085       +0.074        +0.074
   ======================= ============= ============ ============= ============

Note (1): route-5's finishing report, nominal extraction read at both
corners. With the corner copies of the same extraction (``make corners``)
route-5 reads -0.459, +0.155, +2.491 and -0.085 ns, equal to signoff-3.

The stock cell Liberty of the flow platform (revision 0.1.3), which the flow
and sign-off read, differs from the kit's own copy (0.1.4). Reports that read
the kit's copy put the route-5 setup miss at -0.59 ns. The clock report, the
stall path report and the hand-off models now read the platform's copy.

3. Timing
=========

Setup at the slow corner met with +0.374 ns. The register read multiplexer
is now a ``clk`` path from the request registers, and the crossing paths are
register to register. At global route the flow read -0.15 ns (TNS -0.57 ns)
after its repair, as expected from the estimate before extraction.

The ECO after detailed routing read the extraction at both corners:

.. code-block:: text

   routed                   slow  setup    0.363 ns      0 failing endpoints
   routed                   fast  hold    -0.001 ns      1 failing endpoints
   repaired, new nets estimated fast  hold     0.074 ns      0 failing endpoints

One hold buffer mended the last crossing endpoint
(``u_axi_slave.s_axi_rdata[12]``), and the design-rule repair added three
buffers. Hold at the fast corner met with +0.074 ns in both modes.

4. Electrical miss
==================

The electrical check failed on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout16339/X 334.6 fF (at most 300)

``fanout16339`` is an sg13g2_buf_1 that the ECO's design-rule repair added on
``curve_write_data[0]``. The repair ran while the new net had no route
(``RSZ-0073 driver pin fanout16339/X not found in global routes``), so it
sized the buffer for a short net. The ECO now routes the timing edits
globally first and repairs the design rules on global-route estimates of
every net, new ones included (commit 3d86632).

5. Clock tree
=============

The clock report, from the per-corner extraction, is below.

.. code-block:: text

   axi_clk/register    102    2.343    2.354    2.370    0.027
   clk/register     5018    2.156    2.353    2.554    0.399
   clk/sram            7    1.817    1.896    1.929    0.112
   SRAM clock pins early by 0.456 ns
   axi_clk registers after clk registers by 0.001 ns
   MISS clk registers spread 0.399 ns, above 0.3

At the fast corner the spread was 0.155 ns, the SRAM pins 0.202 ns early and
``axi_clk`` 0.035 ns after ``clk``. The tree was balanced on placement
estimates to a spread of 0.361 ns, and the routed tree spread wider.

Three other ways of balancing the register groups were tried at the tree
stage of a trial on the same RTL, from the same tree (spread 0.499 ns
estimated, 2.119 to 2.618 ns):

.. table:: Register balancing trials at the tree stage

   ================================================ ============= ===========================
   Method                                           Spread (est.) Result
   ================================================ ============= ===========================
   late groups fed directly from earlier tree nets  0.694         the longer nets slowed
                                                                  their other loads
   late groups fed through an sg13g2_buf_8 each     0.446         SRAM feeds found no free
                                                                  tree net near one SRAM
   every other group delayed under the latest       0.443         insertion delay +0.23 ns
   far leaves (over 250 um) moved to nearer nets,   0.305         routed: 0.415 ns, and
   then early leaves delayed                                      three SRAM pins 0.72 to
                                                                  0.76 ns early
   ================================================ ============= ===========================

None closes the target once routed, because the routed arrivals differ from
the placement estimate by about 0.1 ns. The timing ECO therefore balances the
leaves once more on the extracted tree: each leaf more than 0.26 ns before
the latest register gets a chain of sg13g2_buf_2, one for each 0.13 ns it is
short (commit ed88035). On route-6's routed tree that selects 143 leaves and
159 cells, with an estimated spread of 0.28 ns.

6. Other checks
===============

DRC found no violation and the router none, LVS, rtl, equiv, gatesim,
crossings and IR drop (0.38%, 78.0 mW) passed. The project's checks passed
and each failed on its bad input, apart from the clock report. The stall path
report, on sign-off's parasitics, read:

.. code-block:: text

   stall paths (slow): 514 endpoints, 0 with negative slack
     max/gate            2.539 ns
   stall paths (fast): 514 endpoints, 0 with negative slack
     min/register        0.226 ns

The verdict was ``SIGNOFF FAIL ijssel_hlr (not signed off): 27 passed;
failed: slack, electrical``. Slack failed only because the pending rows of
the route-5 misses no longer failed, and they were removed.
