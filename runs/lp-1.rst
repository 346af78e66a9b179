.. ---------------------------------------------------------------
.. lp-1.rst  Release 1.2, clock tree sizing trials and lp-route-1
.. ---------------------------------------------------------------

========================================================
Release 1.2 tree trials lp-cts-1 to lp-cts-7, lp-route-1
========================================================

1. Trials on release 1.0's placement
====================================

The breakdown of release 1.1 (``power-1.rst``) put 32.4 of the 36.4 mW of
its clock network in sg13g2_buf_16 leaves and upper tree buffers, so the
tree was sized first. The trials started from the placement of route-13
(``3_place.odb`` of rebuild-9 on commit 9caaa79), ran the tree step of
release 1.0 with its edits after the tree, and resized the built tree in a
separate OpenROAD session. Power is estimated by
``scripts/power_estimate.tcl``: placement wires at the typical corner and
the activity of sign-off's gate simulation of the tree netlist on the
workload run. That simulation was taken from a sign-off run of the power
group on the tree database, which then stops at extraction because nothing
is routed. On route-13's own tree the estimate read 78.2 mW, against 78.5 mW
from sign-off on the routed and extracted release (signoff-10), and it
split into clock 36.2, registers 27.5, SRAMs 7.9 and logic 6.6 mW, against
sign-off's 36.4, 27.6, 7.9 and 6.7 mW.

lp-cts-1 gave the tree builder the four buffer sizes
(``CTS_BUF_LIST = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4
sg13g2_buf_2``). It characterized all four and still placed sg13g2_buf_16
at every root, branch and leaf (``CTS-0050``, ``CTS-0051``), so the list was
dropped and the sizing is done after the tree by ``flow/clock_size.tcl``.
The later trials size a leaf to the smallest buffer whose output reaches all
its clock pins within a slew target at the slow corner, and treat the upper
tree as listed below. The arrivals are the ``clk`` register arrivals at the
slow corner after the resizing, without a new balancing (route-13's tree
read 2.343 to 2.704 ns after its own balancing).

.. table:: Tree sizing trials on route-13's placement

   ========= ================================== ============== ================ ========= =========
   Trial     Upper tree                         Leaf slew, ps  Registers, ns    Clock mW  Total mW
   ========= ================================== ============== ================ ========= =========
   route-13  sg13g2_buf_16                      sg13g2_buf_16  2.343 to 2.704   39.5      85.9
   lp-cts-2  each sized at 120 ps               150            3.059 to 3.825   17.9      63.8
   lp-cts-3  branches 100 ps, trunk 50 ps       120            2.852 to 3.805   19.1      65.2
   lp-cts-4  sg13g2_buf_8                       150            2.443 to 2.804   20.9      66.9
   lp-cts-5  sg13g2_buf_4                       150            2.940 to 3.462   18.8      64.8
   lp-cts-6  branches sized at 120 ps, trunk 8  150            2.533 to 3.314   19.1      65.0
   lp-cts-7  branches sized at 80 ps, trunk 8   150            2.436 to 3.050   19.2      65.1
   ========= ================================== ============== ================ ========= =========

In lp-cts-6 and lp-cts-7 "trunk 8" means sg13g2_buf_8 above the branch
buffers that drive the leaves. The power columns of the trials come from a
first form of the estimate, which read the macros' Liberty from sign-off's
folder and read 85.9 mW on route-13's tree where the committed script reads
78.2 mW. The trials are compared with each other on that first form only.

When each upper buffer is sized to its own load, most become sg13g2_buf_2,
whose delay follows the load along the path, and the arrivals spread over
0.77 to 0.95 ns, which the balancing after the tree would have to pay back
with delay cells. With one size above the leaves the spread stays that of
the built tree. sg13g2_buf_8 (lp-cts-4) kept it at 0.36 ns and sg13g2_buf_4
widened it to 0.52 ns for 2 mW less, so the upper tree is sg13g2_buf_8 and
the leaves are sized at 150 ps. That is lp-cts-4, the form of
``flow/clock_size.tcl`` in ``lp/clock_tree.patch``.

2. lp-route-1
=============

lp-route-1 is release 1.1's RTL with only the tree patch, ``make lp-gds``
at 8 threads on commit 99cbd48. The tree step sized 703 leaves to
sg13g2_buf_2, 222 to sg13g2_buf_4 and 13 to sg13g2_buf_8, and 442 upper
buffers to sg13g2_buf_8. The estimate after the tree read 58.9 mW. The
sign-off groups power, ir, corners, parasitics, slack, clocks and
electrical were run on the routed database (the ``frozen`` group failed
only because release 1.0's database was not yet in the build folder):

.. code-block:: text

   PASS  power        4 of 4 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_encoder.u_lane_g.u_curve.u_macro/A_DIN[21] 0.5976 ns (at most 0.5952)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   figures: power_mw=58.961 period_ns=8.333 setup_slack_ns=0.41444 hold_slack_ns=0.055231

The power split is set against release 1.1 below.

.. table:: Power on the workload run, typical corner

   ============= ================== ===========
   Group         Release 1.1, mW    lp-route-1
   ============= ================== ===========
   clock         36.39              17.15
   registers     27.60              27.20
   SRAMs         7.90               7.90
   logic         6.65               6.71
   total         78.53              58.96
   ============= ================== ===========

The clock-pin slew is 101.5 ps at the typical corner, against sign-off's
150 ps. The project's clock report missed the clock plan at the slow
corner:

.. code-block:: text

   clk/register     5018    2.252    2.369    2.593    0.341
   clk/sram            7    1.752    1.839    1.884    0.132
   MISS clk registers spread 0.341 ns, above 0.3
   MISS an SRAM clock pin 0.617 ns before the registers, outside 0.3 to 0.6

Before the ECO after routing the registers read 2.160 to 2.521 ns. The ECO
of release 1.0 delayed 112 leaves by one sg13g2_buf_2 each (0.101 to 0.129
ns each, median 0.117 ns, on sign-off's slow extraction) and the latest
register moved from 2.521 to 2.593 ns: leaves below a delayed tree buffer
that drives registers beside further tree buffers were delayed twice, the
fault that the grade met on g133-route-5 (``grade-3.rst``). Release 1.2
therefore takes the grade's ECO (``grade/clock_leaves.patch``).

The electrical miss is one SRAM data input, 2.4 ps over the slew that
sign-off allows at the slow corner. It is not yet fixed, and is read again
on the later runs.
