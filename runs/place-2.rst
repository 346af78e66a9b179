.. ---------------------------------------------------------------
.. place-2.rst  Last bisection step at global placement
.. ---------------------------------------------------------------

==========================================
place-2: Last bisection step, place-3 fix
==========================================

1. Symptom
==========

With ``BISECT_STEPS`` set to 6 (commit a239beb) global placement missed the
clock by more than the 5% bar of 0.42 ns, where place-1 with 8 steps had
met it. The flow's report (``3_3_place_gp_timing.rpt``) gave:

.. code-block:: text

   worst slack max -0.464
   tns max -4.995
   u_bisect.pb_co[8]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.708    8.172   -0.464 (VIOLATED)
   u_bisect.pb_cg[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    7.723    8.159   -0.436 (VIOLATED)

2. Diagnosis
============

Every failing endpoint was a result register of the last step. The path
starts at a range bound of step 4, runs the ripple comparison of the last
candidate against its limits to the decision at 6.98 ns, and then passes a
buffer tree of four levels (1.03 ns) that drives the 34-bit select of the
result:

.. code-block:: text

   1    0.010    0.135    0.184    6.980 v _56725_/Y (sg13g2_nand2_1)
   7    0.109    0.089    0.197    7.176 v place10571/X (sg13g2_buf_8)
   8    0.041    0.217    0.358    7.535 v place10564/X (sg13g2_buf_1)
   8    0.030    0.161    0.290    7.825 v place10563/X (sg13g2_buf_1)
   2    0.010    0.067    0.188    8.013 v place10562/X (sg13g2_buf_1)

The earlier steps register their candidates for both outcomes and select
only one accumulator, so their decisions drive fewer loads. With 8 steps
the netlist happened to map the comparison faster and the same structure
met by 0.13 ns, so the margin was not structural.

3. Fix
======

The last step now registers its decision and both outcomes, and the select
follows the register, where the encoder's inverse-transform stage had about
2 ns to spare (commit 36f7c1f). Latency and results are unchanged, and the
bench passes.

.. table:: Before and after, slow corner, global placement

   ======== ========= ========== ========== ========== ================================
   Run      Commit    WNS (ns)   TNS (ns)   Cells      Worst endpoint
   ======== ========= ========== ========== ========== ================================
   place-2  a239beb   -0.464     -4.995     45,454     u_bisect.pb_co[8]
   place-3  451ba92   +0.106     0.000      45,209     u_bisect step 0 inc_cg_q[12]
   ======== ========= ========== ========== ========== ================================

The worst path of place-3 is step 0's decision to its increment registers
(5.34 ns of logic and 2.1 ns of fan-out buffering). It meets, but the
decision fan-out is the first place to look when the clock tree and
extracted parasitics take their share.
