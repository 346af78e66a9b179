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
stopped on ``EST-0104 inconsistent parasitics state``. The hook had
estimated parasitics from the global routes, and OpenROAD then counted the
ECO's edits as stale parasitics. ``flow/grt_strings.tcl`` (in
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
parasitics, as sign-off extracts them (g133-route-16); the nets that the
ECO adds have no wire while it runs.

G133-ROUTE-16

4. Still open
=============

STILL OPEN
