.. ---------------------------------------------------------------
.. repair-1.rst  Pass-through and knee repairs in every release
.. ---------------------------------------------------------------

================================================================
Run rebuild-11: every release on the repaired RTL
================================================================

1. The repairs
==============

Two faults sat in the RTL that every release was built from. Both are
mended in commit 0fa83bd, and the RTL, model and documents of every release
follow from it.

The frame-store pass-through cleared both ``fs_out_valid`` stages from the
core's first synchronized reset stage, so the words on the chip's bus were
lost while the core was in reset, although the bus has no handshake and the
requirements let no port refuse a transfer. The valid stages now have no
reset. The locked frame-store check requires ``fs_out_valid`` to equal
``fs_in_valid`` of two edges earlier in every cycle. On the RTL before the
repair every one of the 12 bench runs failed it from the power-up reset on:

.. code-block:: text

   fail run/test=workload: BENCH FAIL, after: ERROR frame-store check at 42000:
     fs_out_valid 0, expected 1 (core reset)
   fail run/test=backpressure_long,seed=1: BENCH FAIL, after: ERROR frame-store
     check at 33000: fs_out_valid 0, expected 1 (core reset)

The knee ceiling was ``Yb + (Mb >> 1)``, which drops the half of an odd Mb,
where every narrowing must round. It is now ``Yb + rnd(Mb, 1)``, computed as
``(2 Yb + 1 + Mb) / 2`` in one 18-bit sum. No committed case reached the
difference, so the gamut run now reads ``tests/cases/knee_round``: the gamut
frames, a probe frame whose pass has Yb 20000 and an odd Mb of 5167 (D 4098,
truncated 4097) and a grey ramp across its knee. With the old
``hlr_knee.sv`` and the repaired pass-through only that run failed:

.. code-block:: text

   ERROR pixel 16464 mismatch at 260460000: expected dacb3db3d eol 0 eof 0,
     seen db3b43b43 eol 0 eof 0
   summary: test gamut, 20480 pixels in, 20480 out, 20480 compared,
     128 mismatches, 1032 AXI transactions, 35334 frame-store samples
   BENCH FAIL

The generator checks that the case keeps this difference under a model
that truncates, and that its first three frames give the gamut case's
output.

2. The run
==========

rebuild-11 ran the stages of ``make signoff`` one by one in one build
folder, linked from a clone of the repository, at the thread counts of
``make signoff`` (8 for release 1.0, the ECO and release 1.2, 7 for the
grade), with the clone pulled forward as the fixes below landed. Each flow
ran at the commit named below, and for each release the build inputs of
that commit equal those of c0eb1bf. The sign-off runs (with ``--record``)
and the project checks ran in the clone at f0ab143, with the ECO's
configuration of c0eb1bf, which differs from f0ab143 only in that file and
in ``release-1.0-odb.sha256``.

.. table:: Builds of rebuild-11

   ============== ========= ==================================================
   Run            Commit    Build
   ============== ========= ==================================================
   route-15       0fa83bd   ``make gds``, release 1.0 with the placer's pins
   g133-route-10  0fa83bd   ``make grade-gds``
   lp-route-7     0fa83bd   ``make lp-gds``
   g133-route-11  c383afd   ``make grade-gds`` from global route, crashed
   route-16       d200d69   ``make gds`` from the floorplan, pins fixed
   g133-route-12  d07b4c4   ``make grade-gds`` from global route, crashed
   g133-route-13  f0ab143   ``make grade-gds`` from global route
   lp-route-8     08eeb07   ``make lp-gds`` from detailed route
   eco1-12        f0ab143   ``make eco`` on route-16
   ============== ========= ==================================================

A single ``make signoff`` on a clean checkout of c0eb1bf was not run, so the
rebuild of these databases in one command is not shown. The SHA-256 of
route-16's ``6_final.odb`` is recorded in ``release-1.0-odb.sha256`` for the
next one; ``release-2.0-odb.sha256`` kept the grade database of rebuild-9,
as the one grade run of rebuild-11 that reached GDS, g133-route-10,
missed setup (``repair-2.rst`` continues).

3. Runs that failed
===================

route-15 was release 1.0 from the repaired RTL with the flow as it stood.
Its timing was met (+0.412 ns setup, +0.049 ns hold at the sign-off
corners), but it missed the clock plan and moved the pins.

.. code-block:: text

   clk/register     5018    2.012    2.140    2.343    0.331
   MISS clk registers spread 0.331 ns, above 0.3
   MISS an SRAM clock pin 0.619 ns before the registers, outside 0.3 to 0.6

Releases 1.2 and 2.0 balance the leaves after routing with a refinement of
release 1.0's clock ECO, made for the same two symptoms on the grade
(``grade-3.rst``). Release 1.0 now uses it too: the patch is folded into
``flow/route_post.tcl`` and leaves both series (commit ccfdfec).

The placer had placed release 1.0's signal pins, so with the changed
netlist 354 of them moved, and lp-signoff-3's ``[frozen]`` check against
route-15 failed on pins and pin order:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 317 s
           fail pins: 354 changes: fs_in_data[0] (was Metal2 815.42 0.0
             815.62 0.72, is Metal2 860.54 0.0 860.74 0.72), ...

A repaired macro must stay a drop-in for the chip's floorplan, so release
1.0 now fixes every signal pin from ``grade/release_pins.txt``, the pins of
its first layout, as releases 1.2 and 2.0 already did (commit d200d69).
lp-signoff-3 and the sign-off and ECO started on route-15 (signoff-12,
eco1-11) were stopped, and route-16 is the flow from the floorplan on.

g133-route-10, the grade from the repaired RTL, missed setup by 0.082 ns
at the slow corner on one endpoint. The setup repair at global route had
strung 42 rebuffer cells, one behind another, between a decode of
``u_upsampler.position_x`` and ``u_upsampler.g_channel[1].segment_base[2]``:

.. code-block:: text

        1    0.012    0.068    0.259    4.561 ^ rebuffer17580/X (sg13g2_buf_2)
        1    0.007    0.058    0.134    4.696 ^ rebuffer17578/X (sg13g2_buf_1)
      ...
        1    0.006    0.053    0.117    9.113 ^ rebuffer17539/X (sg13g2_buf_1)
                                        -0.082   slack (VIOLATED)

The grade already removes such strings after the tree's repair
(``grade/rebuffer.patch``). ``grade/rebuffer_route.patch`` does the same
after the repair at global route, where the global route of the repaired
RTL holds 238 rebuffer cells in strings. In the global route's own session
``remove_buffers`` crashed the router, inside an incremental route
(g133-route-11) and outside one (g133-route-12):

.. code-block:: text

   [INFO FLW-0142] global route round 1: 238 rebuffer cells in strings
   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

A session that loads the global route removed buffers and routed again
without fault, so the patch now removes the strings ahead of the detailed
route (``flow/route_pre.tcl``) and runs the repair again there, and
g133-route-13 resumed the grade from its global route.

lp-route-7, release 1.2 from the repaired RTL, met timing (+0.452 ns setup,
+0.042 ns hold at the sign-off corners), but the SRAM clock of
``u_stats.u_bank1``, which a register tree buffer feeds, came 0.284 ns ahead
of the register mean, and the plan asks for 0.3 to 0.6 ns:

.. code-block:: text

   clk/register     5017    2.065    2.159    2.333    0.268
   clk/sram            7    1.629    1.688    1.874    0.245
   MISS an SRAM clock pin 0.284 ns before the registers, outside 0.3 to 0.6

The clock ECO after routing only delayed SRAM clocks that came too early.
With ``lp/sram_late.patch`` a buffer less than 0.35 ns ahead takes the tree
net one level up, and lp-route-8 resumed release 1.2 from its global route.

4. Sign-off and project checks
==============================

Figures of the sign-off runs, from each run's ``report.json``. Setup is at
the slow corner in mode ``func``, hold at the fast corner, power at the
typical corner on the workload run.

.. table:: Sign-off of rebuild-11

   ====================== ============ ============
   Figure                 signoff-13   lp-signoff-4
   ====================== ============ ============
   Verdict                PASS, 29     PASS, 31
   Setup slack (ns)       +0.388       +0.450
   Hold slack (ns)        +0.058       +0.041
   Power (mW)             78.69        48.18
   Static drop, VDD (%)   0.35         0.39
   Static drop, VSS (%)   0.34         0.34
   Clock-pin slew (ps)    not read     105.0
   Cells after synthesis  45,446       45,602
   ====================== ============ ============

The verdict lines:

.. code-block:: text

   SIGNOFF PASS ijssel_hlr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ijssel_hlr_lp: 31 passed; not applicable: rebuilt, levels, record

Both ran DRC with the kit's extra rules (4,734 s and 5,224 s, beside the
other runs), and ``record`` wrote their figures to ``signoff.csv``.

The sign-off of the ECO, eco1-12, failed on three faults beside the ECO's
wires, each between a net that the ECO routed again and a held one, the
short failing LVS too:

.. code-block:: text

   FAIL  routing      4 of 7 items passed, 941 s
     fail rules/Metal_Spacing/Metal2: 2 ... _28524_ and _36655_ at
       737.280 704.525 um, knee_min[12] and net12030 at 710.400 666.327 um
     fail rules/Short/Metal3: 1 ... net12030 and u_knee.ratio_held[14] at
       710.885 640.500 um
   FAIL  lvs          11 of 12 items passed, 1449 s
     fail shorts: 1 shorts: net12030 [place12039/X (663.36, 697.41)] with
       u_knee.ratio_held[14] [_70807_/A (707.52, 693.63)]

``net12030`` was a held neighbour that a routing pass had released. The
router holds spacing to fixed shapes less strictly than sign-off, as found
on the first release database (``eco1-1.rst``), and the same cure applies:
the three held nets are now listed in ``eco/pass_done_w1c.released``, so
that they are routed again from the first pass. The ECO has not been run
with the list. The sign-off run was stopped before its DRC ended; its other
groups that ran passed, ``frozen``, ``equiv``, ``gatesim``, ``slack``,
``corners``, ``coverage`` and ``mutants`` among them.

The project checks of ``make signoff`` ran on the three databases
(``scripts/signoff.sh``, the steps of release 1.0, ``eco_*`` and ``lp_*``),
33 steps, and all passed, those on bad inputs by seeing their check fail. The ``grade_*`` steps were not run, because release 2.0 has no
database on the repaired RTL. ``repair-1-stall-paths.txt`` is an excerpt of
release 1.0's stall path report.

.. code-block:: text

   clock report, route-16 (slow)
   axi_clk/register    102    2.126    2.129    2.134    0.008
   clk/register     5018    2.009    2.117    2.271    0.262
   clk/sram            7    1.569    1.622    1.694    0.125
   clock report, lp-route-8 (slow)
   clk/register     5017    2.065    2.160    2.322    0.257
   clk/sram            7    1.629    1.667    1.725    0.096
   utilization 53.02 % (route-16), 53.04 % (lp-route-8, at most 56)
   stall paths (slow): 514 endpoints, 0 with negative slack (route-16)
   stall paths (fast): 516 endpoints, 0 with negative slack (lp-route-8)

5. Still open
=============

- Release 2.0 is not rebuilt on the repaired RTL. With
  ``grade/rebuffer_route.patch`` its flow stops in the timing repair after
  routing (``EST-0104 inconsistent parasitics state``, g133-route-13),
  likely because the repair ahead of the detailed route estimates
  parasitics from the global routes in the session that later extracts
  them; without the patch it misses setup by 0.082 ns (g133-route-10).
  ``grade_flow`` stands in ``signoff/pending``, and
  ``release-2.0-odb.sha256`` still names the database built before the
  repairs.
- Release 1.1 (eco1-12) fails sign-off's routing check and LVS on the
  three faults above; ``ijssel_hlr_eco1:routing`` and
  ``ijssel_hlr_eco1:lvs`` stand in ``signoff/pending``.
- ``make signoff`` was not run as one command on a clean checkout of
  c0eb1bf, and no ``--release`` run was made on these builds.
- The Integration Notes keep the grade's figures of g133-route-8 and
  g133-2. Their power breakdowns of route-16 and lp-route-8 were made
  before ``scripts/power_breakdown.py`` passed over the antenna diodes on
  clock nets, on which it had stopped.
- The committed ``tests/cases/gamut`` is no longer streamed on its own; its
  three frames open ``tests/cases/knee_round/gamut``, whose generator checks
  that their output is unchanged, because sign-off allows at most twelve
  bench runs.
