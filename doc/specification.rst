Height-map comparator specification
===================================

The height-map comparator (``hmc``) takes the fringe images of one projector
of a 3D solder-paste inspection system and turns them into one pass or fail
verdict per solder pad. Each pixel's twelve intensities give a wrapped phase
at three fringe frequencies, the three phases give an unwrapped height, a
least-squares plane per warp region removes the board's warp, and the
corrected height sums of each pad, scaled to volume, are compared with the
limits in a reference bank. The block is built flat in IHP SG13G2 with the
kit's standard cells and SRAM macros, and runs at 120 MHz at the slow corner
(1.08 V, 125 C). The ports and registers are specified in the interface note;
this note covers the arithmetic, the pipeline, the memories, clocking and
reset, and the physical plan.

Sizing
------

``LANES`` is the number of pixel lanes (3, accepted 3 or 4). Each lane takes
one pixel a cycle and owns two SRAMs. The other sizes are fixed.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile
     - 16 x ``LANES`` by 32 pixels (48 x 32 at three lanes), 512 beats a frame
   * - frames a tile
     - 12 (three frequencies, four phase steps)
   * - cycles a tile
     - 6,144
   * - warp regions
     - 48
   * - pad records
     - 512
   * - open pads a tile
     - 8
   * - SRAM macros
     - 2 x ``LANES`` + 5 (11 at three lanes)

The planned size is 95,000 logic cells at three lanes. Logic cells are the
standard cells other than buffers and ties, and the SRAM macros are not
counted. The locked limit of 190,000 cells is twice the planned size, and
sign-off accepts a synthesized netlist of up to 1.5 times the limit (285,000
logic cells). The flat synthesis of the frozen RTL with the flow's settings
(run rtlq) gives 96,198 logic cells, 13,280 of them flip-flops. ``LANES``
stays 3, the lowest accepted value, because a fourth lane adds another
7,150 cells or so and widens the units that take every lane. The outline is
sized from the measured area (Floorplan).

The table splits the logic by unit. It comes from a synthesis with the same
settings that keeps the top's instances as modules and flattens each of them
(run unitcount, ``yosys -c flow/unit_cells.tcl`` in the run's folder, which
writes ``unit_cells.tsv``). Each unit is then optimized without the constants
and unused outputs of its neighbours, so this run totals 97,299 logic cells
against 96,198 in the flat run. With ``HMC_UNIT_LEVELS=0`` the same script
keeps no unit and gives 96,113.

.. list-table::
   :header-rows: 1

   * - unit
     - logic cells
     - flip-flops
     - share
   * - ``hmc_solver``
     - 51,416
     - 5,605
     - 52.8%
   * - ``hmc_lane`` (three, 7,119 to 7,169 each)
     - 21,426
     - 3,585
     - 22.0%
   * - ``hmc_pad_tracker``
     - 12,137
     - 1,742
     - 12.5%
   * - ``hmc_moments``
     - 8,080
     - 1,216
     - 8.3%
   * - ``hmc_axil`` and ``hmc_regs``
     - 1,400
     - 341
     - 1.4%
   * - ``hmc_pixel_in``
     - 1,246
     - 683
     - 1.3%
   * - ``hmc_verdict_out``
     - 733
     - 132
     - 0.8%
   * - top level, reset synchronizers, clock gate, SRAM wrappers
     - 861
     - 4
     - 0.9%
   * - total
     - 97,299
     - 13,308
     - 100%

The plan estimated about 32,000 cells, and the solver alone holds 51,416. It
contains a 66 x 34-bit multiplier feeding a 136-bit accumulator, two more
multipliers of 48 x 18 and 52 x 18 bits, and 5,605 flip-flops. A second
per-unit run keeps the instances inside the units as well
(``HMC_UNIT_LEVELS=2``) and shows where the solver's cells go:

* the 66 x 34-bit multiplier, 13,904 cells
* the two small multipliers, 11,592 cells
* the product and accumulator adders, 5,174 cells
* the radix-4 divider's adders, 3,374 cells
* the other adders, 2,068 cells
* the rest of the solver, 25,564 cells with 4,930 flip-flops

These add up to 61,676 cells rather than 51,416, because optimization no
longer crosses the multipliers and adders, so they give shares and not exact
counts. The same run gives a lane 7,362 cells, of which the ten-stage CORDIC
takes 3,013 (412 flip-flops) and the phase unwrapping about 3,410 (333
flip-flops). The pad tracker and the moment sums hold another 20,217 cells,
close to two thirds of the first estimate.

Arithmetic
----------

All arithmetic is on two's complement integers. ``>>`` is an arithmetic
shift, that is a floor division by a power of two. The reference model in
``model/`` implements exactly these steps, and the RTL must give the same
bits.

Fringe sums
~~~~~~~~~~~

Frame ``f`` of a tile carries intensity ``I[f]`` for each pixel. For frequency
``k`` (frames ``4k`` to ``4k+3``) the four-step sums are::

    C = I[4k] - I[4k+2]
    S = I[4k+1] - I[4k+3]

They are built in the lane's accumulator bank, one read-modify-write a beat:
step 0 writes ``C = I0, S = 0``, step 1 adds ``I1`` to ``S``, step 2
subtracts ``I2`` from ``C``, and step 3 subtracts ``I3`` from ``S`` and passes
the final pair to the CORDIC without writing it back. A bank word holds
``C`` in ``[15:0]`` and ``S`` in ``[31:16]``, each 16-bit signed. ``C`` and
``S`` lie in -4095 to 4095.

CORDIC
~~~~~~

The wrapped phase of frequency ``k`` is ``atan2(S, C)`` as a 14-bit unsigned
fraction of a turn. The CORDIC works on 20-bit signed ``x`` and ``y`` and a
16-bit angle ``z`` (a turn is 65,536) that wraps modulo 2^16::

    if C < 0:  x, y, z = -C << 4, -S << 4, 32768
    else:      x, y, z =  C << 4,  S << 4, 0
    for i in 0 .. 13:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + T[i]
        else:       x, y, z = x - (y >> i), y + (x >> i), z - T[i]
    phase = ((z + 2) >> 2) mod 16384

    T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

Both updates of one step use the old ``x`` and ``y``. ``T[i]`` is
``round(atan(2^-i) / 2pi * 65536)``. The pipeline does steps 0 to 5 one a
stage and steps 6 to 13 two a stage, in ten stages.

Phase store
~~~~~~~~~~~

The phases of frequencies 0 and 1 are written to the lane's phase bank at the
pixel's beat address with a bit mask: frequency 0 in ``[13:0]``, frequency 1
in ``[29:16]``. At frequency 2 the word is read and both phases go to the
unwrapper with the new one. The bank's other bits are written as zero.

Temporal unwrapping
~~~~~~~~~~~~~~~~~~~

With ``phi0``, ``phi1``, ``phi2`` the three wrapped phases (0 to 16,383) and
``r1``, ``r2`` the field's copies of ``RATIO1`` and ``RATIO2`` (unsigned, 8
fraction bits)::

    t1   = (r1 * phi0 + 128) >> 8
    k1   = (t1 - phi1 + 8192) >> 14
    Phi1 = phi1 + 16384 * k1
    t2   = (r2 * Phi1 + 128) >> 8
    k2   = (t2 - phi2 + 8192) >> 14
    z    = phi2 + 16384 * k2

``z`` is the pixel's height in units of 1/16,384 of a fringe period of
frequency 2, kept as 24-bit signed (wrapping, which no ratio below 16 can
reach).

Moment sums
~~~~~~~~~~~

For each warp region the field's bare-board pixels (flag set in frame 11)
give nine sums with ``x`` and ``y`` the field coordinates and ``z`` the
height::

    n, Sx, Sy, Sz, Sxx, Sxy, Syy, Sxz, Syz

Each is kept modulo 2^64. A tile's sums are built in flops, three pixels a
beat, and at the tile's end are added to the region's words in the moment
banks, or written in place of them at the region's first write-back in a
field. The flops may hold tile-relative coordinates, since
``x = origin_x + column`` is exact, but the banks hold field coordinates.

Pad records
~~~~~~~~~~~

Every pixel whose frame-11 pad ID names a record (bits 9 and 10 clear) adds
to that record's count, ``Sz``, ``Sx`` and ``Sy``, whatever its bare-board
flag. A record is two 64-bit words at the same address of the two pad banks:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - P0
     - ``[39:0]``
     - ``Sz``, signed, modulo 2^40
   * - P0
     - ``[55:40]``
     - count, modulo 2^16
   * - P0
     - ``[61:56]``
     - region
   * - P0
     - ``[62]``
     - zero
   * - P0
     - ``[63]``
     - touched: a flush has written the record in this field
   * - P1
     - ``[31:0]``
     - ``Sx``, modulo 2^32
   * - P1
     - ``[63:32]``
     - ``Sy``, modulo 2^32

A pad can cross a tile edge, and so a region border. The first flush of a
record in a field (touched clear) stores the tile's region and sets touched;
later flushes keep that region. The whole pad is corrected by that region's
plane. A pad's sums stay exact while it has fewer than 65,536 pixels.

The pad tracker holds up to eight pads a tile. A pixel whose pad ID is not
among the tile's open pads when all eight are taken is dropped: it adds to no
record, increments ``DROPS`` and sets ``IRQ_STATUS.DROPPED``, and every
verdict of the field carries the dropped flag. Within a beat, new pads are
allocated in lane order (lane 0 first). Pixels dropped in a tile that is
later aborted still count, since the drop is decided before the abort.

Plane fit
~~~~~~~~~

At field close each region's plane ``z = a x + b y + c`` is fitted to its
moment sums. ``a`` and ``b`` are 32-bit signed and ``c`` 48-bit signed, all
with 16 fraction bits. ``bitlen(v)`` is the bit length of ``|v|`` (0 for 0),
and ``clamp(v, w)`` saturates to ``w``-bit signed::

    if the region had no write-back in this field, or n == 0:
        a = b = c = 0
    else:
        Uxx = n*Sxx - Sx*Sx;  Uxy = n*Sxy - Sx*Sy;  Uyy = n*Syy - Sy*Sy
        Uxz = n*Sxz - Sx*Sz;  Uyz = n*Syz - Sy*Sz
        s1 = max(0, max(bitlen(Uxx), bitlen(Uxy), bitlen(Uyy)) - 30)
        s2 = max(0, max(bitlen(Uxz), bitlen(Uyz)) - 30)
        Vxx, Vxy, Vyy = Uxx >> s1, Uxy >> s1, Uyy >> s1
        Vxz, Vyz = Uxz >> s2, Uyz >> s2
        D = Vxx*Vyy - Vxy*Vxy
        A = Vxz*Vyy - Vyz*Vxy
        B = Vyz*Vxx - Vxz*Vxy
        if D <= 0:
            a = b = 0
        else:
            t = bitlen(D)
            R = floor(2^(t+31) / D)
            sh = t + 15 + s1 - s2
            a = clamp(A*R >> sh, 32)      # a left shift by -sh when sh < 0
            b = clamp(B*R >> sh, 32)
        Q = (Sz << 16) - a*Sx - b*Sy
        u = bitlen(n)
        Rn = floor(2^(u+31) / n)
        c = clamp(Q*Rn >> (u+31), 48)

The sums are read as signed 64-bit values, and every product above is
exact. ``R`` and ``Rn`` are the two reciprocals per region; both are 33 bits
at most.

Volume and verdict
~~~~~~~~~~~~~~~~~~

For pad record ``p`` with count ``n``, sums ``Sz``, ``Sx``, ``Sy`` and region
``r``, with ``r``'s plane, the field's copy of ``VSCALE`` and reference entry
``p``::

    corr   = a*Sx + b*Sy + c*n
    raw    = Sz - (corr >> 16)
    volume = clamp((raw * VSCALE) >> 12, 32)
    below  = volume < vmin
    above  = volume > vmax
    pass   = not below and not above

A record with no pixels has zero sums and region 0, so its volume is 0.

Pipeline
--------

Latency from a pixel's frame-11 beat at the ports to its height in the moment
and pad sums:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - port register and input register
     - 2
   * - accumulator read and final add
     - 2
   * - CORDIC, six single-step stages then four two-step stages
     - 10
   * - unwrap final add (its multiply-and-round stages overlap the CORDIC)
     - 1
   * - moment products, adder tree and accumulate
     - 3
   * - total (limit 18)
     - 18

The port register takes the beat at the accepting edge, so the 18 registers
above span 17 cycles between that edge and the edge at which the moment sums
take the pixel's height. The moment unit reports each beat it takes on
``beat_summed``, and the top registers that once more as the output
``phase_summed``, so that the latency can be measured at the ports. The
top-level testbench measures it in every run for every frame-11 beat, on the
RTL and on the netlists, and fails above 18 cycles.

The pad tracker takes the same height two cycles after the tag match: a tag
stage and an accumulate stage. Both units finish a tile within 40 cycles of
its last beat (write-back of ten words, flush of eight records), long before
the next tile's frame 11.

The two ports of a lane bank never meet on one address: the read of a pixel's
word and its write-back are two beats apart at one address, and the next
access to that address is 512 beats later.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - per
     - function
   * - ``hmc_pixel_in``
     - block
     - input register, beat and frame counters, tile header, framing checks,
       shadow copies, ``s_pix_tready``, tile-end token
   * - ``hmc_fringe_acc``
     - lane
     - accumulator bank read-modify-write
   * - ``hmc_cordic``
     - lane
     - 14-step vectoring CORDIC in ten stages
   * - ``hmc_phase_store``
     - lane
     - masked phase writes in frequencies 0 and 1, reads in frequency 2
   * - ``hmc_unwrap``
     - lane
     - temporal unwrapping
   * - ``hmc_lane``
     - lane
     - the four lane units, their two SRAMs and the lane's clock gate
   * - ``hmc_moments``
     - block
     - per-tile moment sums and region write-back with 48 first-write flags
   * - ``hmc_pad_tracker``
     - block
     - eight open pads, tag match and allocation, accumulation, flush
   * - ``hmc_solver``
     - block
     - post-reset sweep, plane fits, pad correction, verdicts, reference
       bank arbitration
   * - ``hmc_verdict_out``
     - block
     - verdict output register and skid buffer
   * - ``hmc_axil``
     - block
     - AXI4-Lite slave on ``clk_axil``, ``irq`` register
   * - ``hmc_regs``
     - block
     - registers, counters, interrupt status, reference staging, on ``clk``

Wrappers: ``hmc_sram_2p_512x32``, ``hmc_sram_1p_256x64``,
``hmc_sram_1p_512x64`` (kit SRAMs, BIST inputs inactive, ``A_DLY`` and
``B_DLY`` tied to 1), ``hmc_clock_gate`` (on ``sg13g2_slgcp_1``, test enable
on ``scan_en``) and ``hmc_reset_sync``. Constants shared between units are in
the package ``hmc_pkg``.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every signal below is on ``clk``. The lanes run in lockstep, so lane 0's
valid and index stand for all.

Input to lanes (from ``hmc_pixel_in``): ``beat_valid``, ``beat_frame[3:0]``,
``beat_index[8:0]``, ``beat_data[24*LANES-1:0]`` (the registered pixel
words), ``tile_ratio1[11:0]`` and ``tile_ratio2[11:0]`` (the ratios of the
tile in frame 11; they change only at frame 11, beat 0).

Lane output (from each ``hmc_lane``), for frame-11 beats only:
``phase_valid``, ``phase_index[8:0]``, ``phase_z[23:0]``, ``phase_pad[10:0]``,
``phase_bare``. The latency from ``beat_valid`` to ``phase_valid`` is
``hmc_pkg::LANE_LATENCY``.

Tile context (from ``hmc_pixel_in``): ``f11_origin_x[11:0]``,
``f11_origin_y[11:0]``, ``f11_region[5:0]``, the header of the tile whose
frame 11 is in the lanes, loaded at frame 11, beat 0 and held until the next
tile's frame 11.

Tile-end token (from ``hmc_pixel_in``, delayed by ``LANE_LATENCY`` so that it
follows the tile's last lane output): ``tile_end`` (pulse), ``tile_end_ok``
(0 for an aborted tile), ``tile_end_last``, ``tile_end_region[5:0]``,
``tile_end_origin_x[11:0]``, ``tile_end_origin_y[11:0]``,
``tile_end_vscale[15:0]`` (the field's copy of ``VSCALE``). An aborted tile
with the last-tile flag still closes its field.

Field close: ``hmc_moments`` pulses ``moments_field_done`` with
``moments_regions[47:0]`` (the field's first-write flags, cleared in the same
cycle) after the last tile's write-back or abort; ``hmc_pad_tracker`` pulses
``pads_field_done`` with ``pads_dropped`` (set if any pixel of the field was
dropped, cleared in the same cycle) after the last tile's flush or abort.
Each unit pulses once for every token with the last-tile flag, in token
order. A tile aborted before its frame 11 can end while the previous tile's
write-back or flush is still running. Its close is then pulsed when that
write-back or flush ends, one cycle after any earlier close, and carries the
flags collected since that close. ``hmc_solver`` latches the incomplete flag
from the tokens and starts when both have pulsed.

Bank ownership: ``solver_busy`` is high from the solver's start to its last
pad-bank access. While it is high the solver drives the moment and pad banks;
otherwise ``hmc_moments`` and ``hmc_pad_tracker`` do. The solver also drives
the pad banks during the sweep (``sweep_busy``). ``hmc_pixel_in`` holds
``s_pix_tready`` low before frame 11, beat 0 while ``solver_busy`` is high or
a field close is queued for the solver or still on its way to the queue. It
releases the stream when the solver has read the last pad record of the last
field closed before the tile, so the owners never overlap.

Reference bank host port (``hmc_regs`` to ``hmc_solver``): ``ref_req``,
``ref_write``, ``ref_addr[8:0]``, ``ref_wdata[63:0]``; ``ref_ack`` (one-cycle
pulse when done) and ``ref_rdata[63:0]`` (valid with ``ref_ack``).
``ref_req`` holds until ``ref_ack``.

Register access (``hmc_axil`` to ``hmc_regs``): a four-phase handshake.
``reg_req``, ``reg_write``, ``reg_addr[12:0]``, ``reg_wdata[31:0]``,
``reg_wstrb[3:0]`` from ``clk_axil`` registers; ``reg_ack``,
``reg_rdata[31:0]``, ``reg_error`` from ``clk`` registers. The core raises
``reg_ack`` when the access is done and holds it until ``reg_req`` falls.
``core_ready`` (core out of reset) gates the slave's ready signals, and
``irq_pending`` (a ``clk`` register) feeds the ``irq`` register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - bank
     - macro
     - count
     - traffic
   * - fringe accumulator, per lane
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``LANES``
     - one read and one write a beat
   * - phase store, per lane
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - ``LANES``
     - masked writes in frequencies 0 and 1, reads in frequency 2
   * - region moments M0 and M1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - write-back per tile; read and plane write at field close
   * - pad records P0 and P1
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 2
     - flush per tile; read and clear at field close; sweep
   * - reference
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 1
     - host writes and reads, solver reads, sweep

Region ``r`` owns addresses ``5r`` to ``5r + 4`` of both moment banks:

.. list-table::
   :header-rows: 1

   * - address
     - M0
     - M1
   * - ``5r``
     - ``n``; after the fit ``{b, a}``
     - ``Sxy``; after the fit ``c``, sign-extended
   * - ``5r + 1``
     - ``Sx``
     - ``Syy``
   * - ``5r + 2``
     - ``Sy``
     - ``Sxz``
   * - ``5r + 3``
     - ``Sz``
     - ``Syz``
   * - ``5r + 4``
     - ``Sxx``
     - unused

The plane overwrites the region's first words, so the pad phase reads a
region's plane in one cycle from both banks. The first-write flags make the
next field's first write-back replace the plane, so the moment banks are
never cleared.

Every SRAM output goes straight into a register at the macro's pins, since
the macro's clock-to-output is about 6.5 ns of the 8.33 ns period at the slow
corner. The moment unit and pad tracker drive the bank inputs from registers;
the solver's bank inputs still carry logic.

Solver schedule
---------------

The solver's schedule does not depend on the data, so a one-tile field
measures the worst case. Every region takes the same 72 steps, including a
region with no write-back, whose plane is written as zero.

.. list-table::
   :header-rows: 1

   * - phase
     - work
     - cycles
   * - start
     - last tile's write-back and flush
     - about 40
   * - plane fits
     - 48 regions: five reads of both banks, the fit on one multiplier, one
       plane write
     - 48 x 72 = 3,456
   * - pads
     - 512 records, two cycles each: record and reference entry, then the
       record cleared behind while the region's plane is read
     - 1,024 plus 14 of pipeline
   * - total against the 6,000-cycle limit
     -
     - about 4,500

The fit runs on one 66 x 34-bit signed multiplier whose carry-save result is
resolved and then added into a 136-bit accumulator, four cycles from issue
to accumulator. A 64 x 64-bit product takes two passes (the low digit
unsigned, the high digit signed, weighted by 2^32), so the five ``U`` terms
take 20 passes, ``D``, ``A`` and ``B`` six, ``A R`` and ``B R`` two, ``Q`` two
and ``Q Rn`` four, with ``Q`` cut into 32-bit digits. Both reciprocals come
from one radix-4 divider in 17 cycles; ``Rn`` is divided while the ``U``
terms are summed. ``s1``, ``s2``, ``t`` and ``u`` come from leading-one
detection on registered magnitudes, and one shifter with a clamp stage gives
``a``, ``b`` and ``c``. In the pad phase the same multiplier forms ``a Sx``
and ``b Sy`` on top of ``c n`` from a small multiplier, and a second small
multiplier scales ``raw`` by ``VSCALE``.

The pad phase emits one verdict per enabled entry. A verdict is held until
the next enabled entry or the end of the field, which decides its
``m_ver_tlast``. Records are issued only while the eight-entry verdict queue
has room for every record in flight, so when the verdict stream stalls, the
solver stalls with it. The pad phase ends when the last record has read its
reference entry, and ``STATUS.REF_FREE`` rises then (Height-map comparator
interface, Register map).

A field whose last tile is aborted can close while the solver still works on
the field before it. The solver queues up to four field closes with their
``VSCALE`` copy, incomplete and dropped flags and region flags, and solves them
in order. The input stalls before a close could overflow the queue
(Height-map comparator interface, ``s_pix_tready``).

After every core reset the solver sweeps all 512 addresses, writing zero to
P0, P1 and the reference bank in 512 cycles. Stale sums left by a reset in
mid-field are cleared, and every unwritten reference entry is disabled.

Clocking and reset
------------------

There is one clock tree, rooted at ``clk``. ``clk_axil`` is the output of the
AXI4-Lite clock gate, whose enable is ``axil_phase`` straight from the port.
The gate's latch is open while ``clk`` is low, so it passes exactly the
``clk`` pulse at the fabric's 60 MHz edge, and no reset touches it. The SDC
declares ``clk_axil`` with ``create_generated_clock -edges {1 2 5}``, so every
path between the domains is a timed synchronous path.

Besides the AXI4-Lite gate, each lane's CORDIC and unwrapper, the moment unit,
the pad tracker and the solver have a clock gate on their activity window.
In ``shift`` every gate is open (test enable on ``scan_en``).

Each reset passes through a two-stage synchronizer on its own clock, for
assertion as well as release. A reset that fell asynchronously would clear a
domain's flops at slightly different times while the other domain keeps
sampling them, so a request could be seen with a half-cleared address. With
both edges synchronous every crossing stays a timed path. The SDC switches on
the timer's clear arcs for this, so the clear that a synchronized reset makes
is timed into the other domain, the SRAMs and the ports. Both clocks run
through both resets, so the synchronizers always see an edge. In
``test_mode`` the synchronizer is bypassed. The outcome of each reset alone is
in the interface note.

The SDC declares false, in ``func``, the paths from a synchronizer's second
stage through a register that its reset clears into another register that
the same reset clears. Such a path starts at the edge where the second stage
falls. The capturing register's reset pin falls before the next edge, because
recovery is timed at every reset pin from that stage, and it rises only after
that edge, because the second stage stays low for at least one cycle and
removal is timed too. The register ignores D at that edge. At any later edge
the cleared value has settled, since the tree arrives within a cycle and the
path from the cleared register is timed within a cycle from its own clock.
Paths into registers of the other reset, the SRAMs, the clock gates and the
ports are timed. In ``shift`` the reset pins drive the trees directly and are
bounded by ``set_max_delay``: 20 ns to every register, and 40 ns to the
outputs, of which their own output budget takes 20.

Floorplan
---------

The outline is 4:1, long east-west, at 52% utilization counting cells and
macros over the core. The data flows west to east and each lane is a
horizontal band a third of the core's height. The pixel stream enters at the
west end of the north edge; verdicts leave and AXI4-Lite enters at the east
end of the south edge; clock, reset and scan pins sit mid-south.

The regions keep the proportions of the first plan (300, 726, 450, 726, 450,
825 and 825 um from west to east), scaled to the core's width. The table
gives the widths on the current core, rounded to the micron.

.. list-table::
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - input
     - 361
     - pixel input under the stream pins
   * - column A
     - 874
     - three accumulator banks, fringe accumulators in the channels
   * - CORDIC field
     - 542
     - three CORDIC lanes, one a band
   * - column B
     - 874
     - three phase banks, phase stores and unwrappers in the channels
   * - merge
     - 542
     - moments and pad tracker
   * - column C
     - 993
     - two moment banks and two pad banks, stacked
   * - east
     - 993
     - reference bank on the north side, solver, verdict output and
       AXI4-Lite near the south-east pins

We size the die from the placed netlist. After placement, scan stitching and
placement timing repair the standard cells take 1.591 mm2. The clock tree and
the later repairs add 15 to 20%, which gives 1.83 to 1.91 mm2, so we size for
1.85 mm2. With the macros' 1.541 mm2 at 52% the core needs
(1.85 + 1.541) / 0.52 = 6.52 mm2. A 4:1 die of 4H x H with a 20 um core
margin gives a core of (4H - 40) x (H - 40), and H = 1,305 um leaves room for
the rows to snap to the 0.48 um site and the 3.78 um row height.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 5,220 x 1,305 um
   * - core
     - 5,180 x 1,265 um
   * - rows
     - 5,179.7 x 1,258.7 um (6.520 mm2), the area that utilization counts
   * - utilization at 1.85 mm2 of cells
     - 52.0%
   * - utilization at placement (1.591 mm2)
     - 48.0%

At RTL freeze (3f8936c) we measured the area again after the tree, the
repairs and global routing of run p3: the cells take 1.863 mm2, and with the
macros' 1.541 mm2 the core needs (1.863 + 1.541) / 0.52 = 6.546 mm2 at 52%.
A 4:1 die of 4H x H with the same 20 um margin then gives H = 1,304 um, a
die of 5,217 x 1,304 um, within 0.1% of the die above, which therefore
stays. The design after global routing fills 52.2% of the core by the
flow's count.

The floorplan check reads the placed database, before the tree, and holds it
to 52 +- 5%. The cells can therefore grow to 2.18 mm2 before the final
figure leaves that band, and the placed cells can shrink to 1.52 mm2 before
the placement check fails.

Macros are unrotated, so their Metal4 supply pins run north-south under the
Metal5 straps, and each macro's pins face its band's channel. Channels between
stacked macros are at least 80 um, since 40 um channels failed global routing
on this kit, and leave room for up to about 1 ns of hold buffering on every
SRAM input at the slow corner.

Column heights at three lanes: each band is 1,258.7 / 3 = 419.6 um high, and
a 2P macro (219.77 um) at the top of its band leaves a 199.8 um channel below
it. Column C takes 2 x 118.78 + 2 x 191.34 = 620.2 um with P1 flush with the
core's top, so the four channels below its macros are
(1,258.7 - 620.2) / 4 = 159.6 um each before the macros snap to the rows.
With ``LANES`` = 4 every second macro of columns A and B is mirrored about the
x axis so two lanes share a channel (4 x 219.77 + 2 x 120 = 1,119 um, which
fits the 1,259 um core).

Clock tree
~~~~~~~~~~

The farthest registers lie about 2.6 mm east or west and up to 1.3 mm north
of the clock pin at the middle of the south edge, and the SRAM columns stand
across most of the core's height. The only lane that crosses the die clear
of every macro is the strip below the lowest SRAMs, so the trunk runs there.
We build the tree from the floorplan, in ``flow/clock_tree.tcl``:

* The spine runs west and east from the pin along that lane, with an
  ``sg13g2_buf_16`` every 600 um, and each of sixteen columns takes a buffer
  on it.
* The core is cut into 16 x 4 tap areas, and each area again where a macro
  column crosses it. A sink inside a macro column belongs to the channel
  between the SRAMs that it sits in. Such a piece is a zone, so no zone and
  no net below it spans an SRAM.
* Zones in the open field share one riser a column, and zones in a channel
  take a riser just outside their macro column and run along the channel.
  Every riser and branch has a repeater at most 600 um from the last, so
  every net of the own tree stays near 0.1 pF at the slow corner. Each zone
  gets its own branch buffer at its height on the riser.
* Each zone's sinks are cut into groups of at most 32 (the ungated registers
  and SRAM clock pins, and the loads of each clock gate), at most eight
  groups a zone. An ungated group gets an ``sg13g2_buf_4`` beside it, and a
  gated group its own copy of the gate, so gated and free branches start at
  the same depth. The tree builder runs only below these stages, in clusters
  of at most eight sinks (the kit's fanout limit) and 80 um.
* The near zones reach their branch buffers up to 1 ns ahead of the far
  ones, so each branch buffer is given ``sg13g2_buf_8`` stages in front of it
  until it is within 0.1 ns of the latest. After the tree builder, every
  leaf is padded with small buffers to within 0.1 ns of the latest.
* The own tree's nets are routed with twice the usual spacing on Metal4 and
  Metal5, and every clock net is routed on Metal4 and Metal5. The width
  stays at the minimum, because both balancing steps work to one clock wire
  resistance for every clock net, and wide trunk nets would come out early
  after routing.

Run p5 used a one-dimensional H-tree along the middle of the core. Its trunk
crossed the SRAMs of columns A and B, each column node drove four
half-column buffers up to 480 um away on one 0.53 pF net, and its tap areas
spanned SRAMs, so that routed nets detoured around them. Its latest sinks
were 1.04 ns after the earliest and 3.29 ns after the pin once extracted. The
H-tree also gave every column the path of the farthest one, 15 buffers from
the pin to a tap. On the same placed database (run p6base), the floorplan
tree above reaches its latest sink at 3.12 ns against 3.23 ns for the H-tree
at the slow corner with estimated wires, both balanced to a spread of about
0.19 ns.

Wire estimates
~~~~~~~~~~~~~~

Timing repair before detailed routing works on estimated wires, so the
estimate must match the extraction that sign-off reads. The kit's values give
Metal5 0.086 fF/um and Metal2 2.5 ohm/um. A least-squares fit of the 50,708
routed nets of run p4 to their extracted capacitance and resistance gave
0.14 to 0.21 fF/um on Metal2 to Metal5 (Metal5 highest), 0.44 ohm/um on
every one of them and 20 ohm a via. The
nets that detour around the SRAMs run mostly on Metal5, and with the kit's
values they looked fast at global route (-0.27 ns) but missed by 1.5 ns once
extracted. The flow uses the fitted values (``flow/fit_layer_rc.py`` writes
``flow/layer_rc.tcl``), with the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, as sign-off scales its nominal extraction.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5. The grid has Metal1 rails, TopMetal1 straps
4 um wide every 40 um running north-south, which carry the block's supply
pins, and Metal5 straps running east-west across every SRAM (joined to their
Metal4 supply pins). TopMetal2 is left to the chip. Each rail is fed at five
taps, modelled as one point per tap on that rail's TopMetal1 strap nearest
``x = (2i + 1) W / 10`` (``i`` = 0 to 4, ``W`` the die width), at mid-height.
The taps sit at x = 530.16, 1,570.16, 2,610.16, 3,650.16 and 4,690.16 um
(VDD) and 510.16, 1,550.16, 2,590.16, 3,670.16 and 4,710.16 um (VSS),
y = 652.5 um, as the grid check prints them.

The TopMetal1 straps carry current only north-south. Between the taps it
flows east-west on the Metal1 rails and the SRAMs' Metal5 straps alone, so
the drop collects in the logic between the taps. Sign-off's worst points on
run p6base lie in the east region, beside the solver's clock buffers. Local
east-west Metal5 straps over the logic regions were tried on that routed
database without rerouting (``runs/fourth_pass.rst``): over the CORDIC,
column B, merge and column C regions they lowered the worst drop by 4%, and
with the east region as well by 15%. They are not part of the grid, because
the drop already sits far inside its limit and the straps would take about a
tenth of the Metal5 tracks in those regions.

Sign-off's ``ir`` check judges the static drop. The static drop scales with
current, so the requirement of 24 mV (2% of 1.2 V) at 1.25 times the virus
power is 19.2 mV (1.6%) at the virus power, which is the limit sign-off
applies. ``make ir-maps SIGNOFF_OUT=folder`` draws the drop of each rail from
the voltage files of a sign-off run, with the taps marked.

Test
----

Full scan with clock gating: every flop is a scan flop with reset, stitched
by location into eight chains balanced within ten flops, from ``scan_in[7:0]``
to ``scan_out[7:0]``. The SRAMs are outside the chains. Shift runs at 25 MHz
in mode ``shift`` (``scan_en`` = 1, ``test_mode`` = 1), where every clock gate
is open and one clock reaches every register, so no lockup latch is needed.
No chain ends on a synchronizer's first stage.

The chains start and end beside their pins. We cut the flops by their bearing
from the scan pins into eight fans of equal count, west to east. Each chain
starts on one of the sixteen flops nearest the pins, runs out through the west
half of its fan and back through the east half in rings 40 um wide, and ends
on another of those flops. A reset synchronizer's second stage follows its
first.

Both modes hold ``scan_en`` by case analysis, so the resizer never buffers it,
and the stitching builds its tree instead. The loads are clustered by location
into groups of at most eight (the kit's fanout limit), level by level, and a
root buffer at the pin drives the top level. Edges longer than 800 um get
repeaters, the same number on every edge of a level, so that every load sits
equally deep. The tree's buffers are marked do-not-touch. The flow
times and repairs ``func`` as sign-off does, and repairs hold in ``shift``
after placement repair and again after the clock tree.
