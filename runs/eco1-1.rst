.. ---------------------------------------------------------------
.. eco1-1.rst  Release 1.1 ECO on the route-9 database
.. ---------------------------------------------------------------

=======================================
Release 1.1 ECO on the route-9 database
=======================================

1. Change and method
====================

``STATUS.PASS_DONE`` becomes write-1-to-clear (``eco/pass_done_w1c.patch``).
``make eco`` copies the sources into ``build/eco1/src`` with the patch
applied, synthesizes the copy with the release settings, and changes the
route-9 database ``build/flow/results/6_final.odb`` in place.

``eco/cone.py`` takes the fan-in cones of ``u_knee.pass_done`` and
``u_regs.pass_done_flag`` from the patched netlist. Of their 33 logic cells,
buffers aside, 29 compute a net that the release already has (the same
function of the same register outputs, compared over every input value)
with room for a load under the fanout limit of 8. Four cells are copied.
The three gates of the old next-state logic drive nothing after the change
and are removed. Both registers keep their scan flip-flops, and only their
D pins move to the new logic. No new pin lands on a net between ``clk`` and
``axi_clk`` registers (``eco/eco.tcl`` checks each boundary net).

.. table:: Edits (``build/eco1/flow/reports/eco.rpt``)

   ======================= =====================================================
   Item                    Cells and nets
   ======================= =====================================================
   Added                   eco1_00 nor2_1, eco1_01 inv_1, eco1_02 nand3_1,
                           eco1_03 a21o_1
   Removed                 _79255_ inv_1, _79256_ o21ai_1, _79323_ nand2b_1
   Nets with changed pins  11 (7 release nets gain or lose a pin, 4 new
                           nets), and 3 nets leave with the removed gates
   ======================= =====================================================

2. Routing
==========

The detailed router cannot read the routes that it wrote: on the route-9
database it stops with DRT-1010 ("unsupported non-orthogonal wire") on 36
nets that the ECO did not touch. They are SRAM pin and port nets whose paths
turn into a point with an explicit extension, which the router's reader
takes as one diagonal segment. The same happens from the DEF and after the
paths are written as single segments. The router also lays every net again
when the other nets keep guides.

The ECO therefore routes in a session of its own (``eco/eco_route.tcl``)
from the patched DEF. Every other net is made a special net with its wires
as fixed shapes, and only the touched nets are routed. A pass that ends with
violations against held nets releases those nets and routes again
(``eco/released.py``). Their wires are encoded into the patched database
(``eco/def_wires.py``, ``eco/eco_finish.tcl``), so every other net keeps its
route-9 wire exactly. Run eco1-2 needed two passes and released six held
neighbours, one of them the clock leaf ``clknet_leaf_203_clk_regs``.

The router holds spacing to the fixed shapes less strictly than sign-off.
Sign-off of eco1-2 found three Metal2 spacing faults beside the ECO's wires,
in its routing check and in DRC (rule M2.b, 0.21 um), at (550.08, 617.59),
(613.44, 628.50) and (823.20, 758.31) um. Each is between a net routed again
and a held one (``frame_release``, ``net12569``, ``_28807_``). With these
three nets released from the first pass (``eco/pass_done_w1c.released``),
run eco1-3 left one fault, between ``frame_release`` and held ``_23881_``
at (542.40, 625.99) um (routing check only). With ``_23881_`` added, run
eco1-4, which is the committed flow, released ten held nets in all and
passed sign-off's routing check (``--only routing``: 6 of 6). The other
checks, DRC among them, were not run on eco1-4.

3. Results
==========

.. table:: Sign-off figures, release 1.0 (signoff-6) and the ECO (eco1-2)

   ============================== ============== ==============
   Figure                         signoff-6      eco1-2
   ============================== ============== ==============
   Setup, func, slow (ns)         +0.333         +0.333
   Hold, func, fast (ns)          +0.044         +0.044
   Hold, shift, fast (ns)         +0.044         +0.044
   Cells added / removed          n/a            4 / 3
   Cells moved or resized         n/a            0 / 0
   Nets routed again              n/a            18
   Power (mW)                     78.5           78.5
   ============================== ============== ==============

The worst hold path stays the ``clk`` to ``axi_clk`` path of release 1.0
(+0.044 ns at the fast corner in both modes). The ECO's flow extraction gave
the same worst setup and hold before and after at both corners, and no new
pin lies on a crossing net, so the crossing paths between the two clocks
are those of release 1.0.

Sign-off of eco1-2 (``signoff run signoff/ijssel_hlr_eco1.toml -j 10
--record``): 29 passed, among them ``frozen`` (ports, pins, pin order,
outline, placement and clock tree unchanged; 3 removed cells listed),
``equiv`` against the patched netlist, ``rtl`` against the patched RTL,
``goals`` (11 of 11), ``faults`` (3 of 3), ``mutants``, ``coverage``,
``gatesim``, ``slack``, ``clocks``, ``electrical``, ``lvs`` and ``ir``.
Failed: ``routing`` and ``drc`` (the three faults above). ``--release`` was
not run. Run eco1-1, on an earlier cone that reused a net already at a
fanout of 8, failed ``electrical`` (fanout 9 on ``_69914_/Y``), which led
to the fanout limit in ``cone.py``.

Project checks on the eco1-2 database: scan shift (8 chains), four-state
reset check of the patched RTL, utilization and clock report (register
spread 0.266 ns, SRAM pins 0.486 ns early, as in route-9) passed. The stall
path report on the ECO's sign-off parasitics and the hand-off views of the
final ECO database were not run for this record.

4. Picture
==========

``eco1-1.png`` (``make eco-picture``) shows the area from (530, 600) to
(770, 735) um: the new cells in red and the wires routed again by layer
(Metal2 blue, Metal3 green, Metal4 orange, Metal5 violet).
