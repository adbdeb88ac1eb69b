Height-map comparator integration notes
=======================================

The height-map comparator (``hmc``) is delivered to the chip as a hard block
in IHP SG13G2: a flat layout of 5,220 x 1,305 um with eleven SRAMs, one
core clock of 120 MHz, an AXI4-Lite slave at 60 MHz whose clock is derived
inside the block, and eight scan chains. These notes give what the chip
needs to place, power, clock, constrain and test the block. The design is
described in the *Height-map comparator specification* and the ports and
registers in the *Height-map comparator interface*. Figures are those of
the release run, p11, a full run from synthesis to GDS. Its layout is the
flow of commit 04e9e1e with one post-route ECO round (``ECO_ROUNDS=1``), its
sign-off configuration is that of commit eceebd0 and its views were written
at commit bf63a4e. Sign-off of run p11 ends with the verdict PASS, with 29
checks passed and five not applicable. Setup is met by 0.019 ns at the slow
corner and hold by 0.006 ns at the fast corner.

Views
-----

``make views`` writes the views from the final database of the release run.
Each view names its commit and run, and ``MANIFEST`` holds their checksums.
The views of run p11 were built with the project's own extraction, and their
checks passed. The shift SDC of each corner is written from
``constraints/shift.sdc`` and ``constraints/shift_reset_outputs.sdc``, as
sign-off reads its shift mode. In run p11 the SDC check finds all
308 ports at the project's slacks, within 0.1 ps, in both modes at every
corner. Each timing model agrees with the whole block at 592 port times
within the check's limit (20 ps or 5% of the block's figure, whichever is
more). The worst differences in run p11 are 84.5 ps at the slow corner,
57.4 ps at the typical and 32.3 ps at the fast, on the early output times of
``s_pix_tready`` and ``phase_summed``.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``hmc.gds``, the flow's GDS as sign-off judged it
   * - abstract
     - ``hmc.lef``
   * - netlists
     - ``hmc.v`` and the power-aware ``hmc_pwr.v``
   * - parasitics
     - ``hmc_slow.spef``, ``hmc_typ.spef``, ``hmc_fast.spef``
   * - timing models
     - ``hmc_slow.lib``, ``hmc_typ.lib``, ``hmc_fast.lib``
   * - constraints
     - ``hmc_func_CORNER.sdc`` and ``hmc_shift_CORNER.sdc`` for each corner,
       with the port budgets below as numbers
   * - IR drop
     - the release sign-off report with the voltage and current of every
       grid segment of each rail, and the drop maps drawn from it by
       ``make ir-maps``

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast
(1.32 V, -40 C, SRAMs at -55 C).

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 5,220 x 1,305 um, origin at the south-west corner
   * - core
     - 20 to 5,200 um by 20 to 1,285 um
   * - cells and signal routing
     - Metal1 to Metal5
   * - SRAM supply straps
     - Metal5, east-west over each SRAM
   * - block supply straps and supply pins
     - TopMetal1, north-south, over the whole core
   * - free for the chip
     - TopMetal2

The chip must not route on TopMetal1 or below over the block. TopMetal2 holds
no shape of ours.

Pins
----

Every signal pin is a Metal2 rectangle of 0.42 x 1.0 um on a Metal2 track at
the die edge, south pins at y = 0 and north pins at y = 1,305 um. The pixel
stream enters at the west end of the north edge. The verdict stream,
AXI4-Lite, ``irq`` and ``phase_summed`` sit at the east end of the south edge, and the clock,
reset and test pins in its middle (Floorplan in the specification). The west
and east edges carry no pins.

The table lists the pins west to east with the x of each run's first and last
pin centre. Bits of a bus are in ascending order, and pins snap to the Metal2
tracks, so single steps vary around the run's mean pitch (2.52 um at the
ends, 5.04 um in the middle). The table is printed by ``flow/pin_table.tcl``
from the final database of run p11 (``HMC_PIN_ODB=DATABASE openroad -exit
-no_splash -no_init flow/pin_table.tcl``). The pins follow from
``flow/pins.tcl`` and the die alone.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - layer
     - count
     - first (um)
     - last (um)
   * - north
     - ``s_pix_tvalid``
     - Metal2
     - 1
     - 67.20
     -
   * - north
     - ``s_pix_tready``
     - Metal2
     - 1
     - 69.60
     -
   * - north
     - ``s_pix_tlast``
     - Metal2
     - 1
     - 72.48
     -
   * - north
     - ``s_pix_tuser[0:31]``
     - Metal2
     - 32
     - 74.88
     - 153.12
   * - north
     - ``s_pix_tdata[0:71]``
     - Metal2
     - 72
     - 155.52
     - 334.56
   * - south
     - ``scan_in[0:7]``
     - Metal2
     - 8
     - 2556.96
     - 2592.48
   * - south
     - ``clk``
     - Metal2
     - 1
     - 2597.28
     -
   * - south
     - ``rst_n``
     - Metal2
     - 1
     - 2602.56
     -
   * - south
     - ``axil_phase``
     - Metal2
     - 1
     - 2607.36
     -
   * - south
     - ``axil_rst_n``
     - Metal2
     - 1
     - 2612.64
     -
   * - south
     - ``scan_en``
     - Metal2
     - 1
     - 2617.44
     -
   * - south
     - ``test_mode``
     - Metal2
     - 1
     - 2622.72
     -
   * - south
     - ``scan_out[0:7]``
     - Metal2
     - 8
     - 2627.52
     - 2663.04
   * - south
     - ``m_ver_tdata[0:63]``
     - Metal2
     - 64
     - 4736.16
     - 4895.04
   * - south
     - ``m_ver_tlast``
     - Metal2
     - 1
     - 4897.44
     -
   * - south
     - ``m_ver_tready``
     - Metal2
     - 1
     - 4900.32
     -
   * - south
     - ``m_ver_tvalid``
     - Metal2
     - 1
     - 4902.72
     -
   * - south
     - ``s_axil_araddr[0:12]``
     - Metal2
     - 13
     - 4905.12
     - 4935.36
   * - south
     - ``s_axil_arready``
     - Metal2
     - 1
     - 4937.76
     -
   * - south
     - ``s_axil_arvalid``
     - Metal2
     - 1
     - 4940.64
     -
   * - south
     - ``s_axil_awaddr[0:12]``
     - Metal2
     - 13
     - 4943.04
     - 4973.28
   * - south
     - ``s_axil_awready``
     - Metal2
     - 1
     - 4975.68
     -
   * - south
     - ``s_axil_awvalid``
     - Metal2
     - 1
     - 4978.08
     -
   * - south
     - ``s_axil_bready``
     - Metal2
     - 1
     - 4980.96
     -
   * - south
     - ``s_axil_bresp[0:1]``
     - Metal2
     - 2
     - 4983.36
     - 4985.76
   * - south
     - ``s_axil_bvalid``
     - Metal2
     - 1
     - 4988.16
     -
   * - south
     - ``s_axil_rdata[0:31]``
     - Metal2
     - 32
     - 4991.04
     - 5068.80
   * - south
     - ``s_axil_rready``
     - Metal2
     - 1
     - 5071.68
     -
   * - south
     - ``s_axil_rresp[0:1]``
     - Metal2
     - 2
     - 5074.08
     - 5076.48
   * - south
     - ``s_axil_rvalid``
     - Metal2
     - 1
     - 5078.88
     -
   * - south
     - ``s_axil_wdata[0:31]``
     - Metal2
     - 32
     - 5081.76
     - 5159.52
   * - south
     - ``s_axil_wready``
     - Metal2
     - 1
     - 5162.40
     -
   * - south
     - ``s_axil_wstrb[0:3]``
     - Metal2
     - 4
     - 5164.80
     - 5172.48
   * - south
     - ``s_axil_wvalid``
     - Metal2
     - 1
     - 5174.88
     -
   * - south
     - ``irq``
     - Metal2
     - 1
     - 5177.28
     -
   * - south
     - ``phase_summed``
     - Metal2
     - 1
     - 5179.68
     -

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V, and no other
domain. Its supply pins are its TopMetal1 straps, 4 um wide every 40 um for
each net and alternating between the nets, so a strap of either net stands
every 20 um across the core (Power grid in the specification). The table is
printed by the same script from the same database.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - first x (um)
     - last x (um)
     - pitch (um)
     - y (um)
   * - VDD
     - TopMetal1
     - 129
     - 4.00
     - 50.16
     - 5170.16
     - 40.00
     - 22.46 to 1281.64
   * - VSS
     - TopMetal1
     - 130
     - 4.00
     - 30.16
     - 5190.16
     - 40.00
     - 22.05 to 1281.64

Sign-off feeds each rail at five taps, one point per tap on the rail's
TopMetal1 strap nearest x = (2i + 1) W / 10 (``i`` = 0 to 4, ``W`` the die
width) at mid-height. These are the sources of every IR figure below.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD x (um)
     - VSS x (um)
     - y (um)
     - layer
   * - 0
     - 530.16
     - 510.16
     - 652.5
     - TopMetal1
   * - 1
     - 1,570.16
     - 1,550.16
     - 652.5
     - TopMetal1
   * - 2
     - 2,610.16
     - 2,590.16
     - 652.5
     - TopMetal1
   * - 3
     - 3,650.16
     - 3,670.16
     - 652.5
     - TopMetal1
   * - 4
     - 4,690.16
     - 4,710.16
     - 652.5
     - TopMetal1

We keep TopMetal2 free for the chip. The chip's TopMetal2 supply straps must
cross our TopMetal1 straps at exactly these x positions, at y = 652.5 um, and
join each strap of their own net there through TopVia2. A feed at other
places or at fewer taps gives another drop, which must then be judged again
with those sources in the sign-off configuration.

Clock
-----

``clk`` drives one tree from its pin in the middle of the south edge (Clock
tree in the specification). Every port budget counts from the mean arrival of
its clock at the block's registers, not from the pin, so the chip balances
the registers that talk to the block against that mean arrival. With the
chip's paths within their budgets, its registers may be clocked later than
that mean by the least of our setup slack at the inputs and hold slack at the
outputs, and earlier by the least of our hold slack at the inputs and setup
slack at the outputs. The table gives both for each corner, for the ports of
both clocks, as the script of ``make views-figures``
(``flow/views/port_figures.tcl``) measures them on the views of run p11
with their own SDC and SPEF (the port slacks below are the worst over the
three corners).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean insertion (ns)
     - ``clk_axil`` mean insertion (ns)
     - chip registers early by at most (ns)
     - chip registers late by at most (ns)
   * - slow
     - 2.134
     - 2.111
     - 0.193
     - 0.349
   * - typical
     - 1.373
     - 1.370
     - 0.265
     - 0.206
   * - fast
     - 0.955
     - 0.959
     - 0.155
     - 0.121

The block is timed with 0.25 ns of setup and 0.05 ns of hold uncertainty on
every clock and 5% early and late derates on cells and nets.

AXI4-Lite clock
~~~~~~~~~~~~~~~

``clk_axil`` is made inside the block. It is ``clk`` through the kit's
latch-based gate (``sg13g2_slgcp_1``), whose enable is ``axil_phase`` straight
from the pin, so it passes the ``clk`` pulse of every cycle in which
``axil_phase`` is high (Clocking and reset in the specification).

The chip drives ``axil_phase`` from a ``clk`` register of its own, high in
every second core cycle, the one that ends at a rising edge of its 60 MHz
AXI4-Lite clock. That clock must be ``clk`` divided by two, so its rising
edges fall on the ``clk`` edges at which the gate passes a pulse. The SDC
declares ``clk_axil`` on ``clk`` edges 1, 2 and 5 (16.667 ns, high for
4.167 ns), and every path between the two domains is a timed synchronous
path inside the block, so the chip has no crossing of its own at the
AXI4-Lite ports.

``axil_phase`` has the budget of the pixel stream, from 0.0 to 3.3 ns after
the mean arrival of ``clk``. The gate and its five copies in the clock
tree sampled it 0.5 to 0.7 ns ahead of that mean arrival at the slow corner
in run p8. This figure has not been measured on run p11. The budget already
leaves room for that insertion and for the wire from the pin to the gates.
The gate's latch is open while ``clk`` is low, so ``axil_phase`` must be settled before each rising
edge at the gate and must not change until after it.

No reset reaches the gate. ``axil_phase`` must toggle from power-up on and
through both resets, because the synchronizer of ``axil_rst_n`` runs on
``clk_axil``. If it stops, the AXI4-Lite slave, ``irq`` and that synchronizer
stop with it. In ``shift`` the gate is held open by ``scan_en`` and
``axil_phase`` is not used.

Resets
------

``rst_n`` and ``axil_rst_n`` are active low and may be driven
asynchronously. Each passes through a two-stage synchronizer on its own
clock (``clk`` and ``clk_axil``), for assertion as well as release, so the
block sees both edges on a clock edge. Assert each for at least three cycles
of its own clock (25 ns for ``rst_n``, 50 ns for ``axil_rst_n``) with both
clocks running. Inside the block the path from each reset pin to its
synchronizer is bounded to 4.0 ns. In ``test_mode`` the synchronizers are
bypassed and the pins drive the register resets directly, through reset
trees bounded to 20.0 ns.

At power-up the chip starts ``clk`` and ``axil_phase``, asserts both resets
and releases them in either order. The slave's ready signals stay low until
the core is out of reset, so a host that starts early is held off. After
``rst_n`` the solver sweeps the pad and reference banks for 512 cycles
(4.3 us at 120 MHz), during which reference accesses wait and
``STATUS.SWEEP_BUSY`` is set.

.. list-table::
   :header-rows: 1

   * - reset alone
     - outcome
   * - ``rst_n``
     - core cleared, streams stopped, registers cleared. The AXI4-Lite slave
       keeps running, and an access already taken completes after the reset.
   * - ``axil_rst_n``
     - slave and ``irq`` cleared, staging register of the reference window
       emptied. The core keeps processing, and an access it has taken
       completes without a response.

The full list is in the interface note (Resets).

Port budgets
------------

Budgets count from the mean arrival of the named clock at the block's
registers, at every corner. For an input, the chip's data must reach the pin
no later than the maximum and change no earlier than the minimum after that
edge. For an output, the chip may take the maximum before the next edge for
its wire and its register's setup, and its register's hold must be met with
the minimum. The numbers are those of the SDC of each mode and of the
sign-off limits. The slack columns are the block's worst over the three
corners in run p11, measured on the views.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - input min, max (ns)
     - output min, max (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - ``s_pix_*``
     - func
     - ``clk``, 8.333 ns
     - 0.0, 3.3
     - 0.0, 3.3
     - 1.923
     - 0.160
   * - ``m_ver_*``
     - func
     - ``clk``
     - 0.0, 3.8
     - 0.0, 3.8
     - 0.699
     - 0.121
   * - ``s_axil_*``, ``irq``
     - func
     - ``clk_axil``, 16.667 ns
     - 0.0, 8.3
     - 0.0, 8.3
     - 1.365
     - 0.155
   * - ``axil_phase``
     - func
     - ``clk``
     - 0.0, 3.3
     -
     - 2.052
     - 0.556
   * - ``phase_summed``
     - func
     - ``clk``
     -
     - 0.0, 3.8
     - 1.572
     - 0.544
   * - ``scan_in[7:0]``, ``scan_en``, ``scan_out[7:0]``
     - func
     - ``clk``
     - 0.0, 3.3
     - 0.0, 3.3
     - 0.193
     - 0.234
   * - every data port, ``axil_phase`` included
     - shift
     - ``clk``, 40 ns
     - 0.0, 20.0
     - 0.0, 20.0
     - 13.318
     - 0.081
   * - ``rst_n``, ``axil_rst_n``
     - both
     - none
     - at most 4.0 ns (func) or 20.0 ns (shift) from the pin inside the
       block, and 40 ns to the outputs in shift, no hold
     -
     - 1.806 (func), 6.667 (shift), 12.032 (shift, to the outputs)
     -

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
``shift`` by case analysis. The chip must hold both at 0 in function.

The budgets assume an ``sg13g2_buf_4`` (pin ``X``) driving every input,
``clk`` included, and a load of 10 fF on every input and output port. The
chip must drive each input at least that strongly and keep the wire and
receiver on each output within 10 fF, buffering beside the pin otherwise.

Scan
----

Every flop, the reset synchronizers included, is a scan flop. The flops are
stitched by location into eight chains from ``scan_in[i]`` to
``scan_out[i]``, 1,649 or 1,650 flops each in run p11 and balanced within
ten flops (Test in the specification). Each chain starts and ends on
flops near the scan pins and ends in a buffer. No chain ends on a
synchronizer's first stage. The SRAMs are outside the chains.

.. list-table::
   :header-rows: 1

   * - chain
     - flops
   * - 0
     - 1,650
   * - 1
     - 1,650
   * - 2
     - 1,649
   * - 3
     - 1,650
   * - 4
     - 1,649
   * - 5
     - 1,649
   * - 6
     - 1,650
   * - 7
     - 1,650
   * - total
     - 13,197

Shift runs at 25 MHz (40 ns) on ``clk`` with ``scan_en`` = 1 and
``test_mode`` = 1. Every clock gate is then open through its test enable, so
one clock reaches every register and no lockup latch is needed. While it
shifts, the tester holds:

- ``scan_en`` and ``test_mode`` at 1
- ``rst_n`` and ``axil_rst_n`` at 1, steady, because with the synchronizers
  bypassed a reset pulse clears every chain

The functional inputs and ``axil_phase`` are not read in shift, and our shift
simulation holds them at 0.

Capture (``scan_en`` = 0 with ``test_mode`` = 1) is not a mode of the
constraints. Its paths are those of ``func`` with the resets taken from the
pins, and the registers behind the AXI4-Lite gate capture only in a cycle in
which the tester drives ``axil_phase`` high.

SRAM ties
---------

No pin of the block reaches the eleven SRAMs' BIST or delay inputs. The BIST
inputs are held at 0, and ``A_DLY`` and ``B_DLY`` at 1, each from a tie cell
of its own that the flow places beside its pin, just outside the macro's
halo. The other static inputs (the single-port banks' write masks, the unused
controls and data of the two-port banks' read and write ports) are tied the
same way. The chip's tester therefore reaches the SRAMs only through
function, the reference bank through its register window.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
   * - ``g_lane[0..2].u_lane.u_acc_bank.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``g_lane[0..2].u_lane.u_phase_bank.u_macro``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``u_mom_bank0.u_macro``, ``u_mom_bank1.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
   * - ``u_pad_bank0.u_macro``, ``u_pad_bank1.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - ``u_solver.u_ref_bank.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``

Power and IR drop
-----------------

Sign-off measures power in ``func`` at the typical corner on the virus
workload of the top-level bench, at 120 MHz, and the static drop of each
rail at that power from the five taps above. The figures are those of run
p11.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - power, virus workload
     - 85.9 mW
   * - mean current per rail
     - 71.6 mA
   * - static drop on ``VDD``
     - 7.00 mV
   * - static drop on ``VSS``
     - 7.51 mV
   * - worst drop against 1.2 V
     - 0.63%, limit 1.6%

Drops of the levels add. A cell of the block sees the chip's drop from its
supply to our taps plus our own drop from the taps to the cell, so our share
of the chip's budget is the drop of each rail in the table. The block's
requirement is 24 mV (2% of 1.2 V) at 1.25 times the virus power, which is
19.2 mV (1.6%) at the virus power, the limit that sign-off applies.
The static drop scales with current, so at 1.25 times the virus power our
share is 1.25 times the table's.

Host duties
-----------

The block checks the stream's framing but relies on the chip for the rest.
The rules are in the interface note (Pixel stream, Shadow copies, Reference
bank window) and the specification (Pad records).

- Program ``RATIO1``, ``RATIO2``, ``VSCALE``, the reference entries and
  ``IRQ_ENABLE`` before setting ``CTRL.RUN``. Ratio and scale writes apply
  to the field whose first tile header comes after them.
- Write each reference entry as its low half and then its high half, with
  ``s_axil_wstrb`` = ``4'hF``. Entries for the next field are written while
  ``STATUS.REF_FREE`` is set, to avoid racing the solver.
- The tiler must keep at most eight pads open in a tile. Pixels of a ninth
  pad are dropped, counted in ``DROPS``, and every verdict of the field
  carries the dropped flag.
- Each tile is twelve frames of 512 beats, frequencies 0, 1 and 2 each in
  phase steps 0 to 3, with the header on beat 0 and ``s_pix_tlast`` on beat
  511. Pad IDs (0 to 511, 2047 for none) and the bare-board flag are read in
  frame 11 only, regions run 0 to 47, and the tile origins stay within
  ``origin_x`` <= 4,048 and ``origin_y`` <= 4,064 at three lanes.
- A field ends with the tile whose header has the last-tile flag, and fields
  follow back to back.
- ``m_ver_tready`` should stay high. Verdict back-pressure stalls the solver
  and then the pixel input, and the 6,000-cycle verdict latency holds only
  without it.

Not checked
-----------

- DRC ran without the kit's extra rule decks (``extra0`` and ``extra4``),
  which had not finished after 180 minutes on the full die of run p4. A
  release run of sign-off leaves them out above 10,000 cells, and our
  configuration does the same on every run. The main, well and antenna rules
  ran. Density rules were not checked, and the GDS has filler cells but no
  metal density fill.
- The kit's antenna deck made strict, with a diode counted only where it
  protects the gate (``make antenna-strict``), passes run p11's GDS with no
  gate over the cumulative ratio of 200. It is not part of sign-off, whose
  own antenna deck also passes.
- Current density is not judged by sign-off. Our own check (``make
  current-density``) compares the current of every grid segment from its IR
  step with the technology LEF's DC limits and passed on run p11, at worst
  90.2% of the limit on a ``VSS`` Metal1 rail beside tap 4. It reads the via
  limits as mA per cut, which implies about 8 to 11 mA/um2 on every cut
  layer. The chip's TopVia2 cuts at the taps are outside our check.
- Sign-off times the block against its own budgets and does not judge
  whether the chip's budgets match them.
- Capture timing in ``test_mode`` has no constraint mode of its own (Scan).
