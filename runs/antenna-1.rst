.. ---------------------------------------------------------------
.. antenna-1.rst  Antenna diodes at the SRAMs' edges, rebuild-12
.. ---------------------------------------------------------------

====================================================
Run rebuild-12: antenna diodes at the SRAMs' edges
====================================================

1. The runs
===========

rebuild-12 is ``make signoff HLR_RUN=rebuild-12 SIGNOFF_ARGS=--record
FLOW_CORES=8 GRADE_CORES=7 LP_CORES=8`` in a clean clone, started at
commit dd44446, which first placed the diodes of the specification's
section 10.6. The clone was pulled forward while it ran, as listed below;
each step read the files of the commit named beside it.

.. table:: Builds

   ============== ========= ===================================================
   Run            Commit    Build
   ============== ========= ===================================================
   (synthesis to  dd44446   the three flows from the checkout through the clock
   clock tree)              tree; the later commits change no file that these
                            stages read
   route-17       948ae5d   release 1.0 from global route
   eco1-15        03fd38e   the release 1.1 ECO on route-17
   g133-route-17  948ae5d   the grade from global route; it crashed in the
                            rebuffer-string step's second round (signal 11 in
                            ``remove_buffers``)
   g133-route-17  03fd38e   resumed from its global route, each string round in
                            a session of its own
   lp-route-9     03fd38e   release 1.2 from global route
   signoff-14     03fd38e   sign-off of route-17: ``SIGNOFF FAIL ijssel_hlr``,
                            DRC ``NW.b1`` (section 3)
   route-18       d5c8fb3   release 1.0 from the clock tree of route-17
   eco1-16        d5c8fb3   the release 1.1 ECO on route-18
   g133-route-18  d5c8fb3   the grade from the clock tree of g133-route-17
   lp-route-10    d5c8fb3   release 1.2 from the clock tree of lp-route-9
   eco1-17        2a8fa31   the release 1.1 ECO on route-18 again, with
                            ``net14446`` released (section 5)
   eco1-18        ef9a149   the same with ``_28041_`` and ``_28740_``
                            released
   release-6      d5c8fb3   ``signoff run signoff/ijssel_hlr_lp.toml
                            --release -j 4`` on lp-route-10
   ============== ========= ===================================================

After the grade's crash, its steps of ``scripts/signoff.sh`` (flow,
database check, views, pins and sign-off) were run again by the same make
targets and commands, outside the command. The sign-off runs of eco1-15,
g133-route-17 and lp-route-9 were stopped once signoff-14 had failed DRC, and the stage 5 and 6 results of the three
flows and the ECO's build folder were removed ahead of the second pass,
which is ``make signoff`` again with the same arguments.

2. The diodes
=============

Each flow's global route stage reported the pins that it gave a diode
(``FLW-0110``), and so did the ECO after routing:

.. code-block:: text

   route-17, 5_1_grt     1394 SRAM pins and SRAM-driven gate inputs, 0 had a diode beside them, 1394 diodes added
   route-17, 5_2_route   1393 SRAM pins and SRAM-driven gate inputs, 1351 had a diode beside them, 42 diodes added

The 1,394 pins are 1,146 SRAM inputs (the BIST inputs too) and 248 gate
inputs on the nets of SRAM outputs. The router's own antenna repair adds
its diodes beside them. The counts of each build are listed below; the
last column is ``scripts/utilization.py`` on the final database.

.. table:: Diodes by build

   ============= ============ ============= ====================
   Build         Global route ECO after     Diodes in the final
                              routing       database
   ============= ============ ============= ====================
   route-17      1,394        42            1,546 (in its GDS)
   g133-route-17 1,394        46            not read
   route-18      1,394        42            1,539
   g133-route-18 1,394        48            1,690
   lp-route-10   1,394        60            1,596
   ============= ============ ============= ====================

3. DRC on route-17
==================

signoff-14 passed every check but DRC, which failed the kit's NWell rule:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3728 s
           fail rule/NW.b1: 111 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1003.06, 412.02) in ijssel_hlr, (1003.06, 404.46) in ijssel_hlr, (1003.06, 389.34) in ijssel_hlr and 108 more

The items lie along the sides of the rolloff curve and of stats bank 0,
where diodes stood in the first row beside the SRAM, 2.1 to 2.4 um from
it; the diodes at 3.54 to 3.84 um from the sides of the other SRAMs, and
those in the first row above or below an SRAM's end, 2.18 um from it,
gave none. Commit d5c8fb3 puts a hard blockage 4 um wide round each SRAM;
on route-17's ``4_cts.odb`` every cell then stood 4.32 um or more from an
SRAM, and 1,369 of 1,394 diodes within 10 um of their spots.

4. The stricter antenna deck
============================

Sign-off's antenna check reads the router's view, in which the SRAMs'
pins carry only their own gate and metal area. The kit's antenna deck
counts a driver or diode that only a higher metal joins. Both were run on
the GDS of each release by hand: the deck with its ``has_diode`` term set
to 0 and each layer's ratio set to 0 where the net's diode area joined by
that layer is over 0.16 um2, so that a driver or diode counts only from
the metal that joins it. The copy is made from the kit's deck at run time
and is not part of the repository:

.. code-block:: text

   D=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc
   klayout -b -r strict.drc -rd input=6_final.gds -rd topcell=ijssel_hlr -rd report=antenna.lyrdb -rd threads=2

.. table:: Stricter antenna deck on the GDS

   ================================= ======== ======= ==========================
   GDS                               Run time Items   Note
   ================================= ======== ======= ==========================
   route-17                          19 min   0
   route-17 with its 1,546 diodes    19 min   612     141 gates; cumulative ratio
   taken out (a control)                              up to 224.5 on Metal2,
                                                      358.4 on Metal3 and 1,261.8
                                                      on Metal4 and above,
                                                      against 200
   eco1-15                           20 min   0
   g133-route-17                     14 min   0
   route-18 (release 1.0)            12 min   0
   eco1-16 (release 1.1)             15 min   0
   g133-route-18 (release 2.0)       15 min   0
   lp-route-10 (release 1.2)         15 min   0
   ================================= ======== ======= ==========================

The control shows that the deck finds a net without its diode. Its input
was route-17's GDS with every ``sg13g2_antennanp`` instance deleted by a
KLayout script, so its nets, not only those at the SRAMs, lost their
diodes.

5. The second pass
==================

The second pass's steps and sign-off runs are listed below, from its
``build/signoff/summary.txt``.

.. code-block:: text

   flow                   pass                                 1963 s
   release_db             FAIL                                    0 s
   handoff                pass                                  165 s
   eco                    pass                                  532 s
   eco_handoff            pass                                  199 s
   grade_flow             pass                                 3316 s
   grade_db               FAIL                                    0 s
   grade_handoff          pass                                  207 s
   grade_pins             pass                                    1 s
   lp_flow                pass                                 2971 s
   lp_handoff             pass                                  170 s
   signoff_run            pass                                 3018 s
   SIGNOFF PASS ijssel_hlr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   grade_signoff_run      pass                                 2960 s
   SIGNOFF PASS ijssel_hlr_133: 31 passed; not applicable: rebuilt, levels, record
   lp_signoff_run         pass                                 3064 s
   SIGNOFF PASS ijssel_hlr_lp: 31 passed; not applicable: rebuilt, levels, record
   eco_signoff_run        FAIL                                 2744 s
   SIGNOFF FAIL ijssel_hlr_eco1 (not signed off): 29 passed; failed: routing, drc; not applicable: rebuilt, levels, record
   scan_shift             pass                                   40 s
   scan_shift_bad         pass                                   43 s
   reset_xcheck           pass                                    0 s
   reset_xcheck_bad       pass                                    0 s
   utilization            pass                                    3 s
   utilization_bad        pass                                    4 s
   clock_report           pass                                   35 s
   stall_paths            pass                                   32 s
   stall_paths_bad        pass                                   43 s
   floorplan              pass                                    8 s
   floorplan_bad          pass                                    7 s
   clock_period_bad       pass                                   36 s
   stall_period_bad       pass                                   38 s
   supply_pins_bad        pass                                    0 s
   eco_scan_shift         pass                                   47 s
   eco_reset_xcheck       pass                                    1 s
   eco_utilization        pass                                    4 s
   eco_clock_report       pass                                   40 s
   eco_stall_paths        pass                                   40 s
   grade_scan_shift       pass                                   48 s
   grade_scan_shift_bad   pass                                   50 s
   grade_reset_xcheck     pass                                    1 s
   grade_utilization      pass                                    6 s
   grade_clock_report     pass                                   45 s
   grade_clock_report_bad pass                                   36 s
   grade_stall_paths      pass                                   42 s
   grade_stall_paths_bad  pass                                   69 s
   grade_floorplan        pass                                   12 s
   grade_floorplan_bad    pass                                   19 s
   grade_supply_pins      pass                                    0 s
   lp_scan_shift          pass                                   35 s
   lp_scan_shift_bad      pass                                   41 s
   lp_reset_xcheck        pass                                    0 s
   lp_reset_xcheck_bad    pass                                    1 s
   lp_utilization         pass                                    4 s
   lp_utilization_bad     pass                                    4 s
   lp_clock_report        pass                                   38 s
   lp_clock_period_bad    pass                                   33 s
   lp_stall_paths         pass                                   34 s
   lp_stall_paths_bad     pass                                   29 s
   lp_stall_period_bad    pass                                   33 s
   lp_floorplan           pass                                   12 s
   lp_floorplan_bad       pass                                   20 s
   lp_supply_pins         pass                                    0 s

The release databases and their sign-off runs:

.. table:: Sign-off

   ============ ============= ============ ============================================ ========== ==========
   Release      Database      Sign-off     Result                                       Setup      Hold
   ============ ============= ============ ============================================ ========== ==========
   1.0          route-18      signoff-15   ``SIGNOFF PASS ijssel_hlr: 29 passed``       +0.414 ns  +0.050 ns
   1.1          eco1-18       eco1-18      not signed off (routing check)               not read   not read
   1.2          lp-route-10   lp-signoff-5 ``SIGNOFF PASS ijssel_hlr_lp: 31 passed``    +0.447 ns  +0.067 ns
   2.0 (7.5 ns) g133-route-18 g133-5       ``SIGNOFF PASS ijssel_hlr_133: 31 passed``   +0.244 ns  +0.042 ns
   ============ ============= ============ ============================================ ========== ==========

The worst hold path moved on each release against rebuild-11: on
route-18 it is a scan data path into ``u_regs.curve_write_data[27]``
(+0.050 ns, +0.058 ns on route-16 into the knee table SRAM's write data),
and on g133-route-18 the path from ``u_knee.gain_saturate`` into the knee
table SRAM's write data (+0.042 ns, +0.018 ns on g133-route-16).

eco1-16, the ECO of the second pass, failed sign-off on one Metal2
spacing fault beside the ECO's wires:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 428 s
           fail rules/Metal_Spacing/Metal2: 1 in build/signoff/ijssel_hlr_eco1/routing/violations.txt: _28524_ and net14446 at 710.880 700.325 um
   FAIL  drc          3 of 4 items passed, 2690 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (710.82, 700.33) in ijssel_hlr

``_28524_`` is a net that the ECO routes again and ``net14446`` a held
neighbour. Commit 2a8fa31 adds ``net14446`` to
``eco/pass_done_w1c.released``, and the release 1.1 steps of
``scripts/signoff.sh`` ran again on route-18 by the same make targets
(eco1-17). Its sign-off found two other Metal2 spacing faults in the
routing check, between nets released for route-16 and held neighbours,
and was stopped before its DRC ended:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 337 s
           fail rules/Metal_Spacing/Metal2: 2 in build/signoff/ijssel_hlr_eco1/routing/violations.txt: _28041_ and u_knee.ratio_held[14] at 712.320 691.925 um, _28740_ and knee_min[12] at 707.520 634.015 um

Commit ef9a149 adds ``_28041_`` and ``_28740_`` to the list. Its build,
eco1-18, failed the routing check on one more fault, between the newly
released ``_28740_`` and a held neighbour, and its sign-off was stopped
there:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 524 s
           fail rules/Metal_Spacing/Metal2: 2 in build/signoff/ijssel_hlr_eco1/routing/violations.txt: _28740_ and _28748_ at 726.720 620.945 um, _28740_ and _28748_ at 726.720 620.967 um

Release 1.1 is therefore not signed off on route-18. The held-net list is
made by hand from sign-off's findings, and each round has met new
neighbours of the released nets.
