.. ---------------------------------------------------------------
.. grade-2.rst  7.5 ns grade, release run and sign-off
.. ---------------------------------------------------------------

==================================================
Runs rebuild-5 to rebuild-7, g133-route-5, g133-1
==================================================

1. Runs
=======

The release runs below are ``make signoff`` on a clean checkout, with
``FLOW_CORES`` 8 for release 1.0 and its ECO and ``GRADE_CORES`` 7 for the
grade, the two flows side by side.

.. table:: Release runs of the grade

   ============ ========= =====================================================
   Run          Commit    Outcome
   ============ ========= =====================================================
   rebuild-5    fd0a439   grade flow stopped in the repair after global route
                          (RSZ-0074); the run was then stopped
   rebuild-6    2ca8f61   stopped by hand during the tree step; no result
   rebuild-7    2ca8f61   every stage built; sign-off results below
   ============ ========= =====================================================

g133-route-5 is the grade's flow of rebuild-7 and g133-1 its sign-off run.
route-12, signoff-9 and eco1-8 are the release 1.0 and 1.1 parts of the
same run.

2. Repair after global route
============================

rebuild-5 built the grade to the repair at global route, which ended as in
the earlier runs at -0.168 ns. The design repair that follows it in
``flow/global_route_post.tcl`` then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14590/X'
     and net 'net14581' at grid (334800, 342000): found route to 7 pins, expected 8

The repair had left that net's global route one pin short. The grade's
``global_route.patch`` routes every net again at the start of the hook, and
the design repair in rebuild-7 passed (14 cells resized, 17 nets repaired).
Release 1.0's hook is unchanged.

3. Timing of the grade
======================

Global route left the flow's report at -0.32 ns, on the path from the
bisection's Y' register through the inverse transform into P17, as in
g133-route-3. The flow's extraction after detailed routing read +0.343 ns
of setup at the slow corner and 19 hold misses at the fast corner (worst
-0.044 ns), which the timing ECO after routing mended with 20 hold buffers.
The same ECO delays the 570 earliest register leaves, as in release 1.0.

.. code-block:: text

   routed                   slow  setup    0.343 ns      0 failing endpoints
   routed                   fast  hold    -0.044 ns     19 failing endpoints
   final func               slow  setup    0.235 ns      0 failing endpoints
   final func               fast  hold     0.011 ns      0 failing endpoints
   final shift              fast  hold     0.011 ns      0 failing endpoints

Global routing ended with no overflow (Metal2 at 59.6%), and the detailed
router with 0 violations.

4. Sign-off
===========

g133-1 is the grade's sign-off in rebuild-7, with the release 1.0 database
of the same run as its ``[frozen]`` start.

.. code-block:: text

   PASS  frozen       4 of 4 items passed   (ports, pins, pin_order, outline: 0 changes)
   PASS  slack        36 of 36 items passed
   PASS  faults       4 of 4 items passed
   PASS  goals        3 of 3 items passed   (1 pixel per cycle, latency margin 6, die 2.0347e+06 um2)
   SIGNOFF PASS ijssel_hlr_133: 31 passed; not applicable: rebuilt, levels, record

.. table:: Figures of g133-1 beside release 1.0 (signoff-9)

   =============================== =========== ===========
   Figure                          signoff-9   g133-1
   =============================== =========== ===========
   Period of ``clk``               8.333 ns    7.5 ns
   Setup, slow corner              +0.333 ns   +0.235 ns
   Hold, fast corner               +0.044 ns   +0.011 ns
   Cells after synthesis           45,761      46,978
   Cell area                       0.756 mm2   0.807 mm2
   Power on the workload run       78.5 mW     94.8 mW
   Static IR drop                  0.38%       0.33%
   Lines, branches covered         98.0, 95.9% 99.0, 97.0%
   Mutants, control                27/30, 15/20 28/30, 15/20
   =============================== =========== ===========

The core reset's recovery fan-out, once the worst routed path, has +2.989 ns
at the slow corner, from ``u_core_reset.stage[2]`` to a bisection register.
The 4 planted faults of release 1.1 each failed ``test=axi`` on the grade's
bench. The RTL comparison left 3 of 17,722 compare points, bit 25 of
``p21_product`` in each encoder lane, to 20,000 random cycles, as in
release 1.1. ``record`` was not compared, since the run wrote the grade's
first rows into ``runs/signoff.csv``.

5. Project checks on the grade
==============================

The grade's checks run in its copy. Starting utilization is 54.56% against
the grade's ceiling of 56% (release 1.0: 53.07%). The abstract's 47 VDD and
49 VSS TopMetal1 shapes equal release 1.0's. The stall path report reads the
period of 7.5 ns and passes at both corners, with the worst setup at +2.566
ns (slow), against the plan's estimate of about +1.7 ns, and the worst hold
at +0.186 ns (fast).

The clock report misses the clock plan at the slow corner:

.. code-block:: text

   clk period 7.500 ns, design 7.500 ns
   clk/register     5351    2.376    2.475    2.779    0.403
   clk/sram            7    1.836    1.897    1.951    0.115
   MISS clk registers spread 0.403 ns, above 0.3
   MISS an SRAM clock pin 0.639 ns before the registers, outside 0.3 to 0.6
   MISS an SRAM clock pin 0.615 ns before the registers, outside 0.3 to 0.6

66 registers are later than 2.70 ns: 28 in the output buffer, 14 in the
register block, 10 of the knee unit's held settings, 7 in the encoder lanes
and 7 in the pass-through. The
timing ECO after routing delays early leaves (570 leaves below 2.386 ns,
610 buffers) but does not pull late ones in, and the late leaves raise the
register mean, which leaves two SRAM pins outside their window. Sign-off's
clock and slack checks pass on the same build. The miss stands in
``signoff/pending`` as ``grade_clock_report``, and the grade is not signed
off until the tree is balanced again; no further run was made.

6. Release check
================

``signoff run signoff/ijssel_hlr_133.toml --release`` on the rebuild-7
build (release-3), with the figures that g133-1 wrote into
``runs/signoff.csv``, gave ``SIGNOFF PASS ijssel_hlr_133: 32 passed``.

7. Not run, and weaknesses
==========================

The grade's hold slack at the fast corner is +0.011 ns, 0.033 ns below
release 1.0's. Its power is 94.8 mW against the plan's estimate of about
87 mW. rebuild-6 was stopped by a command that ended its grade flow during
the tree step and is not counted. The CI run of the grade's steps was timed
only on a loaded machine (24.5 minutes for all steps at 4 threads).
