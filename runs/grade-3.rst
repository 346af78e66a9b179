.. ---------------------------------------------------------------
.. grade-3.rst  7.5 ns grade, clock tree balance after routing
.. ---------------------------------------------------------------

=================================================================
Runs g133-route-6, g133-route-7, rebuild-8, rebuild-9, g133-2
=================================================================

1. The miss of g133-route-5
===========================

The grade's clock report on g133-route-5 (rebuild-7, commit 2ca8f61) missed
the clock plan at the slow corner:

.. code-block:: text

   clk/register     5351    2.376    2.475    2.779    0.403
   clk/sram            7    1.836    1.897    1.951    0.115
   MISS clk registers spread 0.403 ns, above 0.3
   MISS an SRAM clock pin 0.639 ns before the registers, outside 0.3 to 0.6
   MISS an SRAM clock pin 0.615 ns before the registers, outside 0.3 to 0.6

The arrivals of every leaf of that database were listed at the slow corner
on the flow's extraction (``6_final_slow.spef``), each with the cells ahead
of it. All 11 leaves whose registers arrive after 2.70 ns had been delayed
twice by the timing ECO after routing: once by a chain ahead of the leaf
itself, and once by a chain ahead of a tree buffer further up that drives
registers as well as further tree buffers. The latest of them:

.. code-block:: text

   clkbuf_leaf_242_clk_regs   sg13g2_buf_16  in=2.645 out=2.778  loads=6
   clock_eco_168              sg13g2_buf_2   in=2.468 out=2.644  loads=1
   clkbuf_6_63_0_clk_regs     sg13g2_buf_16  in=2.295 out=2.467  loads=6
   clock_eco_198              sg13g2_buf_2   in=2.146 out=2.293  loads=1
   clock_eco_197              sg13g2_buf_2   in=2.037 out=2.146  loads=1
   clkbuf_5_31_0_clk_regs     sg13g2_buf_16  in=1.928 out=2.036  loads=2

``clkbuf_6_63_0_clk_regs`` drives 2 registers and 4 leaf buffers. Its two
registers were early, so the ECO put two cells ahead of it, which delayed
the four leaves below it too; ``clkbuf_leaf_242_clk_regs`` was early as well
and got its own cell. In the tree of g133-route-5, 510 tree buffers drive
registers beside further tree buffers (2,371 registers). The ECO of release
1.0 (``flow/route_post.tcl``) has the same rule; its register spread on
route-12 was 0.266 ns. The late leaves raised the register mean, which put
two SRAM clock pins more than 0.6 ns ahead of it.

2. Patch and runs
=================

``grade/clock_leaves.patch`` changes the grade's copy of
``flow/route_post.tcl`` and the grade's specification, sections 12.2 and
12.3. Release 1.0's script is unchanged. g133-route-6 and g133-route-7 were
made from a copy of the g133-route-5 build folder: the patched script, the
results up to global route (``5_1_grt.odb``) kept and the later results
removed, and ``make gds`` in the copy at 7 threads, as in the release run.
Both read the same routed figures ahead of the ECO as g133-route-5, so the
ECO alone differs:

.. code-block:: text

   routed                   slow  setup    0.343 ns      0 failing endpoints
   routed                   fast  hold    -0.044 ns     19 failing endpoints
   clk registers from 2.175 to 2.646 ns before the ECO

Each was then signed off with ``--only corners,parasitics,slack,clocks,electrical,frozen``
at 4 threads, with the rebuild-7 release 1.0 database as the ``[frozen]``
start.

.. table:: The two trial runs of the ECO

   =============================== ================= =================
   Figure                          g133-route-6      g133-route-7
   =============================== ================= =================
   Patch                           commit 75790d3    commit 9caaa79
   Leaves delayed                  575 (before       665 (before
                                   2.386 ns)         2.406 ns)
   Cells in the chains             614               726
   Leaves delayed at their         319,              347,
   registers only                  sg13g2_buf_2      sg13g2_buf_8
   SRAM clock buffers delayed      4                 4
   Flow, setup (slow)              +0.240 ns         +0.319 ns
   Flow, hold (fast)               +0.006 ns         +0.040 ns
   Register spread (slow)          0.289 ns          0.269 ns
   SRAM pins ahead (slow)          0.437 to 0.545 ns 0.430 to 0.543 ns
   Sign-off ``slack``              PASS              PASS
   Sign-off ``clocks``             FAIL              PASS
   =============================== ================= =================

g133-route-6 delayed a leaf whose tree buffer drives other loads with a
sg13g2_buf_2 ahead of its registers alone. Sign-off's clocks check failed on
the slew at those registers:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 273 s
           fail slew/func/typ_1p20V_25C: 174.51 ps (at most 150), u_stats.take_eol$_DFF_P_/CLK; 13 of 5453 pins over

At the slow corner the register clock pins behind those 319 cells had slews
up to 0.289 ns. The leaves that the ECO left alone came out up to 0.02 ns
earlier than before it (the earliest register at 2.364 ns, with 2.386 ns as
the ECO's bound), since their parent nets had lost load. g133-route-7 puts a
sg13g2_buf_8 ahead of such registers and delays every leaf more than 0.24
ns before the latest register, in place of 0.26 ns. Its clock report:

.. code-block:: text

   clk period 7.500 ns, design 7.500 ns
   group           sinks      min     mean      max   spread
   axi_clk/register    102    2.453    2.456    2.461    0.007
   clk/gate           87    1.320    1.767    2.100    0.780
   clk/register     5351    2.379    2.469    2.648    0.269
   clk/sram            7    1.926    1.985    2.039    0.113
   SRAM clock pins early by 0.485 ns
   axi_clk registers after clk registers by -0.013 ns

and its sign-off subset:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 70 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  clocks       16 of 16 items passed, 310 s
   figures: period_ns=7.5 setup_slack_ns=0.31909 hold_slack_ns=0.039777

The worst setup path of g133-route-7 at the slow corner ends at
``u_rolloff.p4_scaled_high[22]`` (+0.32 ns in the flow's report), and the
worst hold path at the fast corner at ``A_DIN[9]`` of encoder lane R's
curve SRAM (+0.04 ns). On g133-route-6 the worst hold path ended at the scan
input of ``u_encoder.u_lane_r.pixel_read_last`` (+0.006 ns). The ECO's four
SRAM cells delayed the clock pins of the three encoder curves and the
rolloff curve; the mean of the seven SRAM pins moved from 1.897 to 1.985 ns
at the slow corner.

3. Release runs
===============

rebuild-8, ``make signoff`` on a clean checkout of 75790d3, was stopped by
hand about an hour in, once the sign-off subset of g133-route-6 had failed
the clocks check; it has no result. (A first start of it, on a commit that
was then amended to add the specification's text, was stopped within a
minute.) rebuild-9 is ``make signoff HLR_RUN=rebuild-9
SIGNOFF_ARGS=--record`` on a clean checkout of 9caaa79, with ``FLOW_CORES``
8 and ``GRADE_CORES`` 7, the two flows side by side. Its grade flow,
g133-route-8, wrote the same ECO report as g133-route-7, line for line, and
the same final slacks. route-13, signoff-10 and eco1-9 are the release 1.0
and 1.1 parts of the same run; the release 1.0 database equals the SHA-256
in ``release-1.0-odb.sha256``.

.. code-block:: text

   ECO: 736 cells added or resized for timing, 1276 nets on them routed again
   clk registers from 2.175 to 2.646 ns before the ECO, 665 leaves before 2.406 ns delayed by 726 cells, 347 of them at their registers only
   4 SRAM clock pins delayed
   final func               slow  setup    0.319 ns      0 failing endpoints
   final func               fast  hold     0.040 ns      0 failing endpoints

g133-2 is the grade's sign-off in rebuild-9:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 255 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  clocks       16 of 16 items passed, 365 s
   PASS  mutants      2 of 2 items passed, 1004 s
   PASS  faults       4 of 4 items passed, 113 s
   figures: ... power_mw=98.038 period_ns=7.5 setup_slack_ns=0.31909 hold_slack_ns=0.039777 ...
   SIGNOFF PASS ijssel_hlr_133: 31 passed; not applicable: rebuilt, levels, record

.. table:: Figures of g133-2 beside g133-1

   =============================== ============ ============
   Figure                          g133-1       g133-2
   =============================== ============ ============
   Setup, slow corner              +0.235 ns    +0.319 ns
   Hold, fast corner               +0.011 ns    +0.040 ns
   Cell area                       0.807 mm2    0.813 mm2
   Power on the workload run       94.8 mW      98.0 mW
   Clock power                     44.9 mW      48.1 mW
   Static IR drop                  0.33%        0.33%
   Wire length                     2.442 m      2.448 m
   Lines, branches covered         99.0, 97.0%  99.0, 97.0%
   Mutants, control                28/30, 15/20 28/30, 15/20
   =============================== ============ ============

Global routing is that of g133-route-5 (no overflow, Metal2 at 59.6%), since
the runs differ only from the ECO after detailed routing on. ``grade-3.png``
is the picture of g133-route-8.

4. Project checks
=================

Every project check of rebuild-9 passed on the three databases, and each
failed on its bad input (``build/signoff/summary.txt`` of the run, 41
steps, none failed). On the grade's database the clock report reads:

.. code-block:: text

   clk period 7.500 ns, design 7.500 ns
   clk/register     5351    2.379    2.469    2.648    0.269
   clk/sram            7    1.926    1.985    2.039    0.113
   SRAM clock pins early by 0.485 ns
   axi_clk registers after clk registers by -0.013 ns
   (fast corner)
   clk/register     5351    1.020    1.061    1.134    0.114
   SRAM clock pins early by 0.215 ns
   axi_clk registers after clk registers by 0.027 ns

The stall path report on sign-off's parasitics found 548 endpoints with no
negative slack at either corner, the worst setup +2.593 ns (slow, the
bisection step 0 clock gate) and the worst hold +0.191 ns (fast);
``grade-3-stall-paths.txt`` is its excerpt. Starting utilization is 54.56%,
as on g133-route-5, and the abstract's supply pins equal release 1.0's.
The grade's row ``grade_clock_report`` has left ``signoff/pending``, which
is now empty.

5. Release check
================

``signoff run signoff/ijssel_hlr_133.toml --release`` on the rebuild-9
build (release-4, ``--out build/signoff/release-133``), with the figures
that g133-2 wrote into ``runs/signoff.csv``, gave ``SIGNOFF PASS
ijssel_hlr_133: 32 passed; not applicable: rebuilt, levels``.

6. Not run, and weaknesses
==========================

The register spread of 0.269 ns leaves 0.031 ns to the clock plan's bound.
The ECO's delays are counted at 0.13 ns a cell, where the cells measured
0.135 to 0.178 ns into a leaf buffer on g133-route-5. Four SRAM clock
buffers now come later, and the worst hold path at the fast corner ends on
an SRAM data input (+0.040 ns). The power rose from 94.8 to 98.0 mW with the
ECO's clock cells, above the plan's estimate of about 87 mW. rebuild-9 ran
beside g133-route-7 and its sign-off subset, so its time of 3 hours 17
minutes was measured on a loaded machine. The CI of the grade's steps was
not timed again on an idle machine in this run.
