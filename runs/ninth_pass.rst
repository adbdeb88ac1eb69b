Ninth pass (p10c and p11)
=========================

Release 1.4 (run p10b) failed sign-off's ``electrical`` check on two inputs
of ``u_mom_bank0`` over the slew limit after the post-route ECO. Run p10c is
an ECO round with a first version of the repair below, on a copy of p10's
routed build. Run p11 is a full run from synthesis on a new build machine,
``make final`` on 04e9e1e. Its routed database read exactly p10's figures
(setup -0.1835 ns over 22 endpoints, TNS -1.169 ns, hold -0.0921 ns, the
same two slew pins), and its ECO round is the only stage whose scripts
differ from p10b's.

Cause
-----

``u_mom_bank0`` and ``u_mom_bank1`` stand at the foot of column C, one above
the other (y = 181 to 300 um and 457 to 576 um), with their pins on their
bottom edges near x = 3,705 um. One net drives the address and enable pin of
both banks. The drivers of ``A_ADDR[3]`` and ``A_MEN`` (``wire44156`` and
``wire47709``, both ``buf_8``) sit at y = 684 to 691 um, above
``u_mom_bank1``, so each net runs round one macro to reach ``u_mom_bank1``
and round both to reach ``u_mom_bank0``. The limit binds at the slow corner
(0.595 ns, against 0.476 typical and 0.380 fast). With the extracted
parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - database
     - drivers
     - driver slew (ns)
     - ``A_ADDR[3]`` (ns)
     - ``A_MEN`` (ns)
   * - p10 and p11, routed
     - ``buf_8``
     - 0.280, 0.266
     - 0.607
     - 0.597
   * - p10b, after the ECO
     - ``buf_16``
     - 0.07
     - 0.815
     - 0.625
   * - p11, after the ECO
     - ``buf_8``, then a ``buf_2`` beside each SRAM pin
     - 0.086, 0.070 (the new buffers)
     - 0.115
     - 0.093

Taking a pin's slew as the root sum of squares of the driver's and the
wire's own, the wire makes 0.539 ns of ``A_ADDR[3]``'s 0.607 on p10, so no
driver could bring the pin under the limit. Two things made p10b worse than
its own estimate of 0.500 and 0.494 ns:

- the ECO estimates a resized driver's nets from the placement, as a tree
  between the pins that does not see the way round the macros, and found
  0.17 pF where extraction gives 0.35 to 0.40 pF
- a resized cell's nets lose their wires and are routed anew, and the new
  route of ``A_ADDR[3]`` went round the east end of ``u_mom_bank0``, to
  x = 4,105 um, longer than the route it replaced

Repair
------

The ECO's electrical step (``flow/eco_electrical.tcl``) now compares the
wire's share of each failing pin's slew with the driver's. Where the wire
makes more of it, the pin gets a ``buf_2`` beside it, which drives that pin
and the antenna diodes next to it, and the driver is left as it is. The long
wire then ends on a cell input, whose limit is far above the SRAM's.

The first version buffered only the failing pins (run p10c). Buffering
changes the net's pins, so the net is routed anew, and on p10c the other
SRAM pin of each net, ``u_mom_bank1`` ``A_ADDR[3]``, went from 0.53 to
0.71 ns at the slow corner (0.44 fast, 0.55 typical) while ``u_mom_bank0``'s
pins came to 0.117 and 0.090 ns. The step now also buffers every other macro
input on such a net whose slew is mostly wire (04e9e1e). The rule acts on any
pin whose slew the wire makes, not on these two.

On p11 the step found the same two pins and buffered four:

::

   FLW eco electrical: u_mom_bank0.u_macro/A_ADDR[3] (slew): wire slew 0.539, driver 0.280, buffer beside it (wire44156 sg13g2_buf_8)
   FLW eco electrical: u_mom_bank1.u_macro/A_ADDR[3] (slew): wire slew 0.437, driver 0.280, buffer beside it (wire44156 sg13g2_buf_8)
   FLW eco electrical: u_mom_bank0.u_macro/A_MEN (slew): wire slew 0.534, driver 0.266, buffer beside it (wire47709 sg13g2_buf_8)
   FLW eco electrical: u_mom_bank1.u_macro/A_MEN (slew): wire slew 0.409, driver 0.266, buffer beside it (wire47709 sg13g2_buf_8)
   FLW eco electrical: 0 drivers resized, 4 buffers, 0 violations left

The buffers' inputs see 0.51 to 0.68 ns at the slow corner and their
outputs drive 0.083 to 0.115 ns into the four SRAM pins.

.. list-table::
   :header-rows: 1

   * - run, round
     - setup, extracted (ns)
     - hold (ns)
     - slew / capacitance pins
     - minutes
     - kept
   * - p10c, 1
     - +0.020
     - +0.006
     - 1 / 0
     - not recorded
     - not released
   * - p11, 0 (routed)
     - -0.1835 (22 endpoints)
     - -0.0921
     - 2 / 0
     - 2
     - routed
   * - p11, 1
     - +0.0190
     - +0.0063
     - 0 / 0
     - 32
     - yes

Sign-off
--------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` on a clean checkout of
eceebd0, whose build held run p11, kept every flow stage. With the pending
row of the miss still in place, the first attempt on 04e9e1e failed
``electrical`` on that row alone (``nothing fails under the pending row
hmc:electrical: remove the row``) and was stopped. Before and after, at the
slow corner:

::

   p10b  FAIL  electrical   13 of 19 items passed, 818 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mom_bank0.u_macro/A_ADDR[3] 0.8151 ns (at most 0.5952), u_mom_bank0.u_macro/A_MEN 0.6254 ns
   p11   PASS  electrical   19 of 19 items passed, 888 s
   p11   PASS  slack        39 of 39 items passed, 892 s
   SIGNOFF PASS hmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=85.946 ... setup_slack_ns=0.018982 hold_slack_ns=0.006322 ...

Recovery is +0.184 ns and removal +0.296 ns at worst. The IR drop is
7.00 mV on ``VDD`` and 7.51 mV on ``VSS`` at 85.95 mW. The project's layout
checks ran inside the same ``make signoff`` and passed, each self-test
refusing its bad input:

::

   PASS utilization: 53.4% (cells 1.938 mm2, macros 1.541 mm2, core 6.520 mm2; target 52.0% +- 5.0)
   PASS scan_chains: 8 chains of 1649 to 1650 flops (1650, 1650, 1649, 1650, 1649, 1649, 1650, 1650), spread 1 of at most 10
   PASS clock_skew: 0.381 ns (limit 0.6)
   PASS clock_insertion: 2.276 ns (limit 3.0)
   PASS current_density: 1521988 rows on VDD and VSS, worst 90.2% of the limit on VSS Metal1 at (4708.812, 672.840)
   RESET PATHS slow core to clk setup: worst slack 0.075 ns at u_mom_bank1.u_macro/A_DIN[27]
   SCAN shift: 3316 clocks, 13339 bits checked, 0 wrong
   XPROP 700 cycles checked, data outputs unknown in 0
   XPROP PASS

``make antenna-strict`` on p11's GDS, which failed p9's with six gates up to
a cumulative ratio of 203.4, finds no marker:

::

   PASS antenna_strict: 0 markers, worst cumulative ratio 0.0 (at most 200)

The worst slew is now ``u_solver.u_ref_bank`` ``A_ADDR[2]`` at 0.589 ns
against 0.595 ns at the slow corner, a net that the ECO did not touch, and
``u_mom_bank0`` ``A_ADDR[4]`` at 0.306 ns against 0.380 ns at the fast
corner.

Views
-----

The views had last been built for p9. On p11 their shift SDC failed its own
check: 116 ports came out 2.13 ns better than with the project's SDC at the
slow corner. The view was written from ``shift.sdc`` alone, while sign-off's
``shift`` mode also reads ``shift_reset_outputs.sdc``, and a
``set_max_delay -ignore_clock_latency`` to an output still counts the
output's budget from its reference pin, which the view's numbers count from
the ``clk`` port. The views now read both files, and each output of such a
bound gets a bound of its own, lowered by the arrival its budget lost. The
check then found all 308 ports at the project's slacks. ``make
views-figures`` reported the reset pin's 6.667 ns as the shift ports' setup
slack at the slow corner, so the reset pins are now reported apart (13.318 ns
for the data ports).

Each timing model is within 84.5 ps of the whole block at the slow corner
(57.4 typical, 32.3 fast), inside the check's limit, on the early output
times of ``s_pix_tready`` and ``phase_summed``. On p9 the models were within
1.2 ps. At ``s_pix_tready`` the block's earliest output change is 3.262 ns
after the clock and the model's 3.346 ns, so the model is optimistic for the
chip's hold there, but both lie far above the budget's 0.0 ns. The cause of
the wider spread was not looked into.

Not done or unmet
-----------------

- The flow's stages before the ECO read ``shift.sdc`` without
  ``shift_reset_outputs.sdc``, so their ``shift`` setup figures are not
  sign-off's.
- The worst slew keeps 6.6 ps to its limit, on a net the repair does not
  touch, because its slew is below the limit.
- The reset tree is still a line of up to 20 small buffers. The paths
  through the registers it clears keep +0.075 ns into ``u_mom_bank1``
  ``A_DIN[27]``.
- ``drc`` still leaves out the kit's extra decks, and the GDS has no metal
  density fill.
- The timing models differ from the whole block by up to 84.5 ps, against
  1.2 ps on p9, inside the check's limit. The cause was not looked into.
- Run p10c's routed round was not taken to GDS or sign-off, and its stage
  times were not recorded.
