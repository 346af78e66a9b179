.. ---------------------------------------------------------------
.. route-4.rst  First make signoff from a clean checkout
.. ---------------------------------------------------------------

=================================================
route-4: First make signoff from a clean checkout
=================================================

1. Run
======

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit e782e63
with an empty build folder. It synthesized with every register kept (45,570
cells, 5,113 registers), took the flow to GDS in 37 minutes, wrote the
hand-off views in 2, ran the full sign-off in 41 (the kit's DRC took most of
it) and then the project's checks. Sign-off of this run is signoff-2.

2. Results
==========

The fixes of route-3 held: rtl, structure, DRC, LVS, gatesim, IR drop (0.34%)
and the shift-mode reset paths passed. Three checks failed, with the tool's
own lines below.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 80 s
     fail other/rst_n: rst_n, axi_rst_n: matches no crossing that an earlier entry has not taken
   FAIL  electrical   13 of 19 items passed, 126 s
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_axi_clk/X 16 (at most 8)
   FAIL  slack        33 of 36 items passed, 130 s
     fail setup/func/slow_1p08V_125C: -0.97903 ns (at least 0), u_axi_slave.request_address[0]$_DFFE_PP_/Q
          to u_regs.response_read_data[14]$_DFFE_PP_/D; 32 of 10657 endpoints miss, by 13.18 ns in all
     fail hold/func/fast_1p32V_m40C: -0.003773 ns (at least 0), u_regs.response_read_data[8]$_DFFE_PP_/Q
          to u_axi_slave.s_axi_rdata[8]$_DFFE_PN0P_/D; 2 of 10652 endpoints miss

The project's checks all passed, and each failed on its bad input, except
the clock report, which failed as follows.

.. code-block:: text

   axi_clk/register    102    2.820    2.834    2.852    0.032
   clk/register     4965    1.924    2.141    2.417    0.492
   SRAM clock pins early by 0.476 ns
   axi_clk registers after clk registers by 0.692 ns

3. Diagnosis and fixes
======================

The ``axi_clk`` to ``clk`` setup miss comes from the ``axi_clk`` tree, which
arrived 0.69 ns after ``clk``. Its sg13g2_buf_1 padding was measured on the
placement estimate at 0.09 ns a buffer, and the extraction gives 0.12 to
0.16 ns, because each weak buffer drives 10 to 30 um of routed wire.

.. table:: Fixes after route-4

   ============= =============================================== ======================================
   Item          Cause                                           Fix (commit)
   ============= =============================================== ======================================
   slack         ``axi_clk`` 0.69 ns late after routing          Padding of sg13g2_buf_16, the core
                                                                 tree's own cell, aimed 0.10 ns before
                                                                 the estimated mean (078957a, d6b60ca)
   electrical    The tree builder left the ``axi_clk`` root      Tree nets over 8 loads split by
                 with 16 loads (102 sinks after synthesis kept   position behind new buffers
                 every register)                                 (078957a)
   crossings     The shift-mode reset entry matches nothing      Entry removed (078957a)
                 once shift mode holds both resets
   ============= =============================================== ======================================

A trial of the sg13g2_buf_16 padding aimed at the estimated mean, on the
placement of route-3 and not recorded as a run, routed to ``axi_clk`` 0.179 ns
after ``clk`` at the slow corner and 0.061 ns at the fast one, with the SRAM
pins 0.504 ns early. That trial set the 0.10 ns offset of the aim.

The ``clk`` register spread grew from 0.353 to 0.492 ns at the slow corner.
Only early leaves are delayed, and the late ones, at the east edge, are
left as they are (route-3 record, section 2).
