.. ---------------------------------------------------------------
.. README.rst  Table of flow runs
.. ---------------------------------------------------------------

=================
ijssel-hlr Runs
=================

1. Run table
============

Each run below was made by the project flow (``make global_place``,
``make gds`` or ``make signoff``, with ``FLOW_CORES`` pinned) from the commit
named. place-3 ran
at 4 threads and the others at 8. place-4 is the CI run of ``.ci/run`` on a
clean clone, with the flow settings as committed. Timing is at
the slow corner (1.08 V, 125 C) with 5% derates and the specified
uncertainty. Before the clock tree the clocks are ideal. Hold before the
clock tree and its repair is not meaningful and is not listed. Area is the
synthesized cell area including the seven SRAMs (0.428 mm2).

.. table:: Runs

   ========== ========= ============ ========== ========= ========= ========== ========= ============
   Run        Commit    Stage        WNS (ns)   TNS (ns)  Hold (ns) Overflow   DRC       Area (mm2)
   ========== ========= ============ ========== ========= ========= ========== ========= ============
   synth-1    4fe39a6   synthesis    n/a        n/a       n/a       n/a        n/a       1.100
   place-1    4fe39a6   global place +0.134     0.000     n/a       n/a        n/a       1.100
   place-2    a239beb   global place -0.464     -4.995    n/a       n/a        n/a       1.039
   route-1    a239beb   detail route -0.07 (1)  -0.49 (1) not read  0          0 (2)     1.039
   place-3    451ba92   global place +0.106     0.000     n/a       n/a        n/a       1.039
   route-2    451ba92   finish (GDS) -0.06 (3)  -0.09 (3) met (3)   0          0 (2)     1.039
   place-4    83c50cf   global place +0.398     0.000     n/a       n/a        n/a       1.039
   route-3    8c31404   finish (GDS) +0.30 (3)  0.000 (3) met (3)   0          0 (2)     1.039
   signoff-1  8c31404   sign-off     +0.172 (4) 0.000 (4) -0.400(5) 0          0 (6)     1.169 (7)
   route-4    e782e63   finish (GDS) -0.57 (3)  -3.08 (3) met (3)   0          0 (2)     1.044
   signoff-2  e782e63   sign-off     -0.979 (4) -13.18(4) -0.004    0          0 (6)     1.179 (7)
   route-5    d6b60ca   finish (GDS) -0.12 (3)  -0.20 (3) 3 (3)     0          0 (2)     1.044
   signoff-3  d6b60ca   sign-off     -0.459 (4) -2.41 (4) -0.085    0          0 (6)     1.179 (7)
   route-6    ae8443c   finish (GDS) +0.373 (8) 0.000 (8) +0.074(8) 0          0 (2)     1.058
   signoff-4  ae8443c   sign-off     +0.374 (4) 0.000 (4) +0.074    0          0 (6)     1.183 (7)
   route-7    ed88035   finish (GDS) +0.333 (8) 0.000 (8) +0.043(8) 0          0 (2)     1.058
   route-8    3d86632   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.058
   signoff-5  3d86632   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   route-9    616e9f4   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.058
   signoff-6  616e9f4   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-2     (9)       sign-off     +0.333 (4) 0.000 (4) +0.044    0          3 (10)    1.184 (7)
   route-10   675efea   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.058
   signoff-7  675efea   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-5     675efea   sign-off     +0.332 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-6     bc872c5   sign-off     +0.332 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   route-11   bc872c5   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.058
   signoff-8  bc872c5   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-7     bc872c5   sign-off     +0.332 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   route-12   2ca8f61   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.050
   signoff-9  2ca8f61   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-8     2ca8f61   sign-off     +0.332 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   route-13   9caaa79   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.050
   signoff-10 9caaa79   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-9     9caaa79   sign-off     +0.332 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   route-14   9e2016c   finish (GDS) +0.333 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.050
   signoff-11 9e2016c   sign-off     +0.333 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   eco1-10    9e2016c   sign-off     +0.332 (4) 0.000 (4) +0.044    0          0 (6)     1.184 (7)
   route-15   0fa83bd   finish (GDS) +0.412 (8) 0.000 (8) +0.049(8) 0          0 (2)     1.048
   signoff-12 9710e31   stopped      not read   not read  not read  n/a        not read  not read
   eco1-11    ef63598   stopped      not read   not read  not read  n/a        not read  not read
   route-16   d200d69   finish (GDS) +0.388 (8) 0.000 (8) +0.058(8) 0          0 (2)     1.048
   signoff-13 c0eb1bf   sign-off     +0.388 (4) 0.000 (4) +0.058    0          0 (6)     1.187 (7)
   eco1-12    c0eb1bf   stopped      not read   not read  not read  0          3 (11)    not read
   eco1-13    7ee86de   stopped      not read   not read  not read  0          2 (12)    not read
   eco1-14    14d84cc   sign-off     +0.388 (4) 0.000 (4) +0.058    0          0 (6)     1.187 (7)
   route-17   948ae5d   finish (GDS) +0.433 (8) 0.000 (8) +0.058(8) 0          0 (2)     1.048
   signoff-14 03fd38e   sign-off     +0.433 (4) 0.000 (4) +0.058    0          111 (14)  1.196 (7)
   eco1-15    03fd38e   stopped      not read   not read  not read  n/a        not read  not read
   route-18   d5c8fb3   finish (GDS) +0.414 (8) 0.000 (8) +0.050(8) 0          0 (2)     1.048
   signoff-15 d5c8fb3   sign-off     +0.414 (4) 0.000 (4) +0.050    0          0 (6)     1.196 (7)
   eco1-16    d5c8fb3   sign-off     +0.414 (4) 0.000 (4) +0.050    0          1 (15)    1.196 (7)
   eco1-17    2a8fa31   stopped      not read   not read  not read  n/a        2 (15)    not read
   eco1-18    ef9a149   stopped      not read   not read  not read  n/a        1 (15)    not read
   eco1-19    f7d4583   sign-off     +0.414 (4) 0.000 (4) +0.050    0          0 (6)     1.196 (7)
   route-19   f7d4583   finish (GDS) +0.414 (8) 0.000 (8) +0.050(8) 0          0 (2)     1.048
   signoff-16 f7d4583   sign-off     +0.414 (4) 0.000 (4) +0.050    0          0 (6)     1.196 (7)
   eco1-20    f7d4583   sign-off     +0.414 (4) 0.000 (4) +0.050    0          0 (6)     1.196 (7)
   ========== ========= ============ ========== ========= ========= ========== ========= ============

The runs of release 2.0, the 7.5 ns grade, are listed below in the same
form, timed at 7.5 ns. The grade's place and route runs before rebuild-7
were made in the work tree with the grade patches named in their record
(``grade-1.rst``), on the commit given.

.. table:: Runs of the 7.5 ns grade

   ============= ========= ============ ========== ========= ========= ========== ========= ============
   Run           Commit    Stage        WNS (ns)   TNS (ns)  Hold (ns) Overflow   DRC       Area (mm2)
   ============= ========= ============ ========== ========= ========= ========== ========= ============
   g133-place-1  89c17a6   global place -0.177     -5.79     n/a       n/a        n/a       1.052
   g133-route-1  89c17a6   global route -0.62 (1)  -71.65(1) not read  0          n/a       1.052
   g133-place-2  89c17a6   global place -0.286     -5.66     n/a       n/a        n/a       1.066
   g133-place-3  89c17a6   global place -0.160     -3.68     n/a       n/a        n/a       not read
   g133-route-2  89c17a6   global route stopped    stopped   not read  n/a        n/a       not read
   g133-place-4  1e9b2cd   global place -0.273     -3.37     n/a       n/a        n/a       1.077
   g133-place-5  1e9b2cd   global place +0.059     0.000     n/a       n/a        n/a       1.077
   g133-route-3  1e9b2cd   global route -0.32 (1)  -10.27(1) not read  0          n/a       1.077
   g133-route-4  1e9b2cd   global route -0.694     -19.6     not read  n/a        n/a       1.077
   g133-route-5  2ca8f61   finish (GDS) +0.235 (8) 0.000 (8) +0.011(8) 0          0 (2)     1.077
   g133-1        2ca8f61   sign-off     +0.235 (4) 0.000 (4) +0.011    0          0 (6)     1.235 (7)
   g133-route-6  75790d3   finish (GDS) +0.240 (8) 0.000 (8) +0.006(8) 0          0 (2)     1.077
   g133-route-7  9caaa79   finish (GDS) +0.319 (8) 0.000 (8) +0.040(8) 0          0 (2)     1.077
   g133-route-8  9caaa79   finish (GDS) +0.319 (8) 0.000 (8) +0.040(8) 0          0 (2)     1.077
   g133-2        9caaa79   sign-off     +0.319 (4) 0.000 (4) +0.040    0          0 (6)     1.241 (7)
   g133-route-9  9e2016c   finish (GDS) +0.319 (8) 0.000 (8) +0.040(8) 0          0 (2)     1.077
   g133-3        9e2016c   sign-off     +0.319 (4) 0.000 (4) +0.040    0          0 (6)     1.241 (7)
   g133-route-10 0fa83bd   finish (GDS) -0.082 (8) -0.082(8) +0.037(8) 0          0 (2)     1.077
   g133-route-11 c383afd   global route crashed     n/a       n/a       n/a        n/a       1.077
   g133-route-12 d07b4c4   global route crashed     n/a       n/a       n/a        n/a       1.077
   g133-route-13 f0ab143   detail route stopped     n/a       n/a       n/a        n/a       1.077
   g133-route-14 (13)      detail route stopped     n/a       n/a       n/a        n/a       1.077
   g133-route-15 14d84cc   detail route stopped     n/a       n/a       n/a        n/a       1.077
   g133-route-16 bf6aa79   finish (GDS) +0.304 (8) 0.000 (8) +0.018(8) 0          0 (2)     1.077
   g133-4        bf6aa79   sign-off     +0.304 (4) 0.000 (4) +0.018    0          0 (6)     1.235 (7)
   g133-route-17 03fd38e   finish (GDS) +0.307 (8) 0.000 (8) +0.044(8) 0          0 (2)     1.077
   g133-route-18 d5c8fb3   finish (GDS) +0.244 (8) 0.000 (8) +0.042(8) 0          0 (2)     1.077
   g133-5        d5c8fb3   sign-off     +0.244 (4) 0.000 (4) +0.042    0          0 (6)     1.243 (7)
   g133-route-19 f7d4583   finish (GDS) +0.244 (8) 0.000 (8) +0.042(8) 0          0 (2)     1.077
   g133-6        f7d4583   sign-off     +0.244 (4) 0.000 (4) +0.042    0          0 (6)     1.243 (7)
   ============= ========= ============ ========== ========= ========= ========== ========= ============

The runs of release 1.2 are listed below in the same form, at 8.333 ns,
with the power of sign-off's power check on the workload run. They were made
with ``make lp-gds`` in build folders of their own from the commit named;
lp-route-3 started from the placement of lp-route-2 and lp-route-4 from the
global route of lp-route-3, as their records say.

.. table:: Runs of release 1.2

   ============= ========= ============ ========== ========= ========= ========== ========= ==========
   Run           Commit    Stage        WNS (ns)   TNS (ns)  Hold (ns) Overflow   DRC       Power (mW)
   ============= ========= ============ ========== ========= ========= ========== ========= ==========
   lp-route-1    99cbd48   finish (GDS) +0.415 (8) 0.000 (8) +0.055(8) 0          0 (2)     58.96 (10)
   lp-route-2    56ed7d9   finish (GDS) +0.392 (8) 0.000 (8) +0.055(8) 0          0 (2)     51.18 (10)
   lp-route-3    dfc1e95   finish (GDS) +0.098 (8) 0.000 (8) +0.057(8) 0          0 (2)     49.55 (10)
   lp-route-4    1ca6b2e   finish (GDS) +0.097 (8) 0.000 (8) +0.035(8) 0          0 (2)     49.56 (10)
   lp-route-5    bbfa37a   finish (GDS) +0.097 (8) 0.000 (8) +0.035(8) 0          0 (2)     49.56 (10)
   lp-route-6    9e2016c   finish (GDS) +0.097 (8) 0.000 (8) +0.035(8) 0          0 (2)     49.56 (10)
   lp-signoff-2  9e2016c   sign-off     +0.097 (4) 0.000 (4) +0.035    0          0 (6)     49.56
   lp-route-7    0fa83bd   finish (GDS) +0.452 (8) 0.000 (8) +0.042(8) 0          0 (2)     not read
   lp-signoff-3  9710e31   stopped      not read   not read  not read  n/a        not read  not read
   lp-route-8    08eeb07   finish (GDS) +0.451 (8) 0.000 (8) +0.041(8) 0          0 (2)     48.18 (10)
   lp-signoff-4  c0eb1bf   sign-off     +0.450 (4) 0.000 (4) +0.041    0          0 (6)     48.18
   lp-route-9    03fd38e   finish (GDS) +0.407 (8) 0.000 (8) +0.062(8) 0          0 (2)     not read
   lp-route-10   d5c8fb3   finish (GDS) +0.447 (8) 0.000 (8) +0.067(8) 0          0 (2)     48.21 (10)
   lp-signoff-5  d5c8fb3   sign-off     +0.447 (4) 0.000 (4) +0.067    0          0 (6)     48.21
   lp-route-11   f7d4583   finish (GDS) +0.447 (8) 0.000 (8) +0.067(8) 0          0 (2)     48.21 (10)
   lp-signoff-6  f7d4583   sign-off     +0.447 (4) 0.000 (4) +0.067    0          0 (6)     48.21
   ============= ========= ============ ========== ========= ========= ========== ========= ==========

Note (10): sign-off's power check on the routed database, with the groups
power, ir, corners, parasitics, slack, clocks, electrical and frozen run on
lp-route-1 to lp-route-3 and a full sign-off run on lp-route-4
(``lp-3.rst``). lp-route-5 rebuilt lp-route-4's database byte for byte from
synthesis, and so did lp-route-6 in the release run rebuild-10, whose full
sign-off is lp-signoff-2 (``lp-4.rst``).

Note (1): at global route after the flow's repair, with estimated parasitics.

Note (11): sign-off's routing check on the ECO database of eco1-12: one
Metal3 short and two Metal2 spacing faults beside the ECO's wires, the short
also failing LVS; the run was stopped before its DRC ended
(``repair-1.rst``).

Note (12): sign-off's routing check on the ECO database of eco1-13: two
Metal2 spacing markers at one place between a released and a held net; LVS
passed, and the run was stopped before its DRC (``repair-2.rst``).

Note (13): the clone at 7ee86de with ``grade/rebuffer_route.patch`` of
14d84cc; g133-route-14 to g133-route-16 resumed from g133-route-13's global
route (``repair-2.rst``).

Note (14): sign-off DRC of route-17 with the kit's deck: 111 markers of
rule NW.b1 beside the sides of two SRAMs, where antenna diodes stood 2.1 to
2.4 um from them (``antenna-1.rst``).

Note (15): sign-off of eco1-16: one Metal2 spacing fault between the
ECO's rerouted ``_28524_`` and the held ``net14446``, in the routing check
and as DRC rule M2.b; ``net14446`` joined ``eco/pass_done_w1c.released``
for eco1-17, whose routing check found two Metal2 spacing faults between
released and held nets; with those held nets released too, eco1-18's
routing check found one more (``antenna-1.rst``).

Note (2): the detailed router's own count (DRT-0199). Neither sign-off DRC nor
sign-off timing has been run on route-1 or route-2. The RTL of route-1 is
commit a239beb with interim edits to ``hlr_knee.sv`` that were committed
later in 451ba92.

Note (3): the flow's finishing report, with its own extraction, and its hold
violation count over both corners (met where it is 0).

Note (4): sign-off timing of the route run above it, functional mode, slow
corner with maximum RC. The hold column of a sign-off row is the worst hold of
any mode and corner. signoff-1 had +0.015 ns of functional hold at the fast
corner.

Note (5): the worst hold of any mode, in shift mode at the fast corner
(``axi_rst_n`` through the reset bypass), fixed for route-4.

Note (6): sign-off DRC with the kit's deck, and 0 router violations in the
sign-off routing check.

Note (7): cell area of the routed design including the SRAMs, from sign-off
(0.741 mm2 of standard cells and 0.428 mm2 of SRAMs on signoff-3).

Note (8): the flow's final report at the sign-off corners (``make corners``),
from its extraction with the capacitance scaled as sign-off scales it, worst
of both modes; hold is that of the fast corner.

2. Records
==========

The runs that decided something have records beside this table:
``synth-1.rst`` (cell count and the bisection depth), ``place-2.rst`` (the
last bisection step), ``route-1.rst`` (the first trial route) and
``route-2.rst`` (the first full run to GDS), ``route-3.rst`` (the clock plan
on the tree and the first full sign-off, signoff-1) and ``route-4.rst`` (the
first ``make signoff`` from a clean checkout, signoff-2) , ``route-5.rst``
(the tree-buffer padding, signoff-3) and ``route-6.rst`` (the registered AXI
request, the flow at the sign-off corners and the timing ECO, signoff-4) and
``route-7.rst`` (the register leaves balanced on the routed tree) and
``route-9.rst`` (the release run of release 1.0, signoff-6, with route-8 and
signoff-5 on the same build inputs), and ``route-9-stall-paths.txt`` holds
an excerpt of its stall path report.

Note (9): release 1.1, the ECO of ``eco/`` on the route-9 database, built in
the work tree before the commit that records it, without
``eco/pass_done_w1c.released``; sign-off with ``signoff/ijssel_hlr_eco1.toml``.
Note (10): three Metal2 spacing faults (routing check and DRC rule M2.b)
beside wires of the ECO. ``eco1-1.rst`` is its record.

route-10, signoff-7 and the ECO database of eco1-5 and eco1-6 come from
one ``make signoff`` on a clean checkout of 675efea (rebuild-3), and
``eco1-5.rst`` is its record. eco1-5 failed on two stale
``signoff/pending`` rows and the rerouted-net goal, eco1-6 is the sign-off of
the same build on bc872c5, and release-2 the ``--release`` run beside it.
route-11, signoff-8 and eco1-7 come from the release run of release 1.1,
``make signoff`` on a clean checkout of bc872c5 (rebuild-4), which built the
same two databases. ``signoff.csv`` holds the figures of signoff-8 and
eco1-7, equal to those of signoff-7 and eco1-6, and
``eco1-7-stall-paths.txt`` an excerpt of the ECO database's stall path
report.

route-12, signoff-9, eco1-8, g133-route-5 and g133-1 come from rebuild-7,
``make signoff`` on a clean checkout of 2ca8f61, which built release 1.0
again to the database recorded in ``release-1.0-odb.sha256``, the release
1.1 ECO on it and the grade. ``grade-1.rst`` records the grade's placements
and trial routes and ``grade-2.rst`` its release runs, rebuild-5 to
rebuild-7, and sign-off, with ``grade-2.png`` the picture of g133-route-5
and ``grade-2-stall-paths.txt`` an excerpt of its stall path report.

g133-route-6 and g133-route-7 are the grade's flow resumed from the global
route of g133-route-5 in a copy of its build folder, with the clock ECO of
the commit named; ``grade-3.rst`` is their record. route-13, signoff-10,
eco1-9, g133-route-8 and g133-2 come from rebuild-9, ``make signoff`` on a
clean checkout of 9caaa79, which built release 1.0 again to the database
recorded in ``release-1.0-odb.sha256``, the release 1.1 ECO on it and the
grade. ``grade-3.rst`` records it too, with ``grade-3.png`` the picture of
g133-route-8 and ``grade-3-stall-paths.txt`` an excerpt of its stall path
report; ``signoff.csv`` held the figures of signoff-10, eco1-9 and g133-2
until rebuild-10.

``power-1.rst`` is the power breakdown of release 1.1 (eco1-9) that set the
order of release 1.2's work. ``lp-1.rst`` records the tree trials lp-cts-1
to lp-cts-7 and lp-route-1, ``lp-2.rst`` lp-route-2 and the causes of its
late gates, ``lp-3.rst`` lp-route-3, lp-route-4 and their checks, with
``lp-3.png`` the picture of lp-route-4, and ``mutants-3.rst`` the mutants on
release 1.2's RTL.

route-14, signoff-11, eco1-10, g133-route-9, g133-3, lp-route-6 and
lp-signoff-2 come from rebuild-10, ``make signoff`` on a clean checkout of
9e2016c, which built releases 1.0 and 2.0 again to their recorded
databases, the release 1.1 ECO and release 1.2, and signed off all four;
``lp-4.rst`` records it and release-5, the ``--release`` run of release
1.2, with ``lp-4-stall-paths.txt`` an excerpt of release 1.2's stall path
report. ``signoff.csv`` holds the figures of rebuild-10's four sign-off
runs; those of the first three equal rebuild-9's.

route-15 and route-16, signoff-12 and signoff-13, eco1-11 and eco1-12,
g133-route-10 to g133-route-13, lp-route-7, lp-route-8, lp-signoff-3 and
lp-signoff-4 come from rebuild-11, which built the releases again from the
repaired RTL of commit 0fa83bd (``repair-1.rst``). route-15, g133-route-10
and lp-route-7 failed the clock plan, the pin plan or setup; signoff-12,
eco1-11 and lp-signoff-3 were stopped on route-15; g133-route-11 and
g133-route-12 crashed at global route and g133-route-13 stopped in the
repair after routing; eco1-12 failed routing and LVS. ``route-16.png`` and
``lp-5.png`` are the pictures of the release databases of releases 1.0 and
1.2, and ``repair-1-stall-paths.txt`` an excerpt of release 1.0's stall
path report. ``signoff.csv`` holds the figures of signoff-13 and
lp-signoff-4, and those of rebuild-10 for releases 1.1 and 2.0.

route-17 and route-18, signoff-14 and signoff-15, eco1-15 to eco1-18,
g133-route-17, g133-route-18 and g133-5, lp-route-9, lp-route-10 and
lp-signoff-5 come from rebuild-12, which built the releases again with the
antenna diodes at the SRAMs' edges (``antenna-1.rst``). signoff-14 failed
DRC on route-17, and the sign-off runs of its first pass were stopped
there; its second pass built route-18, eco1-16, g133-route-18 and
lp-route-10 from the clock trees of the first, and eco1-17 and eco1-18
are the ECO built again on route-18 after eco1-16 failed sign-off. release-6 is the
``--release`` run of release 1.2 on lp-route-10. ``route-18.png``,
``grade-6.png`` and ``lp-6.png`` are the pictures of the release databases
of releases 1.0, 2.0 and 1.2, and ``antenna-1-stall-paths.txt`` an excerpt
of release 1.0's stall path report. eco1-19 is the ECO built again on
route-18 in rebuild-12's clone with the ECO files of f7d4583, which hold
the held nets' wire rectangles (``eco1-19.rst``). ``signoff.csv`` holds the
figures of signoff-15, eco1-19, g133-5 and lp-signoff-5.

route-19, signoff-16, eco1-20, g133-route-19, g133-6, lp-route-11 and
lp-signoff-6 come from rebuild-13, ``make signoff`` on a clean clone of
f7d4583 with an empty build folder (``rebuild-13.rst``). Its four
databases are those of route-18, eco1-19, g133-route-18 and lp-route-10
byte for byte, and its four sign-off runs wrote the same figures to
``signoff.csv``.

``release-1.0-odb.sha256`` and ``release-2.0-odb.sha256`` hold the SHA-256
of the ``6_final.odb`` of route-18, built at 8 threads, and of
g133-route-18, built at 7 threads.
