Seventh pass (p9)
=================

Run p9 is a full run from synthesis (``make final`` at 856a49e, with the
bench of 4945d56), after the RTL change below. Its flow scripts are p8's.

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
