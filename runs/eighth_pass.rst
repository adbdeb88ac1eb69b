Eighth pass (p10 and p10b)
==========================

Run p10 is a full run from synthesis, ``make final`` on a clean clone of
28f2804, after two RTL repairs and the timing of reset assertion across the
clocks. Its ECO was restarted at 8d0da76 on the same routed database, and
its one round was not kept. Run p10b is the ECO of 388438b on a copy of
p10's build, where every stage up to routing was kept. ``make signoff``
ran on a clean checkout of each (4d09305 for p10, 388438b for p10b) whose
build held the run, and kept every flow stage.

Queued field closes
-------------------

Two faults of the input let one field's sums or close run into another's.

- The frame-11 interlock was built from ``solver_busy`` alone, which is low
  while the solver passes through DRAIN and IDLE between two queued jobs. A
  tile whose field closed behind an aborted one then streamed frame 11 into
  banks that the queued field still owned, and that field's verdicts carried
  the new tile's pixels.
- The solver's three close queues are four entries deep and write at head
  plus count, so a fifth waiting close overwrote the oldest one, and a
  well-formed field took the incomplete flag of an aborted one.

``hmc_pixel_in`` now counts every field close from its token's entry until
the solver takes it (``close_taken``). The interlock holds while that count
is not zero as well as while the solver is busy, and the port is held unless
the solver's queue can take the held token, the beat at the port and one
more beat (two closes each at most). A well-formed stream never stalls for
it: all twelve bench runs pass with virus at 3.000 pixels a cycle, verdict
latency 4,552 cycles and phase latency 17 cycles, as before.

The bench gained two cases, played by the ``close_pair`` run after its own,
since the design check allows twelve runs. On the RTL before the repair:

::

   queued_closes: Assertion failed in hmc_tb.dut.banks_not_shared (D's tile end)
   close_burst:   Assertion failed in hmc_tb.dut.u_solver.queue_bound
   without assertions:
   BENCH FAIL queued_closes, cycle 20464: verdict 32 mismatch ... seen 0003e49f900141800 (... count 20 volume 4082169)
   BENCH FAIL close_burst, cycle 11284: verdict 0 mismatch ... seen 000024639002d1200 (... incomplete 1 ...)

Both pass on the repaired RTL.

Reset assertion across the clocks
---------------------------------

OpenSTA leaves preset and clear arcs out unless ``sta_preset_clear_arcs_enabled``
is set, and neither the constraints nor sign-off set it. A register that one
synchronized reset clears was therefore never timed into the other clock's
registers, although the specification keeps every crossing a timed path.

Both SDCs now switch the arcs on (``write_sdc`` keeps the setting, so every
stage of the flow times them too). In ``func`` the paths from each
synchronizer's second stage through a register it clears into a register
that the same reset clears are false, since such a register ignores D until
an edge after the release. The registers are found by tracing the reset
net through the bypass mux and the buffer tree. Recovery and removal stay
timed. Paths into the other clock, the SRAMs, the clock gates and the ports
are timed. In ``shift`` the 20 ns bound from the reset pins covers the
cleared registers.

Three flow faults came out of it:

- ``scan_replace`` swaps every flop, and the swapped flops dropped out of the
  exceptions, so ``2_1_floorplan.sdc`` held a ``set_false_path -from`` with
  no object and the next stage stopped (STA-0562).
- Taking the exceptions down before the swap with ``unset_path_exceptions``
  took over 30 GB and was killed. Synthesis now reads the constraints with
  ``HMC_BEFORE_SCAN`` set, which leaves the exceptions out, and
  ``scan_replace.tcl`` reads them again after the swap.
- The floorplan's tie cells take their load's name, so a name pattern found
  two second stages. The pattern now matches flops only.

What the new paths look like at the slow corner, one corner a session
(``make reset-paths`` on sign-off's parasitics for the routed figures):

.. list-table::
   :header-rows: 1

   * - database
     - worst path through a cleared register (ns)
     - core reset into ``clk_axil`` (ns)
     - ``axil`` reset into ``clk`` (ns)
   * - placed, before repair, ideal clocks
     - -0.68 at ``u_pad_bank1`` ``A_DIN[25]``
     - +0.11
     - not reported
   * - placed, after repair
     - -0.90 at ``u_pad_bank1`` ``A_DIN[24]``
     - +0.48
     - not reported
   * - routed, before the ECO
     - -0.055 at ``u_mom_bank1`` ``A_DIN[27]``
     - +0.730
     - +0.830
   * - p10b, final
     - +0.066 at ``u_mom_bank1`` ``A_DIN[27]``
     - +0.882
     - +1.086

The placed database showed what the new arcs cost. The core reset reaches
its far registers through 20 buffers in a line, mostly ``buf_1`` and
``buf_2`` at a fanout of seven or eight, in 7.2 ns, and the placement's hold
repair then put two ``dlygate4sd3`` (1.4 ns) on the way from
``u_pad_tracker.x_high[24]`` to the SRAM input. Recovery alone had never
asked more of that tree. A trial ``repair_timing`` on that database fixed
every such path (+0.004 ns, 69 buffers and 66 resized cells), so the flow
was left to repair them at the tree, global route and the ECO like any
other path. Into the other clock the paths kept half a nanosecond or more
throughout.

The ECO's fast ``shift`` session of the first attempt read -2.540 ns at
``s_axil_arready`` over 228 endpoints. The clear arcs take each reset pin
through the registers it clears to the outputs, and ``shift.sdc``'s 20 ns
bound from the pins left those paths nothing beside the outputs' own 20 ns
budget. ``constraints/shift_reset_outputs.sdc`` gives them the whole shift
period (40 ns). Sign-off's ``shift`` mode and the ECO's ``shift`` sessions
read it after ``shift.sdc``. The stages before the ECO read ``shift.sdc``
alone and repair only ``shift`` hold, which the bound does not touch, so
the ECO was restarted on the same routed database.

Sign-off's exceptions check notes the new false paths as inside one clock,
in need of the project's proof. The proof is in the specification (Clocking
and reset): the capturing register's reset pin falls before the next edge,
since recovery is timed from the same stage, and rises only after it, since
the second stage stays low for at least one cycle and removal is timed.

Post-route ECO
--------------

The routed database read -0.184 ns of setup at the slow corner over 22
endpoints, all ordinary logic (``u_solver.clamp_right[0]`` to
``u_solver.shifted[14]`` the worst), -0.092 ns of hold at
``u_mom_bank1`` ``A_DIN[16]`` and two SRAM input pins 12 ps and 2 ps over the
slew limit (``u_mom_bank0`` ``A_ADDR[3]`` and ``A_MEN``).

The round resized 22 cells (+0.031 ns before routing), upsized the two
slew drivers to ``buf_16`` and mended the hold pin with a ``dlygate4sd3``.
After routing the hold was met but setup read -0.296 ns at the same SRAM
pin: the delay cell takes 1.1 ns at the slow corner on the path from the
core reset synchronizer through ``u_moments.mom_wdata1[16]``, which the
fast-corner hold session cannot see. The round was not kept, so run p10's
final database is the routed one. The ECO's hold sessions now use buffers
only (388438b), and ``make`` runs one round by default, as every release
did; run p10b is that ECO on p10's routed database.

.. list-table::
   :header-rows: 1

   * - run, round
     - setup, extracted (ns)
     - hold (ns)
     - slew / capacitance pins
     - minutes
     - kept
   * - p10, 0 (routed)
     - -0.184 (22 endpoints)
     - -0.092
     - 2 / 0
     - 2
     - routed
   * - p10, 1
     - -0.296 (2 endpoints)
     - +0.031
     - 2 / 0
     - 38
     - no
   * - p10b, 1
     - +0.020
     - +0.006
     - 2 / 0
     - 36
     - yes

Sign-off
--------

``make signoff JOBS=8 SIGNOFF_ARGS=--record`` on the clean checkout of
388438b, with ``signoff/pending`` empty, on p10b:

::

   PASS  slack        39 of 39 items passed, 823 s
   FAIL  electrical   13 of 19 items passed, 818 s
     fail slew/func/slow_1p08V_125C: 2 pins over; worst u_mom_bank0.u_macro/A_ADDR[3] 0.8151 ns (at most 0.5952), u_mom_bank0.u_macro/A_MEN 0.6254 ns
   SIGNOFF FAIL hmc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.020086 hold_slack_ns=0.006322 power_mw=85.942 cell_area_um2=1.9381e+06 bench_phase_latency_cycles=17

Recovery is +0.184 ns and removal +0.296 ns at worst (slow and fast
corners). The same command on 4d09305 for p10 ended ``SIGNOFF FAIL``, 27
passed, with slack (setup -0.183 ns over 22 endpoints, hold -0.092 ns at
one) and electrical (0.607 and 0.597 ns) failed.

``make signoff`` stops when sign-off fails, so on p10b the project's checks
were run on the same checkout afterwards, each with its self-test refusing
its bad input:

::

   PASS utilization: 53.4% (cells 1.938 mm2, macros 1.541 mm2, core 6.520 mm2; target 52.0% +- 5.0)
   PASS scan_chains: 8 chains of 1649 to 1650 flops, spread 1 of at most 10
   PASS clock_skew: 0.381 ns (limit 0.6)
   PASS clock_insertion: 2.276 ns (limit 3.0)
   SCAN shift: 3316 clocks, 13339 bits checked, 0 wrong
   XPROP PASS
   PASS current_density: worst 90.1% of the limit on VSS Metal1 at (4708.812, 672.840)

``make reset-paths`` on p10b with sign-off's parasitics:

::

   RESET PATHS slow core to clk setup: worst slack 0.066 ns at u_mom_bank1.u_macro/A_DIN[27]
   RESET PATHS slow core to clk_axil setup: worst slack 0.882 ns at u_axil.reg_addr[12]$_DFFE_PN0P_/D
   RESET PATHS slow axil to clk setup: worst slack 1.086 ns at u_regs.entry_high[31]$_DFFE_PN0P_/D
   RESET PATHS fast core to clk hold: worst slack 0.556 ns at g_lane[0].u_lane.u_acc_bank.u_macro/B_DIN[1]
   RESET PATHS fast axil to clk hold: worst slack 0.817 ns at u_regs.ref_addr[4]$_DFFE_PN0P_/D

The bench's 12 runs, coverage (99.8% of lines, 97.9% of branches) and
mutants (27 of 30, 18 of 20 in control logic, the same five survivors as
p9's draw) passed in the same run.

Not done or unmet
-----------------

- ``electrical`` fails on p10b: ``u_mom_bank0`` ``A_ADDR[3]`` reaches
  0.815 ns and ``A_MEN`` 0.625 ns of slew at the slow corner against
  0.595 ns (a third pin is over at the typical and fast corners). The
  routed database had 0.607 and 0.597 ns. The ECO's electrical step upsized
  both drivers (``wire44156``, ``wire47709``) from ``buf_8`` to ``buf_16``
  and estimated 0.500 and 0.494 ns, but the rerouted nets came out worse.
  The cause was not found in this session and no further round was run.
  ``signoff/pending`` lists the miss.
- ``make signoff`` stops when sign-off fails, so on both clean checkouts the
  project's layout checks did not run inside it. On p10b they were run as
  ``make layout-checks`` on the same checkout afterwards; on p10 they were
  not run.
- The flow's stages before the ECO read ``shift.sdc`` without
  ``shift_reset_outputs.sdc``. They repair only ``shift`` hold there, which
  the added bound does not touch, but their ``shift`` setup figures are
  not sign-off's.
- The views, the power and IR report and the integration notes are of p9
  and were not rebuilt for p10b. ``make antenna-strict`` was not run on
  p10b.
- ``drc`` still leaves out the kit's extra decks, and the GDS has no metal
  density fill.
- The reset tree is a line of up to 20 small buffers (7.2 ns to its far
  registers at placement), which the clear-arc paths into the SRAM inputs
  now bind. It was left to the repairs and not rebuilt as a tree.
