First placement of the whole design
===================================

The first placement with the real solver (run v2, RTL 3d9e390) met every
structural target of the flow but missed timing by far and overfilled the
core.

- Scan: 12,027 flops in eight chains of 1,503 to 1,506, no unconstrained
  endpoint.
- Utilization 68.1% (cells 1.653 mm2, macros 1.541 mm2, core 4.690 mm2)
  against the 52% the outline is sized for.
- Worst setup slack -13.24 ns, TNS -17,131 ns, 4,484 endpoints worse than
  -0.42 ns.

Worst slack per unit, from ``report_checks -format end`` on the placed
database::

    -13.24  u_solver       3,507 endpoints below -0.42 ns
     -7.84  u_pixel_in       133
     -6.20  u_pad_tracker    266
     -6.09  u_moments        220
     -3.65  lanes            131
     -0.94  u_regs             9

Diagnosis
---------

The solver paths ran from the state and step registers through decode into
the clamp and V shifters, the divider start and the operand multiplexers
(35 and more logic levels), and through its wide sums, which synthesis had
mapped as ripple chains: the 136-bit accumulator was a chain of about 80
alternating NAND and NOR gates from ``control_3`` to ``acc[128]``, and the
100-bit product resolve another. Pixel input decodes ``s_pix_tvalid``,
``s_pix_tuser`` and ``s_pix_tlast`` in their arrival cycle, 3.3 ns late, and
the SRAM data and address pins are driven through the bank-owner
multiplexers. Placement adds only ``repair_design``, whose fanout trees of
``sg13g2_buf_1`` gave single stages of 1 to 2 ns.

Fixes
-----

- Solver (5856b77, cd7d12e): registered shift amounts, divider start and
  shifter inputs; schedule decoded a cycle ahead into registered operand
  selects; an explicit Kogge-Stone adder for every wide sum; the small
  products on the carry-save multiplier with a resolve stage. Regions take 72
  steps, the last verdict 4,551 cycles after the field's last beat in the
  virus run.
- Synthesis settings, compared on nearly the same RTL:

  ==========================  ========  ==========  ============
  run                         WNS (ns)  TNS (ns)    logic cells
  ==========================  ========  ==========  ============
  v2, stock                   -13.24    -17,131     96,417
  abc45, ABC at 4.5 ns        -12.02    -9,900      93,504
  booth45, and ``-booth``     -8.64     -11,533     92,156
  ==========================  ========  ==========  ============

  A later comparison (runs f2 and f4 on cd7d12e) found the netlists with
  ``ABC_CLOCK_PERIOD_IN_PS`` at 4,500 and 8,333 ps byte-identical: the area
  script has no delay target, so the setting does nothing, and the steps
  above come from the RTL (abc45 carries the re-pipelined merge units,
  booth45 the first solver fixes) and from ``-booth``. The setting was
  dropped from the flow. wrap45 (wrapped operators) stopped in synthesis, because
  the option needs a hierarchical OpenROAD flow.
- A trial of ``repair_design`` and ``repair_timing`` on the abc45 database
  took the worst slack from -12.02 to -4.95 ns and TNS from -9,900 to -3,417
  ns, so the flow gains the placement-stage repair step.

Not yet checked: hold, routing, and the utilization after the outline is
recomputed from the measured area.
