Runs
====

Every run is at the slow corner with the ``func`` constraints, ideal clocks
and placement parasitics, on three lanes. Logic cells count the synthesized
netlist without buffers and ties, as the sign-off size check does. The SRAM
timing comes from the kit's slow Liberty views.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - settings
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, area
   * - v2
     - 3d9e390
     - stock synthesis (ABC at 8.333 ns)
     - placed, no repair
     - -13.24
     - -17,131
     - not run
     - not routed
     - not routed
     - 96,417 logic cells; 1.653 mm2 placed, 68.1% utilization
   * - abc45
     - 08421c2 and flow edits
     - ``ABC_CLOCK_PERIOD_IN_PS = 4500`` (found later to change nothing)
     - placed, no repair
     - -12.02
     - -9,900
     - not run
     - not routed
     - not routed
     - 93,504 logic cells; 67% utilization
   * - abc45 repair trial
     - as abc45
     - ``repair_design`` and ``repair_timing`` on the placed database
     - placed, repaired
     - -4.95
     - -3,417
     - not run
     - not routed
     - not routed
     - not recorded
   * - booth45
     - 5856b77
     - ``SYNTH_ARGS = -booth`` (and the ineffective ABC period)
     - placed, no repair
     - -8.64
     - -11,533
     - not run
     - not routed
     - not routed
     - 92,156 logic cells; 67% utilization
   * - f1
     - cd7d12e
     - ``-booth``; die 5,320 x 1,330 um (trial); placement repair
     - placed, repaired
     - -1.96 (-7.67 before repair)
     - -356
     - not run
     - not routed
     - not routed
     - 88,860 logic cells; 46% utilization (OpenROAD's figure)
   * - f5
     - cd7d12e
     - final flow of 718ecfc: die 5,220 x 1,305 um, placement repair with
       rebuffer-chain removal
     - placed, repaired
     - -2.272 (-8.454 before repair)
     - -620.5
     - about 550 hold buffers on the reference bank inputs, ideal clocks
     - not routed
     - not routed
     - 88,849 logic cells placed; floorplan check 48.0%
   * - h1
     - 3876aab
     - as f1, the flow's settings at the time
     - placed, repaired
     - -0.838 (-3.95 before repair)
     - -7.4
     - not run; recovery met (+0.30)
     - not routed
     - not routed
     - 91,978 logic cells; 49% utilization (OpenROAD's figure)
   * - h2
     - f4ad164
     - as h1
     - placed, repaired
     - -0.829 (-3.05 before repair)
     - -67.4
     - not run; recovery -0.10 at one unwrap product flop
     - not routed
     - not routed
     - 94,759 logic cells; 49% utilization (OpenROAD's figure)
   * - p2
     - 98d9952
     - first full pass: placement as h2 but with the scan enable free,
       tracks on the cell grid; stock tree (a buffer every 500 um); routed
       on Metal2 to Metal5
     - GDS
     - -0.648 placed; -0.662 after the tree; -0.812 at global route (flow's
       report, scan enable free)
     - -143.5 placed
     - -2.59 after the tree (axil reset synchronizer behind the tree's
       delay chain)
     - 0 (Metal2 41%, Metal3 36%)
     - 0 after 5 router iterations
     - 3,920 SRAM antenna diodes
   * - p3
     - 3f8936c
     - timing-driven global placement (``timing_driven_placement.rst``),
       own clock trunk, Metal3 to Metal5 kept 0.1 back in global routing
     - GDS
     - -0.009 placed (func constraints; -0.430 by the flow's report with
       the scan enable free); -0.191 after the tree; -0.270 at global
       route; -2.412 in sign-off of the routed design
     - -0.009 placed; -243 in sign-off
     - +0.050 after the tree, -0.024 at global route; -0.321 in sign-off
       at the fast corner (62 endpoints)
     - 0 (Metal2 40%, Metal3 30%)
     - 0 after detailed routing
     - 95,145 logic cells; 52.2% after routing (floorplan check)
   * - wrap45
     - 5856b77
     - ``SYNTH_WRAPPED_OPERATORS = 1``
     - failed in synthesis
     - 
     - 
     - 
     - 
     - 
     - the option needs ``OPENROAD_HIERARCHICAL``
   * - p4
     - 3f8936c
     - every stage repairs all failing endpoints, 20% electrical margins,
       a leaf for every SRAM clock pin (flow 3021e33)
     - GDS
     - +0.007 placed; +0.001 after the tree; -0.273 at global route;
       -2.177 in sign-off
     - -333 in sign-off
     - +0.050 after the tree; -0.245 in sign-off at the fast corner
     - 0 (Metal2 40.7%, Metal3 30.2%)
     - 0 after detailed routing
     - 95,145 logic cells; 1.871 mm2 of cells, 52.3%
   * - p5
     - 3f8936c
     - wire RC fitted to p4's extraction, 64 clock tap areas, a buffer at
       every scan output (flow 60c18b1)
     - GDS
     - -0.211 placed; 0.000 after the tree; -0.108 at global route; -0.043
       by the flow's extraction; -0.247 in sign-off
     - -1.66 in sign-off
     - +0.050 after the tree (fast corner alone); -0.108 in sign-off at the
       fast corner
     - 0 (Metal2 41.4%, Metal3 30.5%)
     - 0 after detailed routing
     - 95,145 logic cells; 1.896 mm2 of cells, 52.7%
   * - rel
     - 3f8936c
     - release run from a clean clone (4d8cd77, flow stages of 392a904):
       flops kept apart in synthesis, floorplan clock tree, chain ends at
       their pins, scan enable tree, SRAM ties beside their pins, clock nets
       on Metal4 and Metal5
     - GDS
     - +0.007 placed; +0.003 after the tree; -0.771 at global route;
       -1.211 in sign-off
     - -29.9 in sign-off
     - -0.056 in sign-off at the fast corner
     - 0 (Metal4 16.0%, Metal5 11.0%)
     - 0 after detailed routing
     - 96,198 logic cells at synthesis; 1.926 mm2 of cells, 53.2%
   * - p7-open
     - 3f8936c
     - flow of f0e306f with ``HMC_CHANNEL_OPEN`` empty: scan enable tree
       rebuilt after the clock tree, clock wire values from rel's trunk,
       hold margin 0.1 ns
     - global route (stopped)
     - -0.031 placed; -0.002 after the tree
     - not reached
     - +0.100 after the tree
     - 8 after 30 extra iterations (GRT-0116)
     - not routed
     - 3.422 mm2 design area after the tree, 52%
   * - p7
     - 3f8936c
     - flow of f0e306f: as p7-open, with column C's channels blocked but
       for 40 um below each macro
     - GDS
     - +0.007 placed; +0.001 after the tree; -0.141 at global route;
       -0.268 in sign-off
     - -2.61 in sign-off
     - met in sign-off
     - 0 (Metal4 16.2%, Metal5 8.0%)
     - 0 after detailed routing
     - 1.927 mm2 of cells, 53.2%
   * - p7eco
     - 3f8936c
     - p7 and one ECO round of 5e90023 that only resizes (25 cells, 2 hold
       buffers); release 1.1
     - GDS
     - -0.020 in sign-off (2 endpoints)
     - -0.03 in sign-off
     - met in sign-off (+0.031 at the fast corner)
     - 0
     - 0 after the ECO's routing
     - 1.928 mm2 of cells, 53.2%
   * - p8
     - 3f8936c
     - p7's routing and the ECO of efcbdc4, two rounds with the electrical
       step; release 1.2
     - GDS
     - +0.009 in sign-off
     - 0 in sign-off
     - met in sign-off (+0.031 at the fast corner)
     - 0
     - 0 after the ECO's routing
     - 1.928 mm2 of cells, 53.2%
   * - p9
     - 856a49e
     - full run with the output ``phase_summed``; the ECO of 08c6156, one
       round with the wire-stage buffer; release 1.3
     - GDS
     - +0.014 in sign-off
     - 0 in sign-off
     - met in sign-off (+0.023 at the fast corner)
     - 0
     - 0 after the ECO's routing
     - 1.934 mm2 of cells, 53.3%
   * - p10
     - 0e6e9a0
     - full run with the clear arcs timed (28f2804); the ECO of 8d0da76,
       whose one round was not kept
     - GDS
     - -0.183 in sign-off (22 endpoints)
     - -1.169 in sign-off
     - -0.092 in sign-off (1 endpoint)
     - 0 (Metal2 41.4%, Metal3 32.5%)
     - 0 after detailed routing
     - 1.938 mm2 of cells, 53.4%
   * - p10b
     - 0e6e9a0
     - p10's routing and the ECO of 388438b, one round with buffers only
       for hold; release 1.4
     - GDS
     - +0.020 in sign-off
     - 0 in sign-off
     - met in sign-off (+0.006 at the fast corner)
     - 0
     - 0 after the ECO's routing
     - 1.938 mm2 of cells, 53.4%
   * - p10c
     - 0e6e9a0
     - p10's routing and an ECO round that buffers the wire-bound failing
       SRAM pins only; not released
     - ECO round
     - +0.020 extracted
     - 0 extracted
     - met extracted (+0.006)
     - 0
     - not routed to GDS
     - not recorded
   * - p11
     - 0e6e9a0
     - full run from synthesis on 04e9e1e, whose ECO buffers every SRAM pin
       whose slew is made by its wire; routing equal to p10's; release 1.5
     - GDS
     - +0.019 in sign-off
     - 0 in sign-off
     - met in sign-off (+0.006 at the fast corner)
     - 0
     - 0 after the ECO's routing
     - 1.938 mm2 of cells, 53.4%

The CI run of a clean checkout of 04e9e1e (``.ci/run`` with an empty
``HOME``, 43 min 18 s) passed, with the placed database at -0.549 ns and
the floorplan check at 50.5%.

Records: ``ninth_pass.rst`` (p10c and p11, the release run; picture
``routed_p11.png``, drop maps ``ir_vdd_p11.png`` and ``ir_vss_p11.png``),
``eighth_pass.rst`` (p10 and p10b, release 1.4; picture
``routed_p10b.png``, drop maps ``ir_vdd_p10b.png`` and ``ir_vss_p10b.png``),
``first_placement.rst`` (v2, abc45, booth45 and the repair trial),
``placement_repair.rst`` (f1, f5, h1 and h2), ``timing_driven_placement.rst``
(p3), ``first_full_pass.rst`` (p2 and p3 to GDS and sign-off),
``second_pass.rst`` (p4 to GDS and sign-off, and the post-route ECO tried
on it; picture ``routed_p4.png``), ``third_pass.rst`` (the complete
sign-off of p4, the wire RC fit and p5), ``fourth_pass.rst`` (rel, the
release run; picture ``routed_rel.png``, drop maps ``ir_vdd_rel.png`` and
``ir_vss_rel.png``), ``seventh_pass.rst`` (p9, release 1.3; pictures ``routed_p9.png``,
``ir_vdd_p9.png`` and ``ir_vss_p9.png``), ``sixth_pass.rst`` (p8; pictures ``routed_p8.png``, ``ir_vdd_p8.png`` and ``ir_vss_p8.png``), ``fifth_pass.rst`` (p7, p7-open and p7eco; pictures
``clock_tree_p7.png`` and ``routed_p7.png``, drop maps ``ir_vdd_p7eco.png``
and ``ir_vss_p7eco.png``). Pictures
of p3: ``routed_p3.png``, ``congestion_p3.png``. Picture: ``placed_h1.png`` (h1, made
by ``make picture``).
