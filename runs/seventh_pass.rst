Seventh pass (p9)
=================

Run p9 is a full run from synthesis after the RTL change below. It was
started with p8's flow scripts at 856a49e and its routed build was then
finished with the ECO of 08c6156 (``make final ECO_ROUNDS=1`` on a clean
clone, where only the ECO and final stages were out of date).

Cause and fix
-------------

The requirement that a pixel's phase reaches the moment sums within 18
cycles of its last frame beat is a sign-off goal, ``bench_phase_latency_cycles``,
which sign-off takes from the bench's virus run. Up to p8 the bench measured
it with a probe on names inside the moment unit. Sign-off's design check
refuses that (``bench/inside``), and a netlist keeps no such names, so the
goal had no figure and stood in ``signoff/pending``.

No port showed when a beat enters the moment sums, so the latency could not
be measured from outside. We added the output ``phase_summed``: the moment
unit reports each beat it takes (``beat_summed``), and the top registers that
once more into the port. The bench now queues the cycle of every frame-11
beat that the input takes into a tile and pairs it with the next pulse. It
fails a run on a latency above 18 cycles, a pulse with no beat waiting, or a
beat that never enters. The port has the verdict stream's budget (3.8 ns
outside, ``func``), sits with the verdict pins at the east end of the south
edge, and is covered by the design review (R16) and the interface
specification (Phase observation).

::

   phase latency: worst 17, best 17 over 2048 beats
   FIGURE phase_latency_cycles 17

Every bench run measures it, with the same 17 cycles in all twelve.

Mutants
-------

With the new RTL, sign-off's mutation check caught 27 of 30 mutants over all
modules and 17 of 20 in control logic. We read every survivor. One could be
reached from the ports: with ``u_solver.dropped_head[1]`` inverted, a field
queued behind another takes the wrong dropped flag only when it was queued
and read on cycles of different parity. Run ``ninth_pad`` now closes the full
fields on even cycles and the aborted ones on odd cycles, with the verdict
stream ready, and fails on that mutant at verdict 100 (dropped flag 1 where 0
is expected). The control count is now 18 of 20. The others cannot be seen at
the ports:

.. list-table::
   :header-rows: 1

   * - register
     - change
     - why no test reaches it
   * - ``u_cordic.z_q`` (lane 0)
     - reset lost
     - a stage's ``z_q`` is read only by the next stage, on the edge that
       reloads it, and a stale value leaves the CORDIC while
       ``phase_valid`` is low, when nothing downstream takes it
   * - ``u_verdict_out.skid_valid``
     - reset lost
     - under reset its next value is 0, because the solver's reset holds
       ``ver_valid`` low, so the first clock edge inside a reset of the
       specified length clears it before ``m_ver_tvalid`` is released
   * - ``gate_open`` of lane 2's clock gate
     - stuck at 1
     - the gate is already open for every pair that passes, and the extra
       loads change only stages whose valid flag is low
   * - ``u_solver.sweep_addr[3]``
     - inverted
     - the bit also feeds the increment, so the sweep still writes zero to
       all 512 addresses in 512 cycles, in another order, while every access
       waits
   * - ``u_fringe_acc.pair_valid`` (lane 0)
     - reset lost
     - under reset it loads from ``add_valid``, which the reset holds low,
       so the first edge inside the reset clears it

The reasons for ``skid_valid`` were also run: with a reset pulse shorter
than a clock cycle the mutant fails the bench, and the interface
specification excludes such a pulse. The others rest on reading the RTL. The
``ninth_pad`` catch depends on the solver taking an odd number of cycles a
field (4,495); nothing in the bench reports if that changes.

Flow figures before the ECO
---------------------------

The flow's own figures read -0.077 ns of setup after the tree and -0.582 ns
at global route. The worst of those, ``u_regs.reg_ack`` to
``u_axil.s_axil_rvalid``, had the capture clock of ``clk_axil`` at 1.253 ns
against 2.431 ns at the launch. In a session with the slow corner alone the
same database read +0.005 ns, and that path +0.465 ns with the capture clock
through the whole tree. The flow's sessions load both corners, which mixes
the generated clock's latency. The hold buffers of global route still
loaded the path, so it was not free.

Post-route ECO
--------------

Two resizing rounds as on p8 left -0.278 ns: the stage ``_192289_``
(``sg13g2_nor4_2``, already its largest size) took 1.21 ns into 0.104 pF of
wire on the way to ``u_solver.magnitude_length``. We stopped that run and
added a step to the ECO's setup session (``flow/eco_electrical.tcl``): a
stage of a failing path whose driver has its largest size and spends more
than 0.6 ns on its net gets a ``buf_4`` beside the driver, which takes every
load. The step also found that the buffer names of a second round collided
with the first round's (``eco_electrical_1``), which stopped that session,
and names now count on.

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - setup, extracted (ns)
     - hold (ns)
     - slew / capacitance pins
     - minutes
   * - 0, as routed
     -
     - -0.313 (20 endpoints)
     - -0.003
     - 1 / 0
     - 2
   * - 1
     - resizing, one wire-stage buffer, the slew pin mended at its driver
     - +0.014
     - +0.023
     - 0 / 0
     - 26

Sign-off
--------

``signoff run signoff/hmc.toml -j 8 --record`` from the project folder at
26bab88, on p9's results, with ``signoff/pending`` empty:

::

   SIGNOFF PASS hmc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup_slack_ns=0.014419 hold_slack_ns=0.022638 power_mw=85.874 wire_length_um=7.275e+06
   bench_phase_latency_cycles=17 cell_area_um2=1.9345e+06 die_area_um2=6.8121e+06

The project's checks on p9's final database:

::

   PASS utilization: 53.3% (cells 1.934 mm2, macros 1.541 mm2, core 6.520 mm2; target 52.0% +- 5.0)
   PASS scan_chains: 8 chains of 1649 to 1650 flops, spread 1 of at most 10
   PASS clock_skew: 0.359 ns (limit 0.6)
   PASS clock_insertion: 2.328 ns (limit 3.0)
   SCAN shift: 3316 clocks, 13342 bits checked, 0 wrong
   XPROP PASS
   PASS current_density: worst 82.8% of the limit on VSS Metal1 at (4709.590, 650.160)
   FAIL antenna_strict: 6 gates over a cumulative ratio of 200, worst 203.4

Each self-test refused its bad input. The views were built from p9 with our
own extraction and every view check passed (models within 1.2 ps at 592 port
times).

Not done or unmet
-----------------

- ``make antenna-strict`` fails with six gates up to a ratio of 203.4, on
  ordinary long nets (p8 had 200.9). Sign-off's antenna check and the kit's
  deck pass. No diode ECO was tried.
- The flow's multi-corner figures before the ECO misread ``clk_axil``, as
  described above. The flow was not changed to time one corner a session.
- ``drc`` still leaves out the kit's extra decks, and the GDS has no metal
  density fill.
