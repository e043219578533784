Ubedal-CSE interface
====================

This document gives everything that can be seen at the ports of ``ubedal_cse``
and in its configuration registers. The testbench is written from it. Numbers
are given once, here or in ``doc/plan.rst``, and the two documents never
disagree.

All ports are synchronous to ``clk_core`` except the ring ports (``clk_ring``),
the two resets and the scan ports in shift mode. Streams use the AXI4-Stream
rule: a transfer happens in a cycle where valid and ready are both high, and a
source that has raised valid keeps it and its data until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - west
     - 
     - core clock, 741 ps or 667 ps by grade
   * - ``clk_ring``
     - in
     - 1
     - west
     - 
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - west
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - west
     - async
     - ring reset, active low
   * - ``cap_tdata``
     - in
     - 96
     - south
     - core
     - four antennas of 12-bit I/Q, one sample each
   * - ``cap_tuser``
     - in
     - 9
     - south
     - core
     - bit 0 marks the first beat of a burst, bits 8:1 carry the burst number
   * - ``cap_tid``
     - in
     - 3
     - south
     - core
     - context (carrier and beam pair), read on the first beat
   * - ``cap_tlast``
     - in
     - 1
     - south
     - core
     - last beat of a burst
   * - ``cap_tvalid``
     - in
     - 1
     - south
     - core
     - 
   * - ``cap_tready``
     - out
     - 1
     - south
     - core
     - 
   * - ``pt_in_data``
     - in
     - 256
     - south
     - core
     - sample bus from the front end
   * - ``pt_in_valid``
     - in
     - 1
     - south
     - core
     - 
   * - ``pt_out_data``
     - out
     - 256
     - north
     - core
     - ``pt_in_data`` two cycles later
   * - ``pt_out_valid``
     - out
     - 1
     - north
     - core
     - ``pt_in_valid`` two cycles later
   * - ``cand_data``
     - out
     - 30
     - east
     - core
     - candidate or flush request to the FFT
   * - ``cand_valid``
     - out
     - 1
     - east
     - core
     - 
   * - ``cand_ready``
     - in
     - 1
     - east
     - core
     - 
   * - ``fft_data``
     - in
     - 128
     - east
     - core
     - one subcarrier, four antennas of 16-bit I/Q
   * - ``fft_tag``
     - in
     - 2
     - east
     - core
     - tag of the request that this beat answers
   * - ``fft_last``
     - in
     - 1
     - east
     - core
     - last beat of a response
   * - ``fft_valid``
     - in
     - 1
     - east
     - core
     - 
   * - ``fft_ready``
     - out
     - 1
     - east
     - core
     - 
   * - ``res_data``
     - out
     - 64
     - west
     - core
     - result or closing word
   * - ``res_valid``
     - out
     - 1
     - west
     - core
     - 
   * - ``res_ready``
     - in
     - 1
     - west
     - core
     - 
   * - ``ring_si``
     - in
     - 1
     - west
     - ring
     - serial data into the register ring
   * - ``ring_shift``
     - in
     - 1
     - west
     - ring
     - shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - west
     - ring
     - copy the ring into the core registers
   * - ``ring_capture``
     - in
     - 1
     - west
     - ring
     - copy registers and status into the ring
   * - ``ring_so``
     - out
     - 1
     - west
     - ring
     - serial data out of the register ring
   * - ``ring_busy``
     - out
     - 1
     - west
     - ring
     - the ring must not be shifted or started
   * - ``scan_en``
     - in
     - 1
     - west
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - west
     - 
     - chain inputs, 0 to 14 on ``clk_core``, 15 on ``clk_ring``
   * - ``scan_out``
     - out
     - 16
     - west
     - 
     - chain outputs

Port timing
~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers, as external delay
that the block must leave to the outside. The minimum external delay of every
port is 0. The block comes in two speed grades with the same ports: the core
clock runs at 741 ps (1.35 GHz) or at 667 ps (1.5 GHz), and each core-clock
budget keeps its share of the period.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input, 741 ps
     - output, 741 ps
     - input, 667 ps
     - output, 667 ps
   * - ``cap_*``
     - func
     - 333 ps
     - 333 ps
     - 300 ps
     - 300 ps
   * - ``pt_in_*``
     - func
     - 408 ps
     - 
     - 367 ps
     - 
   * - ``pt_out_*``
     - func
     - 
     - 370 ps
     - 
     - 333 ps
   * - ``fft_*``
     - func
     - 370 ps
     - 370 ps
     - 333 ps
     - 333 ps
   * - ``cand_*``
     - func
     - 370 ps
     - 370 ps
     - 333 ps
     - 333 ps
   * - ``res_*``
     - func
     - 296 ps
     - 296 ps
     - 266 ps
     - 266 ps
   * - ``ring_*``
     - func
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns
   * - ``scan_*``
     - shift
     - 4 ns
     - 4 ns
     - 4 ns
     - 4 ns

The candidate stream goes to the same FFT as the response stream and takes its
budget. Scan ports are timed in shift mode only, at 10 ns on both clocks, and
shift mode keeps each grade's functional budgets.

Capture stream
--------------

A burst is one half-frame of one context. Its first beat has ``cap_tuser[0]``
set and its last beat has ``cap_tlast`` set; a one-beat burst has both. The
context is ``cap_tid`` and the burst number is ``cap_tuser[8:1]``, both taken
from the first beat and ignored on the other beats. The burst number is the
source's own count. It comes back in candidate requests and closing words, so
that the FFT and the host can tell two bursts of one context apart.

Antenna ``a`` (0 to 3) of a beat holds I in ``cap_tdata[24a+11:24a]`` and Q in
``cap_tdata[24a+23:24a+12]``, both signed.

Outside a burst, beats without the first-beat flag are accepted and discarded.
This is what the engine does after a core reset that cut a burst, so that the
tail of that burst is never taken for a new one. A first-beat flag inside a
burst is a protocol error; the flag is then ignored and the beat belongs to the
current burst. Beats past the 32,768th of a burst are accepted and discarded
until ``cap_tlast``. The source must leave at least one cycle between beats
(one beat every two cycles at most); the engine holds ``cap_tready`` low in the
cycle after each transfer.

``cap_tready`` is also low while the capture ring is full, while four bursts
are in the engine (from their first beat to the transfer of their closing word,
the one being received included), after a burst's last beat until the burst's
last product words have left the ingest (with room in the capture ring, at most
the 10 cycles after the edge that takes that beat), and during a core reset. So with four bursts open, even the
remaining beats of the fourth wait until the oldest burst closes.

Ingest arithmetic
~~~~~~~~~~~~~~~~~

For samples ``r(k)`` of a burst (``k`` from 0), product ``j`` (``j`` from 0 to
``S-2`` for a burst of ``S`` samples) is

.. math::

   x(j) = \sum_{a=0}^{3} r_a(j+1)\,\overline{r_a(j)}

with real part ``I1*I0 + Q1*Q0`` and imaginary part ``Q1*I0 - I1*Q0`` for
each antenna. Each part is then shifted right by the context's ``cap_shift``
(0 to 31) with rounding to nearest, ties away from zero, and saturated to
-128 to 127. With shift ``s`` > 0 and ``v`` the exact value, the result is
``sign(v) * floor((|v| + 2^(s-1)) / 2^s)``.

Scores and peaks
~~~~~~~~~~~~~~~~

Offset ``o`` (0 to ``S-257``) scores products ``o`` to ``o+255`` against the
three references of the context's reference set. For hypothesis ``h``
(N_ID2) and window position ``n`` the reference is
``c(n) = (1 - 2*si) + j(1 - 2*sq)`` with the two sign bits of the reference
word. The accumulator is the exact sum

.. math::

   A(o, h) = \sum_{n=0}^{255} x(o+n)\,\overline{c_h(n)}

whose parts lie within -65,536 to 65,536. The metric takes each part's top 12
bits of its 18-bit two's complement form, ``t = floor(A / 64)``, and is
``M = t_re^2 + t_im^2`` (21 bits, unsigned).

For each hypothesis the engine keeps the four largest metrics of the burst that
exceed the context's threshold (``M > threshold``). A metric enters the list
only if it is larger than the smallest entry of a full list, so among equal
metrics the earlier offset stays. Entries are ordered by falling metric, and
equal metrics by rising offset. A burst with ``S`` of 256 or less has no
offsets and no candidates.

Candidate requests
------------------

Each valid entry of a finished peak list is sent as a request on ``cand_*``,
hypothesis 0 first, then 1 and 2, each in list order. A list's requests go out
only after the burst's last offset is scored, and bursts are served in the
order of their first beats.

.. list-table:: ``cand_data``
   :header-rows: 1

   * - bits
     - field
   * - 29:28
     - tag: ``00`` slot 0, ``01`` slot 1, ``10`` flush
   * - 27:20
     - burst number
   * - 19:17
     - context
   * - 16:15
     - N_ID2
   * - 14:0
     - timing offset ``o``

The offset is the index of the first sample of the scored window within the
burst: the PSS of the candidate starts at sample ``o``. The FFT returns its
subcarriers and those of the SSS of the same SSB. A flush request carries zeros
in bits 27:0.

After each core reset, the first request that the engine sends is a flush, and
it sends no candidate request before the flush response has arrived.
Candidate requests use the two slots alternately, slot 0 first after each core
reset, and a slot is used again only after its previous candidate has been read
by the decoder.

FFT responses
-------------

The FFT answers requests in the order in which it accepted them, each response
ending with ``fft_last`` and carrying the request's tag on every beat.

* A candidate response has exactly 254 beats: the 127 PSS subcarriers and then
  the 127 SSS subcarriers, subcarrier ``n`` (0 to 126) being element ``n`` of
  the sequences of TS 38.211, section 7.4.2.
* A flush response is one beat with tag ``10`` and ``fft_last`` set, sent
  only in answer to a flush request. Its data are ignored.

Antenna ``a`` of a beat holds I in ``fft_data[32a+15:32a]`` and Q in
``fft_data[32a+31:32a+16]``, both signed.

The engine takes and drops every beat that does not belong to the oldest
outstanding candidate request: beats with another tag, every beat from a core
reset until the flush response, and a flush response when none is awaited.
Such beats are counted in ``fft_dropped``; the awaited flush response is not. A
flush response counts as awaited only once the engine's own flush request has
been taken (from the edge that takes it). A response that ends after more or
fewer than 254 beats keeps the stream in step and still gives exactly one result
word, but the content of that word (bit 63 aside) is undefined, and beats past the 254th are neither stored elsewhere nor counted.

``fft_ready`` is low during a core reset. At the first beat of a candidate
response it can stay low until the decoder can take the candidate's soft values
as soon as its last beat is in; within a response it is high. Outside a
response, while a candidate request is outstanding, it can stay low in the same
way at any beat, one that is dropped included.

SSS decoding
~~~~~~~~~~~~

For subcarrier ``n`` with PSS beat ``P`` and SSS beat ``Q`` the soft value is

.. math::

   y(n) = d_{PSS}(n)\sum_{a=0}^{3}\left(I^Q_a I^P_a + Q^Q_a Q^P_a\right)

for the candidate's N_ID2, shifted right by ``soft_shift`` with rounding to
nearest, ties away from zero, and saturated to -511 to 511. The range is
symmetric so that a sign flip stays within 10 bits and the transform stays
exact in 17 bits.

For each ``q`` of 0, 1 and 2, with ``m0 = 15q + 5*N_ID2``, and each ``m1`` of
0 to 111, the engine forms the exact correlation

.. math::

   C(q, m_1) = \sum_{n=0}^{126} y(n)\,\bigl(1 - 2x_0((n+m_0) \bmod 127)\bigr)
               \bigl(1 - 2x_1((n+m_1) \bmod 127)\bigr)

with the sequences ``x0`` and ``x1`` of TS 38.211, section 7.4.2.3. The winner
is the largest ``C``; among equal values the smallest ``N_ID1 = 112q + m1``
wins. The cell ID is ``3*N_ID1 + N_ID2`` and the SSS peak is the winning
``C`` (17 bits, signed).

Results
-------

Each candidate gives one result word, and each burst one closing word after
its results. Words leave in request order, so a burst's closing word follows
its last result and comes before any word of a later burst. A burst without
candidates gives only its closing word.

.. list-table:: Result word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 0
   * - 62:53
     - cell ID
   * - 52:50
     - context
   * - 49:35
     - timing offset
   * - 34:14
     - PSS metric, all 21 bits
   * - 13:0
     - SSS peak shifted right by 3 (arithmetic), 14 bits signed

.. list-table:: Closing word
   :header-rows: 1

   * - bits
     - field
   * - 63
     - 1
   * - 62:60
     - context
   * - 59:52
     - burst number
   * - 51:48
     - number of result words of the burst (0 to 12)
   * - 47:32
     - number of offsets scored (``S-256``, or 0, with ``S`` the samples kept, at
       most 32,768)
   * - 31:0
     - 0

The SSS peak is at most 127 x 511 = 64,897 in magnitude, so the shifted value
fits 14 bits without saturation.

Latency
~~~~~~~

A candidate's result word is presented (``res_valid`` high) at most 1,000
``clk_core`` cycles after the cycle in which the last beat of its response was
accepted, when ``res_ready`` has been high since that cycle.

Register ring
-------------

The ring is a chain of ``RING_BITS`` = 397 flip-flops on ``clk_ring``. At a
rising edge of ``clk_ring`` with ``ring_shift`` high and ``ring_busy`` low, the
chain moves one place toward bit 0: ``ring_si`` enters bit 396 and bit 0 leaves.
``ring_so`` always shows bit 0. The host shifts an image in with bit 0 first,
and after 397 shifts bit ``i`` of the image is in chain bit ``i``. Reading works
the same way: after a capture, ``ring_so`` shows bit 0, and each shift brings
the next bit.

``ring_update`` and ``ring_capture`` are sampled at ``clk_ring`` edges; a
sample high while ``ring_busy`` is low starts the operation. If both are high in
that cycle, only the update is done. ``ring_busy`` rises just after the edge
that samples the start, so the host samples it high at the next edge, and
stays high until the operation is complete in ``clk_core`` and acknowledged
back. While ``ring_busy`` is high, ``ring_shift``, ``ring_update`` and
``ring_capture`` are ignored and the chain holds still, so a copy can never mix
two images. A shift sampled at the same edge as an update or capture
is still made, and the operation then takes the shifted chain. ``ring_busy`` is also high while either reset is in effect: from at
most three ``clk_ring`` cycles after either reset pin falls until the core and
the ring have both left reset.

An update with the reference write bit clear copies the configuration fields
(bits 332:96, the write bit aside) into the core registers at one ``clk_core``
edge. An update with the write bit set writes ``ref_data`` into the reference
memory at ``ref_addr``, sets the address register and changes nothing else. The
reference fields sit at the far end of the chain, so a reference load needs only
72 shifts. A capture loads the whole chain with the status fields, the core's
registers, a zero write bit and the reference word at the address register. An
update or capture that a core reset interrupts is carried out once the core
leaves reset; an update is then applied to the registers as reset. A core reset whose pin falls within five ``clk_ring``
cycles before ``ring_busy`` would fall may find the operation complete, and then
clears its result with the other registers; the host sees ``ring_busy`` low for
at least one cycle before it rises for the reset.

.. list-table:: Ring image
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 15:0
     - ``bursts_closed``: closing words transferred since reset, wrapping
     - 0
   * - 23:16
     - ``fft_dropped``: beats dropped, stops at 255
     - 0
   * - 31:24
     - ``transform_max``: longest transform in cycles, from its first read to its last write with both counted, stops at 255
     - 0
   * - 51:32
     - ``pass_count``: correlator passes started since reset, wrapping
     - 0
   * - 83:52
     - ``pass_span``: cycles from the first pass start since reset to the latest, stops at the top
     - 0
   * - 84
     - ``idle``: no burst in the engine between its first beat and the transfer of its closing word
     - 1
   * - 85
     - ``flushed``: the flush response since the last core reset has arrived
     - 0
   * - 86
     - ``saturated``: a product part was clamped since the last capture or core
       reset (added in release 1.3; see below)
     - 0
   * - 95:87
     - 0
     - 0
   * - 96+28c+4 : 96+28c
     - ``cap_shift`` of context ``c`` (0 to 7)
     - 0
   * - 96+28c+25 : 96+28c+5
     - ``threshold`` of context ``c``
     - 0
   * - 96+28c+27 : 96+28c+26
     - ``ref_set`` of context ``c``
     - 0
   * - 324:320
     - ``soft_shift``
     - 0
   * - 325
     - ``ref_write``: write ``ref_data`` to ``ref_addr`` on update (reads 0)
     - 0
   * - 332:326
     - ``ref_addr``
     - 0
   * - 396:333
     - ``ref_data`` on update, the word at ``ref_addr`` on capture
     - 

Status fields (bits 95:0) are read-only and an update ignores them. The chain
itself resets to all zeros with the ring reset. ``pass_span / (pass_count - 1)``
is the mean number of cycles from one pass start to the next.

.. _saturated:

Saturation flag (added in release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``cap_shift`` too small for the signal level makes the ingest clamp products
(see "Ingest arithmetic"), and the correlation then degrades with no sign of it
at the ports. Bit 86 of the ring image, ``saturated``, shows it.

- A clamp is a real or imaginary part of a product whose shifted and rounded
  value lies outside -128 to 127, so that -128 or 127 is written in its place.
  A value that fits, -128 and 127 themselves included, is no clamp. Each part
  is judged alone: one clamped part of a product is enough.
- The engine notes a clamp in an internal flag. For the product of samples
  ``k`` and ``k+1``, the flag is set at the 8th ``clk_core`` edge (real part)
  or the 9th (imaginary part) after the edge that accepts the beat carrying
  sample ``k+1``. That is before the word holding the product leaves the
  ingest, so a capture made after a burst's closing word reports every clamp
  of that burst.
- A capture takes the status fields at one ``clk_core`` edge, the second after
  the first edge that samples the ring's request high, or later behind an
  access that a ring reset cut (see "Resets"). The captured bit 86 is
  the flag as it stood before that edge, and at the same edge the flag is
  cleared. A clamp noted at the very edge of a capture goes into the cleared
  flag and is reported by the next capture. So every clamp is reported by
  exactly one capture, the first whose edge comes after the clamp was noted,
  and none is reported twice. From the ports, where the capture's edge is
  known only to within a few ``clk_core`` cycles, a clamp in that window is
  reported by one of two successive captures, never by both and never by
  neither. A capture that finds no clamp since the previous one reads 0.
- A core reset clears the flag with the status counters, and the clamps of a
  burst that the reset cuts are lost with the burst. A capture that a core
  reset interrupts is carried out once the core leaves reset and reads 0.
- A ring reset clears only the chain. The flag stays as it was, and the next
  capture reports it. The exception is a ring reset during a capture whose
  ``clk_core`` edge has already passed: that capture had taken the flag and
  cleared it, and the reset empties the chain before the host reads it, so
  those clamps are lost. The other status fields of that capture are lost
  the same way, but they are counters and are read again by the next capture.
- An update ignores bit 86 and bits 95:87, as it ignores every status field.
  Bits 95:87 read 0.

A pass scores ``LANES`` offsets, and the engine is built with 10 lanes. A burst
of ``S`` samples therefore adds ``ceil((S-256)/10)`` to ``pass_count``, and a
burst without offsets adds one pass with no valid lane. For example, three
half-frames of 19,456 samples sent back to back at full input rate after a core
reset leave ``pass_count`` at 5,760 and ``pass_span`` at 184,288 (32 x 5,759),
because no pass waits for its products.

Reference memory
~~~~~~~~~~~~~~~~

Reference set ``s`` (0 to 3) is words ``32s`` to ``32s+31``. Word ``w`` of a set
holds window positions ``8w`` to ``8w+7``: position ``p`` (0 to 7) and
hypothesis ``h`` use bit ``6p+2h`` (sign of I, 1 for negative) and bit
``6p+2h+1`` (sign of Q). Bits 63:48 are unused: they are stored and read back, and play no part in
scoring. A reference write or read waits until
no pass is running or due, and ``ring_busy`` stays high meanwhile, so a write
never meets a pass. References are loaded at boot, one word an update.

When settings take effect
~~~~~~~~~~~~~~~~~~~~~~~~~

A burst takes its context's ``cap_shift``, ``threshold`` and ``ref_set`` and the
global ``soft_shift`` at its first accepted beat, and keeps them through
scoring, peak search and decoding. An update that completes (``ring_busy``
falls) before a burst's first beat applies to that burst; one raised after the
first beat does not; for one in progress at the first beat the order is free.
A reference write to a set that a burst still in the engine uses changes its
scores from the next pass on; the host must not do this.

Resets
------

Both resets are asynchronous inputs, synchronized in their own domains and
applied as synchronous resets. Each must be held low for at least 8
``clk_ring`` cycles (80 ns) with both clocks running. That covers the
synchronizers, the ring's view of the core reset and the handshakes.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves
   * - ``rst_core_n``
     - every burst, pass, peak list, request, candidate and result in the
       engine; configuration registers, status counters and the saturation
       flag
     - the ring chain, the reference memory, the pass-through
   * - ``rst_ring_n``
     - the chain and the ring's handshake state
     - everything in ``clk_core``, the saturation flag included (clamps
       taken by a capture that the reset cuts after its ``clk_core`` edge are
       lost)

While the core is in reset, ``cap_tready``, ``fft_ready``, ``cand_valid`` and
``res_valid`` are low and ``ring_busy`` is high. Up to the fourth
``clk_core`` edge after ``rst_core_n`` falls, transfers may still happen and
their data are lost; the order is free. The same holds for the first four
``clk_core`` edges after power-up. From the fifth edge the ports are closed.
After the pin rises, the ports open by the fifth ``clk_core`` edge (a transfer
can happen at the fifth edge). A result, request or beat in flight at a reset is lost,
and a word that was being presented is withdrawn. A burst cut by the reset gets
no closing word, and its remaining beats are discarded as described above.

A ring reset alone clears the chain and abandons a handshake on the ring side.
The core completes its side: an update whose request it has already seen is
applied in full, and otherwise not at all, and a reference read or write that
the reset cut is finished once no pass is running or due. The core starts no
new operation until it has. A capture then takes its status fields when it
starts.

Pass-through
------------

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid``
of two ``clk_core`` cycles earlier, always. The two register stages have no
reset, so neither reset disturbs the stream.

Scan
----

In shift mode ``scan_en`` is 1, both clocks run at 10 ns and the 16 chains shift
one bit a cycle from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the
``clk_core`` flip-flops and chain 15 the ``clk_ring`` ones; no chain mixes
clocks. In functional mode ``scan_en`` is 0 and ``scan_out`` is undefined.
