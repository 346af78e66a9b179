.. ---------------------------------------------------------------
.. synth-1.rst  First synthesis and the bisection depth
.. ---------------------------------------------------------------

=========================================
synth-1: First synthesis, bisection depth
=========================================

1. Run
======

The full RTL at commit 4fe39a6 was synthesized by the project flow (``make
synth``, ORFS with ``ABC_AREA = 1`` and ``REMOVE_ABC_BUFFERS = 1``, slow
Liberty) with ``BISECT_STEPS`` = 8. The same RTL was then synthesized with
``BISECT_STEPS`` = 6 from a copy of the package, and again at commit a239beb,
where 6 steps were set.

2. Result
=========

The cell counts below are Yosys's ``stat`` of ``1_2_yosys.v``. Buffers are
``sg13g2_buf_*``. The area includes the seven SRAMs (0.428 mm2).

.. table:: Synthesis against the bisection depth

   ============ ======== ============= ============ ========== =============
   Steps        Cells    Cells without Flip-flops   Clock      Area (mm2)
                         buffers                    gates
   ============ ======== ============= ============ ========== =============
   8 (4fe39a6)  49,450   39,530        5,485        85         1.100
   6 (a239beb)  45,454   36,480        4,987        75         1.039
   ============ ======== ============= ============ ========== =============

Six steps come nearest the plan's 30,000 cells, so ``BISECT_STEPS`` is 6
from commit a239beb. The chroma scale then has a resolution of 1/32 and the
latency is 22 cycles, against a limit of 28.

3. Cause of the remaining excess
================================

The design stays about 6,500 logic cells (22%) above the estimate, more than
a sixth. The per-unit synthesis of the datapath shows where the cells are.
The bisection takes about 14,000 cells at 8 steps, because every step
carries both chroma accumulators and both candidates (23 bits each) with
six precomputed range bounds, and the rolloff about 10,000 with its two
16 x 16 multiplies and the 17-bit chroma scaling. Every flip-flop of the kit
has a reset pin, and the scan flip-flop is 49 um2, so the 5,000 pipeline and
pass-through flip-flops are about a quarter of the cell area. The estimate of
30,000 cells did not count the flip-flops of the 130-bit pass-through (260)
and of the six bound registers per bisection step. No logic was added to
reach a size, and none was removed to meet one.
