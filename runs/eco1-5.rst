.. ---------------------------------------------------------------
.. eco1-5.rst  Rebuilds and sign-off of release 1.1
.. ---------------------------------------------------------------

=============================================
eco1-5 to eco1-7: sign-off of release 1.1
=============================================

1. Runs
=======

``make signoff HLR_RUN=rebuild-3 FLOW_CORES=8 SIGNOFF_ARGS=--record`` ran on
a clean clone of commit 675efea with an empty build folder. It built release
1.0 to GDS in 46 minutes (route-10), its hand-off views, the ECO of
``eco/`` on that database in 7 minutes (``make eco``) and the ECO's views,
then signed off release 1.0 (signoff-7) and ran every project check on both
databases.

.. table:: Steps of the rebuild-3 run (``build/signoff/summary.txt``)

   ==================== ======= ================================================
   Step                 Time    Result
   ==================== ======= ================================================
   flow                 2777 s  pass, route-10
   handoff              113 s   pass
   eco                  405 s   pass
   eco_handoff          102 s   pass
   signoff_run          1889 s  ``SIGNOFF PASS ijssel_hlr: 29 passed`` (signoff-7)
   eco_signoff_run      482 s   stopped, see below
   project checks       304 s   pass, each with its bad input failing
   ==================== ======= ================================================

route-10 equals route-9: the flow's final report at the sign-off corners
reads +0.333 ns of setup (slow) and +0.044 ns of hold (fast) in both modes,
and sign-off gave the figures of ``signoff.csv`` again.

Sign-off of the ECO database on commit 675efea (eco1-5, the same
configuration run on the same build from the work tree, 6 threads) failed
on three items, none of them a fault of the layout:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 451 s
           fail pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row ijssel_hlr_eco1:routing:rules/Metal_Spacing/Metal2: remove the row
   FAIL  drc          3 of 4 items passed, 1913 s
           fail pending/rule/M2.b: nothing fails under the pending row ijssel_hlr_eco1:drc:rule/M2.b: remove the row
   FAIL  goals        10 of 11 items passed, 0 s
           fail nets_rerouted: 23 (at most 20)
   SIGNOFF FAIL ijssel_hlr_eco1 (not signed off): 29 passed; failed: routing, drc, goals

The routing check and DRC are clean on the ECO database that the committed
flow builds, with the ten held neighbours released (``eco1-1.rst``, section
2), so the two rows of ``signoff/pending`` went. The ECO sign-off inside
rebuild-3 would have met the same rows and was stopped after 482 s.

2. Rerouted-net goal
====================

Sign-off counts 23 nets whose wires differ from route-10. Compared net by
net in the DEFs that the frozen check writes, they are the 11 nets whose
pins change (``touched`` in ``eco.rpt``: 7 release nets and 4 new ones,
one for each added cell), the 10 held neighbours that the routing passes
release, less ``_28554_``, whose new wire equals its old one, and the 3 nets
that leave with the removed gates (``_02041_``, ``_02068_``, ``_36908_``).

The goal of 20 had been derived as 10 nets with changed pins (3 new nets
for 4 added cells) and up to 10 released neighbours. It left out the
removed gates' nets and miscounted the new nets. The derivation in
``signoff/ijssel_hlr_eco1.toml`` now counts 11, 3 and at most 10, a goal
of 24, and was changed after this run had measured 23. No edit of the ECO
followed. The table of edits in ``eco1-1.rst`` carried the same miscount
and was corrected.

3. Sign-off of release 1.1
==========================

On commit bc872c5, which changes only the goal and ``signoff/pending``,
``signoff run signoff/ijssel_hlr_eco1.toml -j 8 --record`` ran on the
rebuild-3 build (eco1-6), and ``signoff run signoff/ijssel_hlr_eco1.toml
--release -j 6`` beside it (release-2).

Both passed. eco1-6 gave ``SIGNOFF PASS ijssel_hlr_eco1: 31 passed`` and
wrote its figures to ``signoff.csv``. release-2 gave ``SIGNOFF PASS
ijssel_hlr_eco1: 32 passed``. It ended before eco1-6 wrote its figures, so
its record check compared the build with the eco1-2 rows (22 of 22 within
tolerance), and it left out the kit's extra DRC rules, as sign-off does at a
release of over 10,000 cells. eco1-6 ran them, and DRC passed there.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 159 s
   PASS  routing      6 of 6 items passed, 366 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 72 s
   SIGNOFF PASS ijssel_hlr_eco1: 31 passed; not applicable: rebuilt, levels, record

The worst setup slack at the slow corner reads 0.33249 ns against
0.33252 ns in signoff-7, on the same path (``pix_out_ready`` to
``u_output_buffer.pix_out_data[35]``). The worst
hold reads 0.044126 ns against 0.044001 ns. The RTL comparison proves
16,720 of 16,723 points, and bit 25 of ``p21_product`` in each encoder lane
rests on 20,000 random cycles, as in signoff-7.

.. table:: Figures of release 1.0 and release 1.1 on the rebuild-3 build

   ============================== ============== ==============
   Figure                         signoff-7      eco1-6
   ============================== ============== ==============
   Setup, func, slow (ns)         +0.333         +0.332
   Hold, func, fast (ns)          +0.044         +0.044
   Hold, shift, fast (ns)         +0.044         +0.044
   Cells added / removed          n/a            4 / 3
   Cells moved or resized         n/a            0 / 0
   Nets routed again              n/a            23
   Routing, DRC                   0, 0           0, 0
   Power (mW)                     78.5           78.5
   ============================== ============== ==============

4. Project checks
=================

Each check ran in rebuild-3 on the route-10 database and on the ECO
database, and each failed on its bad input. The two databases give the
same figures.

.. table:: Project checks of rebuild-3

   ======================= =====================================================
   Check                   Result on both databases
   ======================= =====================================================
   Scan shift              8 chains shift exactly (7 of 716 or 717 flip-flops
                           on ``clk``, 1 of 102 on ``axi_clk``)
   Reset check             no control output unknown after reset (release 1.0
                           RTL and the patched copy)
   Utilization             59.57% of the core on the final database
   Clock report            register spread 0.266 ns (slow), 0.123 ns (fast),
                           SRAM pins 0.486 ns early, ``axi_clk`` registers
                           0.030 ns before ``clk`` registers (slow)
   Stall paths             514 endpoints, worst setup +2.558 ns (slow), worst
                           hold +0.226 ns (fast)
   ======================= =====================================================

The ECO's stall path report reads the parasitics in
``build/signoff/ijssel_hlr_eco1``. In rebuild-3 these came from eco1-6,
which was running beside it, and in rebuild-4 from eco1-7. Both gave the
figures above.

5. Release run
==============

``make signoff HLR_RUN=rebuild-4 FLOW_CORES=8 SIGNOFF_ARGS=--record`` then
ran on a clean clone of bc872c5 with an empty build folder, while the runs
of section 3 and a CI run shared the machine. It built the same release
database (route-11) and the same ECO database as rebuild-3, byte for byte
(equal SHA-256 of both ``6_final.odb`` files), and every step passed with
``signoff/pending`` empty.

.. table:: Steps of the rebuild-4 run (``build/signoff/summary.txt``)

   ==================== ======= ================================================
   Step                 Time    Result
   ==================== ======= ================================================
   flow                 3487 s  pass, route-11
   handoff              127 s   pass
   eco                  665 s   pass
   eco_handoff          156 s   pass
   signoff_run          1984 s  ``SIGNOFF PASS ijssel_hlr: 29 passed`` (signoff-8)
   eco_signoff_run      1818 s  ``SIGNOFF PASS ijssel_hlr_eco1: 31 passed`` (eco1-7)
   project checks       227 s   pass, each with its bad input failing
   ==================== ======= ================================================

Its figures in ``signoff.csv`` equal those of signoff-7 and eco1-6, and its
project checks gave the figures of section 4. ``eco1-7-stall-paths.txt`` is
an excerpt of the ECO database's stall path report.

6. Picture
==========

``eco1-5.png`` (``make eco-picture``) shows the ECO database of rebuild-3
from (530, 600) to (770, 735) um: the four new cells in red and the wires
routed again, the released neighbours among them, by layer (Metal2 blue,
Metal3 green, Metal4 orange, Metal5 violet).
