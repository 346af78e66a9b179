.. ---------------------------------------------------------------
.. integration.rst  Hand-off views and chip integration of ijssel-hlr
.. ---------------------------------------------------------------

=============================
ijssel-hlr Integration Notes
=============================

1. Design
=========

ijssel-hlr is delivered as one flat hard macro, ``ijssel_hlr``, on IHP SG13G2.
It sits in the video path between the color corrector and the output
formatter and carries the chip's frame-store write bus across itself. The
function is defined in the ijssel-hlr Specification and the ports in
ijssel-hlr Interface, section 2. The outline, the macro sites and the pin
sides are given in the ijssel-hlr Specification, section 10, and the size of
a given build is that of its LEF abstract.

The block runs on two clocks, ``clk`` at 120 MHz and ``axi_clk`` at 60 MHz,
both supplied by the chip, and has one supply at 1.2 V. Sign-off covers the
slow corner (1.08 V, 125 C) with maximum RC and the fast corner (1.32 V,
-40 C) with minimum RC. The block is signed off (section 11).

Figures that depend on a build are given in tables whose title names the
run they come from, and the runs are recorded in the project's run table.
Clock, timing and power figures come from route-18, the database of release
1.0 in the release run rebuild-12. Outline, pins, supply straps and scan
chains come from route-16, the database of release 1.0 in the release run
rebuild-11: route-18 is built from the same inputs through the clock tree,
with the same fixed pins, and differs from it in the antenna diodes at the
SRAMs and in its routing (ijssel-hlr Specification, section 10.6). Its scan
chains have route-16's lengths.

2. Hand-off views
=================

2.1 Making the views
--------------------

``make handoff`` runs the flow to GDS and then writes the views into
``build/handoff`` from the final results. ``make handoff_views`` writes them
from the results as they stand, and a missing input stops it. With
``HANDOFF_SOURCE`` set to an earlier stage (for example ``3_place``) it writes
models on parasitics estimated from the placement, with ideal clocks before
the clock tree, and no GDS or SPEF. Every step runs in an OpenROAD session of
its own, with its log in ``build/handoff/logs``. ``MANIFEST.txt`` lists every
view with its size, its SHA-256 checksum and how it was made. The sign-off
reports go with the views. ``make signoff`` writes them to
``build/signoff/ijssel_hlr``, where ``report.json`` holds the verdict and the
figures.

The views are listed below.

.. table:: Hand-off views

   ===================== ============ =====================================================
   File                  View         Made by
   ===================== ============ =====================================================
   ijssel_hlr.gds        layout       copy of the flow's final GDS, SRAM layouts merged
   ijssel_hlr.lef        abstract     ``write_abstract_lef -bloat_occupied_layers``, with
                                      the obstructions above Metal5 removed
   ijssel_hlr.v          netlist      ``write_verilog``, without fill, decap and tap cells
   ijssel_hlr_slow.lib   timing model ``write_timing_model``, slow corner, maximum RC
   ijssel_hlr_typ.lib    timing model ``write_timing_model``, typical corner, nominal RC
   ijssel_hlr_fast.lib   timing model ``write_timing_model``, fast corner, minimum RC
   ijssel_hlr_max.spef   parasitics   OpenRCX extraction, capacitance 1.12 x nominal
   ijssel_hlr_typ.spef   parasitics   OpenRCX extraction, nominal
   ijssel_hlr_min.spef   parasitics   OpenRCX extraction, capacitance 0.88 x nominal
   ijssel_hlr_func.sdc   constraints  ``write_sdc``, functional mode
   ijssel_hlr_shift.sdc  constraints  ``write_sdc``, scan shift mode
   ===================== ============ =====================================================

The netlist leaves out the fill, decap and tap cells, which are found by
their LEF class, so it holds every cell with logic and the seven SRAMs.

2.2 Checks of the views
-----------------------

``make handoff_views`` fails when any of the checks below fails. They hold
the views to the pin table and to each other. They are the hand-off's own
checks and do not replace sign-off.

.. table:: Hand-off checks

   =============== =================================================================
   Step            Fails when
   =============== =================================================================
   model           a cell has no timing view at the corner, the corner's SPEF is
                   missing, or the model lacks clock-to-output, setup or hold arcs
   constraints     the written SDC runs ``source``, ``read_sdc`` or another command
                   that reads a file, or names a path outside the delivery
   load, model     a signal pin lies off its edge, layer or stretch of section 4,
                   a supply pin has a shape off TopMetal1, the obstructions are
                   not exactly Metal1 to Metal5, anything is on TopVia2 or
                   TopMetal2, a Liberty file's pins or directions differ from the
                   abstract's, or a corner gives no setup, hold or clock-to-output
                   path through the model
   load, netlist   the netlist's ports or directions differ from the abstract's,
                   it holds fill, decap or tap cells or no SRAM, or its SDC does
                   not define ``clk`` and ``axi_clk``
   load, any       a load session writes a warning
   manifest        a view is missing, or the GDS has another top cell, an SRAM
                   placed a different number of times than in the netlist or
                   without its Activ and GatPoly shapes, TopMetal1 outside the
                   abstract's supply pins, or a shape on TopVia2 or TopMetal2
   =============== =================================================================

The load step reads the delivery as the chip would, in fresh sessions that
see only the delivery and the kit. The model session reads the technology,
cell and SRAM LEFs and the abstract, then the three Liberty files, each on a
corner of its own, and times a small wrapper that holds the block as a cell
against the clocks of the functional SDC. The two netlist sessions link
``ijssel_hlr.v`` as the top with the cell Liberty that the flow and sign-off
read (that of the flow platform, revision 0.1.3) and read a SPEF and an
SDC on it, functional mode at the slow corner with ``ijssel_hlr_max.spef``
and shift mode at the fast corner with ``ijssel_hlr_min.spef``. The nominal
SPEF is not read back. Each session ends its log with the files that it read
and those that it left to another session. The GDS is read by
``scripts/gds_macros.py`` in the manifest step, and its counts are written
into ``MANIFEST.txt``.

2.3 Timing models
-----------------

Each model is written in a session that has only its own corner's libraries
and parasitics loaded. With several corners loaded, the model of one corner
would take its clock-to-output delays from the slowest. The corners are
listed below. The kit has no fast SRAM model at -40 C, so the fast SRAM
models are those characterized at -55 C.

.. table:: Model corners

   ======= =================== =================== ====================
   Model   Standard cells      SRAMs               Parasitics
   ======= =================== =================== ====================
   slow    1.08 V, 125 C       1.08 V, 125 C       ijssel_hlr_max.spef
   typ     1.20 V, 25 C        1.20 V, 25 C        ijssel_hlr_typ.spef
   fast    1.32 V, -40 C       1.32 V, -55 C       ijssel_hlr_min.spef
   ======= =================== =================== ====================

Every model is made on the routed database with the functional and scan
constraints, and propagated clocks with no source latency. The arcs
therefore include the block's own clock tree, measured from the ``clk`` and
``axi_clk`` pins, and the models carry that tree as clock tree path arcs on
both pins. The functional constraints drive every input with sg13g2_buf_2,
which would add the buffer's delay into the clock pin and so into every arc.
The ``set_driving_cell`` commands are therefore left out while the
constraints are read, and every input, the clock pins included, is given
an input transition of 0.1 ns instead. A transition set afterwards would not
take the place of a driving cell once set, so the command is held back
rather than overridden.

2.4 Parasitics and constraints
------------------------------

The flow extracts once with the kit flow's OpenRCX rules and writes the
corner files by scaling the capacitance in the SPEF header (``*C_UNIT``),
1.12 times nominal for the slow corner and 0.88 times for the fast one.
Resistance stays at nominal.

The SDC of each mode is the mode's constraints with the scan port budgets,
read on the routed database and written again by ``write_sdc`` at the slow
corner with ``ijssel_hlr_max.spef``. In the source constraints the port
budgets are placed at the mean clock arrival by the procedures of the
sign-off command's SDC library. The written files hold the result as plain
delays referred to the register clock pins that those procedures chose, so
they stand alone with the block's netlist and SPEF. They keep the
constraints' sg13g2_buf_2 driving cells and 20 fF loads.

3. Supplies
===========

The block has one VDD and one VSS at 1.2 V. The SRAM supplies are joined to
them inside the block (ijssel-hlr Specification, section 11). The supply pins
are the vertical TopMetal1 straps of the block's grid, 2.2 um wide and
running over the full core height. VDD and VSS each repeat at a pitch of
34.2 um, and each VDD strap lies 17.1 um east of a VSS strap, centre to
centre, leaving 14.9 um between them. The first VSS strap is centred 6.0 um
east of the core's west edge.

The chip connects its TopMetal2 straps, which run horizontally on that layer,
to the block's straps through TopVia2 wherever a strap of the same net
crosses. The block places nothing on TopVia2 or TopMetal2. The positions for
the route-16 outline are listed below, from its abstract.

.. table:: Supply straps (route-16)

   ======= ======= ================ ================== ==================================
   Net     Straps  First strap (x)  Extent (y)         Other shapes
   ======= ======= ================ ================== ==================================
   VDD     47      31.60 to 33.80   from 7.34 to       none
                                    1243.84 or 1244.25
   VSS     47      14.50 to 16.70   from 6.93 or 7.34  two pieces 1.64 um wide at x
                                    to 1243.84         1610.32 to 1611.96, y 6.93 to
                                                       129.15 and 1118.25 to 1243.84
   ======= ======= ================ ================== ==================================

Coordinates are in um from the die's lower left corner. The Liberty models
list VDD and VSS as plain input pins with no capacitance and no ``pg_pin``
group. A tool that needs the supplies must take them from the LEF abstract.

4. Pins
=======

The signal pins are placed by interface (ijssel-hlr Specification, section
10.4). The pins on the west and east edges are on Metal3, and those on the
south and north edges on Metal2 and Metal4. The pass-through channel, 100 um
wide, is centred on the die's mid-width. The groups are listed below.

.. table:: Pins by edge

   ====== ================================ ===== ================ ====================================
   Edge   Ports                            Pins  Layers           Stretch
   ====== ================================ ===== ================ ====================================
   west   ``pix_in_*``                     52    Metal3           between statistics banks 0 and 1
   east   ``pix_out_*``                    40    Metal3           between encoder curves G and R
   north  ``s_axi_*``, ``axi_clk``,        114   Metal2, Metal4   west of the channel
          ``axi_rst_n``
   north  ``fs_out_*``                     130   Metal2, Metal4   inside the channel
   south  ``fs_in_*``                      130   Metal2, Metal4   inside the channel
   south  ``clk``, ``rst_n``               2     Metal2, Metal4   the 15 um west of the channel
   south  ``scan_*``                       18    Metal2, Metal4   west of the clock pins
   ====== ================================ ===== ================ ====================================

The outline of route-16 is listed below.

.. table:: Outline (route-16)

   ========================== =========================
   Figure                     Value
   ========================== =========================
   Die                        1626.24 x 1251.18 um
   Core, lower left           9.6, 7.56 um
   Pass-through channel       x 763.12 to 863.12 um
   ========================== =========================

The pin positions of the route-16 abstract are listed below, in um from the
die's lower left corner, by the centre of the pin shapes. All of its pins on
the south and north edges are on Metal2, except 26 of each pass-through
group, which are on Metal4.

.. table:: Pin positions (route-16)

   ====== ================================ ===========================
   Edge   Ports                            Pin centres
   ====== ================================ ===========================
   west   ``pix_in_*``                     y 750.54 to 966.42
   east   ``pix_out_*``                    y 652.26 to 750.54
   north  ``s_axi_*``, ``axi_clk``,        x 446.88 to 762.72
          ``axi_rst_n``                    (``axi_clk`` at 656.16)
   north  ``fs_out_*``                     x 763.68 to 862.56
   south  ``fs_in_*``                      x 763.68 to 862.56
   south  ``clk``, ``rst_n``               x 748.32 and 762.72
   south  ``scan_*``                       x 626.40 to 747.36
   ====== ================================ ===========================

5. Clocks
=========

5.1 Clock relation
------------------

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges must
coincide at the block's pins with every other rising edge of ``clk``. The two
clocks are timed as synchronous, with the same origin, and the transfers
between them inside the block have no synchronizer. The constraints give
``axi_clk`` a period of exactly twice the core period, 16.666 ns, so that the
edges do not drift apart. At the chip it is best defined as a clock
generated from ``clk`` with a division by two.

The block pads its own ``axi_clk`` root, so that its ``axi_clk`` registers are
clocked within 0.15 ns of its ``clk`` registers at both corners
(ijssel-hlr Specification, section 12.4). The offset between the two pins is
the chip's. The constraints time every path between the clocks with 0.5 ns of
uncertainty, against 0.25 ns for a setup check within ``clk``. The
difference of 0.25 ns is the offset that the chip may allow between the
rising edge of ``axi_clk`` and the matching edge of ``clk`` at the block's
pins, in either direction. Both clocks must run while their resets are
asserted.

5.2 Insertion delay
-------------------

The insertion delays of the block's trees are listed below. They are the
latest rising arrivals at the sinks, measured by the clock report on the
flow's extraction at each corner's RC and with the pins driven by sg13g2_buf_2 as in the
constraints. That buffer adds about 0.35 ns at the slow corner on the
``clk`` pin. The timing models carry the same trees from an ideal pin with a
0.1 ns transition (section 2.3).

.. table:: Clock insertion delay in ns (route-18)

   ================== ======= ======================== ========================
   Sinks              Count   Slow, min / mean / max   Fast, min / mean / max
   ================== ======= ======================== ========================
   clk registers      5018    2.029 / 2.125 / 2.293    0.866 / 0.917 / 0.986
   clk SRAM pins      7       1.602 / 1.662 / 1.710    0.689 / 0.713 / 0.736
   clk gates          76      1.178 / 1.442 / 1.737    0.503 / 0.614 / 0.740
   axi_clk registers  102     2.146 / 2.152 / 2.156    0.943 / 0.949 / 0.952
   ================== ======= ======================== ========================

The ``clk`` pin carries the wire to the tree root at the die centre, so it
loads the chip's clock driver far more than ``axi_clk`` does. The pin
capacitances of the route-18 models are listed below.

.. table:: Clock pin capacitance in pF (route-18)

   ========= ======= =======
   Pin       Slow    Fast
   ========= ======= =======
   clk       0.134   0.117
   axi_clk   0.038   0.035
   ========= ======= =======

6. Resets
=========

``rst_n`` and ``axi_rst_n`` are asynchronous, low-active inputs. Each is
synchronized in its own clock domain, and inside the block both the assertion
and the release act synchronously. The chip may assert and release either
reset at any time, alone or together and in any order, as long as each is held
for its minimum length. The lengths and the effect of a reset of one domain
alone are listed below. The ijssel-hlr Specification, section 3.2, and
ijssel-hlr Interface, section 7, give them in full.

.. table:: Resets

   =========== ================= ==================================================
   Reset       Minimum length    Reset of this domain alone
   =========== ================= ==================================================
   rst_n       8 ``clk`` cycles  ``pix_in_ready`` and ``pix_out_valid`` are low
                                 and pixels in flight are dropped. Registers
                                 return to their reset values, SRAM contents are
                                 kept, and an AXI access completes with SLVERR
                                 while the core is in reset.
   axi_rst_n   8 ``axi_clk``     The AXI outputs are cleared and a transaction in
               cycles            flight is dropped without a response. Pixels flow
                                 on with the current settings.
   =========== ================= ==================================================

The frame-store pass-through is not affected by either reset and passes every
word.

The constraints limit the path from each reset port to the first stage of its
synchronizer to one period of its clock, and the hold check on that path is
dropped, because the synchronizer resolves a late edge.

7. Port budgets
===============

The external delays below are the block's locked port budgets in functional
mode. Each is the time that the chip may take outside the block, counted
from the mean arrival of the clock at the block's registers. The chip's
registers at the other end are assumed to be clocked at that same time, so
the insertion delay of the block's tree is not charged to the chip.

.. table:: Port budgets in functional mode

   =============================== ========= ================= ==================
   Ports                           Clock     Input delay (ns)  Output delay (ns)
   =============================== ========= ================= ==================
   pix_in_*                        clk       3.3               3.3
   pix_out_*                       clk       4.2               3.8
   fs_in_*, fs_out_*               clk       4.6               4.6
   s_axi_*                         axi_clk   7.5               7.5
   Other ports                     own clock 20% of the period 20% of the period
   =============================== ========= ================= ==================

``pix_in_ready`` is the output of the pixel input group and ``pix_out_ready``
the input of the pixel output group. In scan shift every port has 20% of the
40 ns period. The block is timed against these budgets with every input
driven by sg13g2_buf_2 and every output loaded with 20 fF.

The Liberty arcs are referred to the block's clock pin, not to the mean
register arrival. With I the mean insertion delay of the port's clock at
the block's registers (section 5.2), T the period and U the setup
uncertainty, a port meets its budget B when

.. code-block:: text

   input:   setup arc + I <= T - U - B
   output:  clock-to-output arc - I <= T - U - B

The right-hand side is the time inside the block (ijssel-hlr Specification,
section 13.5). The models carry no 5% derate and are made with the 0.1 ns
input transition of section 2.3 rather than the driving cell, so they
differ a little from the block's own timing of its ports. At the chip the
arcs are used as they are, with the chip's clock arrival at the block's pin,
and the chip then needs no budget of its own for the block's tree.

8. Scan
=======

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` (ijssel-hlr Interface, section 2.6). In functional operation
the chip must hold ``scan_en`` and ``scan_mode`` at 0. The ``scan_in`` inputs
are then ignored but should still be driven, and the ``scan_out`` outputs
toggle with the last flip-flop of each chain and may be left open.

In scan shift ``scan_en`` and ``scan_mode`` are 1, both clocks run at 25 MHz in
phase, and both resets are held released, because ``scan_mode`` bypasses the
synchronizers. ``scan_en`` also opens every clock gate. Chains 0 to 6 are on
``clk`` and chain 7 on ``axi_clk``, so no chain crosses between the clocks
(ijssel-hlr Specification, section 14). Only the functional and the shift
mode are timed, so a capture cycle with ``scan_mode`` at 1 has no timing mode
of its own. The chain lengths follow from the placement and are written to
the flow's ``scan_chains.rpt``. Those of route-16 are listed below; route-18's
are as long.

.. table:: Scan chains (route-16)

   ======= ========= =========== =========== ============
   Chain   Clock     Input       Output      Flip-flops
   ======= ========= =========== =========== ============
   0       clk       scan_in[0]  scan_out[0] 716
   1 to 6  clk       scan_in[n]  scan_out[n] 717 each
   7       axi_clk   scan_in[7]  scan_out[7] 102
   ======= ========= =========== =========== ============

9. Power and static IR drop
===========================

The power is that of the testbench's sustained workload in functional mode,
at the typical corner. The static drop is computed inside the block from its
TopMetal1 pins at that power. The figures are listed below.

.. table:: Power and static drop (signoff-15, route-18 database)

   ========================== =========================
   Figure                     Value
   ========================== =========================
   Total power                79.0 mW
   Clock network              36.8 mW
   Registers                  27.6 mW
   Combinational logic        6.8 mW
   SRAMs                      7.9 mW
   Worst drop, VDD            4.30 mV (0.36%)
   Worst drop, VSS            3.99 mV (0.33%)
   ========================== =========================

The block's limit is 3% of 1.2 V (36 mV) on each rail, from its pins down.
The drop of the chip's grid up to those pins adds to it, so the chip's own
budget for the path to the block must leave the block's share.

10. Neighbours and keep-out
===========================

The abstract obstructs Metal1 to Metal5 over the whole outline, and TopMetal1
holds only the supply straps, which are pins. TopMetal1 between the straps
is left open in the abstract, so that the chip's TopVia2 can land on the
straps without meeting an obstruction. TopMetal1 belongs to the block's grid,
so the chip must keep its own routing off TopMetal1 over the outline, for
example with a routing blockage on that layer over the instance. Over the
block the chip routes on TopMetal2 alone.

Inside the outline the block places no cell within 9.6 um of its west and
east edges or 7.56 um of its south and north edges, and its pins lie on the
edge itself. A neighbour's cells may therefore abut the outline, but the
chip must leave room outside each pin stretch of section 4 to reach every
pin on its own layer. The port budgets of section 7 assume that the
neighbours' registers sit close to these stretches: the color corrector at
the west stretch, the output formatter at the east stretch, the AXI master
at the north stretch and the frame-store bus at both ends of the channel.

The GDS holds no metal fill. Fill that the chip adds inside the outline is
not in the block's SPEF.

11. Status and limits
=====================

The block is signed off. signoff-15, the sign-off of route-18 in the
release run rebuild-12, gave ``SIGNOFF PASS`` with no open item of release
1.0. Its worst slacks are listed below.

.. table:: Worst slack by corner (signoff-15, route-18)

   ================================ ========== ==========
   Check                            Slow, max  Fast, min
                                    RC         RC
   ================================ ========== ==========
   Setup, functional                +0.414 ns  +2.542 ns
   Hold, functional                 +0.190 ns  +0.050 ns
   Hold, scan shift                 +0.190 ns  +0.050 ns
   ================================ ========== ==========

The hold slack of +0.050 ns at the fast corner lies within ``clk``, on a
scan data path, from a bisection step register
(``u_bisect.gen_step[1].gen_search.gen_full.inc_cg_q[2]``) into the scan
data input of the register block's curve write data register
(``u_regs.curve_write_data[27]``). The hold slack of the paths between the
two clocks is the margin left for an offset between ``clk`` and
``axi_clk`` at the block's pins beyond the 0.25 ns of section 5.1. It was
not reported on its own for route-18; on route-16 every such path had at
least 0.07 ns at the fast corner. The chip should hold that offset with
room to spare.

What the hand-off does not check is listed below.

* The pins on the west and east edges are checked for edge and layer, not
  for position.
* The LEF abstract carries no antenna data. Inside the block, each SRAM
  input and each gate that an SRAM output drives has an antenna diode
  beside it (specification, section 10.6). Sign-off's antenna check does
  not see the metal and gates inside the SRAMs; the kit's antenna deck,
  made stricter so that a driver or diode counts only from the metal that
  joins it, was run by hand on each release's GDS, and its results are
  recorded in ``runs/antenna-1.rst``.
* The GDS holds no metal fill, and the SPEF none.
* The Liberty models carry no derate and are made with a 0.1 ns input
  transition.

12. The 7.5 ns grade (release 2.0)
==================================

12.1 What the chip sees
-----------------------

Release 2.0 is a faster grade of the same block and a drop-in for release
1.0. It runs ``clk`` at 7.5 ns (133.3 MHz) and ``axi_clk`` at 15.0 ns, still
divided by two outside the block with aligned rising edges, and has release
1.1's function. The top module, ports, outline, signal pin shapes, edges and
order and the TopMetal1 supply straps are those of release 1.0, so the
grade takes release 1.0's place in the chip's floorplan without change.
The port budgets keep their values in ns (section 7), counted from the mean
clock arrival as before, and the uncertainties and derates are unchanged.
The constraints give ``axi_clk`` exactly twice the core period.

What differs for the chip is timing: the views, the insertion delays and the
slacks below, and the power, which rises with the clock.

12.2 Views
----------

``make grade-handoff`` writes the grade's views into ``build/g133/handoff``
from the grade's build (``make grade-gds``), in the same set and form as
section 2. The grade is built in ``build/g133/src``, a copy of the
repository with the release 1.1 patch and the patches of ``grade/series``
applied, and every view and check of it is made in that copy with its own
constraints.


12.3 Clocks and slack
---------------------

The grade's clock trees follow section 5 with the arrivals listed below,
from the clock report on the flow's extraction of g133-route-18, the
grade's database in the release run rebuild-12. The ``clk`` registers
spread over 0.257 ns at the slow corner and 0.113 ns at the fast one, the
SRAM clock pins come 0.391 to 0.460 ns ahead of the register mean at the
slow corner (0.421 ns on the mean), and the ``axi_clk`` registers arrive
within 0.038 ns of the ``clk`` registers. The clock ECO after routing
balances the leaves and SRAM clock pins as in release 1.0, and on
g133-route-18 it delays 172 leaves by 172 cells, 66 of them ahead of their
registers only, and five SRAM clock buffers by one cell each.

.. table:: Clock insertion delay of the grade in ns (g133-route-18)

   ================== ======= ======================== ========================
   Sinks              Count   Slow, min / mean / max   Fast, min / mean / max
   ================== ======= ======================== ========================
   clk registers      5351    2.273 / 2.380 / 2.530    0.965 / 1.015 / 1.078
   clk SRAM pins      7       1.920 / 1.960 / 1.989    0.811 / 0.826 / 0.836
   clk gates          87      1.325 / 1.736 / 2.019    0.551 / 0.734 / 0.852
   axi_clk registers  102     2.377 / 2.389 / 2.402    1.045 / 1.053 / 1.062
   ================== ======= ======================== ========================

The worst slacks of the grade's sign-off are listed below.

.. table:: Worst slack of the grade (g133-5, g133-route-18)

   ================================ ========== ==========
   Check                            Slow, max  Fast, min
                                    RC         RC
   ================================ ========== ==========
   Setup, functional                +0.244 ns  +1.976 ns
   Hold, functional                 +0.151 ns  +0.042 ns
   Hold, scan shift                 +0.151 ns  +0.042 ns
   ================================ ========== ==========

The hold slack at the fast corner is 0.008 ns below release 1.0's, on the
path from the knee unit's gain saturation register
(``u_knee.gain_saturate``) into the write data of the knee table SRAM. The
power on the workload run is 94.3 mW, above the plan's estimate of about
87 mW, and the static drop is 0.38% of the supply on VDD and 0.36% on VSS.

13. Power recovery at 120 MHz (release 1.2)
===========================================

13.1 What the chip sees
-----------------------

Release 1.2 is release 1.1 built again for lower power, and a drop-in for
release 1.0. The clocks, port budgets, uncertainties and derates are those
of release 1.0, and the top module, ports, outline, signal pin shapes, edges
and order and the TopMetal1 supply straps are release 1.0's, so the block
takes release 1.0's place in the chip's floorplan without change. The
function is release 1.1's, with the same latency, and every port behaves
cycle by cycle as before.

One difference can be seen at a port, where the Interface leaves it free:
while ``pix_out_valid`` is low, ``pix_out_data`` holds the codes of the last
pixel that passed the output stages rather than changing (ijssel-hlr
Interface, section 2.3). What else differs for the chip is the power, the
views, the insertion delays and the slacks below.

13.2 Views
----------

``make lp-handoff`` writes the release's views into ``build/lp/handoff`` from
its build (``make lp-gds``), in the same set and form as section 2. The
release is built in ``build/lp/src``, a copy of the repository with the
release 1.1 patch and the patches of ``lp/series`` applied, and every view
and check of it is made in that copy.

13.3 Power
----------

The power on the bench's workload run at the typical corner is compared
below with release 1.0's (section 9). The release 1.2 figures come from
sign-off's power and drop checks in lp-signoff-5, the sign-off of
lp-route-10 in the release run rebuild-12.

.. table:: Power and static drop, release 1.0 (signoff-15) and release 1.2 (lp-signoff-5)

   ========================== ================= =================
   Figure                     Release 1.0       Release 1.2
   ========================== ================= =================
   Total power                79.0 mW           48.2 mW
   Clock network              36.8 mW           14.4 mW
   Registers                  27.6 mW           20.0 mW
   Combinational logic        6.8 mW            5.9 mW
   SRAMs                      7.9 mW            7.9 mW
   Worst drop, VDD            4.30 mV (0.36%)   4.61 mV (0.38%)
   Worst drop, VSS            3.99 mV (0.33%)   4.04 mV (0.34%)
   ========================== ================= =================

The power follows the pixel rate more closely than in release 1.0, because
the pipeline stages are clocked only for valid pixels: the workload run
carries a pixel in 59.5% of its cycles, and a raster with more blanking
spends less.

13.4 Clocks and slack
---------------------

The clock trees follow section 5, with the buffers sized to their loads
(sg13g2_buf_8 above the leaves, sg13g2_buf_2 to sg13g2_buf_16 at the
leaves), the pipeline gates enabled by the valid bits and ten further gates
in the knee unit. The arrivals are listed below, from the clock report on
the flow's extraction of lp-route-10, the database of release 1.2 in the
release run rebuild-12.

.. table:: Clock insertion delay of release 1.2 in ns (lp-route-10)

   ================== ======= ======================== ========================
   Sinks              Count   Slow, min / mean / max   Fast, min / mean / max
   ================== ======= ======================== ========================
   clk registers      5017    2.068 / 2.165 / 2.336    0.840 / 0.881 / 0.953
   clk SRAM pins      7       1.639 / 1.674 / 1.749    0.664 / 0.683 / 0.709
   clk gates          87      1.100 / 1.370 / 1.614    0.432 / 0.553 / 0.657
   axi_clk registers  102     2.174 / 2.197 / 2.234    0.925 / 0.933 / 0.948
   ================== ======= ======================== ========================

The ``clk`` registers arrive 0.040 ns later on the mean at the slow corner
than in release 1.0 (2.125 ns on route-18), and the port budgets count from
the mean arrival as before.

The worst slacks of lp-signoff-5 are setup +0.447 ns at the slow corner, on
the path from the ``pix_out_ready`` port into the output buffer's
``third_word`` register, and hold +0.067 ns at the fast corner, on a scan
data path within ``clk`` from the blue encoder lane's ``p20_word``
register into the output buffer's ``second_word`` register. Release 1.0
has +0.414 ns and +0.050 ns.
