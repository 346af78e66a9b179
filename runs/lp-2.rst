.. ---------------------------------------------------------------
.. lp-2.rst  Release 1.2, clock enables and the late clock gates
.. ---------------------------------------------------------------

==========================================
Release 1.2 runs lp-route-2 and lp-route-3
==========================================

1. lp-route-2
=============

lp-route-2 is the first run with the clock enables: ``make lp-gds`` at 7
threads in its own build folder, with ``lp/clock_enable.patch`` and the tree
patch of lp-route-1. The ECO after routing was that of the grade
(``grade/clock_leaves.patch``), which reached the copy while the detailed
router ran, so the run matches the series of commit 56ed7d9. The estimate
after the tree read 46.8 mW (``scripts/power_estimate.tcl``, sign-off's gate
simulation of the tree netlist), against 58.9 mW for lp-route-1:

.. code-block:: text

   Sequential             1.85e-02   1.37e-03   3.55e-06   1.99e-02  42.6%
   Combinational          1.87e-03   4.12e-03   4.85e-06   6.00e-03  12.8%
   Clock                  6.68e-03   6.33e-03   8.14e-07   1.30e-02  27.8%
   Macro                  7.87e-03   0.00e+00   9.41e-07   7.87e-03  16.8%
   Total                  3.50e-02   1.18e-02   1.01e-05   4.68e-02 100.0%

Sign-off's groups power, ir, corners, parasitics, slack, clocks, electrical
and frozen were run on the routed database:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_knee.u_table.u_macro/A_DOUT[0] 68.3 fF (at most 64)
   PASS  slack        36 of 36 items passed
   PASS  frozen       4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=51.175 period_ns=8.333 setup_slack_ns=0.39208 hold_slack_ns=0.055306

The power was 51.18 mW: clock network 17.21, registers 20.06, SRAMs 7.90
and logic 6.02 mW. The clock network was 4.2 mW above the estimate after the
tree, because the ECO after routing found the registers spread from 2.014
to 2.567 ns and delayed 868 leaves with 1,359 cells (345 of them
sg13g2_buf_8 at the registers of a leaf that also drives tree buffers). The
clock report still missed:

.. code-block:: text

   clk/register     5017    2.241    2.362    2.579    0.338
   clk/sram            7    1.811    1.873    1.990    0.178
   MISS clk registers spread 0.338 ns, above 0.3

2. Causes
=========

At global route the leaf arrivals of lp-route-2 read 2.342 ns at the
earliest, 2.519 ns at the median and 2.692 ns at the 95th percentile, and
the latest 2% were the leaves of lane G's encoder gates (``p20``, ``p21``,
``p22``, ``hold``) at 2.87 to 2.96 ns. The clock pin of the ``p20`` gate had
a 0.429 ns edge on the global routes (0.377 ns on the placement estimate).
Its net, ``clknet_leaf_16_clk``, is driven by a leaf that the sizing made a
sg13g2_buf_2, because it then drove only two gates. The edits after the
sizing then hung a tree builder's delay buffer (a sg13g2_buf_16, which the
sizing did not treat as a tree buffer) and an SRAM clock buffer 350 um away
on the same net. The slow edge delayed the gates and everything below them.

The ECO after routing counted 0.13 ns for each cell of a chain. On
lp-route-2 a sg13g2_buf_2 ahead of a sized leaf gave 0.107 ns at the median
(0.099 to 0.228 ns) and the sg13g2_buf_8 at a leaf's registers 0.131 ns, so
the chains fell short and the earliest registers stayed 0.338 ns before the
latest.

The capacitance miss is on a net that the ECO did not touch. The last
design-rule repair of the ECO works on global routes, which are shorter
than that net's detailed route. On its extraction, ``repair_design`` found
and fixed it (three buffers in nine nets on the lp-route-2 database in a
separate session).

3. Changes
==========

The changes below went into the release's patches for lp-route-3.

.. table:: Changes after lp-route-2

   ================================== ============================================================
   Patch                              Change
   ================================== ============================================================
   ``lp/clock_tree.patch``            The tree builder's delay buffers are sized as tree buffers.
                                      After the edits that follow the tree, a tree net slower than
                                      150 ps at a load takes the next larger buffer until it meets
                                      it (15 steps on the lp-route-2 tree). A clock gate whose
                                      registers arrive more than 0.15 ns after the register mean
                                      takes an earlier ungated tree net, chosen as for the SRAMs.
                                      The ECO after routing counts 0.11 ns a cell.
   ``lp/route_rules.patch``           The routed design is repaired for slew and capacitance on
                                      its extraction before the timing ECO.
   ================================== ============================================================

On the lp-route-2 database, the slew repair alone moved the register
arrivals on the global routes from 2.342 to 2.955 ns to 2.281 to 2.731 ns
and gave the ``p20`` gate a 0.106 ns edge.
