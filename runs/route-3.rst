.. ---------------------------------------------------------------
.. route-3.rst  Clock plan on the tree and the first full sign-off
.. ---------------------------------------------------------------

=================================================
route-3: Clock plan and the first full sign-off
=================================================

1. Run
======

``make gds FLOW_CORES=8`` from commit 8c31404 took the placed database of
that session (RTL of commit 451ba92, 45,209 cells) through the new clock tree
hooks, routing and finishing in 30 minutes: 4 for the tree and its repair,
4.5 for global routing, 15 for detailed routing and 6 for finishing. The
first full ``signoff run signoff/ijssel_hlr.toml -j 6`` then read it in 40
minutes, of which the kit's DRC took 39. This is run signoff-1.

2. Clock tree
=============

``flow/cts_pre.tcl`` held the seven SRAM clock pins off the tree, and
``flow/clock_balance.tcl`` then made three edits at the slow corner on the
placement estimate. The flow log reads as follows.

.. code-block:: text

   cts_post: 4924 clk registers from 1.938 to 2.473 ns, mean 2.175
   clock_balance: round 1, 58 early leaves delayed, 25 late, registers 4924 from 1.966 to 2.473 ns, mean 2.174
   clock_balance: round 2, 6 early leaves delayed, 25 late, registers 4924 from 2.026 to 2.473 ns, mean 2.175
   clock_balance: u_stats.u_bank0.u_macro from clkbuf_leaf_1_clk, 1.722 ns against 1.725
   clock_balance: axi_clk registers mean 0.600 ns, 1.654 short of clk
   clock_balance: axi_clk registers mean 2.259 ns, -0.004 short of clk

The clock report on the routed database and the flow's extraction compares
with route-2 as follows.

.. table:: Clock targets, route-2 and route-3

   ============================== ============ ============ ==============
   Figure                         route-2      route-3      Target
   ============================== ============ ============ ==============
   clk register spread, slow      0.450 ns     0.353 ns     at most 0.3
   clk register spread, fast      0.192 ns     0.172 ns     at most 0.3
   SRAM pins early, slow          0.048 ns     0.507 ns     0.3 to 0.6
   SRAM pins early, fast          0.010 ns     0.223 ns     above 0
   axi_clk after clk, slow        -1.445 ns    +0.575 ns    within 0.15
   axi_clk after clk, fast        -0.663 ns    +0.166 ns    within 0.15
   ============================== ============ ============ ==============

The SRAM clocks met their window. The ``axi_clk`` padding overshot because its
19 weak buffers were measured stacked at the root, before legalization,
and each then drove 10 to 30 um of wire. The late ``clk`` leaves are the
output buffer's registers at the east edge, 470 um of wire from their
level-6 buffer, so moving a leaf one level up gained nothing (tried on the
placed database and dropped).

3. Flow results
===============

The flow's own final report gave no setup, hold, slew, capacitance or fanout
violation, with a worst slack of +0.30 ns. The tree step inserted 967 hold
buffers, most on the shift paths between neighbouring scan flip-flops, and
global routing added 59 more. Global routing had no overflow, and detailed
routing ended with 0 violations.

4. Sign-off
===========

signoff-1 passed 25 checks and failed four: rtl, structure, slack and
electrical. Setup in functional mode was +0.172 ns at the slow corner, and
hold +0.015 ns at the fast one. DRC found nothing, LVS passed, IR drop was
0.35%, and every bench run passed on both netlists (gatesim). The tool's
lines for the failures are below.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 722 s
     fail outputs: 2 of 211 outputs differ from the RTL: s_axi_wready, s_axi_rresp[1]
     fail registers: 605 of 5038 registers' next states differ from the RTL: u_knee.child_m[0], ...
   FAIL  structure    5 of 6 items passed, 21 s
     fail constant_output: 2 constant outputs not listed ...: s_axi_bresp[0], s_axi_rresp[0]
   FAIL  electrical   17 of 19 items passed, 143 s
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_knee.u_table.u_macro/A_DOUT[3] 68.51 fF (at most 64)
   FAIL  slack        37 of 42 items passed, 144 s
     fail removal/shift/fast_1p32V_m40C: -0.25422 ns, axi_rst_n to u_axi_slave.s_axi_rdata[18]$_DFFE_PN0P_/RESET_B
     fail hold/shift/fast_1p32V_m40C: -0.40035 ns, axi_rst_n to u_axi_reset.stage[0]$_DFF_P_/D

5. Diagnosis and fixes
======================

The fixes below went into the next run, route-4.

.. table:: Failures of signoff-1

   ============= =============================================== ======================================
   Check         Cause                                           Fix (commit)
   ============= =============================================== ======================================
   rtl           Synthesis merged registers with equal inputs    Every register kept through synthesis
                 (the encoder lanes' ``pixel_read_last``, the    (``flow/synth_keep.tcl``). rtl and
                 knee's ``stats_read`` and ``tag_valid[0]``,     equiv then passed on the synthesized
                 bisection accumulator bits), and the proof      netlist, 368 more cells (62312e9)
                 against the RTL lost their partners
   electrical    A 314 um SRAM output net; sign-off extracts     Capacitance margin 30% (62312e9)
                 1.12 times the nominal capacitance
   slack         In shift mode the reset bypass takes            Resets held deasserted by case
                 ``axi_rst_n`` straight to every reset pin       analysis in shift mode (7627376)
   structure     Bit 0 of both AXI responses is always 0         Listed with its reason (7627376)
   ============= =============================================== ======================================

The ``axi_clk`` padding is now legalized buffer by buffer and aimed 0.10 ns
before the estimated ``clk`` mean (e782e63). A trial of that change on this
run's placement (not recorded as a run) still gave +0.785 ns at the slow
corner and +0.223 ns at the fast one after routing: the extraction gives each
sg13g2_buf_1 of the chain 0.12 to 0.16 ns where the placement estimate gave
0.09 ns. The padding therefore has to be measured on routed wires, and it
stays open in signoff/pending.
