.. ==============================================================================
.. README.rst   Layout runs of the prc slice
.. ==============================================================================

=====================
PRC layout runs
=====================

1 Runs
======

Each run that decided something has a record in this folder. The table below
lists them in order. Timing is the flow's own, at the slow corner (SS, 0.63 V,
100 C) with the 5% derates and the specification's uncertainties. Up to
placement the clocks are ideal and hold is only indicative. From the tree on
the clocks are propagated, and hold is taken at the fast corner in a session
of its own (run 06). Overflow is the global placer's estimated routing
overflow up to placement and the global router's after it. Area is the
standard-cell area with taps, without fill. The 18 SRAMs add 7,022 um2 to
every run. From run 11 on, WNS, TNS and hold are sign-off's, with extracted
parasitics, at the worst corner of both modes. The row after run 04 repeats it
from a clean checkout with the RTL of that time (105,255 cells). It took 10
min 40 s, and both checks passed.

.. table:: Runs

   =========================== ============= ======== ======== ========= =========== === ==========
   Record                      Stage reached WNS (ps) TNS (ps) Hold (ps) Overflow    DRC Area (um2)
   =========================== ============= ======== ======== ========= =========== === ==========
   ``01_first_floorplan``      floorplan     n/a      n/a      n/a       n/a         n/a 16,179
   ``02_unclocked_scan_flops`` global place  n/a      n/a      n/a       n/a         n/a 16,179
   ``03_clock_root_marks``     global place  n/a      n/a      n/a       n/a         n/a 16,179
   ``04_global_place``         global place  -262.0   -8,940.8 11.9      0.23% tiles n/a 15,461
   clean checkout, ``ci-flow`` global place  -212.7   -6,476.3 11.9      0.21% tiles n/a 15,508
   ``05_bus_rows``             detail place  -176.8   -5,488.9 11.8      n/a         n/a n/a
   ``06_clock_tree``           global route  2.2      0.0      8.0       0           n/a 15,425
   ``07_shift_clocks``         constraints   n/a      n/a      n/a       n/a         n/a n/a
   ``08_first_route``          GDS           21.3     0.0      5.0       0           0   15,425
   ``09_precoder_adders``      detail place  -33.4    -83.0    11.8      0.13% tiles n/a 14,354
   ``10_second_route``         GDS           19.6     0.0      4.8       0           0   15,375
   ``11_first_make_signoff``   sign-off      21.8     0.0      0.3       0           0   15,421
   ``12_channel_buffers``      sign-off      25.0     0.0      3.0       0           0   16,200
   ``13_signoff_pass``         sign-off      24.3     0.0      8.0       0           0   15,895
   ``14_hold_at_cause``        sign-off      17.1     0.0      0.2       0           0   14,978
   ``15_clean_checkout_slew``  sign-off      22.1     0.0      7.6       0           0   14,906
   ``16_release``              release       21.2     0.0      7.3       0           0   14,907
   ``17_clean_release``        release       21.2     0.0      7.3       0           0   14,907
   ``18_eco1`` (1.0 rebuilt)   release       21.2     0.0      7.3       0           0   14,907
   ``18_eco1`` (ECO 1)         ECO GDS       21.4     0.0      4.9       0           123 n/a
   ``19_eco1_proofs`` (1.0)    release       21.2     0.0      7.3       0           0   14,907
   ``19_eco1_proofs`` (ECO 1)  ECO GDS       21.3     0.0      3.2       0           34  n/a
   ``20_eco1_ends`` (1.0)      release       21.2     0.0      7.3       0           0   14,907
   ``20_eco1_ends`` (ECO 1)    ECO GDS       21.3     0.0      3.2       0           0   n/a
   ``21_power_gates`` (2.0)    sign-off      17.7     0.0      8.6       0           0   14,892
   ``21_power_gates`` (1.0)    release       21.2     0.0      7.3       0           0   14,907
   ``24_packet_ring`` (2.0)    sign-off      21.4     0.0      7.9       0           0   14,859
   ``29_ring_headers`` (2.0)   sign-off      22.5     0.0      3.0       0           0   14,803
   ``30_gate_feeds`` (2.0)     sign-off      21.6     0.0      3.5       0           0   14,774
   =========================== ============= ======== ======== ========= =========== === ==========

2 Commands
==========

Every stage is a target of the top Makefile, and each saves its database
under ``build/prc/results``. A stage reruns only when its inputs have changed.

.. table:: Stage targets

   ===================== ==================================================================
   Target                Result
   ===================== ==================================================================
   ``synth``             ``1_2_yosys.v`` and ``1_synth.odb``
   ``floorplan``         ``2_floorplan.odb``: pins, SRAMs, scan flops, taps, fixed cells, grid
   ``global-place``      ``3_3_place_gp.odb``: placed and with the scan chains stitched
   ``place``             ``3_place.odb``: repaired and legal
   ``cts``               ``4_cts.odb``: trees, scan order by leaf, setup repair, then hold repair
                         at the fast corner
   ``global-route``      ``5_1_grt.odb``: global routes and setup repair
   ``route``             ``5_route.odb``: detailed routes and filler cells
   ``final``             ``6_final.odb``, ``.v``, ``.def`` and ``.spef``, and the final report
   ``gds``               ``6_final.gds``
   ``layout``            the whole chain from synthesis to GDS
   ``eco``               ``7_eco.odb``, ``.gds``, ``.def`` and ``.spef``: hold at FF, then setup,
                         slew and capacitance at SS on extracted parasitics, routed again
   ``clock-targets``     ``scripts/clock_targets.tcl`` on the newest database
   ``cross-ratio``       ``scripts/cross_ratio.tcl`` on the newest database
   ``layout-picture``    ``runs/layout.png`` from ``7_eco.odb``
   ``ir-flow``           the flow's static drop analysis, with the feed and activity chosen
   ``handoff``           every hand-off view and its checks under ``build/prc/handoff``
   ``views``             copies the LEF, Liberty, SDC and pin order of a build into ``views/``
   ``ci-flow``           global placement, then ``place-checks``
   ``place-checks``      ``flow/scripts/place_checks.tcl`` and ``scripts/check_floorplan.tcl``
   ``place-report``      ``build/prc/reports/place_report.log``: worst paths by clock group
   ``early``             ``signoff run --early`` on the placed database
   ``reference-synth``   the synthesis without clock gating that ``equiv`` compares with
   ``signoff``           the whole chain, ``signoff run`` and every project script, below
   ===================== ==================================================================

3 Files written by runs
=======================

The files below are generated, and are committed so that the layout can be
judged without rebuilding it. Those without a run named in the table come
from run 30, and ``signoff.csv`` holds its figures.

.. table:: Generated files

   ============================= ==============================================================
   File                          Generator
   ============================= ==============================================================
   ``signoff.csv``               ``signoff run --record`` (baseline of the record check)
   ``layout.png``                ``flow/scripts/layout_picture.tcl``
   ``ir_map_vdd.png``            ``scripts/ir_map.py`` from the sign-off VDD voltage report
   ``ir_map_vss.png``            ``scripts/ir_map.py`` from the sign-off VSS voltage report
   ``cross_ratio.rst``           ``scripts/cross_ratio.tcl``
   ``clock_targets_*.txt``       ``scripts/clock_targets.tcl``, one mode and corner a file
   ``../views/*``                ``make views``: the hand-off LEF, Liberty, SDC and pin order
   ``eco1/cross_ratio.rst``      ``scripts/cross_ratio.tcl`` on the ECO database (run 20)
   ``eco1/clock_targets_*.txt``  ``scripts/clock_targets.tcl`` on the ECO database (run 20)
   ``../views/eco1/*``           ``make eco1-views``: the ECO's Liberty and SDC (run 20), at
                                 ``60f0434`` only: ECO 1's machinery left main with 2.0
   ``power_1.1.txt``             ``scripts/power_report.py`` on run 20's release run of 1.1
   ``power_2.0.txt``             ``scripts/power_report.py`` on run 21's sign-off of 2.0
   ============================= ==============================================================
