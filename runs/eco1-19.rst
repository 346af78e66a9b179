.. ---------------------------------------------------------------
.. eco1-19.rst  Release 1.1 on route-18, with the held wires whole
.. ---------------------------------------------------------------

==============================================================
Run eco1-19: release 1.1 on route-18, held wires with patches
==============================================================

1. The run
==========

eco1-19 is the release 1.1 ECO on route-18, the release 1.0 database of
rebuild-12 (``antenna-1.rst``), built by ``make eco FLOW_CORES=8`` in the
clone of rebuild-12 with the ECO files of commit f7d4583, then ``make
eco-handoff``, ``signoff run signoff/ijssel_hlr_eco1.toml -j 8 --record``
and the release 1.1 project checks of ``scripts/signoff.sh``
(``eco-scan-shift``, ``eco-reset-xcheck``, ``eco-utilization``,
``eco-clock-report``, ``eco-stall-paths``), the same steps and arguments as
in ``make signoff``. The other files of the clone were those of commit
ef9a149; f7d4583 changes only ``eco/eco_route.tcl``, ``eco/eco.mk`` and
``eco/pass_done_w1c.released``.

2. The held wires
=================

The ECO's routing step turns every net but the touched ones into a
special net whose wires are fixed shapes, so that the router lays only the
touched nets. It read each held wire with the wire path iterator, which
returns segments and vias only. The 74,306 rectangles of route-18's wires
(``RECT`` in the DEF, mostly minimum-area patches on a via landing, 0.2 x
0.57 um on Metal2) were therefore not among the fixed shapes. Each Metal2
spacing fault that sign-off's routing check found beside the ECO's wires
on route-18 lies against such a patch of the held net:

.. table:: Faults of eco1-16 to eco1-18 and the held patch beside each

   ======== ========================= =============== ===================== ==============================
   Run      Routed net                Held net        Fault at (um)         Held net's Metal2 patch (um)
   ======== ========================= =============== ===================== ==============================
   eco1-16  ``_28524_``               ``net14446``    (710.880, 700.325)    x 710.78 to 710.98, y 700.41 to 700.98
   eco1-17  ``u_knee.ratio_held[14]`` ``_28041_``     (712.320, 691.925)    x 712.22 to 712.42, y 692.01 to 692.58
   eco1-17  ``knee_min[12]``          ``_28740_``     (707.520, 634.015)    x 707.42 to 707.62, y 633.36 to 633.93
   eco1-18  ``_28740_``               ``_28748_``     (726.720, 620.945)    x 726.62 to 726.82, y 621.03 to 621.60
   ======== ========================= =============== ===================== ==============================

The patches were read from route-18's ``6_final.def``, whose held wires
the ECO copies unchanged; the faults' places come from the sign-off logs
of those runs (``antenna-1.rst``). The databases of eco1-16 and eco1-17
are no longer on disk; on eco1-18's, the patch of ``_28748_`` is in the
database that sign-off read and missing from the routing step's fixed
shapes.

Commit f7d4583 reads the rectangles from the NETS section of the DEF that
the routing step loads and adds each to its held net's fixed shapes; a
``RECT`` line that does not parse stops the step. The list of held nets
released by hand for sign-off's faults (``eco/pass_done_w1c.released``) is
gone: the first pass releases no net.

3. The ECO
==========

.. code-block:: text

   cells added 4, removed 2, nets with changed pins 11
   nets held as fixed shapes 46464, with 74300 of the DEF's 74306 wire rectangles
   held nets released beside the touched pins 3: _37123_ net12042 {u_knee.ratio_held\[14\]}
   antenna violations on the nets routed again 0

The first routing pass ended with 5 violations beside held nets, and the
router's report named 3 held neighbours, which the second pass routed
again with the touched nets; it ended with 0 violations (``DRT-0199``).
The flow's timing at the sign-off corners, before and after the ECO, is
unchanged: setup +0.434 ns (slow) and +2.538 ns (fast), hold +0.190 ns
(slow) and +0.050 ns (fast). The make target took about 9 minutes.

4. Sign-off
===========

``signoff run signoff/ijssel_hlr_eco1.toml -j 8 --record`` (3,207 s):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 445 s
   PASS  lvs          12 of 12 items passed, 702 s
   PASS  drc          3 of 3 items passed, 3151 s
   PASS  frozen       7 of 7 items passed, 226 s
           note: placement: frozen.except allows 2 changes
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 49 s
   SIGNOFF PASS ijssel_hlr_eco1: 31 passed; not applicable: rebuilt, levels, record

Its figures, written to ``runs/signoff.csv``: setup +0.414 ns (functional
mode, slow corner, maximum RC), hold +0.050 ns (worst of both modes, fast
corner, minimum RC), 79.04 mW on the workload run, cell area 768,143 um2,
wire length 2.269 m. Those of release 1.0 on route-18 (signoff-15) are
+0.414 ns, +0.050 ns and 79.03 mW. DRC ran the kit's deck with the SRAMs
as black boxes; density was not checked. ``--release`` was not run.

5. Antennas
===========

The kit's antenna deck, made stricter so that a driver or diode counts only
from the metal that joins it (as in ``antenna-1.rst``), found 0 items on
eco1-19's GDS (16 minutes at 2 threads). Sign-off does not run this deck,
and no project check does.

6. Project checks
=================

All five release 1.1 checks of ``scripts/signoff.sh`` passed on eco1-19:

.. table:: Project checks on eco1-19

   ======================== ===== =====================================================
   Make target              Time  Result
   ======================== ===== =====================================================
   ``eco-scan-shift``       31 s  8 chains (7 on ``clk``, 1 of 102 flip-flops on
                                  ``axi_clk``) shift out what was shifted in
   ``eco-reset-xcheck``     1 s   ``XCHECK PASS`` on the patched RTL
   ``eco-utilization``      2 s   report written; 1,539 antenna diodes (8,377 um2)
   ``eco-clock-report``     34 s  ``clk`` registers spread 0.264 ns (slow) and 0.120 ns
                                  (fast); SRAM clock pins early by 0.463 ns (slow)
   ``eco-stall-paths``      30 s  514 endpoints, none negative; worst setup +2.556 ns
                                  (slow), worst hold +0.160 ns (fast)
   ======================== ===== =====================================================

The checks' runs on bad inputs are those of release 1.0 and were not
repeated for eco1-19.

7. Picture
==========

``eco1-19.png`` (``make eco-picture``) shows the area from (530, 600) to
(770, 735) um: the four new cells in red and the wires routed again by
layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 violet).
