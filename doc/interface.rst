Height-map comparator interface
===============================

The block ``hmc`` has one pixel stream in, one verdict stream out, an
AXI4-Lite slave for configuration and the reference bank, an interrupt, a
phase observation output, and the clock, reset and test pins. ``LANES`` (default 3, accepted 3 or 4) sets the
pixel stream width. Everything in this note is what a user sees at the ports
and registers; the internal pipeline is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz (8.333 ns) in ``func``, 25 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``axil_phase``
     - in
     - 1
     - ``clk``
     - high in the core cycle that ends at each 60 MHz edge; enables the
       AXI4-Lite clock gate directly
   * - ``axil_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, active low
   * - ``s_pix_tvalid``
     - in
     - 1
     - ``clk``
     - pixel beat valid
   * - ``s_pix_tready``
     - out
     - 1
     - ``clk``
     - pixel beat accepted
   * - ``s_pix_tdata``
     - in
     - 24 x ``LANES``
     - ``clk``
     - one pixel word per lane
   * - ``s_pix_tuser``
     - in
     - 32
     - ``clk``
     - first-beat flag and tile header
   * - ``s_pix_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``m_ver_tvalid``
     - out
     - 1
     - ``clk``
     - verdict valid
   * - ``m_ver_tready``
     - in
     - 1
     - ``clk``
     - verdict accepted
   * - ``m_ver_tdata``
     - out
     - 64
     - ``clk``
     - verdict word
   * - ``m_ver_tlast``
     - out
     - 1
     - ``clk``
     - last verdict of a field
   * - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr[12:0]``
     - in/out/in
     -
     - ``clk_axil``
     - write address
   * - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``
     - in/out/in/in
     -
     - ``clk_axil``
     - write data
   * - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp[1:0]``
     - out/in/out
     -
     - ``clk_axil``
     - write response
   * - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr[12:0]``
     - in/out/in
     -
     - ``clk_axil``
     - read address
   * - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``
     - out/in/out/out
     -
     - ``clk_axil``
     - read data
   * - ``irq``
     - out
     - 1
     - ``clk_axil``
     - interrupt, active high level
   * - ``phase_summed``
     - out
     - 1
     - ``clk``
     - one pulse for each frame-11 beat that the moment sums take
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers; 0 in ``func``
   * - ``scan_in[7:0]``
     - in
     - 8
     - ``clk``
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - ``clk``
     - scan chain outputs; driven low until the chains are stitched

``clk_axil`` is not a port. It is the output of the AXI4-Lite clock gate,
which passes the ``clk`` pulse of every cycle in which ``axil_phase`` is high.
The chip's clock controller drives ``axil_phase`` high in every second core
cycle, so ``clk_axil`` is 60 MHz and its rising edges coincide with ``clk``
rising edges. Every AXI4-Lite output and ``irq`` comes from a register on
``clk_axil`` and changes only at those edges.

Pixel stream
------------

A tile is 16 x ``LANES`` pixels wide and 32 rows high. It arrives as twelve
frames of 512 beats, in the order frequency 0, 1, 2, each as phase steps 0 to
3, so frame ``f`` carries frequency ``f / 4`` and step ``f % 4``. Beat ``b`` of
a frame carries the pixels of row ``b / 16``, columns ``LANES * (b % 16)`` to
``LANES * (b % 16) + LANES - 1``, with lane ``l`` in ``s_pix_tdata[24*l +: 24]``.

Pixel word (one per lane):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - intensity, unsigned
   * - ``[22:12]``
     - pad ID
   * - ``[23]``
     - bare-board flag

Pad IDs 0 to 511 name the pad records 0 to 511. Any ID with bit 9 or bit 10
set means no pad; the source is expected to use 2047 for it. The pad ID and
the bare-board flag are read only in frame 11 (the last step of frequency 2);
their values in the other frames are ignored.

``s_pix_tuser``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - read
   * - ``[0]``
     - first beat of a tile
     - every beat
   * - ``[12:1]``
     - tile origin x (column of the tile's pixel 0)
     - first beat only
   * - ``[24:13]``
     - tile origin y (row of the tile's pixel 0)
     - first beat only
   * - ``[30:25]``
     - warp region, 0 to 47
     - first beat only
   * - ``[31]``
     - last tile of the field
     - first beat only

A pixel's field coordinates are ``x = origin_x + LANES * (b % 16) + l`` and
``y = origin_y + b / 16``. The source keeps ``origin_x <= 4096 - 16 * LANES``
and ``origin_y <= 4064``, so no coordinate exceeds 12 bits.

``s_pix_tlast`` is high on beat 511 of every frame and on no other beat.

A field is the sequence of tiles up to and including one whose header has the
last-tile flag. The first tile after a reset starts a field. Fields follow
back to back with no gap.

Framing and resynchronization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input counts beats and frames from each first-beat flag. It is in one of
two states: in step with the stream, or discarding.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - first-beat flag on frame 0, beat 0 (expected)
     - header read, tile starts
   * - no first-beat flag on frame 0, beat 0 (in step, where a tile must
       start)
     - framing error; the beat is dropped and the input discards beats until
       the next first-beat flag
   * - first-beat flag on any other beat
     - framing error; the tile in progress is aborted and this beat starts a
       new tile
   * - ``s_pix_tlast`` high before beat 511, or low on beat 511
     - framing error; the beat is dropped, the tile in progress is aborted
       and the input discards beats until the next first-beat flag
   * - region 48 to 63 in a header
     - framing error; the tile is discarded without closing a field, and the
       input discards beats until the next first-beat flag
   * - discarding, beat without first-beat flag
     - beat accepted and dropped
   * - discarding, beat with first-beat flag
     - header read, tile starts

After a reset the input is discarding. An aborted tile adds nothing to any
sum. If its header had the last-tile flag, its field still closes, and every
verdict of that field carries the incomplete flag. A framing error anywhere in
a field sets that flag for the field. An error between two fields, after a
field's last tile (a missing first-beat flag, or a header with a region of 48
to 63), counts in the next field to close. A discarded header takes no shadow
copies. Each framing error adds one to ``FRAME_ERRORS`` and sets
``IRQ_STATUS.FRAME_ERROR``.

``s_pix_tready``
~~~~~~~~~~~~~~~~

``s_pix_tready`` is low in these cases:

* while the core reset is asserted, and during the sweep that follows it
  (512 cycles)
* while ``CTRL.RUN`` is 0
* when a tile is about to start frame 11 while the solver still holds the sum
  banks of an earlier field, or while a field close is still waiting for the
  solver (queued, or on its way to the queue)
* while the solver's queue of field closes could not take every close that
  the beats already accepted and the next beat may still make

At frame 11 the ready signal falls before beat 0 and rises when the solver
has read the last pad record of the last field closed before this tile, so
no sum is overwritten. A field that closes with the solver idle, as every
field of a well-formed stream does, is solved within one tile, and with the
verdict stream ready the next field does not wait. A field whose last tile is
aborted by a framing error can close while the solver still works on an
earlier one, and the next field then waits at frame 11 even with the stream
ready. Verdict back-pressure stalls the solver and, through this interlock,
the input.

With the queue stall no field close is lost or overwritten, and the closed
fields are solved in order (Height-map comparator specification, Solver
schedule). Only a run of aborted last tiles can fill the queue, and a
well-formed stream never stalls for it.

Verdict stream
--------------

At each field close the solver emits one verdict for every reference entry
whose enable bit is set, in ascending record order. ``m_ver_tlast`` marks the
last verdict of the field. A field with no enabled entry emits nothing. With
``m_ver_tready`` high, the last verdict of a field that closes with the solver
idle leaves within 6,000 cycles of the field's last accepted beat, while a
field that closes during an earlier field's solve first waits for the solves
ahead of it (about 4,500 cycles each).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[8:0]``
     - pad record
   * - ``[9]``
     - pass: ``vmin <= volume <= vmax``
   * - ``[10]``
     - volume below ``vmin``
   * - ``[11]``
     - volume above ``vmax``
   * - ``[12]``
     - field incomplete (a framing error in the field)
   * - ``[13]``
     - pixels dropped in the field (a ninth pad in some tile)
   * - ``[15:14]``
     - zero
   * - ``[31:16]``
     - pad pixel count
   * - ``[63:32]``
     - volume, signed, saturated to 32 bits

``m_ver_tdata`` and ``m_ver_tlast`` hold while ``m_ver_tvalid`` is high and
``m_ver_tready`` is low.

Phase observation
-----------------

``phase_summed`` is high for one ``clk`` cycle for every beat of frame 11 (the
last frame of a tile) that enters the moment sums. The pulse comes in the
cycle after the edge at which the sums take the beat's heights, and the pulses
follow the order in which the beats were accepted. Beats of pixels off the bare
board enter too, with zero heights. Every frame-11 beat that the input takes
into a tile gives exactly one pulse, also in a tile that a framing error aborts
later. Beats that the input drops or discards give none. Nothing else raises
the output.

A beat's phase latency is the number of ``clk`` edges from the edge that
accepts its frame-11 beat at ``s_pix`` to the edge at which the sums take it,
that is one less than the count to its pulse. It is at most 18 cycles by the
requirements, and 17 in every run of the testbench, which measures it for every
beat and fails above 18.

Register map
------------

Addresses are byte addresses on ``s_axil_awaddr`` and ``s_axil_araddr``;
bits ``[1:0]`` are ignored. Addresses ``0x0000`` to ``0x0FFF`` hold the
registers and ``0x1000`` to ``0x1FFF`` the reference bank window. Unlisted
register addresses read as zero and ignore writes, with an OKAY response.
Bits that the table does not list read as zero and ignore writes.
Register writes honour ``s_axil_wstrb`` byte by byte. Every register is in the
core domain and is cleared by the core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x484D4301``
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``[0] RUN``: accept pixels
   * - ``0x008``
     - ``STATUS``
     - RO
     - ``[0] REF_FREE``, ``[1] SOLVER_BUSY``, ``[2] SWEEP_BUSY``,
       ``[3] DISCARDING``
   * - ``0x00C``
     - ``IRQ_STATUS``
     - RW1C
     - ``[0] FIELD_DONE``, ``[1] REF_FREE``, ``[2] DROPPED``,
       ``[3] FRAME_ERROR``
   * - ``0x010``
     - ``IRQ_ENABLE``
     - RW
     - ``[3:0]``, one bit per ``IRQ_STATUS`` bit
   * - ``0x014``
     - ``RATIO1``
     - RW
     - ``[11:0]`` frequency ratio f1 / f0, unsigned, 8 fraction bits
   * - ``0x018``
     - ``RATIO2``
     - RW
     - ``[11:0]`` frequency ratio f2 / f1, unsigned, 8 fraction bits
   * - ``0x01C``
     - ``VSCALE``
     - RW
     - ``[15:0]`` volume scale, unsigned, 12 fraction bits
   * - ``0x020``
     - ``FIELDS``
     - RO
     - ``[15:0]`` fields closed, wrapping
   * - ``0x024``
     - ``DROPS``
     - RO
     - ``[15:0]`` pixels dropped by the pad tracker, saturating
   * - ``0x028``
     - ``FRAME_ERRORS``
     - RO
     - ``[15:0]`` framing errors, saturating

A field's solve fits the planes and then reads every pad record with its
reference entry (the pad phase), which gives the verdicts. The ``STATUS`` bits
are set as follows.

.. list-table::
   :header-rows: 1

   * - bit
     - set
   * - ``REF_FREE``
     - from the end of a field's pad phase to the next field close. After a
       core reset it is 0 until the end of the first field's pad phase.
   * - ``SOLVER_BUSY``
     - from the start of a field's solve until the solver has read the
       field's last pad record, a few cycles before its pad phase ends
   * - ``SWEEP_BUSY``
     - during the post-reset sweep
   * - ``DISCARDING``
     - while the input discards beats (Framing and resynchronization)

A queued field close does not set ``SOLVER_BUSY``, and neither do the last
verdicts of a field while they wait on the stream. When a later field's close
is already queued, ``REF_FREE`` rises at the end of the earlier field's pad
phase and stays set through the queued field's solve, so a host write made
then can race that field. Such a field's last tile was aborted, and its
verdicts carry the incomplete flag.

``IRQ_STATUS`` bits are set by events: ``FIELD_DONE`` when the last verdict
of a field is accepted (or when a field with no enabled entry has been
solved), ``REF_FREE`` when ``STATUS.REF_FREE`` rises, ``DROPPED`` when the pad
tracker drops a pixel, ``FRAME_ERROR`` on a framing error. Writing 1 clears a
bit; an event in the same cycle as the clearing write wins. ``irq`` is high
while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, one ``clk_axil`` edge
after the core register changes.

Shadow copies
~~~~~~~~~~~~~

``RATIO1``, ``RATIO2`` and ``VSCALE`` can be written at any time. The input
copies all three when it reads the header of a field's first tile, and that
field uses the copy throughout: its unwrapping uses the copied ratios, and its
solver run uses the copied scale, even while the next field is already
streaming. A write that lands before the first tile's header is used by that
field; a later write waits for the next field.

Reference bank window
~~~~~~~~~~~~~~~~~~~~~

Entry ``i`` (0 to 511) is a 64-bit word at ``0x1000 + 8 * i`` (low half) and
``0x1004 + 8 * i`` (high half).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[30:0]``
     - ``vmin``, unsigned
   * - ``[31]``
     - unused, stored and read back as written but not compared
   * - ``[62:32]``
     - ``vmax``, unsigned
   * - ``[63]``
     - enable: the entry gets a verdict

A write to the low half goes to a staging register, with the entry's index. A
write to the high half of the staged entry writes the whole 64-bit entry to
the bank in one SRAM cycle and empties the staging register. So the solver
never reads a half-written entry: it sees the old entry or the new one.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - low half, staging empty or holding another entry
     - staged (replaces the other entry), OKAY
   * - high half of the staged entry
     - entry written, staging emptied, OKAY
   * - high half with no matching staged low half
     - ignored, SLVERR
   * - any write with ``s_axil_wstrb`` other than ``4'hF``
     - ignored, SLVERR
   * - read of either half
     - the bank's content; the staging register is not visible
   * - either reset
     - staging emptied

Reference accesses and the solver share the bank's one port, and the solver
has priority. A host access waits for the whole pad phase and for the
post-reset sweep, and is served in the first cycle after it. Every verdict of
a field therefore uses the bank as it stood when the pad phase began. An entry
written before then is used in this field's verdicts, and one written later in
the next field's. To reprogram entries for the next field without racing the
solver, the host writes while ``STATUS.REF_FREE`` is set (Register map).

Access order
~~~~~~~~~~~~

The AXI4-Lite slave serves one access at a time. A write is taken when both
its address and data have arrived, in either order; when a write and a read
are pending together, the write goes first. Each access completes in the core
domain before its response is sent, so a read that follows a write's response
sees the write.

Resets
------

Both resets are asserted and released synchronously to their own clocks,
through a two-stage synchronizer; assert each for at least three cycles of
its clock. Both clocks run through both resets. In ``test_mode`` the
synchronizers are bypassed and the pins drive the registers' resets directly.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` alone
     - clears the pipelines, sums, solver, registers and counters;
       ``s_pix_tready`` and ``m_ver_tvalid`` low; ``s_axil_awready``,
       ``s_axil_wready`` and ``s_axil_arready`` low; ``phase_summed`` low and
       no pulse for beats accepted before the reset; an access already taken
       waits and completes after the reset. The AXI4-Lite slave and ``irq``'s
       register keep running.
   * - after ``rst_n`` ends
     - an access offered when the pin rises is taken within four
       ``clk_axil`` edges (two synchronizer stages, then the registered ready
       signals). The sweep writes zero to every pad record and reference
       entry (512 cycles), while reference accesses wait and ``s_pix_tready``
       stays low. Then ``s_pix_tready`` waits for ``CTRL.RUN``, and the input
       is discarding.
   * - ``axil_rst_n`` alone
     - clears the AXI4-Lite channel registers and ``irq``; all ready signals
       low; an access that the core has already taken completes in the core
       without a response; the reference staging register is emptied. The
       core keeps processing.
   * - after ``axil_rst_n`` ends
     - an access offered when the pin rises is taken within four
       ``clk_axil`` edges, as after ``rst_n``.
