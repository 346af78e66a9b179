.. ---------------------------------------------------------------
.. power-1.rst  Power breakdown of release 1.1 on the workload
.. ---------------------------------------------------------------

=========================================================
power-1: power breakdown of release 1.1 on the workload
=========================================================

1. Run
======

The breakdown is taken from eco1-9, the sign-off of release 1.1 in rebuild-9
on commit 9caaa79. Its power check computed every instance's internal,
switching and leakage power at the typical corner (1.20 V, 25 C) on the
activity of the bench's workload run, with the routed parasitics, and wrote
them to its instance table. Sign-off's own lines in ``report.json`` and
``power.log`` read (abridged):

.. code-block:: text

   annotated  pass  100 % (at least 95), of 149553 pins
   total      pass  78.53 mW on the run test=workload, mode func, corner typ_1p20V_25C
   note             activity comes from a run without cell delays, so glitch power is left out
   power_mw 78.53437968475853   clock_power_mw 36.38862749908837
   sequential_power_mw 27.59976100382233   macro_power_mw 7.8954182608867995
   combinational_power_mw 6.650572920951855   internal_power_mw 61.228949670068296
   switching_power_mw 17.293883912106303   leakage_power_mw 0.011545536049833386
   PINS 149553
   SCRIPT FINISHED

``scripts/power_breakdown.py`` reads the structure from the release 1.1
database (``eco1/flow/results/6_final.odb``, byte-identical to the copy that
sign-off exported) and takes every figure from sign-off's instance table. It
traces both clock trees from the ports ``clk`` and ``axi_clk`` through
buffers, inverters, delay cells and clock gates. The sizing estimate of
section 6 uses the kit's typical Liberty, the SRAM Liberty of the PDK for
the macros' clock pins, sign-off's typical SPEF for the wire capacitance and
sign-off's activity file for the toggle rates.

.. code-block:: text

   openroad -python -exit scripts/power_breakdown.py \
     eco1/flow/results/6_final.odb signoff/ijssel_hlr_eco1/power/instances.tsv \
     signoff/ijssel_hlr_eco1/report.json breakdown.rst \
     --spef signoff/ijssel_hlr_eco1/parasitics/typ_1p20V_25C.spef \
     --activity signoff/ijssel_hlr_eco1/activity/activity.tcl
   power_breakdown: 78.534 mW in the table, 78.534 mW reported, 2157 clock cells, 5120 registers, 948 leaves

The script fails when the table's sum is more than 0.5% from sign-off's
total, when an instance of the table is missing from the database or has
another cell there, when a line of the table cannot be parsed, and when a
clock sink is neither a register, an SRAM nor a clock cell. An unparsed
line, a missing instance and a total 0.6% off were each tried on an altered
copy of the table or report, and each gave exit status 1.

2. Groups
=========

The clock network holds every cell that the trace reaches except the
registers and SRAMs, so the clock gates and the delay cells on clock nets
are counted in it. Each group equals the figure that sign-off reports for it
(clock, sequential, macro and combinational) to the last digit shown, and
the sum equals sign-off's 78.534 mW. The 216,875 logic cells include 177,822
fill cells at zero power and the 1,046 hold delay cells on data nets (0.255
mW).

=============  ======  ===========  ============  ==========  ========  =======
Group           Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share %
=============  ======  ===========  ============  ==========  ========  =======
clock network    2157       24.914        11.472       0.002    36.389     46.3
registers        5120       26.198         1.398       0.004    27.600     35.1
SRAM macros         7        7.866         0.028       0.001     7.895     10.1
logic          216875        2.251         4.395       0.005     6.651      8.5
-------------  ------  -----------  ------------  ----------  --------  -------
total          224159       61.229        17.294       0.012    78.534    100.0
=============  ======  ===========  ============  ==========  ========  =======

3. Units
========

RTL names carry their unit, and the flip-flops of the flat netlist keep them
(``u_bisect.gen_step[0]...``). The top-level flag registers and their three
clock gates form the row "top level". Most logic cells are named by
synthesis (``_12345_``) or by the repair steps, so each is given the unit of
the nearest register, SRAM or clock gate input in its fanout. Cells that
only drive output ports form the row "ports". A clock cell takes the unit of
every sink below it when there is one, and the buffers above more than one
unit form the row "shared clock tree". The column "Ungated" counts the
registers clocked straight from ``clk`` or ``axi_clk``.

=================  =========  =======  ========  ============  =======  ========  ========  =======
Unit               Registers  Ungated  Clock mW  Registers mW  SRAM mW  Logic mW  Total mW  Share %
=================  =========  =======  ========  ============  =======  ========  ========  =======
u_bisect                1246        0     9.518         7.644    0.000     1.552    18.714     23.8
u_encoder                591        9     3.081         2.774    5.681     1.176    12.712     16.2
u_rolloff                616        3     4.568         3.347    1.885     1.880    11.680     14.9
shared clock tree          0        0     8.447         0.000    0.000     0.000     8.447     10.8
u_upsampler              505      266     3.006         2.452    0.000     0.061     5.518      7.0
u_knee                   616      616     2.238         3.001    0.164     0.007     5.410      6.9
u_passthrough            260      260     0.751         2.250    0.000     0.960     3.961      5.0
u_stats                  409      357     1.575         2.047    0.165     0.159     3.946      5.0
u_regs                   336      336     1.115         1.695    0.000     0.022     2.831      3.6
u_output_buffer          119      119     0.549         0.710    0.000     0.099     1.358      1.7
u_opponent                99        0     0.513         0.592    0.000     0.091     1.196      1.5
u_input_buffer           158        7     0.353         0.480    0.000     0.109     0.943      1.2
top level                 60        0     0.462         0.333    0.000     0.006     0.801      1.0
ports                      0        0     0.000         0.000    0.000     0.486     0.486      0.6
u_axi_slave               99       99     0.215         0.250    0.000     0.014     0.479      0.6
unattributed               0        0     0.000         0.000    0.000     0.028     0.028      0.0
u_core_reset               3        3     0.000         0.016    0.000     0.000     0.016      0.0
u_axi_reset                3        3     0.000         0.008    0.000     0.000     0.008      0.0
physical cells             0        0     0.000         0.000    0.000     0.000     0.000      0.0
-----------------  ---------  -------  --------  ------------  -------  --------  --------  -------
total                   5120     2078    36.389        27.600    7.895     6.651    78.534    100.0
=================  =========  =======  ========  ============  =======  ========  ========  =======

4. Clock gate subtrees
======================

A subtree holds the clock cells and registers below a gate and above the
next gate, and the rows "free clk" and "free axi_clk" hold what no gate
drives, the trunk above the gates included. "Open %" is the gated clock's
toggle rate against ``clk`` in sign-off's activity. 66 of the 76 gates are
open in more than 99.9% of cycles, because ``advance`` is high whenever the
output is ready and the workload holds ``pix_out_ready`` high throughout.
The ten gates with enables of their own (skid, hold and read) never open in
this run.

====================================================  =========  ======  =======  ==========  ============  ========
Subtree                                               Registers  Open %  Gate mW  Buffers mW  Registers mW  Total mW
====================================================  =========  ======  =======  ==========  ============  ========
free axi_clk                                                102   100.0    0.000       0.460         0.258     0.718
free clk                                                   1976   100.0    0.000      15.811        10.832    26.643
u_bisect.gen_step[0].gen_search.gen_full.u_gate_acc          44   100.0    0.007       0.326         0.252     0.586
u_bisect.gen_step[0].gen_search.gen_full.u_gate_cand         44   100.0    0.007       0.331         0.258     0.596
u_bisect.gen_step[0].gen_search.gen_full.u_gate_inc          50   100.0    0.007       0.331         0.294     0.632
u_bisect.gen_step[0].gen_search.u_gate_blue                  53   100.0    0.007       0.338         0.352     0.697
u_bisect.gen_step[0].gen_search.u_gate_red                   52   100.0    0.007       0.333         0.348     0.687
u_bisect.gen_step[1].gen_search.gen_full.u_gate_acc          44   100.0    0.007       0.297         0.255     0.558
u_bisect.gen_step[1].gen_search.gen_full.u_gate_cand         44   100.0    0.007       0.292         0.259     0.558
u_bisect.gen_step[1].gen_search.gen_full.u_gate_inc          50   100.0    0.007       0.352         0.304     0.662
u_bisect.gen_step[1].gen_search.u_gate_blue                  53   100.0    0.007       0.340         0.342     0.689
u_bisect.gen_step[1].gen_search.u_gate_red                   52   100.0    0.007       0.338         0.338     0.683
u_bisect.gen_step[2].gen_search.gen_full.u_gate_acc          44   100.0    0.007       0.402         0.256     0.665
u_bisect.gen_step[2].gen_search.gen_full.u_gate_cand         44   100.0    0.007       0.402         0.257     0.666
u_bisect.gen_step[2].gen_search.gen_full.u_gate_inc          50   100.0    0.007       0.347         0.298     0.652
u_bisect.gen_step[2].gen_search.u_gate_blue                  53   100.0    0.007       0.338         0.340     0.685
u_bisect.gen_step[2].gen_search.u_gate_red                   52   100.0    0.007       0.338         0.334     0.678
u_bisect.gen_step[3].gen_search.gen_full.u_gate_acc          44   100.0    0.007       0.379         0.257     0.643
u_bisect.gen_step[3].gen_search.gen_full.u_gate_cand         44   100.0    0.007       0.375         0.258     0.640
u_bisect.gen_step[3].gen_search.gen_full.u_gate_inc          50   100.0    0.007       0.346         0.294     0.646
u_bisect.gen_step[3].gen_search.u_gate_blue                  53   100.0    0.007       0.348         0.338     0.693
u_bisect.gen_step[3].gen_search.u_gate_red                   52   100.0    0.007       0.379         0.339     0.725
u_bisect.gen_step[4].gen_search.gen_top.u_gate_acc           50   100.0    0.007       0.338         0.298     0.643
u_bisect.gen_step[4].gen_search.gen_top.u_gate_cand          34   100.0    0.007       0.335         0.213     0.555
u_bisect.gen_step[4].gen_search.u_gate_blue                  53   100.0    0.007       0.435         0.328     0.770
u_bisect.gen_step[4].gen_search.u_gate_red                   52   100.0    0.007       0.419         0.324     0.750
u_bisect.gen_step[5].gen_last.u_gate_out                     51   100.0    0.007       0.358         0.309     0.674
u_bisect.gen_step[5].gen_last.u_gate_out_cg                  34   100.0    0.007       0.336         0.198     0.541
u_encoder.u_gate_p17                                         48   100.0    0.007       0.256         0.301     0.563
u_encoder.u_lane_b.u_gate_hold                               32     0.0    0.002       0.000         0.038     0.040
u_encoder.u_lane_b.u_gate_p18                                18   100.0    0.007       0.119         0.115     0.241
u_encoder.u_lane_b.u_gate_p19                                10   100.0    0.007       0.067         0.059     0.133
u_encoder.u_lane_b.u_gate_p20                                42   100.0    0.007       0.313         0.268     0.588
u_encoder.u_lane_b.u_gate_p21                                32   100.0    0.007       0.214         0.209     0.430
u_encoder.u_lane_b.u_gate_p22                                12   100.0    0.007       0.069         0.080     0.156
u_encoder.u_lane_b.u_gate_read                               32     0.0    0.002       0.000         0.034     0.036
u_encoder.u_lane_g.u_gate_hold                               32     0.0    0.002       0.000         0.034     0.036
u_encoder.u_lane_g.u_gate_p18                                18   100.0    0.007       0.117         0.109     0.233
u_encoder.u_lane_g.u_gate_p19                                10   100.0    0.007       0.067         0.062     0.135
u_encoder.u_lane_g.u_gate_p20                                42   100.0    0.007       0.245         0.272     0.523
u_encoder.u_lane_g.u_gate_p21                                32   100.0    0.007       0.211         0.213     0.431
u_encoder.u_lane_g.u_gate_p22                                12   100.0    0.007       0.069         0.075     0.151
u_encoder.u_lane_g.u_gate_read                               32     0.0    0.002       0.000         0.031     0.033
u_encoder.u_lane_r.u_gate_hold                               32     0.0    0.002       0.000         0.043     0.045
u_encoder.u_lane_r.u_gate_p18                                18   100.0    0.007       0.116         0.113     0.236
u_encoder.u_lane_r.u_gate_p19                                10   100.0    0.007       0.074         0.064     0.145
u_encoder.u_lane_r.u_gate_p20                                42   100.0    0.007       0.260         0.278     0.545
u_encoder.u_lane_r.u_gate_p21                                32   100.0    0.007       0.329         0.211     0.547
u_encoder.u_lane_r.u_gate_p22                                12   100.0    0.007       0.068         0.081     0.155
u_encoder.u_lane_r.u_gate_read                               32     0.0    0.002       0.000         0.034     0.036
u_gate_flags_back                                            18   100.0    0.007       0.121         0.101     0.229
u_gate_flags_bisect                                          18   100.0    0.007       0.128         0.099     0.234
u_gate_flags_front                                           24   100.0    0.007       0.128         0.133     0.268
u_input_buffer.u_gate_p0                                     51   100.0    0.007       0.344         0.304     0.655
u_input_buffer.u_gate_skid0                                  50     0.0    0.002       0.000         0.070     0.072
u_input_buffer.u_gate_skid1                                  50     0.0    0.002       0.000         0.068     0.070
u_opponent.u_gate_p1                                         49   100.0    0.007       0.236         0.287     0.530
u_opponent.u_gate_p2                                         50   100.0    0.007       0.247         0.305     0.558
u_rolloff.u_gate_hold                                        32     0.0    0.002       0.000         0.003     0.005
u_rolloff.u_gate_p3_excess                                   33   100.0    0.007       0.305         0.184     0.496
u_rolloff.u_gate_p3_pass                                     50   100.0    0.007       0.507         0.283     0.796
u_rolloff.u_gate_p4_pass                                     50   100.0    0.007       0.504         0.284     0.795
u_rolloff.u_gate_p4_product                                  41   100.0    0.007       0.229         0.226     0.462
u_rolloff.u_gate_p5                                          51   100.0    0.007       0.420         0.293     0.719
u_rolloff.u_gate_p6_pass                                     51   100.0    0.007       0.415         0.322     0.744
u_rolloff.u_gate_p6_word                                     32   100.0    0.007       0.377         0.198     0.582
u_rolloff.u_gate_p7_cg                                       50   100.0    0.007       0.320         0.338     0.665
u_rolloff.u_gate_p7_co                                       50   100.0    0.007       0.321         0.335     0.662
u_rolloff.u_gate_p7_level                                    41   100.0    0.007       0.279         0.241     0.527
u_rolloff.u_gate_p7_pass                                     50   100.0    0.007       0.411         0.289     0.707
u_rolloff.u_gate_p8                                          50   100.0    0.007       0.388         0.327     0.722
u_rolloff.u_gate_read                                        32     0.0    0.002       0.000         0.006     0.008
u_stats.u_gate_take                                          52   100.0    0.007       0.326         0.295     0.628
u_upsampler.g_channel[0].u_gate_segment                      47   100.0    0.007       0.312         0.226     0.546
u_upsampler.g_channel[1].u_gate_segment                      47   100.0    0.007       0.284         0.233     0.524
u_upsampler.u_gate_next                                      46   100.0    0.007       0.338         0.219     0.564
u_upsampler.u_gate_p2                                        60   100.0    0.007       0.705         0.285     0.996
u_upsampler.u_gate_position                                  39   100.0    0.007       0.257         0.189     0.453
====================================================  =========  ======  =======  ==========  ============  ========

5. Clock network
================

Every tree buffer is ``sg13g2_buf_16``. The tree is classified by what each
cell drives. A leaf drives register or clock gate clock pins. An upper tree
buffer drives only other clock cells. Delay chains are the delay cells and
the balancing buffers, named ``delaybuf_`` by the tree build (38 ``buf_16``,
0.935 mW), ``clock_skew_`` and ``clock_axi_pad_`` by the edits after the
tree (49 cells, 0.247 mW, and 18 ``buf_16``, 0.187 mW) and ``clock_eco_`` by
the edit after routing (159 ``buf_2``, 0.835 mW). The dummy loads are the
tree build's ``clkload`` cells, whose outputs drive nothing. The SRAM clock
buffers (``clock_sram_``) are listed apart.

====================  =====  ===========  ============  ========  =======
Cell                  Count  Internal mW  Switching mW  Total mW  uW each
====================  =====  ===========  ============  ========  =======
sg13g2_buf_16          1475       23.578        10.659    34.238     23.2
sg13g2_buf_2            201        0.457         0.580     1.037      5.2
sg13g2_slgcp_1           76        0.256         0.210     0.466      6.1
sg13g2_buf_8             45        0.390         0.000     0.391      8.7
sg13g2_inv_4             71        0.082         0.000     0.082      1.2
sg13g2_inv_1            229        0.080         0.000     0.080      0.3
sg13g2_dlygate4sd1_1      7        0.021         0.023     0.045      6.4
sg13g2_inv_2             46        0.027         0.000     0.027      0.6
sg13g2_inv_16             3        0.014         0.000     0.014      4.7
sg13g2_inv_8              3        0.007         0.000     0.007      2.3
sg13g2_buf_1              1        0.001         0.000     0.001      1.4
--------------------  -----  -----------  ------------  --------  -------
total                  2157       24.914        11.472    36.389
====================  =====  ===========  ============  ========  =======

The same network by tree level follows.

==================  =====  ===========  ============  ========  =======  =======================================================================
Level               Cells  Internal mW  Switching mW  Total mW  uW each                                                               Cell types
==================  =====  ===========  ============  ========  =======  =======================================================================
leaves                948       14.948         5.902    20.851     22.0                                                               buf_16 948
upper tree            433        7.156         4.442    11.598     26.8                                                               buf_16 433
delay chains          264        1.297         0.906     2.204      8.3                                      buf_2 201 buf_16 56 dlygate4sd1_1 7
SRAM clock buffers      7        0.121         0.013     0.133     19.0                                                                 buf_16 7
dummy loads           429        1.136         0.000     1.136      2.6  inv_1 229 inv_4 71 inv_2 46 buf_8 45 buf_16 31 inv_8 3 inv_16 3 buf_1 1
clock gates            76        0.256         0.210     0.466      6.1                                                               slgcp_1 76
------------------  -----  -----------  ------------  --------  -------  -----------------------------------------------------------------------
total                2157       24.914        11.472    36.389
==================  =====  ===========  ============  ========  =======  =======================================================================

The counts follow.

===========================================  =====
Item                                         Count
===========================================  =====
registers (sg13g2_sdfrbpq_1)                  5071
registers (sg13g2_sdfrbpq_2)                    49
registers on clk                              5018
registers on axi_clk                           102
SRAM clock pins                                  7
clock gates                                     76
leaves                                         948
mean loads per leaf                           5.97
greatest tree depth                             22
clock sg13g2_buf_1                               1
clock sg13g2_buf_16                           1475
clock sg13g2_buf_2                             201
clock sg13g2_buf_8                              45
clock sg13g2_dlygate4sd1_1                       7
clock sg13g2_inv_1                             229
clock sg13g2_inv_16                              3
clock sg13g2_inv_2                              46
clock sg13g2_inv_4                              71
clock sg13g2_inv_8                               3
clock sg13g2_slgcp_1                            76
dummy load input capacitance, fF              2829
dummy load input switching at full rate, mW  0.489
===========================================  =====

6. Buffers sized to their load
==============================

For each leaf, upper tree buffer and SRAM clock buffer the load is the sum
of its sinks' pin capacitances from the Liberty and its net's wire
capacitance from the SPEF. The smallest of ``sg13g2_buf_2``, ``_4``, ``_8``
and ``_16`` whose rise and fall transitions stay under 100 ps at that load,
with a 100 ps input slew, is chosen. The internal energy saved is the
difference of the two cells' rise and fall internal energies at that load,
at the buffer's own toggle rate. The smaller input capacitance also saves
switching power on the driving net, which is listed apart. The load is
lumped, so wire resistance is left out, and the rebalancing that smaller
buffers need is not counted, so this is an upper estimate. 766 of the 948
leaves would be ``buf_2``, at a median load of 32.8 fF.

==================  ======  ======  =======  ==============  ===============  =================  ==================
Level                 From      To  Buffers  Median load fF  Largest load fF  Internal saved mW  Input cap saved mW
==================  ======  ======  =======  ==============  ===============  =================  ==================
SRAM clock buffers  buf_16   buf_2        7            10.3             11.6              0.104               0.017
leaves              buf_16  buf_16        2           187.8            187.8              0.000               0.000
leaves              buf_16   buf_2      766            32.8             44.3             10.138               1.708
leaves              buf_16   buf_4      155            51.9             84.2              1.895               0.341
leaves              buf_16   buf_8       25           135.6            176.0              0.212               0.037
upper tree          buf_16  buf_16        2           195.8            195.8              0.000               0.000
upper tree          buf_16   buf_2      153            39.5             44.4              2.190               0.369
upper tree          buf_16   buf_4      175            51.3             83.6              2.113               0.380
upper tree          buf_16   buf_8      103           127.6            173.8              0.793               0.137
------------------  ------  ------  -------  --------------  ---------------  -----------------  ------------------
total                                  1388                                              17.446               2.990
==================  ======  ======  =======  ==============  ===============  =================  ==================

7. Against the plan
===================

The group figures are the ones the plan quotes in section 14.1 (clock
network 36.4 mW, registers 27.6 mW, SRAMs 7.9 mW, logic 6.7 mW), and the
clock network and registers together are 81.5% of the power. The SRAM figure
confirms finding L3 of the design review on the release 1.2 plan. The four
curve SRAMs, which are read only for valid pixels, take 7.57 mW of the 7.90
mW, so no SRAM saving is to be had. The tree differs from the plan's model
in its shape, not in its total:

.. table:: Clock tree, plan against measurement

   ============================= ====================== =====================================
   Item                          Plan, section 14.1     Measured
   ============================= ====================== =====================================
   leaves                        about 650, 8 loads     948, 5.97 loads
   upper tree buffers            about 650              433
   power per leaf ``buf_16``     about 21 uW            22.0 uW
   power per upper ``buf_16``    about 21 uW            26.8 uW
   leaves and upper tree         32.5 mW (its figures)  32.4 mW
   clock gates                   87                     76
   flip-flops                    5,018                  5,018 on ``clk``, 102 on ``axi_clk``
   delay chains and dummy loads  not counted            693 cells, 3.34 mW
   ============================= ====================== =====================================

The breakdown does not separate a register's clock-pin energy from its data
power, so the 0.021 pJ of an idle register is not measured here. The 356
registers under the ten closed gates take 1.0 uW each (leakage and data pin
power), and the 2,686 registers under the open gates take 6.0 uW each. The
savings of section 14.3 compare as follows, with the gating figures taken as
40.5% of the subtree's present power and the idle register at 2.6 uW:

.. table:: Savings, plan against breakdown

   ========================================== =============== ===============================================
   Change                                     Plan, mW        From the breakdown, mW
   ========================================== =============== ===============================================
   Leaves sized to their load                 10, less gated  14.3 (12.2 internal, 2.1 input)
   Upper tree sized to its load               8 to 12         6.0 (5.1 internal, 0.9 input)
   Gated subtrees stopped in idle cycles      4 to 6          8.0 at present sizes, 3.0 after sizing
   Register clock pins stopped in idle cycles 4.6 to 5.0      2.8 (2,686 registers)
   Knee unit's pass datapath gated            about 2         1.6 for its registers, up to 2.2 for its clock
   Dummy loads removed                        not planned     1.1, and 0.5 on their drivers
   ========================================== =============== ===============================================

The breakdown supports the sizing of the leaves, which it puts above the
plan, the stopping of the gated subtrees, and the knee unit's gating. All
616 registers of ``u_knee`` are on the free clock, and the clock cells that
serve it alone take 2.24 mW. It does not support the upper tree's 8 to 12
mW, because the 433 upper tree buffers take 11.6 mW in all, and sizing saves
about half of it. It does not support the register row either. Only 2,686
registers sit under the 66 gates whose enable the patch would change. The
plan's 4,450 to 4,800 cannot be reached, because 2,078 of the 5,120
registers are on the free clocks. Among them are the pass-through, the
register file and the AXI front end, which stay there, the 616 registers of
the knee unit, which its own row covers, and 623 registers of the statistics
unit and the upsampler.

Taken together, sizing (20.4 mW), gating after sizing (about 8 mW, that is
3.0 for the subtrees, 2.8 for the register clock pins and about 2.4 for the
knee unit) and the dummy loads (about 1.6 mW) come to about 30 mW, or about
48 mW for the release. The sizing figure is an upper estimate. With half of
it the release lands at about 56 to 59 mW, so the tree decides whether the
goal of 60 mW is met. The largest parts are the leaves (20.9 mW), the
registers under the open gates (16.1 mW, of which gating can stop only the
idle clock pins) and the upper tree (11.6 mW). The order of work that this
suggests is the tree sizing first, at the leaves and then the upper tree,
with the dummy loads and the ``buf_16`` delay buffers removed in the same
build, and then the clock enables. Gating is worth 8 mW on the present tree
but only about 3 mW of subtree power once the leaves are sized, so its
figure must be read on the sized tree.

8. Not checked
==============

The sizing estimate was not tried in OpenROAD. No buffer was resized, and
neither timing nor power was run on a sized tree, so its slews, insertion
delays and the delay cells that rebalancing would add are unknown. The
register clock-pin energy of 0.021 pJ was not measured. The attribution of
synthesis-named logic to units is this script's rule, and 0.028 mW of logic
reaches no register and stays unattributed. ``estimate_parasitics`` was not
used, because sign-off's SPEF holds the routed wire capacitance. SRAM power
rests on the PDK's typical SRAM Liberty and is an estimate. Glitch power is
left out, as sign-off notes.
