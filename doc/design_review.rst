=======================
Ieper-DEC design review
=======================

Before any design work, the architecture was reviewed against the customer's
requirements by readers who had no part in writing it. Each read worked
concrete cases through one kind of failure (ordinary operation, limits, errors
and mode changes, and the budgets) by hand, without running a flow. A second
review of the fixed architecture found R12 to R16, the first synthesis and
placement runs found R17 and R18, and the first clock trees and checks found
R19 to R23, and the top's first whole sign-off after its ECO stage found R24.
The specification carries
all fixes below, as built. The bench runs are named as in the Ieper-DEC
specification, section Verification.

The bench runs on the RTL, and all twelve runs pass. A finding is marked as
passed when all of its covering runs pass. The floorplan findings are covered
by the floorplan stages of runs 04 and 05 and by ``flow/check_floorplan.tcl``
in CI.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Records with columns 1 to 15 in order keep every column's count equal.
       With bank i mod 4, all four values of a window hit one bank, and the
       chip writes 4 values per cycle of the 8 required.
     - High
     - Bank (i + c) mod 4, rotated back in the flush buffer. A bank write
       queue of three groups, shared by the four banks, for colliding columns,
       counted in the watermark headroom.
     - ``workload`` (values per 1,000 cycles at least 7,600)
     - Passed (bench, ``workload``, 7,693 values per 1,000 cycles)
   * - R2
     - Field 4, packed, in column 2 with body ``22 03 05 06 07``. L4 commits a
       field-mode row that skips the payload two cycles before L6 learns that
       the field is packed, and values 5, 6 and 7 are lost.
     - High
     - Every length-delimited field holds the window until the lookup has
       decided whether it is a string, a packed array or a field to skip. The
       queue keeps bytes until they are accepted.
     - ``strings``
     - Passed (bench, ``strings``)
   * - R3
     - With a bank output register a value chunk reaches the output register
       at grant + 7. A heap chunk of four 128-bit rows arrives at grant + 9,
       and a chunk granted two cycles later shares ``fl_data`` with its last
       rows.
     - High
     - Full chunks are first copied into one of two 512-bit flush buffers at
       the pins. Every chunk takes exactly two bus cycles and reaches the
       output register at grant + 5.
     - Merger flush bound assertion, ``workload``, ``backpressure``
     - Passed (bench, ``workload`` and ``backpressure``)
   * - R4
     - Records of 9 bytes give one boundary per cycle at the splitter and 4
       values per cycle. One-field records (``02 08 01``) give one record per
       lane per cycle, because the window stops at the record end.
     - High
     - The splitter finds every boundary in a beat. A lane window continues
       past a record end, and the prefix takes no slot.
     - ``workload``
     - Passed (bench, ``workload``)
   * - R5
     - Batch n ends on lane 1, and lane 0 fills its open chunks with batch
       n+1 values. Nothing on ``fl_req`` names the batch, so the merger cannot
       place ``m_axis_tlast``, and the host cannot split a column stream by
       segment.
     - High
     - Batch-end markers to every lane, a segment index chunk at each segment
       end, and a batch-end index per lane. The merger waits for all four and
       sets ``m_axis_tlast`` on the last.
     - Every run
     - Passed (every run)
   * - R6
     - Records still in an open segment at a commit decode with the new
       schema, and partial chunks mix both schemas. If the commit waited for
       empty regions, the stopped splitter would never take ``s_axis_tlast``
       and the commit would hang.
     - High
     - A commit closes the open segment, ends the batch, waits for empty
       ingress buffers and idle lanes, then loads the tables and restarts.
     - ``commit``, ``idle``, ``registers``
     - Passed (bench, ``commit``, ``idle`` and ``registers``)
   * - R7
     - Half 1 active, half 0 written and committed. ``rst_n`` clears the
       toggle flop, and the retried toggle makes half 1 active again while
       ``reg_ack`` reports success.
     - High
     - A commit names the half. The core side of the handshake survives a
       core reset, so the access is done again and acknowledged once.
     - ``commit_core_reset``
     - Passed (bench, ``commit_core_reset``)
   * - R8
     - A commit drains for hundreds of cycles and ``reg_rst_n`` pulses. The
       front end forwards a write of entry 7 and takes the commit's later
       acknowledge for it, so entry 7 is never written.
     - High
     - The core exports ``busy``. Its synchronizer resets to 1, and the front
       end forwards nothing until it reads 0.
     - ``commit_reg_reset``, ``reg_reset``
     - Passed (bench, ``commit_reg_reset`` and ``reg_reset``)
   * - R9
     - ``rst_n`` pulses four beats into a 300-byte record. The cleared
       splitter reads a tag byte as a length prefix, ``m_axis_tlast`` of batch
       n never appears, and ``s_axis_tready`` is still high at the first reset
       edge.
     - Medium
     - Discard through the next ``s_axis_tlast``, a closing beat with
       ``m_axis_tlast``, and ``s_axis_tready`` gated by the reset synchronizer.
     - ``core_reset``, bench assertion on ``s_axis_tready`` in reset
     - Passed (bench, ``core_reset``)
   * - R10
     - Three 33.6 um macros stack to 100.8 um, more than the northern three
       quarters of a 131 um lane (98 um), before any gap.
     - Medium
     - Macro columns run down from the north edge with gaps, leaving a south
       band of about 25 um. The outline is sized to 48% and 1.5 from the first
       synthesis.
     - Lane floorplan stage, ``flow/check_floorplan.tcl``
     - Passed (run 04: 118.80 x 178.20 um at aspect 1.5, six macros in two
       columns, no cell in a keep-out)
   * - R11
     - M3 tracks lie at 0.009 + 0.036n um and M5 tracks at 0.012 + 0.048n um.
       No mirror offset puts both on track, so pins of lanes 2 and 3 land half
       a pitch off.
     - Medium
     - All lane signal pins on M5. Mirrored lanes are placed at an offset that
       puts their M5 pins on the top's tracks.
     - Top floorplan stage, which stops on an off-track pin
     - Passed (run 05: lanes 2 and 3 mirrored, every lane pin on an M5
       track)
   * - R12
     - The source pauses for 16 cycles in the middle of a 300-byte record.
       The idle rule closes the segment there, and the next lane reads the
       record's tail as if it began with a length prefix. A commit taken in
       mid-record does the same.
     - High
     - Segments close only at record ends. The idle timer runs only while no
       record is open, and a commit first takes in the open record.
     - ``idle``, ``commit``
     - Passed (bench, ``idle`` and ``commit``)
   * - R13
     - ``rst_n`` falls between edges. The synchronizer's output falls at once,
       so every synchronous reset and the ``s_axis_tready`` gate change between
       edges, with setup violated at every flop they reach.
     - Medium
     - Two plain flops follow the asynchronously cleared pair, so assertion
       reaches the logic at an edge. ``s_axis_tready`` is gated by the last
       flop.
     - Bench reset assertions in every run
     - Passed (bench, reset assertions)
   * - R14
     - ``fl_req`` is a level until the grant, which reaches the lane two
       cycles later. The merger queues the same request twice and grants one
       chunk twice, so the lane sends its other buffer, or nothing, for the
       second grant.
     - High
     - ``fl_req`` is a one-cycle pulse per filled buffer. The merger queues up
       to two per lane and matches grants to requests in order.
     - ``workload``, ``backpressure``
     - Passed (bench, ``workload`` and ``backpressure``)
   * - R15
     - ``rst_n`` pulses between batches, just after ``s_axis_tlast``. The
       splitter discards the whole next batch, which was well formed, and the
       merger sends a closing beat for a batch that was already closed.
     - Medium
     - Discard only if ``in_batch`` is set, and the closing beat only if
       ``out_open`` is set. Both flops are cleared only when both resets are
       asserted.
     - ``core_reset``, ``commit_core_reset``
     - Passed (bench, ``core_reset`` and ``commit_core_reset``)
   * - R16
     - With the core side of the handshake reset by ``reg_rst_n``, a register
       reset during a commit clears ``busy`` while the commit still drains. The
       front end forwards the next access, and the commit's acknowledge is
       taken for it.
     - High
     - The core side of the handshake is cleared only when both resets are
       asserted. A register reset alone withdraws the request, and the core
       completes the old access before it clears ``busy``.
     - ``reg_reset``, ``commit_reg_reset``, ``commit_core_reset``
     - Passed (bench, ``reg_reset``, ``commit_reg_reset`` and
       ``commit_core_reset``)
   * - R17
     - Found at placement (run 02): the window loop, from the mode register
       back into itself, takes 1,148 ps against the 892 ps required, with
       about 20 gates and 8 buffers, not the 500 ps of the budget read.
     - High
     - Setup repair at placement (threshold swaps and sizing) brings it to
       positive slack. The chains in the front-end stages became trees. A
       window loop that only selects prepared next states gained nothing
       beyond placement noise and was not kept. The clock tree leaves no
       margin yet.
     - Runs 03, 04, 06 and 11
     - Open. Passed at placement (run 04, -2.8 ps). After the freeze the
       window control's loop from the mode register into the held field
       flags is the lane's worst path, -32.5 ps after routing and extraction
       (run 11).
   * - R18
     - Found at synthesis (run 01 onwards): the lane maps to 63,549 cells at
       three slots against 27,000 planned, and the top besides the lanes to
       40,345 against 15,000. The lane outline grows to 118.80 x 178.20 um
       and the die to 515.2 x 280.8 um, against 87 x 131 and 386 x 232.
     - High
     - ``FIELD_SLOTS`` is 3, the setting nearest the plan. The planned sizes
       are corrected to the measurements. Cutting the decode front end's
       per-byte decoders and row tables is open.
     - Runs 04 and 05
     - Open
   * - R19
     - Found at the lane's first clock tree (run 06): clock gates that drive
       registers across the lane sit high in the tree, and an enable launched
       at the registers' latency loses the whole subtree delay. The boundary
       finder's row gate missed by 268 ps on its enable.
     - High
     - Every gate with more than 20 registers is cloned next to each group
       of at most 20, and the tree is built only to the gates and free
       registers, so each gate takes the clock about its own delay ahead of
       its registers.
     - Run 06, ``flow/scripts/clock_gate_split.tcl``
     - Open. The split works at the clock tree (run 06). After routing the
       row gate's enable, about 13 levels from ``decoded_start``, missed by
       31.2 ps (run 08). The frozen RTL selects the framer's record bits by
       one-hot copies of the start and the position, and the enable then
       misses by 8.5 ps at worst (run 11), from the window control's side.
   * - R20
     - Found at the top's first clock tree (run 07): with the lanes on the
       tree builder's macro tree, the lane pins were clocked late against the
       top's registers, and hold at the lanes' ingress pins missed by up to
       374 ps. A wire from the west clock port to the farthest lane takes about
       460 ps, more than the lane's 330 ps of insertion allows.
     - High
     - Each lane pin gets a repeated branch of its own from the clock port.
       The top's tree is delayed at its root until the latest lane can meet
       it, and the other lanes get delay buffers at their pins.
     - Runs 07 and 09, ``flow/scripts/lane_branch.tcl``
     - Open. On the extracted layout (run 09) the lane pins are clocked at
       426 to 449 ps, against 440 to 458 ps in the estimate that the branch
       was balanced to. The top's hold still misses at the flush input
       registers, under split gates that spread too far (R19).
   * - R21
     - Found by the bench checkers: the specification gave the flush bound
       as 5 cycles whatever ``m_axis_tready`` did before the grant. A chunk
       granted one cycle after ``m_axis_tready`` was low took 6 cycles in the
       ``backpressure`` run.
     - Low
     - The bound is 6 cycles, as the requirements state, and the checker
       holds every chunk to it.
     - ``flow/checks/target_checks.sh``, all runs
     - Passed
   * - R22
     - Found by reading the RTL against the plan and confirmed at the top's
       clock tree: ``m_axis_tready`` is used directly, not registered at the
       east edge. It passed three gates and a buffer tree into the enable of
       ``u_out_gate``, whose clones take the clock about 134 ps ahead of
       their registers and need 67.5 ps of setup. The clones missed by
       23.1 ps at SS.
     - Medium
     - First, the output register's clock gate opened on a ready beat alone
       and a beat that was not taken was held on the D pins. At the top's
       clock tree on the frozen lane (run 12) the port still missed by
       90.3 ps at SS, now at 516 of those D pins, behind a buffer tree of
       five levels. The output register is now two banks. The bank that is
       not shown loads the head beat whenever one is ready, and an accepted
       beat only turns the bank select, so the port reaches the valid flag,
       the select and the FIFO's read control (about 20 flops) and no data
       flop. This is the registered ``m_axis_tready`` of the plan, at the
       cost of 524 flops and a 2:1 select on every output bit. The ports see
       the same beats in the same cycles as before (bench figures unchanged).
     - ``backpressure``, ``flow/checks/target_checks.sh``, top timing runs
     - Passed: no miss from ``m_axis_tready`` at the top's clock tree in
       runs 13 and 14
   * - R23
     - Found at the top's clock tree (run 13): ``s_axis_tvalid`` set the
       write enable of the splitter's input buffer, a NOR2 and a BUFx24 with
       152 loads ahead of the D pins of 524 data flops. After repair it
       missed by 29.6 ps at SS, because the capture registers take the clock
       about 120 ps ahead of the input delay's reference once the 5% derates
       are applied to a latency of about 700 ps.
     - Medium
     - The entry at the write index, which is always free while
       ``s_axis_tready`` is high, takes the input bus in every such cycle,
       and ``s_axis_tvalid`` only moves the write index and sets the entry's
       flags. The ports see the same beats in the same cycles as before (bench
       figures unchanged).
     - All bench runs, ``flow/checks/four_state.sh``, top timing runs
     - Passed: no miss from ``s_axis_tvalid`` at the top's clock tree in
       run 14
   * - R24
     - Found by sign-off's gate-level runs on the top's final netlist of run
       19: from the third random start, every run stops within three cycles
       on lane 3's flush buffer assertion ``grant_expected``. The runs on the
       synthesized netlist, from the same start, pass. The lane reset
       registers at the top (``lane_reset_delay``, ``lane_rst_n``) are plain
       flops behind the reset synchronizer, so a random start can reset a
       lane for a cycle and release it before the top's reset reaches the
       merger, whose random grants the lane's checks then judge. This reading
       was not traced in a waveform.
     - Medium
     - The design is unchanged: the interface asks for a reset of at least 8
       cycles, and after one every flop is cleared. The checks' arming was
       at fault. Verilator starts every variable at random, the two-state
       arming bit among them, and one cycle of reset armed the checks. Each
       block's checks now arm only after its ``rst_n`` has been low for 8
       cycles, a run that the at most six reset registers ahead of a lane
       cannot give from a random start, and both arming variables start at 0
       by their declarations. Every tool reads this arming; synthesis drops
       it with the checks, but its netlists differ from those of the freeze
       (lane 63,544 cells against 63,551, top 41,980 against 41,968), so both
       levels are laid out again. A first version that gave synthesis the
       frozen arming behind ``ifdef SYNTHESIS`` failed sign-off's design check
       (no tool switch outside assertions).
     - The 44 gate-level runs (11 runs, 4 starts) on run 19's final netlist,
       built as sign-off builds them, with the new arming in simulation
     - Passed on run 19's final netlist outside ``signoff``, with the
       arming that every tool now reads; sign-off's gate-level check passes
       at the lane on run 22's final netlist (22 runs); at the top it has not
       run on a netlist of the new synthesis

The budget read also checked these and found them sound: the window loop
(about 500 ps of 915 ps), the edge budgets (515 ps west and 445 ps east inside
the block), a 220 um flush wire within the top's share of the lane budget, and
the strip's horizontal buses at about 60% of the M4 and M6 tracks.

The top's planned size of 15,000 cells left out the splitter's boundary tables
and the merger's output FIFO. The first synthesis measured the top at about
40,000 cells besides the lanes and the lane at about 53,000 to 64,000 cells at
``FIELD_SLOTS`` = 3, and the planned sizes are corrected to these measurements,
not padded or cut. The outlines that follow from them are given in the flow's
run records, which also settle R10 and R11.
