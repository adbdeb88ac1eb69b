Second full pass (p4)
=====================

p4 is the frozen RTL (3f8936c) through the flow of 3021e33: every stage
repairs all failing endpoints (``TNS_END_PERCENT = 100``), the repairs aim
20% inside the slew and capacitance limits, and each SRAM clock pin has a
leaf of its own under the trunk. It ran on eight threads from synthesis to
GDS with the plain fill step, which is what ``make final`` builds. A
post-route ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``) was then
tried on the routed database; it is described at the end, and it is off
unless ``FLOW_ECO = 1``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result (flow's own report)
   * - synthesis to placement repair
     - 9 min
     - worst setup +0.007 ns at the slow corner, no failing endpoint
   * - tree and its repair
     - 4 min
     - setup +0.001 ns, hold +0.050 ns (placement parasitics); 833 hold
       buffers, 479 leaf pad buffers
   * - global route and repair
     - 15 min
     - no overflow (Metal2 40.7%, Metal3 30.2%, Metal4 13.7%, Metal5 9.4%);
       repair_design buffered 336 nets (231 slew, 133 capacitance and 21
       fanout violations found); setup -0.273 ns, every failing endpoint a
       scan enable pin timed at the core period, hold -0.008 ns
   * - detailed route with antenna repair
     - 71 min
     - 0 violations; one antenna diode added by repair
   * - fill, final report and GDS
     - 7 min
     -

Sign-off of p4
--------------

``signoff run signoff/hmc.toml -j 6`` on p4's final database, from a copy of
this tree at 3021e33 plus the ECO scripts (which ``make final`` does not
run). The run took 3 h 13 min and ended SIGNOFF FAIL: 24 checks passed,
rtl, drc and record failed, and slack, clocks and electrical are open.

.. list-table::
   :header-rows: 1

   * - check
     - p4
   * - lock, design, size, bench, structure, coverage, equiv, crossings,
       antenna, gatesim (24 items), parasitics, placement, corners,
       exceptions, constrained, sdc, grid, power, mutants, macros, lvs, ir,
       routing
     - pass; IR drop 7.00 mV (0.58%) on VDD and 7.07 mV (0.59%) on VSS
       against 1.6%
   * - slack
     - fail: setup -2.177 ns at the slow corner, ``u_solver.acc[27]`` to
       ``u_solver.acc[58]``, 561 of 26,769 endpoints, TNS -333 ns; hold
       -0.245 ns at the fast corner, 190 endpoints, worst
       ``u_solver.n_zero`` to a moment bank's ``A_DIN[20]``; hold -0.145
       ns at the slow corner on 3 endpoints from ``scan_in[5]``
   * - electrical
     - fail: 142 pins over the slew limit at the slow corner (worst 3.76 ns
       against 2.51), 60 over capacitance (459 fF against 300), and
       ``scan_out[4]`` without a buffer of its own
   * - clocks
     - fail: 221 clock pins over 150 ps of slew at the typical corner
       (worst 449 ps), port skew 0.524 ns against 0.5 on 2 of 251 port
       registers
   * - rtl
     - fail: 176 registers and 158 SRAM inputs differ, 23 undecided,
       2,517 registers unmatched by name
   * - drc
     - error: the extra0 and extra4 decks had not finished after 180
       minutes (patience 3); front-end, back-end, well and extra1, 2, 3
       and 5 decks found no marker
   * - record
     - fail: no ``runs/signoff.csv`` yet
   * - levels, frozen, rebuilt, faults; goals
     - not applicable; goals pass (2 of 2)

Against p3b the failing setup endpoints rose from 489 to 561 while the worst
fell from -2.80 to -2.18 ns; slew pins fell from 334 to 142, capacitance
pins from 154 to 60. The clock-pin slew misses moved from the moment banks'
shared leaf (gone) to clusters of the tree builder.

Classes of violation, largest first
-----------------------------------

1. Setup at the slow corner after routing. Global routing read -0.27 ns,
   on scan enable paths only; the flow's own extraction of the routed
   layout (OpenRCX, nominal) read -0.90 ns on functional paths, and
   sign-off, which extracts with 12% more capacitance at the slow corner,
   -2.18 ns. The difference sits on long routed nets with slews of 3 ns
   and more, so classes 1 and 2 share a cause.
2. Electrical: 20% margins cut the slew misses by more than half, but
   routed nets still exceed their estimates.
3. Hold at the moment banks' inputs at the fast corner (-0.245 ns). The
   flow's hold repair, on nominal parasitics, left +0.05 ns.
4. Clock-pin slew: clusters of up to eight flops whose buffer the tree
   builder placed up to 300 um away (for example
   ``clknet_4_6__leaf_clk_leaf_2_3``: buffer at y = 452 um, flops at
   y = 180 to 195 um). 76 nets carry the 384 pins over 150 ps at the slow
   corner.
5. ``rtl``: flat synthesis merged equal registers across the lanes and in
   the solver (for example ``u_solver.scale_pick[2]`` has no register of
   its own), so the differing registers read registers that have no
   namesake. The final netlist passes the bench (gatesim) and equals the
   synthesized netlist (equiv); the cause is not yet proved.
6. ``scan_out[4]``: the last flop of chain 4 also feeds logic.

Post-route ECO (tried, not finished)
------------------------------------

The ECO stage extracts the routed database in a session of its own, then
adds a buffer near the far loads of every clock net with a sink over 150 ps
at the slow corner, gives each output port that meets logic a buffer of
its own, and runs repair_design, repair_timing for setup (scan enable held
at 0, as functional sign-off holds it) and for hold. On p4 it read, by its
own extraction and estimates:

.. list-table::
   :header-rows: 1

   * - point
     - setup (scan enable 0)
     - hold
     - slew, capacitance pins
   * - extracted, before
     - -0.897 ns
     - -0.049 ns
     - 93, 26
   * - after 128 clock and 2 port buffers
     - -0.897 ns
     - -0.026 ns
     - 93, 26
   * - after repair_design
     - -1.824 ns
     - -0.026 ns
     - 67, 8
   * - after setup and hold repair
     - +0.005 ns
     - +0.050 ns
     - 67, 7

It changed 247 cells and 860 nets. Routing took four attempts, each fixing
what stopped the one before. In the first (before the clock and port
buffers, 126 cells added) the incremental global router left the nets that
the repairs had created unrouted, since it knew only the nets it had loaded
routes for; those nets now go to a session of their own and are made anew
there, so that the router sees them. The second and third stopped on a
clock leaf net with heap underflow (GRT-0183), with and without the tree's
non-default rule carried over to the renewed nets; the rule is now taken
off every net. The fourth routed globally and reached 22 detailed-routing
violations after 26 iterations (24,114 at the first), and was stopped for time. No database of the ECO has
been judged by sign-off, so its figures above are estimates only; in
particular repair_design made the estimated setup worse before setup
repair recovered it, and the 67 slew pins it left are not yet explained.

Pictures: ``routed_p4.png`` (Metal3 green, Metal4 orange, Metal5 red).

CI (``.ci/run``, empty HOME) on a clean clone of e2a3732, the flow commit
of this pass, passed in 23 minutes.
