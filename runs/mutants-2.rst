.. ---------------------------------------------------------------
.. mutants-2.rst  Backpressure patterns and the mutant survivors
.. ---------------------------------------------------------------

===================================================
mutants-2: Backpressure patterns and the survivors
===================================================

1. Runs
=======

``signoff run signoff/ijssel_hlr.toml --only lock,design,bench,coverage,mutants
-j 4`` was run twice on the RTL of commit c7fba03, which registers the AXI
request on ``clk``. The first run used the bench of that commit and the
second the bench described below. Both runs drew the same mutants. The bars
are 26 of 30 over all modules and 14 of 20 in control logic.

The results are listed below.

.. table:: Mutant check before and after

   ============================ ============= ============= =============== ========
   Bench                        Runs          All modules   Control logic   Verdict
   ============================ ============= ============= =============== ========
   bench of c7fba03             11            27 of 30      15 of 20        PASS
   this bench                   12            27 of 30      15 of 20        PASS
   ============================ ============= ============= =============== ========

The bench catches no further mutant, for the reasons given in section 4. The
control figure rose from the 14 of 20 of mutants-1 with the RTL, not with
the bench. The expression of survivor 98 of mutants-1 (curve completion
without the request) changed its text when the request became registered, so
the draw replaced it with an inverted ``~response`` in the start condition of
the register block, which the bench catches. The other survivors moved by at
most one number: 10 is now 9, 99 is now 98 and 101 is now 100.

2. Backpressure runs
====================

The run ``test=backpressure`` is replaced by two runs on the three 128 x 96
frames of the case frames3, so that a result names its pattern. The sustained
workload run is unchanged.

.. table:: Backpressure runs

   ============================ ================================================ ==============
   Run                          pix_out_ready                                    Input
   ============================ ================================================ ==============
   backpressure_long, seed 1    random bursts of one duty cycle, broken every    30% random
                                200 to 900 cycles by 48 to 160 low cycles, and   gaps
                                a low stretch 0 to 40 cycles after each
                                accepted end of frame
   backpressure_toggle, seed 2  changes in nine cycles of ten                    no gaps
   ============================ ================================================ ==============

Both runs compare every pixel with the model, check that each frame ends, and
check that the input takes no more pixels during one output stall than the
block can hold (16 + N stages, three output and two skid entries and the port
register, 28 with six steps). The long run fails when a frame sees fewer than
three stalls of more than 40 cycles, and the toggle run when ready changes in
fewer than 80% of the cycles. The lines below are from the second mutant run.

.. code-block:: text

   at most 20 pixels taken in one output stall
   frame 0: 100 stalls of more than 40 cycles
   frame 1: 100 stalls of more than 40 cycles
   frame 2: 106 stalls of more than 40 cycles
   summary: test backpressure_long, 36864 pixels in, 36864 out, 36864 compared, 0 mismatches, ...
   at most 3 pixels taken in one output stall
   pix_out_ready changed in 66496 of 73929 cycles
   summary: test backpressure_toggle, 36864 pixels in, 36864 out, 36864 compared, 0 mismatches, ...

3. AXI reset and response edges
===============================

The AXI reset sweep of ``test=reset_axi`` covered fixed offsets of 0 to 13
clk cycles, which the registered request makes too short for a curve access.
It now measures a register write, a curve write and a curve read without a
reset first, and then asserts ``axi_rst_n`` at every clk cycle from the start
of each access to its response. After each reset the next access, taken in
the first cycle after release, must return its own word, and the cut access
must have been carried out as a whole or not at all. An answered write must
have been carried out. The spread of outcomes shows that the sweep crosses the
completing cycle of every kind of access.

A curve write of a new word now also waits behind a continuous pixel stream
when the AXI reset asserts, eight times, with the stream opening gaps 0 to 7
cycles after the assertion. The write then finds its free cycle before or
after the cancellation, and the word must hold its old or its new value
(ijssel-hlr Interface, section 7.3). The pixels of that stretch are compared
by their flags only, because either word may reach them.

.. code-block:: text

   AXI reset over a register write, a curve write and a curve read of 14, 16 and 16 clk cycles
   register write: 0 dropped, 10 carried out without response, 5 answered
   curve write: 0 dropped, 12 carried out without response, 5 answered
   curve read: 13 dropped, 4 answered
   curve write waits behind a continuous pixel stream
   waiting curve writes cut by AXI reset: 1 carried out, 7 cancelled

``test=axi`` now also checks the response edges that ijssel-hlr Interface,
section 5.1, fixes for an access that does not wait: valid two ``axi_clk``
edges after the address for a register or a refused access, and three for a
curve.

4. Survivors
============

The eight survivors below change nothing that the specification fixes at the
ports. A bench assertion on the state inside the block was considered for
each, but the bench may not reach inside the design. A checker bound to the
statistics bank macro was refused by the design check, and the mutant runs
simulate a flattened netlist in which only the SRAM macros and clock gates
keep their names.

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: ... bind RM_IHPSG13_1P_512x32_c2_bm_bist

The survivors are therefore listed with the reason that no port shows them.

.. table:: Survivors without a port effect

   ==== ============================================ ==================================================
   No.  Mutant                                       Reason
   ==== ============================================ ==================================================
   9    ``u_opponent.p1_t`` not reset                The stale value enters only the empty slot after
                                                     release, which the output buffer never loads.
   21   step 0 Co accumulator bit 16 stuck at 0      Set only when step 0 accepts full scale, and the
                                                     accumulator is then discarded.
   25   bank 0 write enable while bank 1 is written  Bank 0 is selected then only by a knee pass, which
                                                     never overlaps a statistics write, so the enable
                                                     reaches an idle macro.
   97   an error pixel still writes its segment      A frame with an error gets no pass, and the next
                                                     frame on that bank rewrites every word read.
   98   read step cleared while idle                 The read state always starts from zero.
   100  multiply count never decrements              Each product is used five cycles after it starts,
                                                     when it is final. The extra shifts come after.
   104  bank 0 read enable during writes             The macro then passes the written word to its
                                                     output, but no write falls between a read and its
                                                     capture.
   106  stray segment fetch at frame start           Line 0 restarts the fetcher long before the first
                                                     segment boundary.
   ==== ============================================ ==================================================

Survivors 25, 98, 104 and 106 change only a macro's idle pins or a read that
no output uses. The sign-off rule that sets such mutants aside did not take
them in either run.

5. Gate simulation and what was not run
=======================================

Sign-off's gate simulation ran the two backpressure runs alone, on the
synthesized and the final netlist of the last flow build, which predates the
registered request. Both passed from the three random starts and from all
ones.

.. code-block:: text

   PASS  gatesim      4 of 4 items passed, 70 s

The other runs were not simulated on gates. On those netlists a register
access and a curve write answer one edge earlier than the Interface now
states, so ``test=axi`` will pass in gate simulation only once the flow has
been run on the current RTL.
