Ubedal-CSE plan
===============

Ubedal-CSE is the cell-search engine of the modem. It takes capture bursts from
the receiver, finds the PSS by differential correlation, asks the shared FFT for
the PSS and SSS subcarriers at each promising timing, decodes the SSS and
reports cell ID, timing and metric. It is one flat hard macro, ``ubedal_cse``,
clocked at 741 ps (1.35 GHz at SS, 0.63 V, 100 C), with nine SRAM macros. The
lane count ``LANES`` sizes the correlator. The RTL accepts 4 to 16 lanes, and
the design is built with 10, the count chosen in "Size and lane count" below.
The ports, words and registers are in ``doc/interface.rst``.

Data flow
---------

A burst is one half-frame of one context, and it passes the units below in
order.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - ingest
     - ``cse_ingest``
     - lag-one products, antenna sum, shift, rounding and saturation, eight
       products to a 128-bit word; takes each burst's settings at its first beat
   * - capture buffer
     - ``cse_capbuf``
     - two 256x128 SRAMs on word parity as a 512-word ring, write queue, read
       schedule and head carry
   * - correlator
     - ``cse_correlator``, ``cse_corr_lane``
     - window and reference broadcast, one offset per lane per 32-cycle pass,
       three hypotheses per lane, reference SRAM
   * - peak unit
     - ``cse_peak``
     - metric, threshold, top four per hypothesis per burst, two 32x46 SRAMs
   * - dispatcher
     - ``cse_dispatch``
     - flush after reset, one request per valid list entry, result order
   * - SSS receiver
     - ``cse_sss_rx``
     - FFT stream into four 256x64 SRAMs, two slots, tag check, admission
   * - soft values
     - ``cse_sss_soft``
     - channel-compensated soft values, rounded to 10 bits, into the soft
       buffer in Hadamard order
   * - transform
     - ``cse_fht``, ``cse_fht_regfile``, ``cse_butterfly``
     - x0 strip, 128-point fast Hadamard transform in a 128x17 register file
       with four read and four write ports, peak search
   * - results
     - ``cse_result``
     - result and closing words in request order, output queue
   * - configuration
     - ``cse_ring``, ``cse_config``
     - register ring on ``clk_ring``, handshakes into ``clk_core``, reference
       loading, status
   * - pass-through
     - ``cse_passthrough``
     - 256-bit sample bus through two ``clk_core`` stages
   * - wrappers
     - ``cse_sram_*``, ``cse_clock_gate``, ``cse_sync``, ``cse_reset_sync``
     - macros, clock gates, synchronizers

Unit interfaces
---------------

Every unit in ``clk_core`` has ``clk``, ``rst`` (synchronous, active high, from
``cse_reset_sync``) and ``scan_en``, which goes only to the test enable of its
clock gates. A unit may register ``rst`` once more before use. All other signals
below are ``clk_core`` signals, named as in the top level.

Burst descriptor
~~~~~~~~~~~~~~~~

A burst's settings travel with it as a 39-bit descriptor, taken at its first
beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 38:36
     - context
   * - 35:28
     - burst number
   * - 27:7
     - threshold
   * - 6:5
     - reference set
   * - 4:0
     - soft-value shift

Ingest to capture buffer
~~~~~~~~~~~~~~~~~~~~~~~~

A valid/ready stream of product words. ``prod_count`` is the number of valid
products in the word, from the lowest: 8 in every word but a burst's last,
which may hold 0 to 8. A burst with no products still sends one word with
``prod_first``, ``prod_last`` and a count of 0.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - dir
     - meaning
   * - ``prod_valid``, ``prod_ready``
     - 1
     - ⇒, ⇐
     - handshake
   * - ``prod_data``
     - 128
     - ⇒
     - product ``k`` of the word in bits ``16k+15:16k``, Q above I
   * - ``prod_count``
     - 4
     - ⇒
     - valid products
   * - ``prod_first``, ``prod_last``
     - 1
     - ⇒
     - first and last word of a burst
   * - ``prod_desc``
     - 39
     - ⇒
     - descriptor, with ``prod_first``

Correlator to peak unit
~~~~~~~~~~~~~~~~~~~~~~~

At the end of each pass the correlator presents the lanes' accumulator tops for
one cycle (``pass_valid``). The peak unit captures them at once. A burst
without offsets sends one pass with no valid lane and ``pass_last`` set.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``pass_valid``
     - 1
     - one-cycle strobe at the end of a pass
   * - ``pass_acc``
     - 72 x LANES (720 as built)
     - ``floor(A/64)`` of lane ``l``, hypothesis ``h``, part ``p`` (0 real, 1
       imaginary) in bits ``72l+24h+12p+11 : 72l+24h+12p``
   * - ``pass_lane_valid``
     - LANES (10 as built)
     - lane scored an offset of the burst
   * - ``pass_offset``
     - 15
     - offset of lane 0
   * - ``pass_last``
     - 1
     - last pass of the burst
   * - ``pass_desc``
     - 39
     - descriptor
   * - ``pass_offsets``
     - 16
     - offsets of the burst, with ``pass_last``
   * - ``peak_free`` (from peak)
     - 1
     - a burst's first pass may start

Capture buffer to correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture buffer owns the read schedule and tells the correlator when a pass
starts. A pass at offset ``o`` reads from base word ``B = F + o/8``, where ``F``
is the burst's first word. Its head, the first ``floor((LANES+13)/8) + 1`` words
(three at 10 lanes), is read during the previous pass on the SRAM that the
running pass leaves free in that cycle. After the start, the body comes at one
word a cycle for 31 cycles, alternating between the SRAMs, so in every cycle one
SRAM is free for a head read (first) or a queued write. The next burst's head
is fetched the same way during the previous burst's last pass. The write queue
holds two words, because a word arrives at most every 16 cycles.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``run_start``
     - 1
     - capture buffer, correlator
     - one-cycle strobe: a pass starts, its first window cycle two cycles later
   * - ``run_shift``, ``run_lanes``, ``run_offset``
     - 3, 5, 15
     - capture buffer, correlator
     - offset mod 8, number of valid lanes (``LANES`` in a full pass, so 10
       as built), offset of lane 0, held until the next start
   * - ``run_last``, ``run_offsets``, ``run_desc``
     - 1, 16, 39
     - capture buffer, correlator
     - last pass, offset count and descriptor, held the same way
   * - ``run_allow``, ``run_allow_first``
     - 1, 1
     - correlator, capture buffer
     - no reference access is in progress; the second also needs
       ``peak_free``, for a burst's first pass
   * - ``cap_busy``
     - 1
     - capture buffer, correlator
     - a burst is in the buffer or a pass is reading
   * - ``head_valid``, ``head_slot``, ``head_word``
     - 1, 2, 128
     - capture buffer, correlator
     - head word ``i`` of the next pass
   * - ``body_valid``, ``body_word``
     - 1, 128
     - capture buffer, correlator
     - the next window word

Peak unit to dispatcher
~~~~~~~~~~~~~~~~~~~~~~~

The oldest finished list is offered until the dispatcher releases it. Entry
``i`` is hypothesis ``i/4`` and rank ``i mod 4``. Read data come straight from the
macro two cycles after the read strobe, and the dispatcher takes them into
flip-flops with no logic between. ``peak_free`` is formed from the peak unit's
own flip-flops and ``pass_valid``. The correlator samples it at the start of a
burst's first pass, never starts that pass before the cycle that presents the
previous pass's ``pass_valid``, and keeps ``pass_valid`` strobes at least 32
cycles apart.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - dir
     - meaning
   * - ``list_valid``
     - 1
     - ⇒
     - a finished list is offered
   * - ``list_desc``, ``list_offsets``
     - 39, 16
     - ⇒
     - its descriptor and offset count
   * - ``list_rd_en``, ``list_rd_idx``
     - 1, 4
     - ⇐
     - read entry 0 to 11
   * - ``list_rd_data``
     - 37
     - ⇒
     - valid (36), metric (35:15), offset (14:0)
   * - ``list_release``
     - 1
     - ⇐
     - one-cycle strobe, the list is done

Dispatcher, SSS receiver and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``req_issue``, ``req_slot``
     - 1, 1
     - dispatch, receiver
     - a candidate request was taken by the FFT for this slot
   * - ``req_nid2``, ``req_soft_shift``
     - 2, 5
     - dispatch, receiver
     - what the decoder needs of that candidate
   * - ``flush_issue``
     - 1
     - dispatch, receiver
     - the flush request was taken
   * - ``slot_free``
     - 2
     - receiver, dispatch
     - slots that can take a request
   * - ``flushed``
     - 1
     - receiver, dispatch
     - the flush response has arrived since reset
   * - ``ord_valid``, ``ord_ready``
     - 1, 1
     - dispatch, results
     - one entry a candidate request or a burst close, in request order
   * - ``ord_closing``
     - 1
     - dispatch, results
     - the entry is a closing word
   * - ``ord_word``
     - 64
     - dispatch, results
     - the closing word, or the result word with cell ID and SSS peak zero
   * - ``burst_closed``
     - 1
     - results, ingest and configuration
     - a closing word was transferred

Receiver and decoder
~~~~~~~~~~~~~~~~~~~~

SRAM 0 holds the PSS of antennas 0 and 1, SRAM 1 the PSS of antennas 2 and 3,
SRAMs 2 and 3 the SSS likewise; slot ``s`` uses addresses ``128s`` to
``128s+126``, so one read gives a whole subcarrier.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``rx_cand_valid``
     - 1
     - receiver, decoder
     - the oldest complete response waits in ``rx_cand_slot``
   * - ``rx_cand_slot``, ``rx_cand_nid2``, ``rx_cand_soft_shift``
     - 1, 2, 5
     - receiver, decoder
     - its slot and settings
   * - ``dec_take``
     - 1
     - decoder, receiver
     - one-cycle strobe: the decoder starts on that candidate
   * - ``sss_rd_en``, ``sss_rd_addr``
     - 1, 8
     - decoder, receiver
     - read one subcarrier from all four SRAMs
   * - ``sss_rd_data``
     - 256
     - receiver, decoder
     - SRAM ``i`` in bits ``64i+63:64i``, antenna pair order as above, two
       cycles after the strobe
   * - ``slot_release``, ``slot_release_id``
     - 1, 1
     - decoder, receiver
     - the decoder has read all it needs from the slot
   * - ``dec_admit``
     - 1
     - decoder, receiver
     - the receiver may take the first beat of a candidate response
   * - ``dec_res_valid``, ``dec_res_ready``
     - 1, 1
     - decoder, results
     - a decoded candidate, in request order
   * - ``dec_res_cell``, ``dec_res_peak``
     - 10, 17
     - decoder, results
     - cell ID and SSS peak

Soft buffer and transform
~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder is two units. ``cse_sss_soft`` fills the soft buffer and
``cse_fht`` reads it in stage 1 of each of the three transforms.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``soft_full``
     - 1
     - soft, transform
     - the buffer holds a complete candidate
   * - ``soft_nid2``
     - 2
     - soft, transform
     - that candidate's N_ID2
   * - ``soft_rd_word``
     - 5
     - transform, soft
     - buffer word ``k``, entries ``4k`` to ``4k+3``
   * - ``soft_rd_data``
     - 40
     - soft, transform
     - entry ``4k+j`` in bits ``10j+9:10j``, in the same cycle; entry 0 is 0
   * - ``soft_release``
     - 1
     - transform, soft
     - one-cycle strobe after the last stage-1 read of the third transform
   * - ``soft_release_due``
     - 1
     - transform, soft
     - the buffer will be released within one response's length

The register file is 128 x 17 in four banks of 32. Entry ``v`` lies in bank
``{^v, ^(v & 7'h55)}`` at address ``v[6:2]``. The butterfly order puts the four
entries that a cycle reads into four different banks, so each read and write
port needs only a 32-to-1 multiplexer, and the 128-deep read multiplexers of the
first plan, the known congestion risk, are gone. Stage ``s`` pairs index bit
``s``. The two butterflies of a cycle differ in bit ``s+1`` (bit 5 in stage 7),
and the other five bits count up. A read is written back in the next cycle, and
the last pairs written in a stage are never among the first read in the next,
so no stage waits for a write. Stage 7 is not written back: its outputs go
through the output permutation to the peak search. A transform takes 224 read
cycles, 225 from first read to last write with both counted, and a candidate's
three transforms run back to back in 672 cycles.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``cfg_cap_shift``
     - 40
     - configuration, ingest
     - context ``c`` in bits ``5c+4:5c``
   * - ``cfg_threshold``
     - 168
     - configuration, ingest
     - context ``c`` in bits ``21c+20:21c``
   * - ``cfg_ref_set``
     - 16
     - configuration, ingest
     - context ``c`` in bits ``2c+1:2c``
   * - ``cfg_soft_shift``
     - 5
     - configuration, ingest
     - global
   * - ``ref_req``, ``ref_we``, ``ref_addr``, ``ref_wdata``
     - 1, 1, 7, 64
     - configuration, correlator
     - reference memory access, held until ``ref_ack``
   * - ``ref_ack``, ``ref_rdata``
     - 1, 64
     - correlator, configuration
     - one-cycle strobe when the access is done, read data with it; given
       only while no pass runs or is due
   * - ``st_pass_start``
     - 1
     - correlator, configuration
     - a pass starts
   * - ``st_fft_drop``
     - 1
     - receiver, configuration
     - a beat was dropped
   * - ``st_transform_done``, ``st_transform_cycles``
     - 1, 8
     - decoder, configuration
     - a transform ended and its length (stops at 255)
   * - ``st_idle``
     - 1
     - ingest, configuration
     - no burst is open in the engine

Ring and configuration
~~~~~~~~~~~~~~~~~~~~~~

The ring raises a request and holds its chain still. The core synchronizes the
request and takes what it needs from the image at one edge; a capture freezes
the status, reads the reference word and raises the acknowledge with its image
held. The ring synchronizes the acknowledge, loads the chain on a capture and
drops the request, and the core then drops the acknowledge. If the core's ready
state is low when the ring closes the operation, a core reset has undone it, and
the ring sends the request again.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``ring_req``, ``ring_req_capture``
     - 1, 1
     - ring, configuration
     - request, and whether it is a capture, from ``clk_ring`` flip-flops
   * - ``ring_image``
     - 301
     - ring, configuration
     - chain bits 396:96, held while the request is high and, at a ring
       reset, for a ring cycle after it falls
   * - ``cfg_ack``
     - 1
     - configuration, ring
     - acknowledge, from a ``clk_core`` flip-flop
   * - ``cfg_ready``
     - 1
     - configuration, ring
     - the core is out of reset
   * - ``cfg_image``
     - 397
     - configuration, ring
     - capture image, held while the acknowledge is high

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - wrapper
     - use
   * - ``fakeram_256x128``
     - 2
     - ``cse_sram_256x128``
     - capture ring, even and odd words
   * - ``fakeram7_128x64``
     - 1
     - ``cse_sram_128x64``
     - reference sets
   * - ``fakeram_32x46``
     - 2
     - ``cse_sram_32x46``
     - peak lists, ping-pong
   * - ``fakeram_256x64``
     - 4
     - ``cse_sram_256x64``
     - PSS and SSS subcarriers, two slots

Every macro gives its read data at the clock edge after the access, after
about 218 ps at the slow corner, and needs its inputs 50 ps before the edge.
Its read data are taken into flip-flops straight away, and its inputs come
straight from flip-flops. The read data are unknown after a cycle without chip
enable, so they are never used later than the cycle after the access.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_core``
     - 741 ps in ``func``, 10 ns in ``shift``
     - everything but the ring
   * - ``clk_ring``
     - 10 ns
     - the register ring

The clocks are asynchronous. The crossings are the ring's update and capture
handshakes (a request and an acknowledge through two-flop synchronizers, with
the data held still while they are high, and the ring's image for a ring cycle
after a ring reset drops the request, because the core can still start on it
until its synchronizer has seen the fall), the core's reset state into the ring
for ``ring_busy``, and the two reset pins. Each reset pin goes through
``cse_reset_sync`` in its own domain and is then a synchronous reset. The
pass-through stages have no reset.

Every flip-flop is a scan flip-flop, and every register bank with an enable is
clocked through ``cse_clock_gate``, whose test enable is ``scan_en``. Mode
``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1 and runs both
clocks at 10 ns. Chains never mix clocks: 15 on ``clk_core`` and one on
``clk_ring``.

Rates and cycle budgets
-----------------------

**Correlator.** A lane takes 8 products a cycle, so a 256-product window is
exactly 32 cycles, and a pass of ``LANES`` lanes moves the offset by ``LANES``.
At 10 lanes the correlator takes 10/32 = 0.31 products a cycle, against at most
0.5 from ingest (one beat every two cycles) or 0.4 at one beat every 2.5 cycles,
so in steady state ingest waits and the lanes do not. A pass needs the
``256 + LANES - 1`` products from its first offset on, which lie in at most 35
words for ``LANES`` up to 16 and any alignment. At 10 lanes that is 265
products, which always span 34 words. The head carried from the start of one
pass to the start of the next is at most four words (three at 10 lanes), so a
pass reads at most 31 words in its 32 cycles. The reads alternate between the
two capture SRAMs, so each SRAM is free every other cycle, and ingest needs
only ``LANES/8`` word writes a pass (1.25 at 10 lanes).

At 16 lanes the correlator would take 0.5 products a cycle, the capture stream's
full rate with no gap, so the throughput target holds only for 15 lanes or
fewer.

**Burst.** A burst of ``S`` samples gives ``S - 1`` products and ``S - 256``
offsets. A half-frame (5 ms at 3.84 Msps plus one window, 19,456 samples) has
19,200 offsets. At 10 lanes that is 1,920 passes, which take 61,440 cycles
(45.5 us) to score against 5 ms of real time, about 110 times real time.
Twelve lanes, the count first planned, would have run about 130 times real
time.

**Transform.** Seven radix-2 stages of 64 butterflies on two butterfly units
take 7 x 32 = 224 cycles, and the budget of 240 leaves 16 for pipeline fill.

**Candidate latency.** From the last subcarrier in, a candidate needs 127
cycles of soft values, three transforms of at most 232 cycles and about 20
cycles to form and queue its result: 843 cycles. The receiver admits the first
beat of the next response only when the decoder can take its soft values as
soon as its last beat is in, so a candidate waits at most about 75 cycles for
the previous one's transforms, about 920 cycles in all against the bound of
1,000. The decoder takes one candidate about every 700 cycles, which is 8,400
cycles for a burst's twelve candidates (four per hypothesis), far inside the
61,440 cycles of the next burst's scoring.

Timing budgets at SS
--------------------

The period is 741 ps. Setup uncertainty takes 25 ps and the 5% derate about 35
ps of a full path, which leaves about 680 ps for clock-to-output, logic, wire
and setup.

* An SRAM read gives data about 218 ps after the clock at the typical corner,
  240 ps with the 10% derate of a typical-only view, so read data go into
  flip-flops placed at the macro's pin edge. SRAM inputs need 50 ps of setup
  and 50 ps of hold, so they come from flip-flops near the pins, and the
  macros are clocked ahead of those flip-flops (see "Clock tree").
* A capture input has 741 - 333 = 408 ps before the first register, less
  uncertainty and derate: about 330 ps for the input buffer, the wire from the
  south edge and the flop's setup. Results have 445 ps after the clock, and the
  result queue sits at the west edge because the decoder is 150 um away.
* The pass-through has 333 ps from ``pt_in`` to stage 1 and 371 ps from stage 2
  to ``pt_out``. Stage 1 sits at the south pins and stage 2 at the north pins,
  so the 130 um crossing is a whole cycle from stage 1 to stage 2, on M5 and M7.
* The ring ports have 4 ns each way at 10 ns and take no care.

Size and lane count
-------------------

``LANES`` is set to the value that brings the placed cell count of the routed
design nearest 85,000, because that is the count that the layout is judged by.
Each lane costs about 3,300 synthesized and 3,600 routed cells, nearly all in
the correlator. Placement, the trees and repair add about 14% to the
synthesized count: hold buffers (2,708 in run s06), the scan enable's buffer
tree (1,092), a buffer at every switching port, the clock trees and repair
buffers.

.. list-table::
   :header-rows: 1

   * - lanes
     - synthesized
     - placed
     - routed
   * - 10
     - 72,121
     - 76,286
     - 84,067
   * - 11
     - 74,664
     - 78,787
     - 87,633
   * - 12
     - 78,032
     - 82,194
     - 91,365
   * - 13
     - 81,354
     - 85,048
     - about 95,000

So the design is built with 10 lanes (runs r02 and r04), and 10 is the
default of ``LANES`` in the frozen RTL, which synthesis takes unless a lane
count is given on the make command line. Buffers at every switching port and
the hold buffers behind them later added about 2,000 cells, which took the
routed count to 86,092 (run r05), and the layout of release 1.0 had 86,351
placed cells (run s05), 7,751 of them hold buffers. Release 1.1 orders the scan
chains from the clock tree and clocks the SRAMs and port registers earlier, so
the same RTL and placement come to 81,909 placed cells with 2,708 hold buffers
(run s06). Release 1.2 adds 1,278 spare cells, and its layout has 84,025
placed cells, 82,747 of them the design's own with 3,287 hold
buffers (runs s08 and v03). The 85,000 was an estimate for choosing the lane count, and no
cells are added to reach it. Ten lanes still score one offset per lane per 32 cycles at both
input rates, and the bench gives 32.000 cycles per offset for each.

.. list-table:: Synthesized cells by unit at 10 lanes
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area um2
   * - ``u_correlator``
     - 33,358
     - 4,522
     - 5,081
   * - ``u_sss_soft``
     - 10,517
     - 2,206
     - 1,619
   * - ``u_ingest``
     - 7,724
     - 1,683
     - 1,156
   * - ``u_fht``
     - 6,118
     - 2,595
     - 1,165
   * - ``u_peak``
     - 5,441
     - 1,925
     - 1,068
   * - ``u_capbuf``
     - 3,015
     - 996
     - 3,213
   * - ``u_config``
     - 1,578
     - 511
     - 230
   * - ``u_result``
     - 1,325
     - 425
     - 197
   * - ``u_ring``
     - 1,221
     - 405
     - 184
   * - ``u_passthrough``
     - 1,028
     - 514
     - 172
   * - ``u_sss_rx``
     - 462
     - 171
     - 2,821
   * - ``u_dispatch``
     - 300
     - 83
     - 42
   * - top level and reset synchronizers
     - 34
     - 6
     - 4
   * - total
     - 72,121
     - 16,042
     - 16,952

The areas of ``u_capbuf``, ``u_correlator``, ``u_peak`` and ``u_sss_rx``
include their macros. The transform is much smaller than first estimated
(6,100 cells against 14,000), because the banked register file needs only
32-entry multiplexers.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 62% starting
utilization with the scan flip-flops counted:

.. math::

   A_{core} = \frac{A_{cells,scan}}{0.62} + A_{macros}

At 10 lanes the cells with scan take 12,150 um2 and the macros 6,115 um2,
which asks for 25,712 um2 of core. The core height is rounded up to whole rows
(484 rows of 0.27 um) and the die width follows at 3:2 on the site grid, so the
core is 25,757 um2 (61.9% starting utilization) and the die, with a 1.08 um
margin, is 199.26 x 132.84 um.

The macros are found by master and instance name and placed where the data flow
puts them, their pin edges (all pins are on M4 at the left edge) facing their
logic:

* The capture pair sits at the south-west over the ``cap_*`` pins, facing a
  shared channel that holds ingest and the capture buffer.
* The reference SRAM sits beside the correlator's broadcast registers, and the
  two peak SRAMs, stacked with a 1 um gap, beside the peak unit.
* The four SSS SRAMs form two stacked columns at the east edge around the
  receiver, with the soft-value and transform cluster just west of them.

A channel is wide enough for its pins at half the M3, M5 and M7 tracks, plus a
2 um halo on each side, which gives about 21 um. The soft-value and transform
cluster is fenced at 55% density over the full core height, since the register
file's write nets are its densest wiring. Macros are placed with
``place_macro`` so that their pins lie on the M4 tracks (run r03).

Pins follow the edges of the interface: south ``cap_*`` and ``pt_in_*``, north
``pt_out_*``, east ``fft_*`` and ``cand_*``, west ``res_*``, ``ring_*``,
clocks, resets and scan. ``pt_out_data[i]`` sits straight above
``pt_in_data[i]`` on M5, so the bus runs straight north, and the two
pass-through stages are placed next to their pins.

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps run over the rows and the macros,
whose supplies are M4 stripes. M6 and M8 are both horizontal, so M7 straps join
them, and M8 and M9 straps are the block's supply pins. Vias between M6 and M7
use a cut pitch that keeps the deck's V6 spacing. Static drop is held within 3%
per rail with 4 mW per 256x128, 3 mW per 256x64 and 1 mW per smaller SRAM.

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch of a VDD and VSS pair
   * - M5 over the rows
     - 0.12 um
     - 5.4 um
   * - M5 over each SRAM
     - 0.12 um
     - 1.08 um
   * - M6
     - 0.288 um
     - 3.6 um
   * - M7
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - 1.6 um
     - 10.8 um

The block is fed from the chip grid over its M9 straps. A first grid with the
straps above M6 at 21.6 um dropped 4.2% (run r05): each SRAM draws its current
through a small area, and the M5 and M6 straps carried it sideways to the few
M7 straps. The straps above M6 at 10.8 um reach within 8 um of the core edges,
and the SRAMs get M5 straps of their own at five times the core's density. On
the r05 layout with its own power, that grid gave an estimated 1.4% on VDD and
1.9% on VSS, with the same strap widths and via shapes as before, so the
deck's via rules stand. M6 gives 19% of its tracks to the grid, M7 13%.

Clock tree
----------

``clk_core`` enters at the west and is balanced to a root near the middle of
the lanes, with buffers of the strongest class and the tree's wires estimated on
M5. The SRAM clock pins are taken off before the tree is built and hung on the
register tree afterwards, each on its own copy of the nearest leaf buffer. The
copy hangs two levels above that leaf and then moves up one level at a time,
at most three more, until its SRAM leads the registers that feed it by 20 ps
at FF, since the depth of the tree varies over the die and two levels once
left a capture SRAM 12 ps after its registers. Their inputs need 50 ps of hold
at every corner and have over 280 ps of setup to spare at SS, so this earlier
clock saves the hold buffers that a macro clocked with its flip-flops needs at
every input.
``clk_ring`` gets its own small tree.

The tree builder hangs the registers of a large clock gate two buffer levels
below it, where a lane's gate drives its registers through one. The soft-value
unit's gates each serve about 400 registers, and in run s02 106 of them arrived
up to 41.7 ps after the mean of 250.2 ps at SS. After the tree is built, a gate
whose registers arrive more than 25 ps after the mean is therefore moved one
level up the tree, onto the input of the buffer that drives it, unless that
would put its earliest register more than 25 ps before the mean. On the current
layout this moves one gate.

The input-port registers get earlier leaves too. An input has a minimum delay
of 0 against the register nearest the mean arrival, and the derates alone put
about 15 ps between that register's early edge and the late edge of a register
at the same mean, so a port register at the mean needs 20 to 55 ps of hold
buffering behind its port buffer. Groups of up to 24 such registers, and the
pass-through's second stage behind them, are therefore hung on new leaf
buffers one or two levels up the tree, where that gains more hold at their own
inputs than it costs on the paths they launch, and never more than 33 ps
before the mean at SS. The port skew limit of 37 ps keeps them from closing
the whole gap.

Scan order
----------

The chains are stitched by location after global placement, and ordered again
once the tree stands. A link from one scan flip-flop's output to the next one's
scan input holds at FF without a buffer when the launch flip-flop is slow
enough and the capture flip-flop is clocked no later than the launch one, after
the common part of their clock paths is taken out. Inside one leaf that leaves
about 23 ps in the median, so the chains run leaf by leaf: each leaf by its
shortest path, and the next leaf chosen by distance and by an estimate of the
link's hold from the tree's arrivals and the launch flip-flop's
clock-to-output. A fast launch flip-flop (LVT or SLVT, or a strong one on a
light load) still leaves only 9 to 15 ps, so a link estimated short of hold
takes in a flip-flop from a nearby leaf that is clocked earlier. The chain
count, the ports, the balance (1,042 or 1,043 flip-flops on each core chain)
and the rule that no synchronizer's first stage ends a chain stay as stitched.
Run e01 compares the orders tried. By location, 3,895 of the 16,042 links of
release 1.0 needed hold buffers; ordered from the tree, about 330 do.

Spare cells
-----------

Once the chip's base layers are fixed, a late fix of the block's logic can
only be made in metal, from cells that are already placed. The block therefore
carries islands of spare cells spread over its standard-cell area, so that a
fix can be built from gates near the logic it changes.

The kinds follow the design's own cell mix. Nearly all of its flip-flops are
``SDFHx1`` scan flip-flops, and its logic is mostly two-input gates, AND-OR and
OR-AND gates and XOR2 and XNOR2 in the x1 and x2 sizes. The spares are RVT, the
flavour of most of the design's flip-flops, because they leak least and a
metal fix cannot change a cell's flavour. We sized an island for the changes
that a block like this one usually needs late:

.. list-table::
   :header-rows: 1

   * - change
     - cells
   * - a new status bit
     - a flip-flop, a set or clear term (NAND2, NOR2 or AO21) and an AO22
       into the read multiplexer
   * - a changed comparison
     - an XOR2 or XNOR2 for each changed bit and a NAND2 or NOR2 tree
   * - a state-machine term
     - an AO21 or OA21, with inverters for the polarity
   * - an extra register stage on one control signal
     - a flip-flop and a buffer to drive its loads

An island holds these cells, all RVT:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in an island
     - in a cluster island
   * - ``dff``
     - ``SDFHx1``
     - 5
     - 4
   * - ``inv``
     - ``INVx1``
     - 4
     - 4
   * - ``buf``
     - ``BUFx2``
     - 2
     - 2
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - 2 each
   * - ``ao21``, ``oa21``
     - ``AO21x1``, ``OA21x2``
     - 2 each
     - 2 each
   * - ``ao22``, ``oa22``
     - ``AO22x1``, ``OA22x2``
     - 1 each
     - 1 each
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - 2 each
     - 2 each
   * - ``tielo``, ``tiehi``
     - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each

One island can build, for example, a four-bit equality (four XOR2 or XNOR2
and three NAND2 or NOR2), a status bit with its set term and read path, and
three more register stages, all at once. A larger fix takes cells from the
neighbouring islands.

Islands stand on a staggered grid, 34 um apart along a row of islands and
20 um between rows, with every other row shifted by 17 um. The first row is
5 um above the core's bottom edge. A grid point that falls on a macro's
keep-out (the macro with its 2 um halo, grown by half an island) moves to the
nearest free point just outside it, so that the channels between the SRAMs
keep an island, and a point that comes within 8 um of an island already placed
is dropped. On this floorplan that gives 43 islands, and the flip-flop farthest
from an island's centre lies 22.3 um (Manhattan) from it (runs s08 and v03). A fix
should not wait on long wires, so every flip-flop of the design must lie
within 25 um of an island that holds every kind, which leaves about 3 um for
the distance from an island's centre to the cell that is used.

The register-file and transform cluster has the densest wiring, since its
read multiplexers fill M2 and M3. Its 11 islands are as far apart as the reach
allows and hold one flip-flop and two NAND2 and two NOR2 fewer, so the
cluster gets 26 spare cells an island against 31 elsewhere.

An island is 8 um wide and four rows tall. Its cells are spread over the four
rows to even widths, one site apart and clear of the tap cells, which leaves
about half of the island's area to the design's own cells. Altogether the
spares are 1,278 cells and 174.0 um2, 1.27% of the placed standard-cell area
(runs s08 and v03).

Every input of a spare, the flip-flop's clock, data, scan input and scan
enable included, is tied low through its island's own ``TIELOx1``. Outputs
stay open. The ``TIEHIx1`` stays open too, and gives a fix a constant one
without a new cell. The spares are created after placement repair, before
legalization, and are placed as fixed cells, so that no later legalization
moves them off their island. Every stage holds the spare gates and the tie
nets with ``dont_touch``, so that no repair, resize or buffer removal touches
them. The spare flip-flops are not held so, because the tree builder stops at
a held register, and their tie nets hold them in place of that. Unused, the
spares are in no scan chain.

A fix that uses a spare flip-flop cuts its clock from the tie net and connects
it to the nearest leaf net of ``clk_core`` (or ``clk_ring``). The leaf gains one
pin, about 0.6 fF, which moves that leaf's arrival by a fraction of a
picosecond, so the tree is not rebuilt, but the fix is timed again at both
corners. The flip-flop has no reset pin, like every register of the design,
whose resets are synchronous, so a reset comes in through an AO21 or a NOR2
in front of its data pin. A used flip-flop can stay out of the scan chains,
with its scan enable and scan input left tied low: it then still captures in
scan mode, but it is neither loaded nor observed, and the faults in its cone
are not tested. To put it in a chain, the fix cuts the link between two
flip-flops of the same leaf nearby and routes the first one's QN to the
spare's SI and the spare's QN to the second one's SI, and connects its scan
enable to the nearest buffer of the ``scan_en`` tree. The chain then grows by
one flip-flop and inverts once more, so the chain file in the views and the
test program change with it, and the scan shift check is run on the new
chains.

ECO for the saturation flag (release 1.3)
-----------------------------------------

Release 1.3 adds one status bit, ``saturated`` (ring image bit 86; see the
interface's "Saturation flag"), as a metal-only change of release 1.2's final
layout: no cell is added, removed, moved or resized, and the change is built
from spare cells and new wires on M1 to M7.

The RTL change is three registers and their terms, kept in ``eco/`` as a patch
of release 1.2's RTL, model and bench:

.. list-table::
   :header-rows: 1

   * - register
     - module, clock
     - next state
   * - ``part_clamp``
     - ``cse_ingest``, ``clk_core``
     - ``(round_real | round_imag) & ~scaled_fits``: a part is written this
       cycle and it is clamped
   * - ``saturated``
     - ``cse_config``, ``clk_core``
     - ``reset_q ? 0 : part_clamp | (saturated & ~start_capture)``
   * - ``saturated_frozen``
     - ``cse_config``, the status fields' gated clock (``start_capture``)
     - ``saturated``
   * - ``chain[86]``
     - ``cse_ring``, the chain's gated clock
     - ``cfg_image[86] = saturated_frozen`` on a capture, as for every other
       status bit (the RTL of the ring is unchanged)

``part_clamp`` is a register of its own because the ingest and the
configuration registers lie 150 um apart: the clamp decision comes late in
the cycle, at the end of the shift and range check, and could not also cross
the die. The flag therefore notes a clamp one cycle after the part is written.
``saturated`` takes ``part_clamp`` even in a capture's cycle, so a clamp at a
capture's edge is reported by the next capture, and ``saturated_frozen``
holds the flag as it stood before that edge. The captured bit crosses into
``clk_ring`` as the other status fields do: held still from the acknowledge to
the next request, and loaded into the chain by the synchronized acknowledge.

The ECO script (``eco/saturated/saturated.tcl``) finds every tap by query on
release 1.2's final database, from the names that synthesis keeps for
registers and clock gates, and checks each tap's driver before it uses it.
For each new cell it takes the nearest free spare of its kind to the logic
that the cell joins:

.. list-table::
   :header-rows: 1

   * - term
     - spare cells
     - taps
   * - ``part_clamp``
     - a flip-flop on the nearest free ``clk_core`` leaf; ``INVx1`` and
       ``NOR2x1`` for ``written & ~fits``
     - the enable of the part registers' clock gate (``round_real |
       round_imag``) and the range check, the one select that the data terms
       of ``part[0]`` to ``part[6]`` share and that also feeds the negative
       clamp term
   * - the wire to the configuration registers
     - two ``BUFx2`` a third and two thirds of the way
     -
   * - ``saturated``
     - a flip-flop on the nearest free ``clk_core`` leaf; ``OA21x2`` and
       ``NOR2x1``: ``NOR2(reset_q, OA21(saturated_n, start_capture,
       part_clamp_n))``
     - ``reset_q`` (an inverter on its QN), ``start_capture`` (the enable of
       the status fields' clock gate)
   * - ``saturated_frozen``
     - a flip-flop on the nearest leaf of the status fields' gated clock;
       ``INVx1`` and ``BUFx2`` from ``saturated_n``
     -
   * - ``chain[86]``
     - ``INVx1`` and ``AO21x1``: ``AO21(load, saturated_frozen, d_old)``
     - the term that loads ``status_frozen[85]`` into ``chain[85]`` (a load
       with no ring reset), and the old data term of ``chain[86]``, a NOR2 of
       ``chain[87]`` and the reset-or-load select, which reads 0 on a load

A leaf here is a net of the tree that clocks flip-flops. Nets of the same
name that feed only clock gates lie a level higher, with arrivals about 30 ps
earlier, and are passed over. The buffer in front of ``saturated_frozen`` is
there for hold: the status clock reaches its registers through the clock
gate, later than the free leaf of ``saturated``, and the inverter alone left
10.8 ps at FF.

Each new flip-flop joins the nearest link of a chain that is one flip-flop
short of the longest, so the chains stay 1,042 or 1,043 long. A link between
two flip-flops of the spare's own leaf is taken first. Where no such link
lies within 30 um, a link on other leaves serves if both its flip-flops are
clocked within 15 ps of the spare's leaf at FF, and a spare ``BUFx2`` pads
each side that crosses leaves. Links across leaves without a pad came out at
4.7 ps and -3.4 ps of hold at FF, because their clocks share less of the
tree. The chain file of the ECO lists the new order, and each spliced chain
inverts once more.

Only the nets whose pins change are routed again, incrementally, on M2 to
M7. Every other net is held as a special net meanwhile, so that the router
routes around its wires and moves none of them (left free, it moved 53
neighbouring nets to make way). The router takes the fill out while it
routes, and the script puts every filler back under its own name and place,
so that the base layers stay as released. The sign-off configuration's
``[frozen]`` table names every net that the ECO changes.

RTL freeze and outline
----------------------

The RTL was frozen at commit 19f0207. The first whole sign-off run (s01) met
setup and hold at every mode and corner, and its failures were all in the
layout and the configuration, so no run called for a further RTL change.
Release 1.3 changed the function as an ECO on that frozen design. Release 1.4
takes the ECO's change of RTL, model and bench into the tree itself and builds
a new layout from it, so its RTL is frozen again with the saturation flag in
it. The ECO's patch, script and configuration stay in release 1.3's commit
(d83faf5), which still builds release 1.2's database and the ECO on it.

The outline of the frozen design is the die of s01, and the limits hold it as
a goal on the die area: 199.26 x 132.84 um, 26,470 um2, 3:2 and wider than
tall, derived at 10 lanes in "Floorplan" above. The macros' halos and channels lie inside its core. Routed,
the cells and macros fill 76.5% of the core, after the tree, hold repair, taps
and the repair after routing.

Once routed, the design goes through an ECO stage (``make eco``). It reads the
routed database, applies any fix written as a script in ``eco/``, repairs setup
and hold on extracted wires with 10 ps (24 ps up to release 1.3, at 741 ps)
and 11 ps of margin, and routes again
only what it changed. The hold margin keeps 10 ps at FF for chip-level timing
and 1 ps for the difference between the router's extraction and sign-off's,
which run e01 measured on the scan links (0.4 ps in the median). The input-port
registers are repaired against 5 ps more, because the router prices their
long wires from the pins with more capacitance than sign-off and read their
hold up to 4.1 ps better (run e02). The clock-tree and routing steps repair
hold to 5 ps and keep nothing in hand above that, so that the ECO stage sets
the final margin (run b02). A change after a freeze is made there, never by
placing again. The 1.5 GHz grade's layout has no script in ``eco/``: the two
named fixes of release 1.2's layout were made for its own tree.

The 1.5 GHz grade
-----------------

Release 1.4 adds a faster grade of the same block: one layout, built from the
same RTL with the same outline, pins and pin order, is signed off at 741 ps
(1.35 GHz) and at 667 ps (1.5 GHz). The chip can take either grade without a
change of its floorplan. No cycle count changes, so the grade is reached in
the implementation alone: threshold flavours, the clock tree, sizing and
placement. The saturation flag, an ECO in release 1.3, is plain RTL from here
on.

Each core-clock port budget keeps its share of the period:

.. list-table::
   :header-rows: 1

   * - ports
     - 741 ps grade
     - 667 ps grade
   * - ``cap_*``
     - 333 ps
     - 300 ps
   * - ``fft_*``, ``cand_*``
     - 370 ps
     - 333 ps
   * - ``res_*``
     - 296 ps
     - 266 ps
   * - ``pt_in_*``
     - 408 ps
     - 367 ps
   * - ``pt_out_*``
     - 370 ps
     - 333 ps

The ring ports keep 4 ns and the scan ports 4 ns at 10 ns, and shift mode keeps
each grade's functional budgets. The constraints read the period and these
budgets from the mode's variables (``constraints/grade.sdc``), and the flow
closes the layout at 667 ps. A layout that meets 667 ps has 33 to 44 ps more
on each core-clock port path at 741 ps (33 ps from ``pt_in``, 44 ps to
``res_*``) and 74 ps more on every other core-clock path, which covers the
24.1 ps of setup that the 741 ps grade has kept since release 1.0.

The outline is the RTL freeze's and no longer sized from the netlist. The
pass-through pins are placed by rule as before. The other pins had been placed
by edge from release 1.2's netlist, and the flag's few cells were enough to
move 341 of them, so they now take release 1.2's places from a table
(``flow/settings/pins.tcl``, written from release 1.2's floorplan by
``scripts/pin_table.py``). Sign-off of the 1.5 GHz configuration holds the
ports, pins, pin order and outline against release 1.2's floorplan, which make
builds from that release's commit.

Where release 1.2 falls short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run m01 timed release 1.2's layout at 667 ps. Setup at SS misses by 41.4 ps
at 1,295 endpoints (21.5 ns in all), and every other item of the slack check
passes, hold at FF included. The misses are register-to-register logic in the
peak unit, the correlator lanes and the soft-value unit. Their worst path met
741 ps with about 33 ps to spare, not the 28 ps of the worst path there, since
the port paths lose less than 74 ps at the shorter period. The clock tree
reaches the registers 223 to 290 ps after the source at SS, around a mean of
256 ps. Because the 5% derate applies to the clock paths that two registers do
not share, it costs a register-to-register path about 15 ps and a port path,
which has no shared clock path with its reference register, about 25 ps. The
port skew of that layout was 34.7 ps, over this grade's limit of 33.35 ps.

Budgets at 667 ps
~~~~~~~~~~~~~~~~~

Setup uncertainty takes 25 ps and the clock derate about 15 ps of a
register-to-register path, which leaves about 627 ps for clock-to-output,
logic, wire and setup, or 597 ps of delay before the 5% data derate. The
figures below are after that derate unless they say otherwise.

* SRAM read data come 240 ps after the clock with the 10% derate of the
  typical-only view (218 ps in the kit's view), so the path into the
  flip-flop at the macro's pin edge has 667 - 25 - 15 - 240 = 387 ps for wire
  and setup. Release 1.2's layout kept 364 ps there at 667 ps.
* SRAM inputs need 55 ps of setup with the same derate, and the macro is
  clocked up to about 50 ps before the flip-flops that feed it, so a path from
  a flip-flop beside the pins has 667 - 25 - 15 - 55 - 50 = 522 ps for
  clock-to-output and wire. Release 1.2's tightest kept 195 ps: its write
  enable's flip-flop drives the pin straight, but the tree clocked that
  macro 136 ps before the flip-flop.
* An input port has its budget less 25 ps of uncertainty and about 25 ps of
  clock derate: 317 ps from a capture input, 284 ps from an FFT response or
  ``cand_ready``, 351 ps from ``res_ready`` and 250 ps from a pass-through
  input to the first register, for the port buffer, the wire, any logic and
  setup (302, 270, 334 and 238 ps before the data derate). An output keeps
  351 ps from its register to ``res_*``, 284 ps to ``fft_ready``,
  ``cand_*`` and ``pt_out_*``, and 317 ps to ``cap_tready``. A register of a
  port path that is clocked before the mean gives an input path that much
  less. The FFT response paths into ``u_sss_rx`` are the tightest, with about
  200 ps of logic after the port buffer, and their registers stay where the
  tree puts them, since only registers that an input reaches through buffers
  and inverters alone are moved for hold.
* The pass-through's crossing from stage 1 at the south pins to stage 2 at the
  north pins is 130 um of wire in a whole cycle. Buffered on M5 and M7 it
  takes about 100 ps of the 627 ps.
* The transform's register-file read runs through a bank's 32-to-1
  multiplexer into a butterfly's input register, and its write-back from a
  butterfly's register through the adder and the write-data select into an
  entry. At 741 ps they kept 164 and 92 ps at SS, so at 667 ps the write-back
  keeps only about 18 ps (run m01) and the read about 90 ps. Both are reported
  at SS and FF by the own checks.

SLVT
~~~~

The limits allow SLVT on at most 35% of the cells, and release 1.2 used 3.2%.
Synthesis at 667 ps takes about 6% where it runs short, and after the tree
the setup repair may now use SLVT on the paths that miss: without it, the
repair after the tree left 50 ps missed at 667 ps, and with it the same
placement met its 15 ps aim (runs g01 and g02). The clock tree's buffers are
SLVT as well, which took 28 ps off the mean insertion delay at SS on the same
placement (264 ps in g01, 236 ps in g02) and so about 3 ps of derate off
every port path. SLVT leaks about ten times as much as LVT, but
leakage is about 1% of the block's power at TT, so the 16 to 18% of SLVT
cells that the flow ends with stay well inside the power goal. The own checks
count the share on every layout.

Clock tree
~~~~~~~~~~

The tree keeps its structure (the root at the lanes' centre, the SRAMs hung on
copies of leaf buffers, the late gated branches moved up, the port registers
on earlier leaves) and is built for a shorter insertion delay and a narrower
spread:

* SLVT buffers for every level.
* Leaf clusters of at most 30 sinks within 25 um, in place of the builder's 64,
  for sharper edges at the registers. At 667 ps this brought the mean arrival
  at SS from 236 to 223 ps and the spread at FF from 65 to 48 ps (runs g02 and
  g04).
* The builder leaves gated branches up to 70 ps apart. The tree is evened out
  by skew before the SRAMs are hung on it, which took 10 ps off the spread at
  SS and about 900 buffers off hold repair (run g03).
* A clock gate whose registers arrive more than 25 ps after the mean is hung
  on a small buffer of its own beside the buffer above its driver, which skips
  one stage. Moving the gate itself onto the net above, as before, loaded that
  net with its 5.9 fF clock pin, and on a leaf net of 16 sinks every such gate
  made the other registers beneath it about 4 ps later (run c01).
* The port registers that are moved for hold go at most 5% of the period
  less 4 ps before the mean, 29.35 ps at 667 ps. The port skew limit also
  binds the late side, where nothing is moved: the tree as built and evened
  out must keep every register within 33.35 ps of the mean at every corner,
  and the own checks hold every register, not only those of port paths, to
  that window at SS and FF. No named move is used.

Hold buffers follow the spread: the 667 ps layouts with the builder's own tree
needed about 3,450, against the bound of 3,500 set for release 1.1.
