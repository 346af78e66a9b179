.. ---------------------------------------------------------------
.. mutants-1.rst  Mutant check and the survivors
.. ---------------------------------------------------------------

==============================
mutants-1: Mutants and bench
==============================

1. Runs
=======

``signoff run signoff/ijssel_hlr.toml --only mutants -j 3`` was run on the RTL
of commit a239beb with the bench of that commit, and again after the bench
was strengthened. The bar is 26 of 30 mutants caught over all modules and 14
of 20 in control logic.

.. table:: Mutant check before and after

   ================================ ============= ================= ========
   Bench                            All modules   Control logic     Verdict
   ================================ ============= ================= ========
   first bench (a239beb)            25 of 30      12 of 20          FAIL
   with case wide, 2050-pixel lines 27 of 30      14 of 20          PASS
   ================================ ============= ================= ========

The control figure passes with no margin, so one more surviving control
mutant after an RTL change fails the check.

2. Survivors killed
===================

Four survivors were caught by new stimulus. The saturated width (bit 5 of
0x7FF) needs a first line of 2048 pixels or more, which the geometry run now
sends. The blue lower bound of step 0 needs a pixel whose intensity lies below
a raised blue limit, which the case wide has. The two upsampler survivors
(the segment event and bit 2 of the segment column) need a knee grid of five
columns and lines longer than 576 pixels, which the case wide has too.

3. Survivors with no effect at the ports
========================================

The nine remaining survivors were analysed and found to change nothing that
the specification fixes at the ports. No test was written for them, and they
are listed here as they stand.

.. table:: Survivors without a port effect

   ==== ============================================ ==================================================
   No.  Mutant                                       Reason
   ==== ============================================ ==================================================
   10   ``u_opponent.p1_t`` not reset                The stale value enters only the empty slot after
                                                     release, which the output buffer never loads.
   21   step 0 Co accumulator bit 16 stuck at 0      Set only when step 0 accepts full scale, and the
                                                     accumulator is then discarded.
   25   bank 0 written while bank 1 is active        Bank 0 is enabled only by the knee pass, which
                                                     never overlaps a statistics write.
   97   an error pixel still writes its segment      A frame with an error gets no pass, and the next
                                                     frame on that bank rewrites every word read.
   98   curve completion ignores the request         Matters only when an AXI reset withdraws the request
                                                     in the completing cycle, and the flag clears long
                                                     before the reset ends.
   99   read step cleared while idle                 The read state always starts from zero.
   101  multiply count never decrements              Each product is used five cycles after it starts,
                                                     when it is final.
   104  bank 0 read enable during writes             No write falls between a read and its capture.
   106  stray segment fetch at frame start           Line 0 restarts the fetcher long before the first
                                                     segment boundary.
   ==== ============================================ ==================================================
