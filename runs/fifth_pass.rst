Fifth full pass (p7)
====================

Run p7 is a clean clone of f0e306f taken through ``make final`` on eight
threads (seven up to global routing). Run p7-open is the same commit with
``HMC_CHANNEL_OPEN`` empty, started beside it and stopped after global
routing. Both start from the findings on run rel below.

Causes found on run rel
-----------------------

Routed detours in column C
^^^^^^^^^^^^^^^^^^^^^^^^^^

Global routing of rel read 3 ns worse than placement (-2.968 ns before its
repair, against +0.003 ns after the tree), and its worst paths ran through
nets of 260 to 280 fF. Comparing each routed net of rel with its pins'
bounding box showed where the wire went:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 2-pin nets over 100 um
     - routed / bounding box, median
     - 90th percentile
   * - 0 to 3,000
     - 938
     - 1.00 to 1.01
     - 1.04 to 1.15
   * - 3,000 to 3,500
     - 656
     - 1.02
     - 2.03
   * - 3,500 to 4,000
     - 584
     - 1.02
     - 4.00
   * - 4,000 to 5,500
     - 683
     - 1.00 to 1.02
     - 1.03 to 1.31

Column C stacks four SRAMs (x 3,317 to 4,102 um) with a channel of about
160 um below each. The placer had filled those channels with solver logic
(235 to 381 solver flops a channel). The SRAMs block Metal1 to Metal4, and
Metal5, the only layer over them, runs east-west, so a net from one
channel to the next must pass round a macro's end. Two-pin nets of 220 to
250 um routed 1,600 to 2,600 um (``net29128``, ``net39898``), and global
routing needed 30 extra iterations against overflow there.

The fix blocks each channel of column C for placement, except a band of
40 um below the macro above it, whose pins face that band
(``HMC_CHANNEL_OPEN``, ``flow/macros.tcl``). The side strips of the column
stay open.

Clock gate copies on one scan enable leaf
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scan enable tree was built at placement, and the tree stage then copied
clock gates by zone, each copy joining its original's enable net. One
``buf_2`` leaf (``scan_enable_1_750``) drove 308 pins over 15 mm of wire,
which gave the 522 slew misses of rel (18.2 ns at the slow corner). The
tree is now taken down and built again after the clock tree
(``flow/scan_enable_rebuild.tcl``). On rel's tree database the rebuild
gave 13,574 loads, fanout 8 and a worst slew of 0.41 ns.

Clock wire values
^^^^^^^^^^^^^^^^^

Both balancing steps of the tree estimate every clock net with one wire
resistance and capacitance, fitted on p4. Rel's extraction, by net kind:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - length (um)
     - slow C (fF/um)
     - R (ohm/um)
     - Metal4 and Metal5
   * - root, spine, columns, risers, branches
     - 169
     - 68,996
     - 0.097 to 0.108
     - 0.96 to 1.94
     - 96%
   * - tree builder nets
     - 3,517
     - 247,935
     - 0.148
     - 4.33
     - 28%
   * - leaf stages
     - 1,546
     - 14,019
     - 0.155
     - 9.30
     - 24%
   * - value in use (p4 fit)
     - 
     - 
     - 0.190
     - 2.51
     - 

The spaced trunk had half the fitted capacitance, so the far zones, with
the longest trunk, were estimated late and came out early, which set
rel's skew of 0.840 ns. ``flow/fit_layer_rc.py`` now takes the clock values
from the trunk nets, and ``flow/layer_rc.tcl`` was refitted on rel
(clock 1.50 ohm/um and 0.119 fF/um at the slow corner; the signal and
layer values moved by under 5%). The builder's nets are short, and their
pins outweigh their wire.

Hold margin
^^^^^^^^^^^

Rel missed hold by 0.056 ns at the fast corner on scan data pins, with a
margin of 0.05 ns at every repair. The margin is now 0.1 ns.

Channels blocked or open
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - rel
     - p7-open
     - p7
   * - design area after the tree, macros included
     - 3.428 mm2, 53%
     - 3.422 mm2, 52%
     - 3.432 mm2, 53%
   * - setup after placement repair (ns)
     - +0.007
     - -0.031
     - +0.007
   * - setup after the tree (ns)
     - +0.003
     - -0.002
     - +0.001
   * - setup at global route, before repair (ns)
     - -2.968
     - not reached
     - -1.790
   * - global routing
     - 488 s, 30 extra iterations, no overflow left
     - 30 extra iterations, overflow 8 left (GRT-0116, stopped)
     - 44 s, no overflow
   * - wire length (m)
     - 9.61
     - 9.70
     - 9.25
   * - Metal5 usage
     - 11.0%
     - 10.9%
     - 8.0%
   * - setup after global route repair (ns)
     - -0.771
     - not reached
     - -0.141
   * - hold after global route repair (ns)
     - -0.021
     - not reached
     - +0.098

The worst path of p7 at global routing is an SRAM read, from
``u_pad_bank0`` to ``u_solver.pad_read0[18]`` (6.78 ns clock to output at
the slow corner, -0.065 ns), followed by the pad tracker's z compare
(-0.032 ns).

Run p7 after routing
--------------------

Detailed routing with its antenna rounds ended with no violation, about as
long as rel's. The project's checks on the final database:

::

   PASS utilization: 53.2% (cells 1.927 mm2, macros 1.541 mm2, core 6.520 mm2; target 52.0% +- 5.0)
   PASS macro_channels: narrowest channel 157.2 um (at least 80.0)
   PASS scan_chains: 8 chains of 1648 to 1650 flops (1650, 1649, 1649, 1649, 1648, 1649, 1649, 1650), spread 2 of at most 10
   clk sinks: 13094, min 1.959 ns, max 2.395 ns
   PASS clock_skew: 0.436 ns (limit 0.6)
   PASS clock_insertion: 2.395 ns (limit 3.0)
   SCAN shift: 3316 clocks, 13343 bits checked, 0 wrong
   XPROP 700 cycles checked, data outputs unknown in 0

The self-tests of the clock, scan and four-state checks refused their bad
inputs in the same session.

.. list-table::
   :header-rows: 1

   * - figure (slow corner, extracted)
     - rel
     - p7
   * - clock skew over all sinks
     - 0.840 ns
     - 0.436 ns
   * - clock insertion
     - 2.841 ns
     - 2.395 ns
   * - worst setup (sign-off)
     - -1.211 ns, 74 endpoints
     - -0.268 ns, 20 endpoints
   * - worst hold, fast corner (sign-off)
     - -0.056 ns, 9 endpoints
     - met
   * - pins over slew
     - 522
     - 7
   * - pins over capacitance
     - 10
     - 3

The trunk estimate now matches its extraction, so the far zones no longer
arrive first. The remaining setup misses are in the solver's scaling and
moment paths, each with one small cell driving a long net (``_334394_``, an
``inv_1``, into 183 fF, 0.89 ns). The slew misses are all SRAM inputs,
against the SRAM's 0.595 ns (``u_pad_bank0`` ``A_DIN[47]`` at 1.03 ns,
others of both pad banks and of the accumulator banks of lanes 0 and 1),
and the capacitance misses are ``u_solver.mom_read1[28]`` (317 fF) and ``u_mom_bank0``'s
``A_DOUT[13]`` (69 fF against 64).

The ECO's first measurement of p7 (round 0, its own extraction and one
corner a session) agreed with sign-off exactly: -0.2678 ns over 20
endpoints (TNS -2.612 ns), hold met, 7 slew and 3 capacitance pins.

Post-route ECO
--------------

The ECO loop was first tried on a copy of rel's routed database. Its round
0 matched sign-off exactly (-1.2109 ns over 74 endpoints, hold -0.0563 ns
over 9, 522 slew and 10 capacitance pins). Round 1 stopped in its routing
session with ODB-0370, since the scan enable buffers are do-not-touch and
odb refuses to disconnect their pins. The mark is now lifted while nets are
renewed and set again after (c5a10d5). The rerun on rel was stopped when p7
was ready, and its result was not kept.

On p7 (run p7eco, a copy of p7's build, one round each):

.. list-table::
   :header-rows: 1

   * - round
     - repairs
     - estimate after repair
     - setup after routing, extracted
     - slew / capacitance pins
     - minutes
     - kept
   * - 0, as routed
     - 
     - 
     - -0.268 ns, 20 endpoints
     - 7 / 3
     - 2
     - 
   * - 1, first try
     - repair_design (80 buffers in 70 nets, 46 of them for fanout),
       setup repair with buffering
     - +0.004 ns
     - -0.567 ns, 10 endpoints (TNS -1.39 ns)
     - 6 / 3
     - 46
     - no
   * - 1, resizing only
     - setup repair by resizing (25 cells), hold repair (2 buffers)
     - +0.004 ns
     - -0.020 ns, 2 endpoints (TNS -0.032 ns)
     - 7 / 2
     - 33
     - yes

In the first try the worst path ran through ``fanout45226``, a ``buf_1``
that repair_design had added for a fanout limit, driving 279 fF in
1.6 ns. The resizer counts the SRAM antenna diodes as fanout, which
sign-off does not, and every new net is estimated from its placement
although it routes far longer. A round now only resizes
(``ECO_SIZE_ONLY = 1``), so every net keeps its extracted wire, and its
estimate held to within 0.03 ns. Detailed routing of the round took 25
minutes. Run p7eco, round 1, is the release: ``make final`` now takes
one ECO round (``FLOW_ECO = 1``, ``ECO_ROUNDS = 1``).

A second round was not run, since it and a new sign-off would not have
ended within the session. It is the next step for the last 0.02 ns.

Sign-off of p7 and p7eco
------------------------

Both were judged by ``signoff run signoff/hmc.toml -j 8 --record`` from the
project folder, p7eco last, so ``runs/signoff.csv`` holds p7eco's figures.
The first sign-off of p7 was stopped by the kernel's out-of-memory killer
while the ECO of rel, the ECO of p7 and the strict antenna deck ran beside
it, and was run again with the rel ECO and the antenna deck stopped.

::

   SIGNOFF OPEN hmc (not signed off): 26 passed; open: slack, electrical, goals; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  slack        38 of 39 items passed, 895 s
           fail setup/func/slow_1p08V_125C: -0.020448 ns (at least 0), u_pad_bank0.u_macro/A_DOUT[43] to u_solver.pad_read0[43]$_DFF_PN0_/D; 2 of 27533 endpoints miss, by 0.03194 ns in all
   OPEN  electrical   13 of 19 items passed, 871 s
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_pad_bank0.u_macro/A_DIN[47] 0.9899 ns (at most 0.5952), u_pad_bank0.u_macro/A_DIN[63] 0.8177 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_solver.mom_read1[28]$_DFF_PN0_/Q 316.6 fF (at most 300), u_mom_bank0.u_macro/A_DOUT[13] 69.06 fF (at most 64)

.. list-table::
   :header-rows: 1

   * - figure
     - rel
     - p7
     - p7eco
   * - verdict
     - OPEN, 25 pass
     - OPEN, 26 pass
     - OPEN, 26 pass
   * - worst setup, slow (ns)
     - -1.211 (74)
     - -0.268 (20)
     - -0.020 (2)
   * - worst hold (ns)
     - -0.056 (9, fast)
     - +0.015 (fast)
     - +0.031 (fast)
   * - pins over slew / capacitance, slow
     - 522 / 10
     - 7 / 3
     - 7 / 2
   * - clock skew / latency in sign-off (ns)
     - 0.787 / 2.356
     - 0.417 / 2.103
     - 0.417 / 2.102
   * - port skew (ns)
     - 0.384
     - 0.204
     - 0.204
   * - power, virus run (mW)
     - 89.28
     - 85.07
     - 85.08
   * - of it clock (mW)
     - 42.98
     - 39.23
     - 39.23
   * - IR drop VDD / VSS (mV)
     - 7.85 / 8.28
     - 7.08 / 7.42
     - 7.08 / 7.42
   * - routed wire (m), vias
     - not recorded
     - not recorded
     - 7.18, 880,558

The lock check passes when sign-off runs from the project folder. The
project's checks on p7eco's final database repeat p7's (floorplan at
53.2%, clock skew 0.436 ns and insertion 2.393 ns, 13,343 scan bits with
none wrong, no unknown data output in 700 cycles).

Not checked on p7 and p7eco: the strict antenna deck (stopped to free
memory), the views and the kit's extra DRC decks.
