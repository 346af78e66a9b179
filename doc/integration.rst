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
both supplied by the chip, and has one supply. It is signed off at the slow
corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C).

2. Hand-off views
=================

2.1 Making the views
--------------------

``make handoff`` runs the flow to GDS and then writes the views into
``build/handoff`` from the final results. ``make handoff_views`` writes them
from the results as they stand. With ``HANDOFF_SOURCE`` set to an earlier
stage (for example ``3_place``) it writes models on parasitics estimated from
the placement, with ideal clocks before the clock tree, and no GDS or SPEF.
A missing input stops the target. Each view is written by
``flow/handoff.tcl`` in its own OpenROAD session, with its log in
``build/handoff/logs``, and ``MANIFEST.txt`` lists every file with its size
and how it was made. The sign-off reports go with the views.
``make signoff`` writes them to ``build/signoff/ijssel_hlr``, where
``report.json`` holds the verdict and the figures.

The views are listed below.

.. table:: Hand-off views

   ===================== ============ ===============================================
   File                  View         Made by
   ===================== ============ ===============================================
   ijssel_hlr.gds        layout       copy of the flow's final GDS
   ijssel_hlr.lef        abstract     ``write_abstract_lef -bloat_occupied_layers``
   ijssel_hlr.v          netlist      ``write_verilog``, without fill and decap cells
   ijssel_hlr_slow.lib   timing model ``write_timing_model``, slow corner alone
   ijssel_hlr_typ.lib    timing model ``write_timing_model``, typical corner alone
   ijssel_hlr_fast.lib   timing model ``write_timing_model``, fast corner alone
   ijssel_hlr.spef       parasitics   copy of the flow's OpenRCX extraction
   ijssel_hlr_func.sdc   constraints  ``write_sdc``, functional mode
   ijssel_hlr_shift.sdc  constraints  ``write_sdc``, scan shift mode
   ===================== ============ ===============================================

The abstract blocks every layer that the block uses, Metal1 to TopMetal1, over
the whole outline apart from the pins. Over the block the chip can therefore
route only on TopMetal2. The netlist leaves out the fill and decap cells, which
are found by their LEF class, so it holds every cell with logic and the
seven SRAMs.

2.2 Timing models
-----------------

Each model is written in a session that has only its own corner's libraries
loaded. With several corners loaded, the model of one corner would take its
clock-to-output delays from the slowest. The corners are listed below. The
fast SRAM models are characterized at -55 C, and the kit provides no fast
SRAM model at -40 C.

.. table:: Model corners

   ======= =================== ===================
   Model   Standard cells      SRAMs
   ======= =================== ===================
   slow    1.08 V, 125 C       1.08 V, 125 C
   typ     1.20 V, 25 C        1.20 V, 25 C
   fast    1.32 V, -40 C       1.32 V, -55 C
   ======= =================== ===================

Every model is made on the routed database with its SPEF, the functional and
scan constraints, and propagated clocks with no source latency. The arcs
therefore include the block's own clock tree, measured from the ``clk`` and
``axi_clk`` pins. A model is refused when a cell has no timing view at its
corner, or when the model lacks clock-to-output, setup or hold arcs. Every
model is read back before the manifest is written.

2.3 Parasitics and constraints
------------------------------

The SPEF comes from the flow's OpenRCX extraction with the platform's single
rule set, which serves every corner. The SDC of each mode is the mode's
constraints with the scan port budgets, read on the routed database and
written again by ``write_sdc`` at the slow corner. In the source constraints
the port budgets are placed at the mean clock arrival by the procedures of
the sign-off command's SDC library. The written files hold the result as
plain delays referred to the register clock pin that those procedures chose, so they can be read without it when the
block's netlist and SPEF are timed.

3. Supplies
===========

The block has one VDD and one VSS at 1.2 V. Its supply pins are the vertical
TopMetal1 straps of its grid, 2.2 um wide and running over the full core
height, with VDD and VSS each at a 34.2 um pitch. The chip connects to them
from its TopMetal2 straps, which cross them, and the block places nothing on
TopMetal2. The SRAM supplies are joined to VDD and VSS inside the block.

The Liberty models list VDD and VSS as plain input pins with no capacitance
and no ``pg_pin`` group. A tool that needs the supplies must take them from the
LEF abstract.

The block's sign-off holds the static drop inside the block, from its
TopMetal1 pins, to 3% of 1.2 V on each rail. The drop of the chip's grid up to
those pins adds to it, and the chip's budget must allow for both.

4. Clocks
=========

``axi_clk`` is ``clk`` divided by two outside the block. Its rising edges must
coincide at the block's pins with every other rising edge of ``clk``. The two
clocks are timed as synchronous, with the same origin, and the transfers
between them inside the block have no synchronizer. The constraints give
``axi_clk`` a period of exactly twice the core period, 16.666 ns, so that the
edges do not drift apart, and at the chip it is best defined as a clock
generated from ``clk`` with a division by two.

The block pads its own ``axi_clk`` root, so that its ``axi_clk`` registers are
clocked within 0.15 ns of its ``clk`` registers at both corners
(ijssel-hlr Specification, section 12.4). The chip must therefore deliver the
two clocks to the pins with the same latency. Any offset between the two pins
uses up the 0.5 ns of uncertainty that the constraints allow between the
clocks. ``clk`` enters on the south edge beside the pass-through channel and
``axi_clk`` on the north edge with the AXI ports. Both clocks must run while
their resets are asserted.

5. Port budgets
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
40 ns period. The block meets these budgets with every input driven by
sg13g2_buf_2 and every output loaded with 20 fF. The timing models carry no
driving cell, so the chip's own drivers and loads time the ports.

6. Resets
=========

``rst_n`` and ``axi_rst_n`` are asynchronous, low-active inputs. Each is
synchronized in its own clock domain, and inside the block both the assertion
and the release act synchronously. The chip may assert and release either
reset at any time, alone or together and in any order, as long as each is held
for its minimum length (ijssel-hlr Specification, section 3.2). What a reset
of each domain does at the ports is given in ijssel-hlr Interface, section 7.

The constraints limit the path from each reset port to the first stage of its
synchronizer to one period of its clock, and the hold check on that path is
dropped, because the synchronizer resolves a late edge.

7. Scan
=======

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` (ijssel-hlr Interface, section 2.6). In functional operation
the chip must hold ``scan_en`` and ``scan_mode`` at 0. The ``scan_in`` inputs
are then ignored but should still be driven, and the ``scan_out`` outputs
toggle with the last flip-flop of each chain and may be left open.

In scan shift ``scan_en`` and ``scan_mode`` are 1, both clocks run at 25 MHz in
phase, and both resets are held released, because ``scan_mode`` bypasses the
synchronizers. Chains 0 to 6 are on ``clk`` and chain 7 on ``axi_clk``. Their
lengths follow from the placement and are given in the flow's
``scan_chains.rpt`` for each build. All scan pins are on the south edge. Only
the functional and the shift mode are timed, so a capture cycle with
``scan_mode`` at 1 has no timing mode of its own.

8. Limits of the models
=======================

The timing models describe the functional mode alone. Scan shift is timed
only on the netlist with its SPEF and the shift constraints.

A model gives one delay per arc and corner. Its clock-to-output is the late
path without the 5% OCV derate of the block's constraints, so a hold check at
the chip on a block output is optimistic by the spread between the early and
the late path. Such checks should be made on the netlist and SPEF, or with a
margin.

The models are written without driving cells, and their input pins carry only
the capacitance of the block's own inputs.

The SPEF comes from one extraction rule set, and the typical model is given
for reference. The block is signed off at the slow and fast corners alone.
