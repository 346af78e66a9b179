.. ---------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ---------------------------------------------------------------

==========================
ijssel-hlr Design Review
==========================

1. Review
=========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. They worked concrete cases through the plan
step by step and recomputed its budgets. Every fault below was shown with a
failing case, and each was fixed in the plan or in the ijssel-hlr
Specification, whose sections are cited in the tables. The last column names
the bench run, model test or flow run that covers the fault.

Bench runs are named by their plusargs. The model self-test is
``model/test_model.py``. Sign-off checks are named as in the ``signoff``
command, and gate simulation is its ``gatesim`` check from random start
states and from all ones.

2. Faults in the plan
=====================

The first review found the faults listed below.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``pix_out_ready`` registered at the port and ``advance``
       registered from it, a two-entry output buffer stopped the pipeline on
       every second pixel of a back-to-back pair. With ready held high the
       block passed 0.667 pixel per cycle, and on a 74.25/120 raster the
       latency varied from 24 to 31 cycles.
     - high
     - Three-entry output buffer. ``advance`` is high when the buffer will
       hold at most one pixel after the pending push.
     - ``test=workload`` (throughput figure, constant latency, raster
       pattern)
   * - R2
     - An encoder index of a 4-bit exponent and a 4-bit mantissa reached
       only 208 of the 256 curve words, because 65535 mapped to index 207.
     - medium
     - A 3-bit group and a 5-bit mantissa, so every word is reachable
       (specification, section 4.8).
     - Model self-test over all 65536 inputs, ``test=encoder``
   * - R3
     - The next-line prefetch on a frame's last line read the knee table
       before the knee pass rewrote it. Line 0 of the next frame took stale
       knee and gain, or random ones after power-up, and in gate simulation
       from random starts all of line 0 of a 128 x 96 frame mismatched.
     - high
     - The pass ends by fetching the first table words of line 0, and the
       input is held until that fetch ends. The line that carries
       ``pix_in_eof`` makes no next-line prefetch.
     - ``test=backpressure`` (three 128 x 96 frames),
       ``test=darkbright`` (back-to-back frames), ``gatesim`` from random
       starts
   * - R4
     - Statistics words were merged with the bank's old content. From
       all-ones memory a dark frame read maxima of 65535 and was rolled off.
       From clean memory, coarse maxima that the in-place reduction had left
       two frames earlier leaked into a dark frame.
     - high
     - The first line of each region row writes its words without reading
       them. The knee pass writes no coarse word into a bank (section 4).
     - ``gatesim`` from all ones, ``test=darkbright``
   * - R5
     - A core reset in mid-frame seeded the smoothing state from a partial
       frame, and a change of frame size smoothed knee words that had never
       been written.
     - medium
     - No knee pass before one end of frame has been accepted after reset.
       The pass records its grid, and a pass on a new grid loads every word
       with its target.
     - ``test=reset_core`` (reset in mid-frame), ``test=geometry`` (size
       change)
   * - R6
     - A stall left a pixel's read data on a curve SRAM's output, so an AXI
       read of that SRAM waited for ``advance``. While the formatter held
       ``pix_out_ready`` low during reconfiguration, every AXI access
       waited.
     - medium
     - A hold register at each AXI-readable SRAM takes the pixel's data in
       the first stalled cycle, so AXI reads never wait for ``advance``.
     - ``test=axi`` (curve reads during a long stall)
   * - R7
     - An asynchronous assertion of one domain's reset cleared some bits of
       a crossing request or response register before the other domain
       sampled it, so a torn write reached a register that kept running. The
       same assertion could tear ``pix_out_valid`` and ``fs_out_valid``
       within a cycle.
     - medium
     - Crossing registers and port valid and ready registers are cleared
       synchronously from their own domain's synchronized reset, and each
       side ignores the other while the other is in reset.
     - ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``,
       sign-off ``crossings``
   * - R8
     - On the three rotated SRAMs the Metal4 supply stripes ran parallel to
       the Metal5 straps, so these macros had no supply connection.
     - high
     - A TopMetal1 grid over each rotated macro drops to its Metal4 stripes
       through stacked vias, with a VDD strap inside each VDDARRAY! band.
     - Floorplan stage and ``scripts/check_floorplan.py`` in CI, sign-off
       ``grid`` and ``macros``
   * - R9
     - The 512x32 clock-to-output is 6.5 ns at the slow corner, not 5.2 ns,
       which leaves about 1.0 ns for the statistics read capture.
     - medium
     - Figures per macro, one capture register per bank at its own pins,
       and SRAM clocks taken early from the tree.
     - Placed and routed timing of the statistics read paths at the slow
       corner (sign-off ``slack``)
   * - R10
     - The SRAM input hold is about 1.05 ns at the slow corner, and up to
       1.4 ns with slow clock edges. An early SRAM clock of 0.3 ns left
       -0.28 ns on the address and -0.44 ns on the knee table data.
     - medium
     - Hold repair with a margin on every SRAM input at both corners. The
       delay cell at each SRAM enable is counted in the stall path.
     - Routed hold at slow and fast (sign-off ``slack``), stall path report
       (``scripts/stall_paths.tcl`` on the routed design at slow and fast)
   * - R11
     - The plan let duplicated decisions drive 32 loads, but the kit allows
       8 per net, and the repair adds a buffer level to every bisection
       step.
     - medium
     - At most 8 loads per net, with one buffer level counted in the step
       budget.
     - Sign-off ``electrical``, placed timing of the bisection steps
   * - R12
     - Frames one or two pixels wide, with lines back to back, need more
       statistics and knee table accesses per cycle than a single-port SRAM
       serves.
     - medium
     - Frames are at least 64 x 64. A smaller or malformed frame passes
       with a geometry error and never hangs the block.
     - ``test=geometry`` (64 x 64, 65 x 64 and malformed frames)

3. Faults found in a second review
==================================

A second review of the plan found the four faults listed below. Each of
them holds for the plan and is fixed in the specification, in the section
named.

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bisection tested linear RGB against 0 to 65535 instead of the
       range that the encoder maps to codes 0 to 4095. With an R curve that
       reaches 4095 at linear 32768, the pixel R=40000 G=20000 B=10000 kept
       s = 1, and R alone saturated in the encoder, which shifted the hue.
       A model written from the plan had the same error.
     - high
     - Per-channel lower and upper linear limits (``LIMIT_R``,
       ``LIMIT_G``, ``LIMIT_B``), loaded with each encoding curve, replace 0
       and 65535 in the range test (specification, section 4.7).
     - ``test=gamut``, model self-test
   * - S2
     - The asynchronous assertion of a reset reached the synchronous
       clears, and the port still transferred a pixel at the next edge into
       logic that was already in reset. Near a clock edge the clears and the
       other domain's view of the reset could disagree.
     - high
     - Assertion is synchronized as well as release. The first synchronized
       stage clears the port handshake and crossing registers, the rest of
       the logic enters reset one cycle later, and the other domain sees
       only the synchronized reset. The minimum reset lengths include these
       cycles (specification, section 3.2).
     - ``test=reset_core``, ``test=reset_both``, sign-off ``crossings``
   * - S3
     - After frames of a single 128 x 128 region, a change to 1920 x 1080
       read knee words that had never been written, so most of the first
       large frame took random knee and gain.
     - medium
     - The upsampler clamps its grid rows and columns to the grid recorded
       by the last completed pass (specification, section 4.5).
     - ``test=geometry``
   * - S4
     - A curve read that waited behind continuous pixel reads survived a
       reset of the AXI domain alone and answered the next read.
     - medium
     - On an AXI reset the register block cancels a waiting access, clears
       its request and response state, and ignores the completion of an
       access already issued. The minimum AXI reset length covers an access
       in progress (specification, section 3.2).
     - ``test=reset_axi``

4. Knee pass reduction
======================

The plan reduced the statistics in place, writing the coarse maxima back
into the finished bank. The implementation instead reduces the maxima of
each 256 x 256 parent into registers during the knee pass and writes nothing
into the banks. No coarse word can then be left in a bank, so the second
half of R4's case is removed at its cause, and the first-line write covers
the first half.
