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
