Height-map comparator power notes
=================================

The block draws 85.10 mW on the virus workload at 120 MHz, at the typical
corner (1.2 V, 25 C), in run p8. Run p8 is the layout of the flow at commit
efcbdc4 with its two post-route ECO rounds, judged by the sign-off
configuration of commit 6705fd7. Every figure below comes from that run
unless it names another. Power is computed in
mode ``func`` on the final netlist with its extracted parasitics, from the
activity of the top-level testbench's virus run. Glitches are not counted,
because that run simulates the netlist without cell delays.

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
for run p8, times the 36,168 cycles.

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
     - 2.62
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
of run p8's report. The instance counts come from the clock and register
lists of its power check and its per-instance power table, which give the
same split when summed. Filler cells draw no power and are not counted.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - power (mW)
   * - clock tree (buffers and clock gates)
     - 6,434
     - 39.25
   * - flip-flops
     - 13,193
     - 33.33
   * - SRAMs
     - 11
     - 8.63
   * - combinational
     - 106,244
     - 3.90
   * - total
     -
     - 85.10

Internal power is 68.51 mW, switching power 16.56 mW and leakage 0.030 mW,
and leakage is included in each group above. The total agrees with the
85.1 mW that the IR solver reports for both rails. The clock tree and the
clock pins of the flip-flops take most of the power, and the three
accumulator banks take 7.87 mW of the 8.63 mW in SRAMs.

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
virus power. Its ``ir`` check passed both rails in run p8.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop at virus power
     - at 1.25 times
     - against 24 mV
   * - ``VDD``
     - 7.08 mV (0.59%)
     - 8.85 mV
     - met
   * - ``VSS``
     - 7.42 mV (0.62%)
     - 9.27 mV
     - met

Both worst points lie in the merge region, 40 to 70 um west of the middle
between taps 2 and 3 and south of the tap row, where the path to the
nearest tap is longest. The merge region holds no SRAM, so no Metal5 strap
carries current east-west there, and only the Metal1 rails do. Each point
sits among the padding stages in front of clock branch buffers.

- ``VDD``: 1.192918 V at (3063.3, 154.5) um, 67 um west of the middle
  between taps 2 and 3 and 498 um south of the tap row, on the clock buffer
  ``clkbuf_3_1__f_clk_leaf_63_7``. Here 18 ``sg13g2_buf_8`` padding stages
  (``clk_feed_pad_1_*`` and ``clk_feed_pad_2_*``) stand in front of two
  ``sg13g2_buf_16`` branch buffers, and these 20 cells draw 0.26 mW in a
  patch of about 50 x 25 um. The 100 x 100 um square around the point
  draws 0.55 mW, 4.2 times the mean density of the core (13.0 mW/mm2), and
  the clock tree takes 0.39 mW of it.
- ``VSS``: 7.42 mV at (3089.7, 484.1) um, 40 um west of the middle between
  taps 2 and 3 and 168 um south of the tap row, on the padding stage
  ``clk_feed_pad_1_81_cell``. It is one of 24 ``sg13g2_buf_8`` stages in
  front of the branch buffers ``clk_branch_83_cell`` to
  ``clk_branch_85_cell`` (``sg13g2_buf_16``), beside registers of the
  solver. The 100 x 100 um square around the point draws 0.67 mW, 5.1 times
  the mean density, and the clock tree takes 0.50 mW of it.

On run p6base the worst points lay in the east region instead. The drop
maps of run p8 are drawn by ``make ir-maps`` from sign-off's voltage files,
with the taps marked.

.. image:: ../runs/ir_vdd_p8.png

.. image:: ../runs/ir_vss_p8.png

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
regions. Run p8 is built on the grid without them.

Not covered
-----------

- Current density is not judged by sign-off. Its IR step writes the current
  of every grid segment of each rail (largest segment current in run p8
  11.9 mA on ``VDD`` and 8.55 mA on ``VSS``, both on TopMetal1 at tap 0),
  and our own check (``make current-density``) compares them with the
  technology LEF's DC limits. On run p8 it passed, with the worst segment
  at 85.2% of its limit on a ``VSS`` Metal1 rail at (4709.590, 635.040) um,
  beside tap 4. The check reads the via limits as mA per cut, since the
  sign-off command's documentation (``signoff help closing``, section
  Power) gives the LEF's units as mA per um or per cut. Per cut, the limits
  imply about 8 to 11 mA/um2 on every cut layer.
- SRAM power rests on the kit's Liberty views: an energy per clock edge for
  each state of the enables, with no dependence on slew or load, and a
  leakage figure. The kit ships these views at the typical, slow and fast
  corners with their own figures (a ``RM_IHPSG13_1P_512x64_c2_bm_bist``
  write takes 80.0 pJ typical, 66.3 pJ slow and 104.6 pJ fast), so they are
  not typical-only data. Sign-off's power uses the typical corner for the
  standard cells and the SRAMs, so every figure here is typical.
- Glitch power, dynamic drop and power at the slow and fast corners are not
  computed.
