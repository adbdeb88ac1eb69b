Height-map comparator power notes
=================================

The block draws 85.95 mW on the virus workload at 120 MHz, at the typical
corner (1.2 V, 25 C), in run p11. Run p11 is a full run from synthesis to
GDS, with the layout of the flow at commit 04e9e1e and one post-route ECO
round (``ECO_ROUNDS=1``), judged by the sign-off configuration of commit
eceebd0. Every figure below comes from that run unless it names another.
Power is computed in mode ``func`` on the final netlist with its extracted
parasitics, from the activity of the top-level testbench's virus run.
Glitches are not counted, because that run simulates the netlist without
cell delays.

Virus workload
--------------

The virus run keeps the pixel stream and the verdict stream busy and makes
every input bit of the stream change on every beat:

- ``s_pix_tvalid`` stays high while a tile is offered and ``m_ver_tready``
  stays high throughout, so the block takes three pixels a cycle
- each lane's 12-bit intensity is inverted on alternate beats
- the pad ID cycles through eight IDs chosen for their bit patterns
  (0x000, 0x1FF, 0x0F0, 0x10F, 0x155, 0x0AA, 0x133, 0x0CC), so every pixel
  adds to one of eight pads
- the bare-board flag alternates, and ``s_pix_tuser`` alternates between 0
  and 0xFFFFFFFE outside the tile header
- ``RATIO1`` and ``RATIO2`` are 0xFFF and ``VSCALE`` is 0xFFFF, and the last
  two tiles use fixed fringe steps that saturate the volumes of half the
  pads

Four tiles of 48 x 32 pixels are sent, each the last tile of its own field,
so the solver runs four full plane fits and pad phases. Sixteen reference
entries are written before the start, and in the free window of each of the
last three fields the host reads ``STATUS``, writes three entries and reads
two back. The run takes 36,168 cycles (301.4 us) for 24,576 beats, 64
verdicts and 73 host operations. Sign-off takes the activity of the whole
run, so the average includes the reset, the sweep after it and every cycle
without a beat. A beat is taken on 68% of the cycles.

The SRAM accesses below are the enable duty cycles that sign-off recorded
for run p8, times the 36,168 cycles. They have not been recounted for run
p11, whose virus run also takes 36,168 cycles. The power of each macro is
that of run p11.

.. list-table::
   :header-rows: 1

   * - bank
     - macro
     - count
     - reads each
     - writes each
     - power each (mW)
   * - fringe accumulator
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 3
     - 18,432
     - 18,432
     - 2.63
   * - phase store
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 3
     - 2,048
     - 4,096
     - 0.093
   * - moments M0, M1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - 3,008
     - 212
     - 0.055
   * - pad records P0, P1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - 2,080
     - 2,626
     - 0.157
   * - reference
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - 2,058
     - 570
     - 0.050

The accumulator banks are read and written on 51% of all cycles (nine of
the twelve frames of every tile, 512 beats each). The phase banks are
written once a pixel at frequencies 0 and 1 and read at frequency 2. The
moment banks see the 48-region fit and the pad phase at each field close,
and the pad banks the pad phase, the tile flushes and the 512-word sweep
after reset.

Power by group
--------------

The split below is sign-off's own, from the figures ``clock_power_mw``,
``sequential_power_mw``, ``macro_power_mw`` and ``combinational_power_mw``
of run p11's report. The instance counts come from the clock and sequential
groups that sign-off lists in run p11, and the powers of their instances add
up to the four figures. The flip-flop count agrees with the clock check of
run p11. The combinational group includes 4,204 antenna diodes. Filler cells
draw no power and are not counted.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - power (mW)
   * - clock tree (buffers and clock gates)
     - 6,526
     - 40.06
   * - flip-flops
     - 13,197
     - 33.13
   * - SRAMs
     - 11
     - 8.64
   * - combinational
     - 106,698
     - 4.12
   * - total
     -
     - 85.95

In run p11 internal power is 69.37 mW, switching power 16.54 mW and leakage
0.030 mW, and leakage is included in each group above. The total agrees with
the 85.9 mW that the IR solver reports for both rails. The clock tree and the
clock pins of the flip-flops take most of the power. The three accumulator
banks take 7.88 mW of the 8.64 mW in SRAMs.

Taps
----

The TopMetal1 straps run north-south (*Height-map comparator
specification*, Power grid). Sign-off feeds each rail at five taps, one
point per tap on the rail's TopMetal1 strap at y = 652.5 um. The chip's
TopMetal2 supply straps must cross our straps at these x positions and
join each strap of their own net through TopVia2.

.. list-table::
   :header-rows: 1

   * - tap
     - VDD x (um)
     - VSS x (um)
   * - 0
     - 530.16
     - 510.16
   * - 1
     - 1,570.16
     - 1,550.16
   * - 2
     - 2,610.16
     - 2,590.16
   * - 3
     - 3,650.16
     - 3,670.16
   * - 4
     - 4,690.16
     - 4,710.16

Static drop
-----------

The requirement is 24 mV (2% of 1.2 V) at 1.25 times the virus power. The
static drop scales with current, so sign-off applies 19.2 mV (1.6%) at the
virus power. Its ``ir`` check passed both rails in run p11.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at virus power
     - at 1.25 times
     - against 24 mV
   * - ``VDD``
     - 7.00 mV (0.58%)
     - 8.75 mV
     - met
   * - ``VSS``
     - 7.51 mV (0.63%)
     - 9.39 mV
     - met

In run p11 both worst points lie near x = 3,066 to 3,074 um, about 460 to
480 um east of tap 2 and 580 to 600 um west of tap 3, where the path to the
nearest tap is longest. Each sits on a padding buffer (``sg13g2_buf_8``)
that the clock tree places in front of a branch buffer to balance its feed,
as reported by the ``ir`` check of run p11:

- ``VDD``: 7.00 mV at (3066.2, 502.287) um, 150 um south of the tap row, on
  ``clk_feed_pad_1_477_cell``.
- ``VSS``: 7.51 mV at (3074.36, 786.542) um, 134 um north of the tap row, on
  ``clk_feed_pad_3_596_cell``.

In run p8 both worst points lay in the merge region among the padding
stages in front of clock branch buffers. The local power density around the
points of run p11 has not been computed.

On run p6base the worst points lay in the east region instead. The drop
maps below are those of run p11, drawn by ``make ir-maps`` from sign-off's
voltage files with the taps marked (worst 7.00 mV on VDD at (3066.2, 502.3)
um and 7.51 mV on VSS at (3074.4, 786.5) um).

.. image:: ../runs/ir_vdd_p11.png

.. image:: ../runs/ir_vss_p11.png

Hot spots
---------

Local east-west Metal5 straps over the logic regions were tried, not built.
They were added to the routed database of run p6base without rerouting and
judged by sign-off's ``ir`` check alone, at that database's virus power of
81.1 mW.

.. list-table::
   :header-rows: 1

   * - run
     - straps
     - ``VDD`` (mV)
     - ``VSS`` (mV)
   * - irq
     - none, as built
     - 6.81
     - 7.03
   * - irq_local
     - over CORDIC, column B, merge and column C
     - 6.57
     - 6.77
   * - irq_east
     - the same and the east region
     - 5.81
     - 5.99

They are not part of the grid, because the drop sits far inside its limit
and the straps would take about a tenth of the Metal5 tracks in those
regions. Run p11 is built on the grid without them.

Not covered
-----------

- Current density is not judged by sign-off. Its IR step writes the current
  of every grid segment of each rail, and our own check (``make
  current-density``) compares them with the technology LEF's DC limits. In
  run p11 the largest segment currents are 12.5 mA on ``VDD`` and 8.72 mA on
  ``VSS``. Each lies on its rail's TopMetal1 strap at tap 0, the ``VDD`` one
  just north of the tap row and the ``VSS`` one just south of it. On run
  p11 the check passed, with the worst segment at 90.2% of its limit on a
  ``VSS`` Metal1 rail at (4708.812, 672.840) um, beside tap 4. The check
  reads the via limits as mA per cut, since the sign-off command's
  documentation (``signoff help closing``, section Power) gives the LEF's
  units as mA per um or per cut. Per cut, the limits imply about 8 to 11
  mA/um2 on every cut layer.
- SRAM power rests on the kit's Liberty views: an energy per clock edge for
  each state of the enables, with no dependence on slew or load, and a
  leakage figure. The kit ships these views at the typical, slow and fast
  corners with their own figures (a ``RM_IHPSG13_1P_512x64_c2_bm_bist``
  write takes 80.0 pJ typical, 66.3 pJ slow and 104.6 pJ fast), so they are
  not typical-only data. Sign-off's power uses the typical corner for the
  standard cells and the SRAMs, so every figure here is typical.
- Glitch power, dynamic drop and power at the slow and fast corners are not
  computed.
