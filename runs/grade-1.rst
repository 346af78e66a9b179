.. ---------------------------------------------------------------
.. grade-1.rst  7.5 ns grade, first placements and routes
.. ---------------------------------------------------------------

=========================================================
Runs g133-place-1 to g133-place-5 and g133-route-1 to 4
=========================================================

1. Runs
=======

All runs below were made by ``make grade-place`` or ``make grade-gds`` with
``FLOW_CORES`` 7 or 8, each in a copy of the repository with the release 1.1
patch and the grade patches listed, on the outline and pins of release 1.0.
Timing is at the slow corner with ideal clocks at global placement, and with
propagated clocks after the tree, as the flow's own reports give it. The
path summaries count the endpoints of one start and end register group with
negative slack and give the worst of them.

.. table:: Runs and grade patches

   ============== =========================================== =========== ========== =========
   Run            Patches after period and pins               Stage       WNS (ns)   TNS (ns)
   ============== =========================================== =========== ========== =========
   g133-place-1   none                                        global place -0.177    -5.79
   g133-route-1   none                                        global route -0.62     -71.65
   g133-place-2   bisect, output_buffer                       global place -0.286    -5.66
   g133-place-3   bisect, output_buffer, inverse              global place -0.160    -3.68
   g133-route-2   bisect, output_buffer, inverse              global route stopped   stopped
   g133-place-4   as place-3, and entry_test                  global place -0.273    -3.37
   g133-place-5   as place-4, and knee_state, rebuffer        global place +0.059    0.000
   g133-route-3   as place-5                                  global route -0.32     -10.27
   g133-route-4   as place-5, no buffer moves at global route global route -0.694 (1) -19.6 (1)
   ============== =========================================== =========== ========== =========

Note (1): the repair's own last line at global route; the run was stopped
there.

2. The bisection at global placement
====================================

The plan expected step 0's decision fan-out to miss 7.5 ns by about 0.73 ns.
The first placement at 7.5 ns, with synthesis given the same period, missed
by less, and not first on the bisection steps.

.. code-block:: text

   g133-place-1
   -0.177  16  u_bisect.gen_step[5].gen_last.take_q -> u_encoder.p17_red[*]
   -0.138  66  u_rolloff.p8_y[*] -> u_bisect.gen_step[0] cand, acc and inc registers
   +0.012  10  u_bisect.gen_step[*] cand_cg_q -> u_bisect.final_acc_cg[*]

The worst path ran from the last step's decision through the select ahead
of the inverse transform and its 19-bit sums into P17. Step 0 missed by
0.138 ns on 66 endpoints, the decision buffered to about 100 selects. The
later steps met with 0.012 ns. After the tree the flow's repair reached
+0.003 ns, but at global route, with the routed estimate, the same run
read -0.62 ns (g133-route-1), again on the last step and step 0.

The bisection patch registers each step's decision with both outcomes in
kept copies of at most 8 loads. It turned the later steps from +0.012 to
+0.207 ns and removed the decision's buffer tree. Step 0 still missed by
0.174 ns, now at its decision copies, and the last step's path was worse
(-0.286 ns), because the select ahead of the transform now stood behind
five decision copies spread over the encoder.

.. code-block:: text

   g133-place-2
   -0.286  16  u_bisect.gen_step[5].gen_last.take_q[*] -> u_encoder.p17_red[*]
   -0.174  16  u_rolloff.p8_y[*] -> u_bisect.gen_step[0].take_q[*]
   +0.207  22  u_bisect.gen_step[*].take_q[*] -> u_bisect.gen_step[*].take_q[*]

The inverse transform patch takes both outcomes of the last step through
the transform and its saturation and selects the 48 channel bits ahead of
P17 on six decision copies. The path left the report (above +0.3 ns).

.. code-block:: text

   g133-place-3
   -0.160  16  u_rolloff.p8_y[*] -> u_bisect.gen_step[0].take_q[*]
   -0.154  16  u_knee.product_low[*] -> u_knee.knee[*]
   +0.148  20  u_bisect.gen_step[*].take_q[*] -> u_bisect.gen_step[*].take_q[*]

Step 0 forms each of its six limit tests from Y' and the limit, so a
bound's subtraction stood ahead of the test's three-operand sum as a second
carry chain. The tool's path shows one chain of about 24 cells before the
test's final gates. The entry test patch reduces the four operands by
carry-save ahead of one chain. A SAT proof in Yosys showed the six new sums
equal to the old ones for every input. In g133-place-4 step 0 left the
report, and the worst path was the knee unit's.

.. code-block:: text

   g133-place-4
   -0.273  16  u_knee.product_low[*] -> u_knee.knee[*]
   +0.040  14  u_knee.child[*] -> u_knee.headroom[*]
   +0.045  11  u_bisect.gen_step[*].take_q[*] -> u_bisect.gen_step[*].take_q[*]

3. The knee unit and the repair's rebuffer strings
==================================================

The knee register of the knee pass was loaded at step 22 with the rounded
and saturated state, behind the 32-bit state sum of the same cycle. It
moved between -0.27 and +0.17 ns from one placement to the next. The knee
state patch forms the knee from the state register written at the same
step, since the two always hold the same state when the divider reads the
knee at step 23 or later. The rounding then runs from a register.

g133-route-2 was stopped in the repair at global route. After the tree the
repair had strung 45 rebuffer cells on a side net of the knee unit's state
sum (201 rebuffer cells in the design, 164 of them driven by another), and
at global route it could not recover the path:

.. code-block:: text

   g133-route-2, repair at global route
     1660* |  71 |  475 |  431 |  0 | 418 | +0.4% | -0.923 | -44.0 | -49.2 | 343 | u_knee.state_new[0]/D
   g133-route-2, 4_cts.odb, placement estimate
     0.132  6.308 ^ rebuffer17455/X (sg13g2_buf_1)
     ...    (45 sg13g2_buf_1 in series)
    -1.581          slack (VIOLATED)  u_knee.state_new[0]

The rebuffer patch removes every rebuffer cell that drives or is driven by
another one after the repair following the tree, in up to two rounds, and
after the repair at global route, and runs the repair again each time. On
the g133-route-2 database the removal took out 175 cells and left the clock
tree's 1,482 buffers in place. Release 1.0's database holds 69 rebuffer
cells, 13 of them in strings, and its scripts are unchanged.

4. Global route of the patched design
=====================================

In g133-place-5 every path met at global placement (+0.059 ns), and after
the tree the repair found no setup violation. No rebuffer strings were left
to remove (``FLW-0141 round 1: 0 rebuffer cells in strings``). At global
route the repair ended at -0.168 ns on the upsampler and left 81 rebuffer
cells in strings. The flow's report after it read -0.32 ns, on the path
from the bisection's Y' register through the inverse transform into P17.

The removal of strings after the repair at global route stopped OpenROAD:

.. code-block:: text

   2# grt::GlobalRouter::removeNet(odb::dbNet*)
   ...
   6# rsz::Resizer::removeBuffers(...)
   Command terminated by signal 11

A scratch session on the same database that removed 40 ordinary buffers
after ``global_route`` stopped the same way, with and without
``global_route -start_incremental`` around the removal, so the removal runs
only before global routing. g133-route-4 tried the other way, a repair at
global route without buffer moves (``SETUP_MOVE_SEQUENCE`` without
``buffer``), and ended at -0.694 ns against -0.168 ns with them. The grade
keeps the buffer moves at global route and removes strings only after the
tree. The detailed route of this setting is the grade's release run
(``runs/grade-2.rst``).

5. Not run
==========

g133-route-1 was stopped after global route and g133-route-2 in the repair
at global route. g133-place-4 went on to global route without the knee and
rebuffer patches, where a 17-cell rebuffer string stood on the divider's
worst path (-0.49 ns), and was stopped. g133-route-3 was stopped in
detailed routing once the release run began, and g133-route-4 at global
route. None of these runs has an extraction or a sign-off run.
