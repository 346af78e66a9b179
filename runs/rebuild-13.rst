.. ---------------------------------------------------------------
.. rebuild-13.rst  Release run from an empty build folder
.. ---------------------------------------------------------------

=====================================================
Run rebuild-13: every release from an empty build
=====================================================

1. The run
==========

rebuild-13 is ``make signoff HLR_RUN=rebuild-13 SIGNOFF_ARGS=--record
FLOW_CORES=8 GRADE_CORES=7 LP_CORES=8`` in a clean clone of commit f7d4583
with no build folder, on the 15-core, 47 GB machine. It started at 13:09:57
and its summary was complete at 16:04:53 (2 hours 55 minutes). For its first
70 minutes the sign-off run and checks of eco1-19 (``eco1-19.rst``) ran
beside it, at 8 threads; the load averages read during the run were 8 to
18. The later commits change
documents and run records only.

2. Databases
============

Each release database is the same file as that of the run named, by
SHA-256 of its ``6_final.odb``:

.. table:: Databases of rebuild-13

   ========= ============== ================ ==========================
   Release   rebuild-13     Same file as     SHA-256 (first 16 digits)
   ========= ============== ================ ==========================
   1.0       route-19       route-18         ec642c87d8b3589d
   1.1       eco1-20        eco1-19          ff0a69048e469929
   1.2       lp-route-11    lp-route-10      8952ed9669ce3698
   2.0       g133-route-19  g133-route-18    48678cb5de4799bc
   ========= ============== ================ ==========================

``release_db`` and ``grade_db`` checked the databases of releases 1.0 and
2.0 against
``release-1.0-odb.sha256`` and ``release-2.0-odb.sha256`` and passed. The
four GDS files hold the same records as the GDS files of those runs, but
for the time stamps of the library and cell headers (compared record by
record). The stricter antenna deck of ``antenna-1.rst``, which found 0
items on each of those four, was not run again on rebuild-13's GDS.

3. Sign-off
===========

.. code-block:: text

   flow                   pass    3647 s
   release_db             pass       0 s
   eco                    pass     492 s
   grade_flow             pass    5034 s
   grade_db               pass       0 s
   signoff_run            pass    2394 s
   SIGNOFF PASS ijssel_hlr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lp_flow                pass    3370 s
   grade_signoff_run      pass    2390 s
   SIGNOFF PASS ijssel_hlr_133: 31 passed; not applicable: rebuilt, levels, record
   eco_signoff_run        pass    2160 s
   SIGNOFF PASS ijssel_hlr_eco1: 31 passed; not applicable: rebuilt, levels, record
   lp_signoff_run         pass    2353 s
   SIGNOFF PASS ijssel_hlr_lp: 31 passed; not applicable: rebuilt, levels, record

The sign-off runs are signoff-16, eco1-20, g133-6 and lp-signoff-6. With
``--record`` they wrote to the clone's ``signoff.csv`` the figures of
signoff-15, eco1-19, g133-5 and lp-signoff-5: at f7d4583 that file held
eco1-14's figures for release 1.1, and git showed those rows, and no
other, changed to eco1-19's. ``--release`` was not run.

4. Project checks
=================

All 59 steps of ``scripts/signoff.sh`` passed: the flows, database checks,
hand-off views and sign-off runs above, and every project check on the
four databases with its runs on bad inputs (33 steps on releases 1.0, 1.1
and 1.2, 11 on release 2.0).
