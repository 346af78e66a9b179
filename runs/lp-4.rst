.. ---------------------------------------------------------------
.. lp-4.rst  Release run of release 1.2: rebuild-10 and release-5
.. ---------------------------------------------------------------

=============================================================================
Runs rebuild-10 (route-14, eco1-10, g133-route-9, lp-route-6) and release-5
=============================================================================

1. The run
==========

rebuild-10 is ``make signoff`` on a clean clone of commit 9e2016c, with
``build`` linked to an empty folder, started at 14:38:57 and ended at
17:45:15 (3 hours 6 minutes):

.. code-block:: text

   make signoff HLR_RUN=rebuild-10 SIGNOFF_ARGS=--record FLOW_CORES=8 GRADE_CORES=7 LP_CORES=8

It built release 1.0 (route-14) at 8 threads and release 2.0 (g133-route-9)
at 7 threads side by side, the release 1.1 ECO on route-14 (eco1-10), and
release 1.2 (lp-route-6) at 8 threads once release 1.0's flow had ended. It
then signed off all four configurations and ran every project check on the
four databases. The steps that built and signed off, as the run's summary
lists them:

.. code-block:: text

   flow                   pass                                 3725 s
   release_db             pass                                    0 s
   handoff                pass                                  109 s
   grade_flow             pass                                 4367 s
   grade_db               pass                                    0 s
   eco                    pass                                  544 s
   eco_handoff            pass                                  121 s
   grade_handoff          pass                                  137 s
   grade_pins             pass                                    3 s
   signoff_run            pass                                 2532 s
   SIGNOFF PASS ijssel_hlr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   grade_signoff_run      pass                                 2618 s
   SIGNOFF PASS ijssel_hlr_133: 30 passed; not applicable: lock, rebuilt, levels, record
   lp_flow                pass                                 4424 s
   lp_handoff             pass                                  122 s
   eco_signoff_run        pass                                 2450 s
   SIGNOFF PASS ijssel_hlr_eco1: 30 passed; not applicable: lock, rebuilt, levels, record
   lp_signoff_run         pass                                 2165 s
   SIGNOFF PASS ijssel_hlr_lp: 30 passed; not applicable: lock, rebuilt, levels, record

The 44 project check steps that follow in the summary all passed, those on
bad inputs by seeing their check fail, and the summary holds no ``FAIL``,
so the run ended with exit code 0.

``release_db`` and ``grade_db`` compare the databases with their recorded
SHA-256 (``release-1.0-odb.sha256``, ``release-2.0-odb.sha256``): both
matched. lp-route-6's ``6_final.odb`` has the SHA-256
b98fcc55e4e6baff45bbcc4f106a97707ab350082c3795e08373c6fe2c2707db, that of
lp-route-4 and lp-route-5, so the records of those runs (``lp-3.rst``)
describe this database too. Its flow took 4,424 s here, beside the other sign-off
runs, against 53 minutes alone (lp-route-5).

Two groups were not applicable in each run for reasons of the run's
set-up. ``lock`` found no locked copy beside the clone, which stood
outside the work area; ``signoff lock`` run in the clone afterwards gave
``LOCK PASS`` (0 of 41 locked files missing or changed, 0 pending rows off
the locked list), and release-5 below ran the group. ``record`` wrote the
figures to ``runs/signoff.csv`` (``--record``) instead of comparing them;
the rows of ``ijssel_hlr``, ``ijssel_hlr_eco1`` and ``ijssel_hlr_133``
came out equal to those recorded from rebuild-9, and the 20 rows of
``ijssel_hlr_lp`` are new.

2. Sign-off figures
===================

Figures of the four sign-off runs, from each run's ``report.json``. Setup is
at the slow corner in mode ``func``, hold at the fast corner, power at the
typical corner on the workload run.

.. table:: Sign-off of rebuild-10

   ====================== ========== ========== ========== ==========
   Figure                 signoff-11 eco1-10    g133-3     lp-signoff-2
   ====================== ========== ========== ========== ==========
   Configuration          ijssel_hlr ..._eco1   ..._133    ..._lp
   Period (ns)            8.333      8.333      7.5        8.333
   Setup slack (ns)       +0.333     +0.332     +0.319     +0.097
   Hold slack (ns)        +0.044     +0.044     +0.040     +0.035
   Power (mW)             78.53      78.53      98.04      49.56
   Clock network (mW)     36.39      36.39      48.15      15.61
   Registers (mW)         27.60      27.60      32.65      20.01
   Logic (mW)             6.65       6.65       8.47       6.04
   SRAMs (mW)             7.90       7.90       8.77       7.90
   Static drop, worst (%) 0.38       0.38       0.33       0.32
   Cells after synthesis  45,761     45,639     46,978     45,472
   Cell area (mm2)        0.756      0.756      0.813      0.729
   ====================== ========== ========== ========== ==========

The figures of signoff-11, eco1-10 and g133-3 equal those of signoff-10,
eco1-9 and g133-2 (rebuild-9), and those of lp-signoff-2 equal lp-signoff-1's.

3. Project checks on release 1.2
================================

From the logs of the run's ``lp_*`` steps:

.. code-block:: text

   scan shift: 1037 cycles simulated, chains 0 to 6 on clk (716 or 717
     flip-flops), chain 7 on axi_clk (102 flip-flops); scan shift passed
   XCHECK PASS (four-state reset check)
   utilization 53.01 % (at most 56), reference 53.07 % (release 1.0)
   Clock arrivals at the slow corner (ns)
   group           sinks      min     mean      max   spread
   axi_clk/register    102    2.247    2.269    2.292    0.045
   clk/gate           87    1.129    1.466    1.799    0.670
   clk/register     5017    2.182    2.270    2.455    0.272
   clk/sram            7    1.734    1.810    1.951    0.217
   SRAM clock pins early by 0.460 ns
   axi_clk registers after clk registers by -0.001 ns
   Clock arrivals at the fast corner (ns)
   clk/register     5017    0.886    0.926    0.996    0.110
   axi_clk registers after clk registers by 0.043 ns
   stall paths (slow): 516 endpoints, 0 with negative slack
   stall paths (fast): 516 endpoints, 0 with negative slack
     min/register        0.126 ns
   VDD   TopMetal1        47       47
   VSS   TopMetal1        49       49
   supply pins match
   floorplan check passed

``lp-4-stall-paths.txt`` is an excerpt of the stall path report. The bad
inputs (``lp_scan_shift_bad``, ``lp_reset_xcheck_bad``,
``lp_utilization_bad``, ``lp_clock_period_bad``, ``lp_stall_paths_bad``,
``lp_stall_period_bad``, ``lp_floorplan_bad``) each made their check fail.

4. release-5
============

Once lp-signoff-2 had passed, ``signoff run signoff/ijssel_hlr_lp.toml
--release -j 7 --out build/signoff/release-lp`` ran in the same clone, with
the locked copy reachable, from 17:33:38 to 17:44:24, beside the project
checks:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 476 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          12 of 12 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 578 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 63 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ijssel_hlr_lp: 32 passed; not applicable: rebuilt, levels

Under the release bars the sign-off command left out the kit's extra DRC
rules, as its note says; lp-signoff-2 ran them (``drc`` 3 of 3 in 2,117 s).
``record`` compared the figures with the rows that lp-signoff-2 had just
written.

5. Still open
=============

- The ECO after routing adds 1,175 delay-chain cells to the tree (3.99 mW),
  which the plan wanted few of; the cause is in ``lp-3.rst``.
- Setup slack is +0.097 ns on a ``clk`` to ``axi_clk`` path and hold slack
  +0.035 ns: both met, with little margin.
- The bench streams no frame with ``CTRL.PASS_EN`` clear on the release's
  copy.
