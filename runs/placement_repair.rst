Placement with timing repair
============================

Runs f1, f5, h1 and h2 use an outline sized for the measured area (f1 a
trial die of 5,320 x 1,330 um, the others 5,220 x 1,305 um), ``-booth``,
and the flow's placement-stage ``repair_timing`` after scan stitching. f5
and h2 also remove runs of more than four single-load rebuffer cells after
repair: in f1 a chain of 48 cost one accumulator path about 5.4 ns, and
removing the chains offline took f1 from -1.960 to -1.234 ns. On the final
die and the same RTL, f5 reads -2.272 ns after repair (TNS -620 ns): the
final die spreads the pixel input and legalisation after repair costs about
0.6 ns.

f1 (cd7d12e) went from -7.67 ns before repair to -1.96 ns after, TNS -356
ns on 1,222 endpoints. The flow's per-unit report after repair::

    FLW   u_solver            922 endpoints  worst   -1.960 ns
    FLW   u_pixel_in          119 endpoints  worst   -1.516 ns
    FLW   g_lane[2].u_unwrap   10 endpoints  worst   -1.079 ns
    FLW   u_regs               56 endpoints  worst   -1.009 ns
    FLW   u_mom_bank0          17 endpoints  worst   -0.985 ns

The solver's worst path was still a ripple chain: technology mapping had
folded the written-out prefix adder of the accumulator back into about 60
NAND stages. Keeping every second prefix level as a mapping boundary fixed
it (4283c34). Pixel input then registered the port beat before any decode,
the bank pins were driven from registers, and the unwrapper's multiply was
split (3876aab, 1111c4e).

h1 (3876aab) went from -3.95 ns to -0.838 ns, TNS -7.4 ns on 70 endpoints,
with reset recovery met (+0.30 ns)::

    FLW   u_pixel_in            1 endpoints  worst   -0.838 ns
    FLW   g_lane[1].u_unwrap    5 endpoints  worst   -0.437 ns
    FLW   u_solver             43 endpoints  worst   -0.421 ns
    FLW   g_lane[2].u_unwrap    6 endpoints  worst   -0.304 ns
    FLW   u_moments             7 endpoints  worst   -0.138 ns
    FLW   u_pad_tracker         3 endpoints  worst   -0.137 ns

==========  ==========  ========  ==========
run         WNS (ns)    TNS (ns)  endpoints
==========  ==========  ========  ==========
f1          -1.96       -356      1,222
h1          -0.838      -7.4      70
==========  ==========  ========  ==========

The remaining h1 misses were fixed in the RTL afterwards and are not yet
measured by a placement: ``s_pix_tready`` from registered position flags
(the interlock), the unwrapper split (1111c4e), the accumulator's digit
shift and inversion moved into the product stage and the divisor triple on
a kept adder (f4ad164). Hold, clock tree and routing have not run.

h2 (f4ad164) measured those fixes: -3.05 ns before repair, -0.829 ns after,
TNS -67.4 ns on 289 endpoints. Pixel input (-0.35 ns), the unwrapper (-0.10
ns) and the accumulator's digit path are largely gone, but repair, which
stops after a tenth of the violating endpoints, left more of the solver
than in h1::

    FLW   u_solver                   219 endpoints  worst   -0.829 ns
    FLW   g_lane[0].u_lane.u_cordic   10 endpoints  worst   -0.586 ns
    FLW   u_pad_tracker               27 endpoints  worst   -0.480 ns
    FLW   g_lane[2].u_lane.u_cordic   10 endpoints  worst   -0.375 ns
    FLW   u_pixel_in                   1 endpoints  worst   -0.347 ns

The worst path now runs from the accumulator through its own base select
and the 136-bit add (``acc[24]`` to ``acc[59]``), with single gates of 0.9
to 1.7 ns on long wires, so the accumulator's placement and sizing, not its
logic depth, is the next fix. The CORDIC two-step stages (-0.59 ns) and the
pad tracker's record sums (-0.48 ns) follow. Logic cells rose to 94,759 with
the kept prefix levels and the extra pipeline registers, close to the
sign-off bar of 96,000.
