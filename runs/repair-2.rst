.. ---------------------------------------------------------------
.. repair-2.rst  Releases 1.1 and 2.0 on the repaired RTL
.. ---------------------------------------------------------------

================================================================
Run rebuild-11, continued: releases 1.1 and 2.0
================================================================

1. The run
==========

The release run rebuild-11 (``repair-1.rst``) left release 1.1 failing
sign-off on faults beside the ECO's wires and release 2.0 without a
database on the repaired RTL. Both were built again in the same build
folder and clone, at 8 threads for the ECO and its sign-off and 7 for the
grade, with the clone pulled forward to each commit named below. Release
1.0 (route-16) and release 1.2 (lp-route-8) were not built again.

.. table:: Builds

   ============== ========= ==================================================
   Run            Commit    Build
   ============== ========= ==================================================
   eco1-13        7ee86de   ``make eco`` on route-16
   g133-route-14  (1)       ``make grade-gds`` from the global route of
                            g133-route-13
   eco1-14        14d84cc   ``make eco`` on route-16
   g133-route-15  14d84cc   ``make grade-gds`` from the string step of
                            g133-route-14
   g133-route-16  bf6aa79   ``make grade-gds`` from the same step
   ============== ========= ==================================================

(1) The clone at 7ee86de with the ``grade/rebuffer_route.patch`` of
14d84cc.

2. Release 1.1
==============

eco1-12's sign-off found a Metal3 short and two Metal2 spacing faults
beside the ECO's wires. eco1-13 routed the three held nets that it named
again from the first pass, with 4 cells added, 2 removed and 19 nets
routed again (11 with changed pins, 8 held neighbours released). Its
sign-off passed LVS, and its routing check found two Metal2 spacing faults
at one place, between the released ``net12030`` and the held ``_29534_``:

.. code-block:: text

   Metal Spacing/Metal2: _29534_ and net12030 at 712.513 640.920 um
   Metal Spacing/Metal2: _29534_ and net12030 at 712.515 640.918 um

The run was stopped there. eco1-14 routes ``_29534_`` again as well: 20
nets routed again (9 held neighbours released), and the ECO's own timing
on its extraction is that of route-16 (+0.400 ns setup at the slow corner,
+0.058 ns hold at the fast one). Its sign-off passed the routing check
(6 of 6) and LVS (12 of 12) once the two ``ijssel_hlr_eco1`` rows left
``signoff/pending``; a first sign-off of eco1-14 with the rows still listed
failed routing on "nothing fails under the pending row" and was stopped.

The second sign-off of eco1-14 gave:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 351 s
   PASS  routing      6 of 6 items passed, 729 s
   PASS  ir           2 of 2 items passed, 935 s
   PASS  lvs          12 of 12 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 4140 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 88 s
   SIGNOFF PASS ijssel_hlr_eco1: 31 passed; not applicable: rebuilt, levels, record

Setup is +0.388 ns at the slow corner (``pix_out_ready`` to
``u_output_buffer.third_word[1]``), hold +0.058 ns at the fast corner in
both modes, power 78.70 mW on the workload run, static drop 0.354% (VDD) and
0.337% (VSS), DRC with the kit's extra rules (862 rules) clean. Its goals:
4 cells added, 2 removed, 0 moved, 0 resized, 22 nets routed again (at most
23), setup +0.388 ns (at least +0.221) and hold +0.058 ns (at least +0.048).
``record`` wrote the figures to ``signoff.csv``. The ECO's project checks
(``eco_scan_shift``, ``eco_reset_xcheck``, ``eco_utilization``,
``eco_clock_report`` and ``eco_stall_paths``) ran on eco1-14, the last on
this sign-off's extraction, and all passed.

The ECO and its sign-off ran in the clone at 7ee86de with the held-net list
of 14d84cc and with ``signoff/pending`` as committed after it.

3. Release 2.0
==============

g133-route-13 removed the rebuffer strings of the repair at global route in
a hook ahead of the detailed route, and the timing ECO after routing
stopped on ``EST-0104 inconsistent parasitics state``. OpenROAD raises it
when edits since the last parasitic estimate are still pending at the start
of a repair; the hook had estimated parasitics from the global routes in the
session that later ran the ECO, which the flow without the hook never does,
and in a session of their own (below) the same edits raised nothing. ``flow/grt_strings.tcl`` (in
``grade/rebuffer_route.patch``) now does the same work in a make step of
its own between the global and the detailed route, which writes
``5_1_grt.odb`` back and a report whose date tells make that the step is
done. On g133-route-14 it removed the same cells as the hook had:

.. code-block:: text

   round 1: 238 rebuffer cells in strings
   round 2: 45 rebuffer cells in strings
   283 rebuffer cells removed

The repair after each round ended at -0.197 and -0.215 ns on the global
routes' estimate (34 endpoints, ``u_encoder.p17_red``). After the detailed
route and extraction, the timing ECO found no setup violation, and its
hold repair fixed 22 endpoints with 4 buffers. The design-rule repair on
the global routes then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     '_66810_/X' and net '_26031_' at grid (1321200, 802800): found route
     to 6 pins, expected 8

``grade/global_route.patch`` already routes every net again at global route
for the same message. g133-route-15 did that ahead of this repair too,
from the same step, and the repair stopped on another net:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     '_76120_/Y' and net '_34801_' at grid (601200, 320400): found route to
     1 pins, expected 2

The grade's design rules after routing are now repaired on the extracted
parasitics, as sign-off extracts them; the nets that the ECO adds have no
wire while it runs.

g133-route-16 ran from the same step. The ECO after routing
(``5_eco.rpt``) found setup met and 6 fast-corner hold endpoints failing on
the extraction, delayed 179 clock leaves by 181 cells and 5 SRAM clock
buffers by one cell each, repaired hold with 4 buffers, and then repaired 3
slew, 5 fanout and 8 capacitance violations with 14 buffers:

.. code-block:: text

   ECO: 190 cells added or resized for timing, 333 nets on them routed again
   ECO: 14 cells added or resized for design rules, 27 nets on them routed again
   routed                   slow  setup    0.301 ns      0 failing endpoints
   routed                   fast  hold    -0.016 ns      6 failing endpoints
   repaired, new nets estimated slow  setup    0.292 ns      0 failing endpoints
   repaired, new nets estimated fast  hold     0.056 ns      0 failing endpoints

The detailed route ended with 0 violations, and the flow's timing at the
sign-off corners (``make corners``) is:

.. code-block:: text

   final func               slow  setup    0.304 ns      0 failing endpoints
   final func               fast  hold     0.018 ns      0 failing endpoints
   final shift              fast  hold     0.018 ns      0 failing endpoints

The fast-corner hold fell from +0.056 ns on the ECO's estimate to +0.018
ns once the new nets were routed and extracted. The SHA-256 of its
``6_final.odb`` (``0cbcbed0...``) is recorded in ``release-2.0-odb.sha256``.

.. image:: grade-5.png

Its sign-off, g133-4 (``signoff run signoff/ijssel_hlr_133.toml -j 7
--record`` at bf6aa79's inputs), gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 246 s
   PASS  routing      6 of 6 items passed, 660 s
   PASS  ir           2 of 2 items passed, 789 s
   PASS  lvs          12 of 12 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1209 s
   PASS  drc          3 of 3 items passed, 3412 s
   PASS  faults       4 of 4 items passed, 130 s
   SIGNOFF PASS ijssel_hlr_133: 31 passed; not applicable: rebuilt, levels, record

.. table:: Sign-off of release 2.0

   ====================== ==========================================
   Figure                 g133-4
   ====================== ==========================================
   Setup slack (ns)       +0.304 (``u_stats.u_bank0`` read data into
                          ``u_stats.capture``)
   Hold slack (ns)        +0.018, fast corner, both modes
                          (``u_knee.state_new[3]`` into the knee
                          table SRAM's ``A_DIN[3]``)
   Power (mW)             94.32
   Static drop (%)        0.377 (VDD), 0.381 (VSS)
   Cells after synthesis  46,944
   Coverage               98.99% lines, 97.02% branches
   Mutants                28 of 30, 15 of 20 in control
   ====================== ==========================================

``frozen`` found no change of ports, pins, pin order or outline against
route-16, DRC ran with the kit's extra rules, and ``record`` wrote the
figures to ``signoff.csv``. The grade's 11 project checks
(``scripts/signoff.sh``, the ``grade_*`` steps) ran on g133-route-16 beside
the sign-off, the stall paths on its extraction, and all passed, those on
bad inputs by seeing their check fail:

.. code-block:: text

   clock report, g133-route-16 (slow)
   axi_clk/register    102    2.383    2.391    2.401    0.018
   clk/register     5351    2.274    2.382    2.538    0.265
   clk/sram            7    1.941    1.975    1.995    0.054
   SRAM clock pins early by 0.407 ns
   utilization 54.57 % (at most 56)
   stall paths (slow): 548 endpoints, 0 with negative slack
   stall paths (fast): 548 endpoints, 0 with negative slack
   supply pins match (47 VDD, 49 VSS TopMetal1 shapes)

``repair-2-stall-paths.txt`` is an excerpt of the stall path report. Its
worst setup, +0.680 ns at ``u_rolloff.u_gate_p7_pass``, is 1.9 ns below
that of g133-route-8 before the repairs.

4. Still open
=============

- ``make signoff`` was not run as one command on a clean checkout on the
  repaired RTL, and no ``--release`` run was made on these builds. Each
  release was built stage by stage as recorded here and in
  ``repair-1.rst``; g133-route-16 resumed from the global route of
  g133-route-13 (f0ab143), whose inputs to the stages up to global route
  differ from bf6aa79's only in ``PRE_DETAIL_ROUTE_TCL``, which those
  stages do not read.
- Release 2.0 keeps +0.018 ns of hold at the fast corner, and its stall
  paths +0.680 ns of setup at the slow corner (``u_rolloff.u_gate_p7_pass``),
  against +2.593 ns on g133-route-8.
- The ECO's router holds spacing to fixed shapes less strictly than
  sign-off, so each held net that sign-off finds beside the ECO's wires is
  added to ``eco/pass_done_w1c.released`` by hand; a new release database
  can need more.
- ``scripts/power_breakdown.py`` stopped on an antenna diode on a clock net
  in its sizing table as well; with the diode's Liberty read (6805d22) it ran
  on route-16 and lp-route-8 and gave the Integration Notes' group figures.
  No breakdown of g133-route-16 was made.
