.. ---------------------------------------------------------------
.. mutants-3.rst  Mutants on release 1.2's clock enables
.. ---------------------------------------------------------------

=======================================
mutants-3: Mutants on release 1.2's RTL
=======================================

1. Runs
=======

The mutant check ran on the RTL of release 1.2's copy (release 1.1 with
``lp/clock_enable.patch``) at the patch's first landing, and again on the
same RTL in the CI step ``signoff_lp`` (``make lp-bench-mutants``) on a clean
clone of commit dfc1e95. Both drew the same mutants as the default draw on
release 1.1's copy, which was run beside them for comparison. The bars are
26 of 30 over all modules and 14 of 20 in control logic.

.. table:: Mutant check, default draw

   ======================= ============= =============== ========
   RTL                     All modules   Control logic   Verdict
   ======================= ============= =============== ========
   release 1.1's copy      27 of 30      15 of 20        PASS
   release 1.2's copy      28 of 30      15 of 20        PASS
   ======================= ============= =============== ========

The same RTL with ``--seed 2`` gave 27 of 30 and 18 of 20, against 27 of 30
and 17 of 20 for release 1.1. Coverage on release 1.2's copy was 97.99% of
lines and 95.95% of branches (CI step ``signoff_lp``).

2. Survivors
============

Every survivor of release 1.2's draw survives on release 1.1's copy too:

.. table:: Survivors of the default draw on release 1.2's copy

   === ================================================== ==========================================================================
   No. Mutation                                           Why the bench cannot see it
   === ================================================== ==========================================================================
   21  step 0's Co accumulator bit 16 stuck at 0          the accumulator is discarded when step 0 accepts full scale
   26  ``~bank`` stuck in the bank 0 write enable         it reaches an idle macro, because a pass never overlaps a statistics write
   97  ``~error_now`` stuck at 1                          an error frame gets no pass, and the next frame rewrites every word
   98  the knee's read step cleared while idle            the read state always starts from zero
   100 the multiply count never decrements                the product is used only once it is final
   104 bank 0 read enable during writes                   no write falls between a read and its capture
   107 ``line_event`` stuck at 1 in the start-line branch a stray segment fetch at frame start, which line 0 overrides
   === ================================================== ==========================================================================

Mutant 7 holds the valid term of the P7 chroma gate's new enable at 1, the
kind that only costs power and cannot be seen at the ports. Sign-off set it
aside by its own rule, without a proof, and drew another, so it is neither
caught nor listed as a survivor. Had it been drawn and run, it would have
survived: the gate would open in idle cycles too and load the data that the
stage already holds or the data of an empty stage, which no port shows. It
is listed here as a miss of that kind, and the bench is unchanged. The other
new enables drawn (mutants 6, 22 and 105) were caught.

The seed 2 draw added one survivor that release 1.1's draw had not drawn:
mutant 31, an encoder lane's ``pixel_read_last`` stuck at 1. Applied by hand
to the three lanes of both copies, it survived the bench on release 1.1 as
well, so it is an existing blind spot (the hold path after a stall with an
AXI read between), not one that the enables bring.
