Design review
=============

The plan was reviewed against the requirements before any design work, and
again after the first interface draft, by reviewers who had no part in it. They
worked concrete cases through the plan and reported the faults they could show.
The table keeps each fault, the change it led to and the bench run or flow run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With a whole-bank ping-pong, ingest may refill a bank only after the
       window has left it, and the lanes need it full before they start. At
       12 lanes and one beat every 2.5 cycles the lanes wait 363 cycles a bank,
       34.1 cycles per offset.
     - serious
     - The two capture SRAMs alternate on word parity, reads alternate between
       them and writes take the free cycles. A pass starts as soon as its own
       words are written.
     - ``workload`` and ``rate25``, both printing ``lane_offset_cycles``
   * - R2
     - A fixed three-word head and 34-word pass hold only for some lane counts:
       at 11 lanes and ``o mod 8 = 7`` a pass spans 35 words. Lanes of a
       burst's last pass past its last offset would score windows that run into
       the next burst.
     - serious
     - The window and the carried head are sized from ``LANES`` (up to four
       words). Lanes past the last offset are masked.
     - ``short`` and ``random``: bursts whose offset count is no multiple of
       ``LANES``, every pass alignment that the built ``LANES`` gives, closing
       words that count the offsets scored
   * - R3
     - The result word needs 66 bits (cell ID 10, context 3, offset 15, metric
       21, SSS peak 17) and a marker for the closing word.
     - serious
     - A type bit marks the closing word. The result word keeps the whole
       metric and the SSS peak shifted right by 3, which loses no range.
     - ``extreme``: bit-exact words for the largest metric and SSS peak
   * - R4
     - The FFT stream had no framing. A core reset with a response in flight
       leaves stale beats that either block the stream or shift every later
       candidate.
     - serious
     - ``fft_last`` frames responses and ``fft_tag`` echoes the request's tag.
       Beats that belong to no outstanding request are taken and dropped. The
       generation bit of the first plan is replaced by a flush handshake (S4).
     - ``fft_reset``
   * - R5
     - The ring had no busy output. An update raised while the core is in
       reset is acknowledged only after the host has shifted half of the next
       image, which mixes two images. Shifts just after a ring reset are lost.
     - serious
     - ``ring_busy`` is high during either reset and during each handshake,
       and the chain ignores shifts while it is high.
     - ``ring_reset``
   * - R6
     - The pass-through was reset with the core, but ``pt_in`` has no ready. A
       reset of the engine alone drops up to 18 of the demodulator's words.
     - serious
     - The two pass-through stages have no reset. The output always equals the
       input two cycles earlier.
     - pass-through check in every run, with resets in ``resets`` and
       ``fft_reset``
   * - R7
     - With the dispatcher held up, both peak SRAMs can hold lists at a burst
       end, and unbroken passes would drop or overwrite a list.
     - serious
     - The correlator waits before a burst's first pass until a peak SRAM is
       free. The capture buffer then fills and ``cap_tready`` falls.
     - ``cand_stall``
   * - R8
     - No budget was given to ``cap_tready``, ``fft_ready`` and
       ``res_ready``.
     - serious
     - Each return signal takes its stream's budget.
     - early sign-off run in CI, and the whole run's sdc check
   * - R9
     - The cell ceiling of 170,000 would let synthesis reach 255,000 cells
       before the size check fails.
     - none
     - The ceiling is twice the estimate, because synthesis settings move the
       count by half. The 85,000 target is held by the choice of ``LANES`` and
       by the project's own count of placed cells.
     - cell count per unit at each synthesis
   * - R10
     - M6 and M8 are both horizontal and the first grid had no M7, so the pin
       straps on M8 and M9 met the lower grid only by chance.
     - minor
     - M7 straps join M6 to M8.
     - power-grid check in the flow and the grid check of sign-off
   * - R11
     - With no head carried over a burst boundary, the first pass of each burst
       starts three cycles late (32.002 cycles per offset).
     - minor
     - The spare read cycles of a burst's last passes fetch the next burst's
       head.
     - ``workload``: back-to-back bursts, ``lane_offset_cycles``
   * - S1
     - Candidate requests did not say which burst an offset belongs to. Two
       half-frames of one context both contain sample 3000, so the FFT could
       answer from the wrong one, and the engine would report a wrong cell with
       a valid-looking metric.
     - serious
     - The source sends a burst number on ``cap_tuser[8:1]`` with the first
       beat. It travels with the burst and appears in every request and in the
       closing word.
     - every run compares each request bit-exact, burst number included
   * - S2
     - A configuration update changed the threshold and references of a burst
       that was still being scored, so its peak list mixed two settings.
     - serious
     - A burst takes its context's settings and the soft-value shift at its
       first accepted beat and keeps them to the end.
     - ``cfg2``: update right after a burst's last beat, while it is scored
   * - S3
     - After a core reset in mid-burst, the rest of the burst was taken as a
       new burst, and every offset came out too small.
     - serious
     - A first-beat flag on ``cap_tuser[0]``. Outside a burst, beats without
       it are taken and discarded.
     - ``reset_tail``
   * - S4
     - Two core resets in quick succession bring the generation bit back to
       its old value, so a stale response can match a new request.
     - serious
     - After every core reset the engine sends a flush request and ignores all
       beats until the flush response. Stale flush responses carry the flush
       tag and can never match a candidate.
     - ``fft_reset``: two resets with a stale response in flight

Release 1.3: the saturation flag
--------------------------------

The interface text of the flag and the plan's mapping to spare cells were
reviewed before the patch was written, by a reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - A ring reset after a capture's ``clk_core`` edge and before
       ``ring_busy`` falls: the capture has taken and cleared the flag, and
       the reset empties the chain, so those clamps reach no capture.
     - minor
     - None in the RTL, since the core cannot tell a load that the ring
       lost. The interface states that these clamps are lost, as that
       capture's counters are, and the next capture reads 0 unless a new
       clamp came.
     - ``resets``: ring reset past the capture's edge, the chain read as
       zeros, the next capture 0 and a new clamp then 1; each reset in each
       ring cycle of a capture
   * - E2
     - The nearest net of a ``clk_core`` leaf can be a gated one, or one that
       feeds only clock gates: ``part_clamp`` on ``part_clk`` would hold its
       last value between bursts and report one clamp to every capture.
     - serious
     - The ECO hangs the free flip-flops on a net that clocks flip-flops and
       is not driven by a clock gate, and only ``saturated_frozen`` on the
       status fields' gated clock.
     - equivalence with the patched RTL, clocks of all 16,045 registers
       (s09); run e03, attempts a and c
   * - E3
     - A clamp noted at a capture's own edge would be reported by both
       captures or by neither, and from the ports that edge is known only
       within a few ``clk_core`` cycles.
     - serious
     - The flag takes the clamp in the capture's cycle too, and the captured
       bit holds the flag as it stood before that edge, so exactly one
       capture reports each clamp. The interface gives the edges.
     - ``cfg2``: 45 single clamps timed across the capture window at ring
       periods of 1.1, 3 and 10 ns; exactly one of two captures reports each
   * - E4
     - The captured flag crosses into ``clk_ring`` with no crossing entry, and
       the spare flip-flops keep their spares' names.
     - minor
     - The ECO's configuration lists the captured flag by its output net
       ``u_config.saturated_frozen_n``, and equivalence pairs the registers
       without names.
     - crossings, ``qualified/u_config.saturated_frozen_n``, and equivalence
       (s09)
   * - E5
     - The splice of the new flip-flops into the chains was not planned: a
       link across leaves or across flavours can leave little hold.
     - minor
     - The plan gives the rule: short chains only, links on the spare's own
       leaf first, otherwise a spare buffer on each side that crosses leaves.
     - scan shift of all 16 chains and hold of the new links at FF, +16.8 to
       +61.1 ps (runs e03 and s09)
   * - E6
     - A capture that a core reset interrupts is carried out after the reset
       and would report the clamps of the burst that the reset cut if the
       flag survived.
     - serious
     - The core reset clears the flag with the status counters, and the
       interface says such a capture reads 0.
     - ``resets``: capture taken with the core reset in effect, a core reset
       in each ring cycle of a capture, and a core reset in mid-burst with a
       capture from the first cycle after it
   * - E7
     - The tap on the range check ``scaled_fits`` loads a late net that
       feeds eleven pins, and no cell may be resized.
     - remark
     - Timed before commit: ``part_clamp``'s data arrives with +88.8 ps of
       setup at SS, and the design's worst path lies elsewhere.
     - run e03; setup at SS in s09
   * - E8
     - If ``chain[86]``'s old data term loaded 1 on a capture, the new AO21
       would OR the flag onto a 1.
     - remark
     - The ECO script stops unless that term is a NOR2 of ``chain[87]``'s QN
       and the reset-or-load select, which reads 0 on a load.
     - equivalence (s09)

Release 1.4: the 1.5 GHz grade
------------------------------

The plan's section on the grade was reviewed against the requirements and both
grades' limits by a reviewer who had no part in it. The reviewer recomputed
its budgets, which agreed except where a row below says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The 33.35 ps port skew limit binds late registers too. Release 1.2's
       tree put its latest register 34 ps after the mean, and the rule of
       moving port registers bounds only how early they go.
     - serious
     - The plan states that the tree, built and evened out, must keep every
       register within 33.35 ps of the mean at every corner. The own checks
       hold all registers to that window at SS and FF.
     - sign-off's clocks check (port skew) in both configurations; own checks
       ``skew_func_ss_clk_core`` and ``skew_func_ff_clk_core``
   * - G2
     - Release 1.4 rebuilds the layout from changed RTL, against the plan's
       freeze, and the ECO of release 1.3 would apply the flag twice.
     - minor
     - The freeze section now says that release 1.4 takes the ECO's change
       into the tree and freezes again. The ECO's patch, script and
       configuration leave main and stay in release 1.3's commit d83faf5,
       which still builds them.
     - lock (RTL equal to the locked copy); release rebuilds in
       ``doc/release.rst``
   * - G3
     - ``cand_*`` has no entry in either locked limits file, so its budget
       seemed unjudged.
     - remark
     - No fault: each grade's configuration sets ``cand_*`` to the FFT
       stream's budget (370 and 333 ps) in its own ``[[timing.port]]``
       entries, which sign-off holds the constraints to.
     - sign-off's sdc check in both configurations
   * - G4
     - The power of the 667 ps layout was claimed, not shown: 5.8 mW of
       headroom against up to 4.9 mW more leakage at 18% SLVT, and smaller
       leaf clusters and hold buffers not estimated.
     - serious
     - Measured by sign-off's power check on the workload at TT at 667 ps on
       layout g07: 116.9 mW, of it 1.4 mW leakage at 15.3% SLVT (an
       estimate, with typical-only SRAM views), and judged by sign-off's goal
       on every layout.
     - ``power_mw`` goal of ``ubedal_cse-1500``; run p07 in the record of
       runs g01 to g10
   * - G5
     - An FFT input register moved early for hold would lose that time from
       a path with about 200 ps of logic.
     - remark
     - No fault: only registers that an input reaches through buffers and
       inverters alone are moved. The plan now says so.
     - setup at SS of ``ubedal_cse-1500`` (input-port class)
   * - G6
     - "33 to 41 ps more on each port path at 741 ps" is 44 ps for
       ``res_*``.
     - remark
     - Corrected to 33 to 44 ps.
     - setup at SS of ``ubedal_cse``
   * - G7
     - The SRAM input budget was given as 430 ps, where the figures give
       522 ps. The write-enable path was said to have logic, though SRAM
       inputs come straight from flip-flops.
     - remark
     - Corrected. The write enable's flip-flop drives the pin straight, and
       the slack came from the tree clocking that macro 136 ps early.
     - run m01 (SRAM write class)
   * - G8
     - The SRAM read budget of 360 ps derates the 240 ps twice. It is 387 ps.
     - remark
     - Corrected.
     - run m01 (SRAM read class)
   * - G9
     - Paths with 25 ps to spare at 741 ps would miss by 49 ps at 667 ps, not
       41.4 ps.
     - remark
     - The worst register path at 667 ps had about 33 ps at 741 ps; the
       worst path at 741 ps was a port path, which loses less. Reworded.
     - run m01
   * - G10
     - The port budgets were given after the data derate for register paths
       but before it for port paths.
     - remark
     - Both forms are given now.
     - none needed
   * - G11
     - The 3,500 hold buffers and the 30 ps that SLVT buffers take off the
       tree had no source.
     - remark
     - The bound is release 1.1's. The 28 ps is the mean insertion delay at
       SS of runs g01 and g02 on the same placement.
     - own check ``hold_buffers``; runs g01 and g02
   * - G12
     - The interface gave only the 741 ps period and budgets.
     - remark
     - The interface's port timing table gives both grades.
     - sign-off's sdc check in both configurations
