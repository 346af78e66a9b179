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
     - ``test=backpressure_long`` and ``test=backpressure_toggle`` (three
       128 x 96 frames each), ``test=darkbright`` (back-to-back frames),
       ``gatesim`` from random starts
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

5. Registered AXI request
=========================

5.1 Change
----------

Sign-off of route-5 missed setup at the slow corner by 0.459 ns on 13 paths
from ``u_axi_slave.request_address`` on ``axi_clk`` through the address
decode and the register read multiplexer into ``u_regs.response_read_data``
on ``clk``. A path between the two clocks has one core period less 0.5 ns of
uncertainty. The register block now registers the request flag and its
payload on ``clk`` (``access_request``, ``access_write``, ``access_address``,
``access_write_data`` and ``access_strobe``) and decodes from these copies.
A register access and a curve write take one ``axi_clk`` cycle longer. The
change touches the register block, the ijssel-hlr Specification, section
3.1, and the ijssel-hlr Interface, section 5.1.

The change was reviewed like the plan, by working cases through it. It was
read against the requirements, the clocking, reset and crossing rules of
the plan, faults R6 and R7 above, the Specification, sections 3, 6 and 7,
and the Interface, sections 2.4, 5, 6 and 7, together with the AXI front end
as it meets the changed register block.

5.2 Runs
--------

The runs listed below were made on the changed RTL. Synthesis, placement,
routing and sign-off timing of the change were not run, and neither were
gate simulation, coverage, mutants or the crossings check.

.. list-table:: Runs on the change
   :header-rows: 1
   :widths: 55 45

   * - Run
     - Result
   * - ``signoff run signoff/ijssel_hlr.toml --only lock,design,bench``
     - PASS, all 11 bench runs with no mismatch
   * - Four-state check of the control outputs after reset (Icarus,
       ``tb/ijssel_hlr_xcheck_tb.sv``)
     - XCHECK PASS
   * - Directed top-level simulation (Icarus) on the changed and on the
       previous register block, outside the bench
     - Response edges and back-to-back rates, an AXI reset swept over a
       register write and over a waiting curve write, a core reset swept
       over a register read and over its release
   * - The bench with the payload load enable removed (Verilator, the same
       11 runs)
     - All pass with the same summaries (A3)
   * - OpenROAD timing of the route-5 database on its slow and fast
       extraction
     - Composition of the paths between the clocks (A1, A4)

The directed simulation gave the figures below, with no pixel reads on the
curve and the ready inputs held high. Edge h is the ``axi_clk`` edge at which
the address transfers.

.. list-table:: AXI response edges and rates
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Access
     - Response valid, before
     - Response valid, after
     - Back to back, before (axi_clk cycles)
     - Back to back, after (axi_clk cycles)
   * - Register read or write
     - h + 1
     - h + 2
     - 4
     - 5
   * - Unmapped or unaligned address
     - h + 1
     - h + 2
     -
     -
   * - Curve write
     - h + 2
     - h + 3
     - 5
     - 6
   * - Curve read
     - h + 3
     - h + 3
     - 6
     - 6
   * - Any access with the core in reset
     - h
     - h
     -
     -

The edges after the change match the Interface, section 5.1. Loading all
four curves takes 1,024 writes of 6 ``axi_clk`` cycles, about 102 us, which
fits easily in the 1.33 ms vertical blanking of 1080p30. R6 still holds,
because the hold registers are untouched, and the bench's ``test=axi`` made
24 curve reads during a 1,499-cycle output stall, the slowest in 7
``axi_clk`` cycles.

The reset cases behaved as the Specification states, apart from A2. An AXI
reset that put the domain in reset at the transfer edge of a register write
dropped the write. One that did so one to six edges later found the write
carried out whole, at the latest at the edge at which the domain entered
reset. The first read after each release answered OKAY. A core reset whose
port clear came three ``clk`` edges after the address of a register read
transferred answered SLVERR, and one that came later returned the correct
data with OKAY. A read whose address transferred from the fourth
``axi_clk`` edge after ``rst_n`` rose answered OKAY for a release at either
phase of ``axi_clk``. No torn write was seen.

5.3 Findings
------------

The review found the faults listed below. None of them is a functional
fault of the registered request.

.. list-table:: Review of the registered AXI request
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The Specification, section 3.1, now states that every path between
       the two clocks runs from register to register with at most a load
       enable. This holds from ``axi_clk`` to ``clk`` only. From ``clk`` to
       ``axi_clk``, ``response`` and ``core_ready`` pass through the front
       end's next-state logic into its state, ``request`` and port ready and
       valid registers, and ``response_error`` and ``core_ready`` zero
       ``s_axi_rdata``. On route-5 the path from ``u_regs.core_ready`` to
       ``u_axi_slave.s_axi_arready`` holds four logic cells, with 1.61 ns of
       slack at the slow corner.
     - low
     - Limit the sentence to the paths from ``axi_clk`` to ``clk``, and
       state that the paths from ``clk`` to ``axi_clk`` pass the front end's
       decode within one core period less 0.5 ns.
     - Sign-off ``slack``
   * - A2
     - A curve write is waiting behind pixel reads when the AXI domain
       enters reset at ``axi_clk`` edge R. The register block sees the request fall
       one ``clk`` cycle later than before, so the write is still carried
       out when its SRAM cycle comes at ``clk`` edge R + 1 or R + 2, and it
       is cancelled only from R + 3 (before the change, from R + 2). The
       Interface, section 7.3, says that a waiting access is cancelled and
       not carried out, so a check written from it fails on the new word.
     - low
     - State in the Interface, section 7.3, and in the reset table of the
       Specification, section 3.2, that an access whose SRAM cycle comes by
       the second ``clk`` edge after the AXI domain enters reset is still
       carried out, so a curve write cut by an AXI reset leaves its word
       with either the old or the new value.
     - ``test=reset_axi`` with a waiting curve write of a new value,
       checked for old or new
   * - A3
     - The load enable of the payload registers serves no function. The
       payload is read only while ``access_request`` is high, and the front
       end changes its payload only at the edge at which ``request`` rises
       or while ``request`` stays low. The bench passed all 11 runs with the
       enable removed, so 52 enable multiplexers and the fan-out of
       ``request`` to them add cells that do nothing, and a mutant of the
       enable cannot be killed.
     - low
     - Load the payload registers at every ``clk`` edge.
     - ``test=axi``, ``test=reset_axi``, sign-off ``mutants``
   * - A4
     - The 53 new crossing registers each take a path from ``axi_clk`` with
       no logic but the enable or the synchronous clear, so each needs hold
       delay against the 0.5 ns hold uncertainty between the clocks. That
       is where the delay belongs. On route-5 the worst setup path carried
       three sg13g2_dlygate4sd3_1 cells (2.10 ns) between
       ``request_address[12]`` and the read multiplexer, two of them on the
       register's output for its short paths into ``curve_req`` and its
       scan neighbour. The paths of the
       same form from ``response_read_data`` to ``s_axi_rdata`` missed hold
       by 0.085 ns at the fast corner in sign-off, because the flow repairs
       on its own extraction, and the new endpoints carry the same risk.
     - medium
     - None in the RTL. Hold repair must hold at the sign-off extraction,
       as for the open hold miss. The Specification, section 13, should
       give the budget of the paths between the clocks.
     - Sign-off ``slack`` (setup at slow, hold at fast) on the next routed
       run
   * - A5
     - The Interface table of response edges, section 5.1, leaves out an
       access while the core is in reset, which answers SLVERR from edge h
       itself.
     - low
     - Add the row.
     - ``test=reset_core`` (response only, not its edge)

5.4 Verdict
-----------

The change is accepted. Every path from ``axi_clk`` into the register block
now ends at a register, and the decode and the read multiplexer run on
``clk`` alone. The added latency matches the Interface, R6 and R7 hold as
before, and the resets behave as specified apart from A2. Whether the
setup miss closes is shown only by the next routed run. Before the change
lands, the documents must be corrected for A1 and A2, and the table for A5.
A3 is a one-line change to the RTL that should go in with it. Nothing in the
RTL has to change for correct function.

5.5 Resolution
--------------

The findings were resolved as follows before the change was committed.

.. list-table:: Resolution of the findings
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Resolution
   * - A1
     - The Specification, section 3.1, now says that a path from ``axi_clk``
       to ``clk`` passes no logic other than a synchronous clear, and that
       paths from ``clk`` to ``axi_clk`` pass the front end's state logic.
   * - A2
     - The Interface, sections 6 and 7.3, and the reset table of the
       Specification, section 3.2, state that a curve access whose SRAM
       cycle comes by the second ``clk`` edge after the AXI domain enters
       reset is carried out whole. ``test=reset_axi`` cuts a waiting curve
       write of a new word eight times, with pixel gaps opening 0 to 7
       cycles after the reset asserts, and checks that the word holds its
       old or its new value.
   * - A3
     - The payload registers load at every ``clk`` edge.
   * - A4
     - Hold repair and the timing ECO after routing work at the sign-off
       extraction (the Specification, section 13). The result is that of
       the next routed run.
   * - A5
     - The row was added to the Interface table of response edges.

6. PASS_DONE write-1-to-clear (release 1.1)
===========================================

6.1 Change
----------

In release 1.1 a write of 1 to ``STATUS`` bit 2 with ``WSTRB[0]`` high clears
``PASS_DONE``, and a completing pass wins over a clear at the same ``clk``
edge. The knee unit's ``pass_done`` is now high for one cycle at each
completion, and the register block holds the flag and clears it with the
decode that clears ``GEOM_ERR``. The change is the RTL part of
``eco/pass_done_w1c.patch``, built as an ECO on the release 1.0 database.

The change was reviewed by working cases through the two patched files,
``hlr_knee.sv`` and ``hlr_regs.sv``, against the ijssel-hlr Interface and
Specification alone. The cases were a clear and a set at the same edge and
at neighbouring edges, partial strobes, writes to other registers, a pass
that does not run, back-to-back passes, a core reset during a pass, and
what a read returns at each point. They were worked by hand and in a
simulation of the register block alone with a stand-in for the knee unit
that has the patched timing. The top level, the AXI front end, the bench
and the model were not part of the review.

6.2 Findings
------------

No fault was found in the RTL. The findings below concern the documents.

.. list-table:: Findings of the review of the change
   :header-rows: 1
   :widths: 6 38 10 46

   * - No.
     - Failing case
     - Severity
     - Resolution and test
   * - B1
     - ``PASS_BUSY`` falls one ``clk`` edge before ``PASS_DONE`` is set, so
       one read of ``STATUS`` returns both low after a pass that ran (000
       between 010 and 100 in the simulation). The documents gave no order,
       and "a pass that completes in the same cycle as the write" could be
       read as the edge at which ``PASS_BUSY`` falls.
     - Medium
     - The Interface, section 4.3, and the Specification now say that
       ``PASS_BUSY`` falls one edge before ``PASS_DONE`` is set and that
       software polls ``PASS_DONE``. The meeting case is stated as the edge
       at which the pass sets the bit (Interface, sections 5.2 and 6;
       Specification register text). The bench's sweep in ``test=axi``
       checks the meeting edge from the ports, and its read sweep places a
       ``STATUS`` read at four ``axi_clk`` offsets around the set edge for
       both frame ends and expects 010, then 000 at exactly one sample
       edge, then 100. The run fails if no read samples the 000 edge.
       A planted fault in which ``PASS_BUSY`` reads one edge late fails
       this sweep and no other check of the bench.
   * - B2
     - The Interface gave the edge at which a register write takes effect
       but not the edge that a register read samples, and had no row for a
       read of ``STATUS`` meeting a set.
     - Low
     - The Interface, section 5.1, now says that a register read returns
       the value held after the first ``clk`` edge after the address
       transfer, and section 6 has the row. The same read sweep in
       ``test=axi`` takes the sample edge from the ports and fails if no
       read samples the set edge itself.

The cases that held are a clear and a set at the same edge and a clear one
edge before the set (bit set), clears after the set (bit clear), WSTRB 0xE
with data 0x4 and WSTRB 0xF with data 0 (bit kept), WSTRB 0x1 with data 0x4
(bit cleared), no clear from an aligned write to any other address, a
single ``register_write`` per access, ``GEOM_ERR`` and ``PASS_DONE`` cleared
together, no pulse from a pass that does not run, and both flip-flops
cleared by a core reset with no pulse after it.

7. The 7.5 ns grade (release 2.0)
=================================

7.1 Plan
--------

Release 2.0 runs ``clk`` at 7.5 ns and ``axi_clk`` at 15.0 ns with release
1.1's function, in release 1.0's outline and pins. The plan for it was
reviewed against the requirements, the released scripts and run records and
the kit's Liberty, by a reader who had no part in it. The reader recomputed
the ``pix_out_ready`` port path (3.05 ns available, about 3.55 ns used in
release 1.0), the stall (about +1.7 ns), the 512x32 read capture and the
power and drop, and found them right. The faults below were found and the
plan was corrected.

.. list-table:: Findings of the review of the grade's plan
   :header-rows: 1
   :widths: 6 38 10 46

   * - No.
     - Failing case
     - Severity
     - Resolution and test
   * - G1
     - The bisection step's decision fan-out (5.34 ns of logic and 2.1 ns
       of buffering at 8.333 ns) misses 7.5 ns by about 0.73 ns, which
       placement, sizing and skew cannot recover across six chained steps.
     - High
     - Each step registers its decision with both outcomes, in kept copies
       of at most 8 loads (Specification, section 13.4). Judged at the
       grade's global placement before other work (run record
       ``runs/grade-1.rst``): unpatched, the placement missed by 0.177 ns,
       with step 0 at -0.138 ns and the later steps at +0.012 ns. The patch
       took the later steps to +0.207 ns. Step 0 and the last step's select
       ahead of the inverse transform still missed, and two further patches
       from the path reports (both outcomes through the transform, and
       step 0's tests by carry-save) cleared them. Sign-off slack at the
       slow corner is +0.235 ns (g133-1, ``runs/grade-2.rst``).
   * - G2
     - The release scripts read the period from the main checkout's
       constraints, so a grade built like the ECO would be repaired at
       8.333 ns after the tree and its stall report would read about
       +2.56 ns where the truth is about +1.73 ns.
     - High
     - The grade's synthesis, flow, views and project checks all run in the
       copy (``make grade-*``), whose constraints the period patch sets.
       The stall path and clock reports print the period they read and fail
       when it is not the design's. Bad inputs: ``make
       stall-paths-period-bad`` and ``clock-report-period-bad`` (a design
       period of 6.0 ns), and ``make grade-stall-paths-bad`` and
       ``grade-clock-report-bad``, which time the grade's database with
       release 1.0's constraints.
   * - G3
     - The floorplan check holds starting utilization to 53% within 0.5
       points, 1.4% of cell area in the fixed outline, which the grade's
       logic exceeds.
     - Medium
     - ``scripts/check_floorplan.py`` and ``scripts/utilization.py`` take
       a ceiling (``--utilization-max 56``) for the grade and report the
       release 1.0 figure beside it. Bad input: ``make grade-floorplan-bad``
       (``check_floorplan_bound_bad``, an outline 5% smaller, 58.93%).
   * - G4
     - Pin regions alone let the IO placer choose other slots for another
       netlist, so the grade's pin order would change.
     - Medium
     - ``grade/pins.tcl`` places every signal pin from the list that
       ``grade/release_pins.py`` writes from the release 1.0 database, and
       fixes it before placement. ``make grade-pins`` compares the committed
       list with the rebuilt release database, and sign-off's ``[frozen]``
       table checks ports, pins, pin order and outline against it.
   * - G5
     - The TopMetal1 straps are the block's supply pins, which a changed
       grid moves unseen by a check of signal pins.
     - Medium
     - Sign-off's ``[frozen]`` pins check was tried on a release 1.0
       database with one VDD strap moved by 34.2 um and passed, so it
       compares signal pins only. ``scripts/supply_pins.py`` compares the
       VDD and VSS shapes of the grade's LEF abstract with release 1.0's
       (``make grade-supply-pins``). Bad input: ``make supply-pins-bad``,
       one strap moved by 0.5 um.

Two risks were named without a failing case. The mutant bars are met by one
mutant each, and the locked bench cannot answer a new survivor that a timing
patch brings. On the grade's RTL 28 of 30 mutants and 15 of 20 in control
were caught, and the survivors are those of release 1.1 (``runs/mutants-2.rst``)
less one that the step 0 patch removed. The core reset's recovery fan-out
was read again at 7.5 ns: +2.34 ns at global placement and +2.989 ns of
recovery at the slow corner in sign-off (g133-1), from ``u_core_reset`` to a
bisection register.

7.2 Review of the timing patches
--------------------------------

Each RTL patch of the grade was reviewed by a reader who had no part in it,
from the patch, the Specification and the Interface. The first review
covered the bisection, output buffer and inverse transform patches, the
second the step 0 test and knee patches, for which the reader also read the
two patched files. The readers worked the cases by hand and with their own
short simulations: step 0 with full scale feasible, negative Co' (-1, -3,
-65536), each outcome select against the old next state, the last step
through the transform and its saturation, the output buffer with ready
toggling every cycle and a push and pop in one cycle at 0 to 3 entries
(2,000 random runs against the old buffer), stalls at each step, each reset
in mid-traffic, the clock gate groups (at most 56 flip-flops) and the load
of every decision copy. For step 0's tests, 200 million random vectors and a
grid of extremes, and a SAT proof, gave the old sums. For the knee, every
write and reset of the state and knee registers was traced.

No fault was found. The findings below concern the documents and a load
count.

.. list-table:: Findings of the review of the timing patches
   :header-rows: 1
   :widths: 6 38 10 46

   * - No.
     - Finding
     - Severity
     - Resolution
   * - P1
     - A decision drives 16 copies at step 0, 11 at steps 1 to 3 and 9 at
       the top step, so it still needs one buffer. The text said the
       decision drives only the copies.
     - Low
     - Section 13.4 now says the decision drives the copies through one
       buffer.
   * - P2
     - The sign of Co' and Cg' registered at step 0 reaches about 20 loads.
     - Low
     - Left to the flow's buffering, which the electrical check covers.
   * - P3
     - The encoder paragraph cited section 4.8 for the inverse transform,
       which section 4.2 defines.
     - Low
     - Corrected.
   * - P4
     - The step 0 paragraph said every test has four operands and a low
       bit. The G tests have three operands and the B tests no low bit.
     - Low
     - Reworded to "up to four operands" and "the low bit where the channel
       has one".
   * - P5
     - The knee paragraph said the knee and state registers held the same
       state when the divider reads them. They were always equal, being
       loaded at the same edge from the same value and reset together.
     - Low
     - Reworded in section 13.1 and in the comment.

A note found while the patches were written: the Specification, section
13.4, says that the per-pixel knee, gain and chroma factor are duplicated
into enough copies that no net has more than 8 loads. In the RTL they are
single registers, and the flow's repair builds their buffer trees, which
sign-off's electrical check holds to 8 loads. The sentence is wrong about
the registers. It is left as it stands in the released text, whose builds
it does not change.

8. Power recovery at 120 MHz (release 1.2)
==========================================

8.1 Plan
--------

Release 1.2 is release 1.1 at the same clocks, outline and pins, with clock
enables on the idle pipeline stages and a clock tree sized to its loads. The
plan was reviewed against the requirements, the released RTL, bench,
interface and run records, and the kit's typical Liberty, by a reader who had
no part in it. The reader checked the buffer figures of the plan against the
Liberty and found them right, and confirmed that 25,107 of the 61,971 cycles
of the workload run carry no pixel. The faults below were found and the plan
was corrected.

.. list-table:: Findings of the review of release 1.2's plan
   :header-rows: 1
   :widths: 6 38 10 46

   * - No.
     - Failing case
     - Severity
     - Resolution and test
   * - L1
     - Gating the frame-store pass-through on its valid breaks
       ``fs_out_data``, which the Interface defines in every cycle, reset
       included (input of edge n at edge n + 2), and which the bench compares
       in every cycle with random data and valid high in 60% of cycles.
     - High
     - The pass-through stays on the free clock (Specification, section
       5.1). Covered by every bench run on release 1.2's copy (``make
       lp-bench-mutants``, 16 of 16 bench items), in which the frame-store
       check is on.
   * - L2
     - Gating the knee unit outside its pass stops the knee table read
       capture, which the upsampler reads during active video, and the state
       machine, which sees the one-cycle frame-end pulse only when idle, so
       ``pix_in_ready`` would stay low after the first end of frame.
     - High
     - Only the pass datapath is gated. The state machine, grid outputs,
       ``table_valid``, the table read capture and the statistics read
       requests stay on the free clock, and the SRAM read enables are
       unchanged. Covered by ``+test=darkbright``, which streams the
       ``wide`` case (five grid columns) from a core reset, and the runs on
       ``frames3`` (``+test=workload`` and both backpressure runs) on the
       copy. The locked bench streams no frame with ``CTRL.PASS_EN`` clear,
       so that case is covered only by the review of section 8.2, whose
       comparison is not part of the repository.
   * - L3
     - The first estimate counted SRAM savings that do not exist and the
       full register power of idle cycles, where an idle register spends
       only its clock-pin energy.
     - Medium
     - The estimate was redone, and the breakdown of release 1.1 checked it
       before any patch (``runs/power-1.rst``). Covered by that record and
       by sign-off's ``power_mw`` goal on release 1.2.

Three risks were named without a failing case. A mutant that holds a new
enable high only costs power and cannot be seen at the ports. Release 2.0's
database SHA-256 had not been recorded; it is now in
``runs/release-2.0-odb.sha256`` and ``make signoff`` checks it. The fourth
flow makes ``make signoff`` about 1.5 to 2 hours longer.

8.2 Review of the clock enable patch
------------------------------------

``lp/clock_enable.patch`` was read, hunk by hunk, against the
Specification's sections 5, 12, 13.3 and 14, the Interface and the plan by a
reader who had no part in it. The reader worked stalls in mid-line, the first
pixel after reset, a frame end followed by the knee pass, frames with
``CTRL.PASS_EN`` clear and with geometry errors, AXI table accesses during
active video and scan shift through the patched RTL. The reader also built
release 1.1 and release 1.2 side by side in Verilator and compared every
output port in every cycle in which the Interface defines it, over 52
randomized runs of about 20 million cycles and 9.6 million output pixels:
frames of 64 to 1920 by 64 to 200 pixels, input gaps of 0 to 60%, output
ready high, random or low in bursts of up to 120 cycles, curve and register
traffic during video with ``CTRL.PASS_EN`` cleared in about 30% of its
writes, irregular lines, and core and AXI resets in mid-traffic and inside a
knee pass. No output differed. Three faults planted in a copy (a stage gate
enabled one stage early, the upsampler's sum gate on the wrong valid, and a
knee gate without its frame-end term) were each caught. The four-state reset
check passed on the patched RTL and still failed on its bad input.

No fault of the RTL was found. The findings below concern the documents and
the plan's estimate.

.. list-table:: Findings of the review of the clock enable patch
   :header-rows: 1
   :widths: 6 38 10 46

   * - No.
     - Finding
     - Severity
     - Resolution
   * - R1
     - Section 5.1 said the output buffer takes stage data only for a valid
       pixel. With one pixel in the output buffer, ready high and P22 empty,
       the pop loads ``pix_out_data`` with the held P22 codes as
       ``pix_out_valid`` falls. The Interface allows this (section 2.3).
     - Low
     - Section 5.1 now says that the output register can show the held
       codes while ``pix_out_valid`` is low.
   * - R2
     - The list of registers on the free clock missed the knee unit's
       statistics read requests, and the text did not say that the knee
       pass gates open for one edge at every frame end, also when no pass
       follows.
     - Low
     - Both added to section 5.1. No gated register changes at that edge.
   * - R3
     - The plan counts 613 knee flip-flops as gated. The patch gates 515;
       the state machine, the statistics requests and the 48-bit table
       capture stay on the free clock by finding L2, so the knee saving is
       about 1.7 mW rather than 2 mW.
     - Low
     - No RTL change. The measured power is in the run records.

The reader did not run timing, power, gate simulation or scan shift on a
netlist. The enable of the P0 data gate starts at the ``pix_in_valid`` port
rather than at a register, and is read in the routed port budget and the
stall path report.
