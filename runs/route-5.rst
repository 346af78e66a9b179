.. ---------------------------------------------------------------
.. route-5.rst  make signoff with the tree-buffer padding
.. ---------------------------------------------------------------

==================================================
route-5: make signoff with the tree-buffer padding
==================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit d6b60ca
with an empty build folder, 8 threads. The flow took 48 minutes to GDS while
a trial and a CI run shared the machine, and the hand-off views 2. The
sign-off step of that run stopped at once on a folder left by an earlier,
stopped run of the same clone (``SIGNOFF ERROR: ... holds files that signoff
did not write``). The folder was removed, and ``signoff run
signoff/ijssel_hlr.toml -j 8 --record`` was run again by hand on the same
build. That run is signoff-3, and it wrote ``runs/signoff.csv``. The
project's checks ran in the ``make signoff`` run itself.

2. Clock tree
=============

The tree builder again left the ``axi_clk`` root with 16 loads, and the split
put two buffers behind it. The padding took 17 sg13g2_buf_16. The clock
report with the flow's extraction reads as follows.

.. code-block:: text

   axi_clk/register    102    2.236    2.245    2.253    0.018
   clk/register     4965    1.919    2.130    2.408    0.489
   clk/sram            7    1.541    1.655    1.701    0.160
   SRAM clock pins early by 0.474 ns
   axi_clk registers after clk registers by 0.116 ns
   MISS clk registers spread 0.489 ns, above 0.3

At the fast corner ``axi_clk`` came 0.037 ns after ``clk``, the SRAM pins
0.211 ns early, and the register spread was 0.214 ns.

.. table:: Clock targets, route-3 to route-5

   ============================== ============ ============ ============ ==============
   Figure                         route-3      route-4      route-5      Target
   ============================== ============ ============ ============ ==============
   clk register spread, slow      0.353 ns     0.492 ns     0.489 ns     at most 0.3
   SRAM pins early, slow          0.507 ns     0.476 ns     0.474 ns     0.3 to 0.6
   axi_clk after clk, slow        +0.575 ns    +0.692 ns    +0.116 ns    within 0.15
   axi_clk after clk, fast        +0.166 ns    +0.186 ns    +0.037 ns    within 0.15
   ============================== ============ ============ ============ ==============

3. Sign-off
===========

signoff-3 passed 28 checks and failed slack alone. DRC found nothing, LVS,
rtl, equiv, gatesim and the electrical check passed, IR drop was 0.34% at
78.2 mW, and functional hold at the slow corner was +0.155 ns. The run read no
``signoff/pending``, which was written after it, so its verdict is FAIL
rather than OPEN. The tool's lines are below.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 100 s
     fail setup/func/slow_1p08V_125C: -0.4592 ns (at least 0), u_axi_slave.request_address[12]$_DFFE_PP_/Q
          to u_regs.response_read_data[14]$_DFFE_PP_/D; 13 of 10657 endpoints miss, by 2.407 ns in all
     fail hold/func/fast_1p32V_m40C: -0.085461 ns (at least 0), u_regs.response_read_data[16]$_DFFE_PP_/Q
          to u_axi_slave.s_axi_rdata[16]$_DFFE_PN0P_/D; 6 of 10652 endpoints miss, by 0.3379 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.085471 ns, the same path
   SIGNOFF FAIL ijssel_hlr (not signed off): 28 passed; failed: slack

The project's checks of the ``make signoff`` run all passed and each failed on
its bad input, except the clock report (section 2). The stall path report
found 514 endpoints, worst setup +3.37 ns at the slow corner and worst hold
+0.11 ns at the fast one (``runs/route-5-stall-paths.txt``). The flow's own
final report had given -0.12 ns of setup and 3 hold violations.

4. Open items
=============

The setup miss is on the AXI register read: an ``axi_clk`` address register
feeds the read multiplexer over every register into a ``clk`` read-data
register within one core period less 0.5 ns of uncertainty. The flow's own
extraction gave -0.12 ns there, so its repair stopped short of the sign-off
corner, which takes 1.12 times the nominal capacitance. The hold misses are
the read data going back the other way at the fast corner. Both stand in
``signoff/pending``, with the register spread of the clock report. None of
them was worked on in this run.
