.. ---------------------------------------------------------------
.. lp-3.rst  Release 1.2, lp-route-3, lp-route-4 and lp-signoff-1
.. ---------------------------------------------------------------

=============================================
Release 1.2 runs lp-route-3 and lp-route-4
=============================================

1. lp-route-3
=============

lp-route-3 is ``make lp-gds`` at 8 threads on commit dfc1e95, from the
placement of lp-route-2 (the results up to ``3_place.odb`` kept in a copy of
its build folder, since the changes start at the tree). The tree step sized
723 leaves to sg13g2_buf_2, 224 to sg13g2_buf_4, 20 to sg13g2_buf_8 and 4 to
sg13g2_buf_16, and 536 upper buffers to sg13g2_buf_8. Ten clock gates whose
registers were late took earlier tree nets, for example:

.. code-block:: text

   cts_post: 5017 clk registers from 2.042 to 2.605 ns, mean 2.331
   clock_balance: u_encoder.u_lane_r.u_gate_hold.u_cell from clkbuf_leaf_8_clk, registers 2.188 ns, were 2.536, register mean 2.331
   clock_balance: u_rolloff.u_gate_p3_pass.u_cell from clkbuf_2_3_0_clk_regs, registers 2.302 ns, were 2.581, register mean 2.331
   clock_balance: round 3, 0 early leaves delayed, 41 late, registers 5017 from 2.181 to 2.527 ns, mean 2.348
   clock_size: 15 steps up for slew after the edits

At global route the leaves read 2.222 to 2.735 ns with no outlier group
(lp-route-2: 2.342 to 2.955 ns). Once routed, the ECO found the registers
from 1.866 to 2.451 ns and delayed 710 leaves with 1,031 cells. Eight
sign-off groups passed (power, ir, corners, parasitics, slack, clocks,
electrical and frozen), with 49.55 mW, setup +0.098 ns and hold +0.057 ns.
The clock report met the register spread (0.275 ns slow, 0.111 ns fast) and
missed on one SRAM clock pin, 0.639 ns early: the ECO had found bank 0 0.822
ns ahead of the register mean and given it the single cell of the grade's
rule. The SRAM rule of the ECO now puts one cell for each 0.15 ns above the
aim of 0.45 ns.

The placement estimate of the tree was compared with the routed
extraction on lp-route-3's final database, leaf by leaf. The leaf's own
delay agreed within a few ps. The arrival at the leaf input was 0.16 ns
earlier once routed, with a standard deviation of 0.036 ns and a range of
0.19 ns that follows the branch. Giving the clock wires the resistance of
Metal3 or Metal4 in the estimate moved the mean but left a deviation of
0.031 ns, so the error comes from the routes' shapes, not from the layer.
That range is why the routed registers spread about 0.2 ns wider than the
balanced estimate, and why the ECO after routing still adds about a thousand
cells (3.41 mW on lp-route-3, against 10.19 mW for the whole tree). A trial
tree without the tree builder's dummy loads (``-dont_use_dummy_load``) on the
same placement balanced to 2.181 to 2.615 ns against 2.181 to 2.527 ns with
them, so the dummy loads (0.92 mW) stay.

2. lp-route-4
=============

lp-route-4 is ``make lp-gds`` at 8 threads on commit 1ca6b2e, from the
global route of lp-route-3, since only the ECO after routing changed:

.. code-block:: text

   clk registers from 1.866 to 2.451 ns before the ECO, 710 leaves before 2.211 ns delayed by 1031 cells, 242 of them at their registers only
   SRAM u_encoder.u_lane_g.u_curve.u_macro clock 0.591 ns ahead of the register mean 2.273, 1 sg13g2_buf_2 ahead of clock_sram_99
   SRAM u_knee.u_table.u_macro clock 0.697 ns ahead of the register mean 2.273, 2 sg13g2_buf_2 ahead of clock_sram_101
   SRAM u_stats.u_bank0.u_macro clock 0.822 ns ahead of the register mean 2.273, 2 sg13g2_buf_2 ahead of clock_sram_103

The clock report passed at both corners:

.. code-block:: text

   clk/register     5017    2.182    2.270    2.455    0.272
   clk/sram            7    1.734    1.810    1.951    0.217
   SRAM clock pins early by 0.460 ns
   axi_clk registers after clk registers by -0.001 ns

The project checks were run on lp-route-4 with ``make lp-*`` and its build
folder, and each passed, and each bad input failed as it must: scan shift
through all eight chains and its bad input, the four-state reset check and
its bad input, utilization (53.01% at the start of placement, at most 56%)
and its bad input, the clock report and its wrong-period input, the stall
path report on the sign-off parasitics (516 endpoints, 73 of them clock gate
enables; worst setup +2.179 ns at a gate at the slow corner, worst hold
+0.126 ns at the fast corner) with its short-period and wrong-period inputs,
the floorplan and scan check with its bad inputs, and the supply pin
comparison of its abstract with release 1.0's (47 VDD and 49 VSS TopMetal1
shapes, equal).

The picture of lp-route-4 follows, drawn as in the README.

.. image:: lp-3.png

3. Sign-off of lp-route-4
=========================

The full sign-off ran on lp-route-4 with a development copy of the
release's configuration whose paths name lp-route-4's build folder
(lp-signoff-1, 8 threads, 44 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2198 s
   PASS  lvs          12 of 12 items passed, 702 s
   PASS  mutants      2 of 2 items passed, 701 s
   PASS  rtl          7 of 7 items passed, 557 s
   PASS  power        4 of 4 items passed, 356 s
   PASS  gatesim      24 of 24 items passed, 328 s
   ERROR faults       0 of 4 items passed, 2 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL lp4 (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels

Both failures belong to the development copy, not to the database. Its
fault patches named the files by their absolute path in lp-route-4's folder,
which ``patch`` refused, and ``runs/signoff.csv`` has no row for its name.
With ``build/lp`` linked to lp-route-4's folder, ``signoff run
signoff/ijssel_hlr_lp.toml --only faults`` gave ``PASS faults 4 of 4 items
passed``. The record row is written by the release run with ``--record``.
The figures of lp-signoff-1 are 49.56 mW, setup +0.097 ns and hold +0.035
ns, 45,472 cells after synthesis and 0.729 mm2 of cell area.

The power of lp-route-4 is set against release 1.1's below, both from
``scripts/power_breakdown.py`` on sign-off's instance table (eco1-9 and
lp-signoff-1), each summing to sign-off's own figure.

.. table:: Power by group and clock network by level, in mW

   ================================ ============ ============
   Part                             Release 1.1  lp-route-4
   ================================ ============ ============
   clock network, leaves            20.85        4.44
   clock network, upper tree        11.60        5.76
   clock network, delay chains      2.20         3.99
   clock network, SRAM buffers      0.13         0.13
   clock network, dummy loads       1.14         0.92
   clock network, clock gates       0.47         0.37
   registers                        27.60        20.01
   SRAMs                            7.90         7.90
   logic                            6.65         6.05
   total                            78.53        49.56
   ================================ ============ ============

The leaves take a fifth of their former power and the upper tree half. The
delay chains almost doubled, to 1,175 cells, and are the clock network's
largest part after the upper tree. The registers lost 7.6 mW to the clock
enables, against 6.6 to 7.0 mW in the plan's estimate for the register clock
pins and the knee unit's pass datapath together; the knee's gates opened in
only 156 of the run's 61,971 cycles.

4. lp-route-5
=============

lp-route-5 is ``make lp-gds`` at 8 threads in an empty ``build/lp`` of the
work tree at commit bbfa37a, whose patches are those of lp-route-4, from
synthesis on, as the release run will build it. Its placement and tree
databases equal lp-route-3's, and its ``6_final.odb`` is byte-identical to
lp-route-4's (SHA-256 beginning b98fcc55e4e6baff), so the sign-off and
checks of lp-route-4 above hold for it. It took 53 minutes.

