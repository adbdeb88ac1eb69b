Design review
=============

R1 to R9 are faults found in the plan before design work began, each shown
on a concrete case. R10 to R14 come from a second reading of the plan against
the requirements, in which nothing was run; each was then checked on the
design as its row says. R16 was found when the phase latency had to be
measured from the ports, and it added the output ``phase_summed``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - ``axil_phase`` registered before the AXI4-Lite clock gate moved
       ``clk_axil`` one core cycle late, leaving 33 ps of the 8.3 ns input
       budget and a negative output budget. STA with ``-edges {1 2 5}`` and a
       zero-delay bench both pass it.
     - ``axil_phase`` drives the gate's enable directly, with an input delay
       against ``clk``; the gate's latch is the only register and no reset
       touches it.
     - bench checker in every run: each AXI4-Lite output and ``irq`` changes
       only across a ``clk`` edge for which ``axil_phase`` opens the gate,
       sampled away from the edges; gate-level runs under sign-off
   * - R2
     - high
     - A region fitted in two fields (plane z = 100, then z = 300) returned
       z = 200, since nothing cleared the moment banks; a core reset in the
       pad phase left old pad sums that the next field added to.
     - 48 first-write flags make a region's first write-back in a field
       replace the bank words; the solver clears pad records behind its
       reads; a 512-cycle sweep after every core reset zeroes the pad and
       reference banks.
     - runs ``back2back`` and ``reset_core``; gate-level runs from random
       starts
   * - R3
     - high
     - A core reset at frame 5, beat 200 made beat 200's ``s_pix_tuser`` read
       as a header, shifting every later tile by five frames; a dropped
       ``s_pix_tlast`` did the same; the first tile after a reset was
       unwrapped with ratios of zero.
     - first-beat flag in ``s_pix_tuser``; after a reset or framing error the
       input discards beats until it; ``s_pix_tready`` stays low after a core
       reset until ``CTRL.RUN`` is set.
     - runs ``reset_core`` and ``framing``
   * - R4
     - medium
     - Entry 5's low word written at field close + 3,000 cycles and its high
       word at + 3,148, read by the solver at + 3,150: new volume with old
       limits.
     - the low half waits in a staging register and the whole entry is
       written in one SRAM cycle with the high half; either reset empties
       the staging register.
     - run ``refrace`` (writes timed across the solver's read of the same
       entry, either outcome accepted but never a mix)
   * - R5
     - medium
     - Back-to-back fields leave one cycle between fields, so entries and
       ratios written for field N+1 were used for field N.
     - ``STATUS.REF_FREE`` and its interrupt mark the free window; ratios and
       the volume scale have shadow copies taken at a field's first tile.
     - runs ``refrace`` and ``shadow``
   * - R6
     - low
     - Tile k (region 5, last of its field) ends at beat T and tile k+1's
       header (region 9) arrives at T+1; one header register sent tile k's
       sums to region 9 and the field never closed.
     - the header travels with the tile to its write-back and flush (frame
       11 context and tile-end token).
     - run ``back2back``
   * - R7
     - medium
     - With ``LANES`` = 4 a 2,048-pixel tile is not 48 x 32, and four bands
       in a 1,060 um core leave 45 um channels.
     - a tile is 16 x ``LANES`` by 32; at four lanes every second macro of
       columns A and B is mirrored so two lanes share a channel.
     - model and generator take ``LANES`` as a parameter; floorplan check at
       the chosen ``LANES``
   * - R8
     - medium
     - Root at mid-south and registers 3.1 mm away: the stock buffer spacing
       gives about 3.3 ns of insertion against the 3.0 ns limit.
     - own trunk along the long axis with a buffer about every 500 um and a
       tap per region; leaves in clusters of at most eight; 2.3 ns budget.
     - clock skew and insertion script on the first clock tree (not yet
       built)
   * - R9
     - low
     - A 4,400 x 1,100 um die with a 20 um margin gives 52.8%, not 52%.
     - die 4,440 x 1,110 um, core 4,400 x 1,070 um, 51.8%; recomputed from the
       measured area at RTL freeze.
     - floorplan check on the placed database
   * - R10
     - high
     - Fields N and N+1 back to back, with new ratios and scale written
       during N. Copies that switch at N+1's first tile reach the unwrapper
       while about 30 of N's pixels are still in the lanes, and N's solver
       (4,000 cycles later) scales N's pads with N+1's scale.
     - the input copies ratios and scale at a field's first header; the
       ratios travel with each tile to frame 11 and the scale with the
       tile-end token to the solver, which latches it at its field's close.
     - run ``shadow``
   * - R11
     - high
     - A framing error in a field's last tile discarded the only end-of-field
       mark, so the field never closed and the next board's sums were added
       to it; an error in frame 11 left partial tile sums in the flops.
     - an aborted tile still sends its tile-end token; the moment unit and
       pad tracker discard the tile's partial sums, and an aborted last tile
       closes its field with every verdict flagged incomplete.
     - run ``framing``
   * - R12
     - medium
     - A pad with 600 pixels in a tile of region 4 and 200 in the next tile of
       region 5: nothing said which plane corrects it, and a 40-count plane
       difference moves its sum by 32,000 counts.
     - the first flush of a record in a field stores its region (touched
       flag) and later flushes keep it; that plane corrects the whole pad.
     - run ``padcross``
   * - R13
     - medium
     - ``axil_rst_n`` falling alone, just before a ``clk`` edge, while a
       register write is presented: request, address and data flops clear at
       different times and the core can take a half-cleared request.
     - both resets are asserted as well as released through their
       synchronizers, so every flop of a domain clears at one clock edge and
       each crossing stays a timed path; both clocks run through both resets.
     - runs ``reset_core`` and ``reset_axil``. Sign-off's slack check times
       recovery and removal at every reset pin and, with clear arcs switched
       on in the constraints of both modes, every path from a synchronizer
       through the registers it clears into the other clock's registers, the
       SRAMs and the ports, at both corners. Only paths into registers that
       the same reset holds are false. A zero-delay simulation cannot show the
       race itself, so the fix is structural.
   * - R14
     - medium
     - The host writes reference entry 511 in the first cycle after a core
       reset and gets OKAY; the post-reset sweep reaches address 511 about
       490 cycles later and writes zero, so the pad is silently disabled.
       Ascending writes stay behind the sweep and pass.
     - reference-bank accesses wait until the sweep has finished
       (Height-map comparator interface, Resets). A register access offered
       when ``rst_n`` rises is taken within four ``clk_axil`` edges.
     - run ``reset_core`` (entry 511 written in the first cycle after the
       reset, then used in the next field's verdicts)
   * - R15
     - medium
     - A field's last tile ends, and the next tile carries the last-tile flag
       and is aborted a beat after its header. Both tile-end tokens reach the
       moment unit and pad tracker within one write-back, which merge them
       into one field-done pulse, while the solver queues two field closes
       and waits for a second set of region and dropped flags.
     - the moment unit and pad tracker count the closes and pulse once per
       close, in order, one a cycle after the write-back or flush ends. Each
       pulse carries the flags collected since the previous one, so the
       aborted field's close has no region flags and no dropped flag. Normal
       traffic sees no stall.
     - unit benches of the moment unit and pad tracker: a last tile followed
       by a second close one to three cycles later, and random extra closes.
       Both failed on the earlier RTL (one pulse for two or three closes).
       Run ``close_pair`` (two pairs of closes a beat apart) failed on the
       earlier RTL at verdict 47 and passes now. The units count up to
       seven pending closes and the solver queues four. The input holds
       ``s_pix_tready`` low while the solver's queue is full or could not take
       the closes still to come, so no close is lost (cases ``close_burst`` and
       ``queued_closes``, which the ``close_pair`` run plays after its own).
   * - R16
     - medium
     - The phase latency limit of 18 cycles could not be measured from the
       ports: no output shows when a beat enters the moment sums, and a probe
       inside the design is not allowed in the bench, nor does a netlist keep
       its names.
     - the output ``phase_summed`` pulses for every frame-11 beat that the sums
       take (the interface specification, Phase observation).
     - every bench run, on RTL and netlists: each beat's latency is measured
       and the run fails above 18 cycles, on a pulse with no beat waiting, or
       on a beat that never enters.

Layout faults
-------------

L1 to L6 are faults of the layout flow found on the routed runs p5 and
p6base and on the first starts of run rel, L7 to L9 those found on rel
itself. Each row names the run or check
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - Clock tree nets across the SRAMs: on p5 a column node drove four
       half-column buffers on one 0.53 pF net, tap areas spanned SRAMs and
       routed nets detoured around them; skew 1.040 ns and insertion
       3.288 ns once extracted.
     - the tree is built from the floorplan: a spine in the clear lane
       below the SRAMs, zones cut at macro columns and channels, repeaters
       every 600 um, feeds padded to one arrival, clock nets on Metal4 and
       Metal5.
     - ``make check-clock`` on run rel: insertion 2.841 ns passes, skew
       0.840 ns still fails (listed in ``signoff/pending``).
   * - L2
     - medium
     - Chain heads far from their pins: the head of chain 5 sat in the
       solver, so ``scan_in[5]`` missed hold by 0.108 ns and its port
       register missed port skew (0.604 ns).
     - chains start and end at flops next to their pins and stay within
       two flops of each other.
     - ``make check-floorplan`` and ``make scan-sim`` on run rel (8 chains
       of 1,648 to 1,650 flops, 13,343 bits shifted, 0 wrong); sign-off
       slack and clocks of run rel.
   * - L3
     - medium
     - SRAM static inputs from far tie cells: placement left ties up to
       2,581 um from their pins, and three BIST inputs broke the SRAM's
       input slew limit.
     - ``flow/macro_ties.tcl`` moves every tie below its pin before
       legalization (farthest 28 um).
     - sign-off electrical of run rel.
   * - L4
     - medium
     - The phase latency (port to moment sums, at most 18 cycles) was
       given by design and never measured.
     - the bench measures it per pixel with a probe of the moment sums.
     - ``make bench-phase`` (17 cycles worst and best over 6,144 pixels)
       and ``make bench-phase-selftest`` (fails at a bound of 16).
   * - L5
     - medium
     - Synthesis merged equal flops across the lanes, so sign-off's RTL
       comparison lost 314 register pairs and reported 2,610 registers
       differing.
     - equal flops are kept apart (``flow/synth_keep_registers.tcl``).
     - sign-off rtl of run rel.
   * - L6
     - high
     - The scan enable tree's 1,926 buffers were marked do-not-touch before
       their supplies were joined, and ``global_connect`` skips such cells,
       so 3,852 supply pins were open (first placement of run rel).
     - the supplies are joined first.
     - sign-off lvs of run rel.
   * - L7
     - high
     - Solver logic in the channels of column C: nets between two channels
       pass round a macro's end, since only Metal5 (east-west) crosses the
       SRAMs. On rel 2-pin nets of 220 um routed up to 2,600 um, and global
       routing read 3 ns worse than placement.
     - each channel of column C is blocked but for a 40 um band below the
       macro above it (``HMC_CHANNEL_OPEN``).
     - runs p7 and p7-open (``runs/fifth_pass.rst``): with the channels open
       global routing overflowed; blocked, it routed in 44 s at -0.141 ns.
   * - L8
     - high
     - The tree stage's clock gate copies joined their original's scan enable
       net after the enable tree was built, so one ``buf_2`` leaf drove 308
       pins (522 slew misses on rel).
     - the enable tree is rebuilt after the clock tree.
     - sign-off electrical of runs p7 and p7eco (7 slew pins left, all at
       SRAM data inputs, against 522 on rel).
   * - L9
     - medium
     - One fitted clock wire value for every clock net: the spaced trunk
       extracted at half that capacitance, so the far zones came out early
       (skew 0.840 ns on rel).
     - the clock wire values are fitted on the trunk nets alone.
     - ``make check-clock`` on runs p7 and p7eco (skew 0.436 ns).
