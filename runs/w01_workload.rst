w01: sustained workload with the bench's own rate figures
=========================================================

Exit criterion 2 of the Ubedal-CSE requirements asks the sustained workload to
show one offset scored per lane per 32 cycles and every candidate decoded
within 1,000 cycles, bit-exact against the model. Until now the bench worked
out ``lane_offset_cycles`` and ``transform_cycles`` from the status fields
``pass_span``, ``pass_count`` and ``transform_max``, read over the ring, so a
fault in those counters could hide a rate miss. The bench now times both
figures itself and fails where the status fields disagree with its own counts.

The run was made at commit a91fb74 with ``tb/run_bench.sh -j 8`` (the
``workload`` entry, ``+test=workload``) at 10 lanes.

Workload
--------

The ``workload`` case holds three bursts of 19,456 beats, a half-frame at 3.84
Msps plus one window, sent back to back at one beat every two cycles. The host
holds ``cand_ready`` and ``res_ready`` high, and the FFT answers each request
two cycles after taking it.

.. list-table::
   :header-rows: 1

   * - burst number
     - context
     - offsets
     - passes at 10 lanes
     - candidates
     - planted cells (offset, cell ID)
   * - 0x40
     - 0
     - 19,200
     - 1,920
     - 12
     - 2,301 (369)
   * - 0x41
     - 1
     - 19,200
     - 1,920
     - 6
     - 11,047 (137)
   * - 0x42
     - 2
     - 19,200
     - 1,920
     - 7
     - 5,170 (232), 15,003 (905)

Every one of the 28 result words (25 results and 3 closing words) matched the
model's word, and the status read back at the end matched the bench's own
counts exactly.

How the figures are timed
-------------------------

The bench script's RTL build adds ``tb/cse_tb_probes.sv``, which binds into the
bench and hands it five strobes of the design: the correlator's pass start
(``st_pass_start``), the transform's stage-1 reads from the soft buffer and its
stage-7 outputs to the peak search, the status freeze of a capture, and the
synchronized core reset. The bench counts cycles on its own clock.

.. list-table::
   :header-rows: 1

   * - figure
     - what the bench times
     - relation to the status fields, checked at every capture
   * - ``lane_offset_cycles``
     - mean cycles from one pass start to the next, (last - first) / (passes - 1)
     - ``pass_count`` equals the pass starts since the core reset, and
       ``pass_span`` the cycles from the first of them to the last
   * - ``transform_cycles``
     - longest transform, from its first stage-1 read to its last stage-7
       output, both cycles counted
     - ``transform_max`` equals that length, stopping at 255
   * - ``candidate_latency_cycles``
     - worst over every candidate of the run, from the cycle that accepts the
       last beat of its response to the first cycle that presents its result
       word
     - none, it is timed at the ports

The comparison uses the bench's counts as they stood at the edge where the
capture froze the status, so a pass or transform that ends near the capture
cannot make them differ by one. At full rate the bench also fails on any gap
between passes other than 32 cycles.

The latency was already measured as the requirement states it, at the ports,
and the bound was checked per candidate. Two cases went unnoticed, and both now
fail: a result word with no finished response was skipped, and nothing checked
that every candidate was measured. In this run
``res_ready`` is held high, so each result word is presented and taken in the
same cycle and the two readings of "result out" agree.

Sign-off's bench and the netlist runs of gate simulation are built without the
probes, because the design's internal names exist only in the RTL and sign-off
does not let the bench reach inside ``dut``. These builds print the status
fields' figures and say so in the log (``figures from the status registers: no
RTL probes in this build``). ``tb/run_bench.sh -p`` makes the same build. Every
build also checks the pass span against the ports. The last burst's first
request follows the first beat by at least the span plus 544 cycles, because
the last pass takes 32 cycles and the first waits for 256 products, which take
512 cycles at the full rate. It may follow by at most the span plus 1,000 cycles.
This run has 635 cycles of slack, and rate25 has 771.

Results
-------

::

    figures from the bench's probes: 5760 passes 32 to 32 cycles apart, 75 transforms
    FIGURE lane_offset_cycles 32.000
    FIGURE candidate_latency_cycles 863
    FIGURE transform_cycles 225
    worst candidate: cell 828, context 0, offset 2300, result word 678047e0156d019d after 863 cycles
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - before (status fields)
     - now (bench's own timing)
   * - ``lane_offset_cycles``
     - 32.0
     - 32.000
     - 32.000 (5,760 passes, every gap 32 cycles)
   * - ``transform_cycles``
     - 240
     - 225
     - 225 (75 transforms)
   * - ``candidate_latency_cycles``
     - 1,000
     - 863
     - 863 (25 candidates)

The status fields read ``pass_count`` 5,760, ``pass_span`` 184,288 (32 x 5,759)
and ``transform_max`` 225, equal to the bench's counts. The worst candidate is
the second result of burst 0x40, cell 828 at offset 2,300, next to the planted
cell.
Sign-off's bench check (``signoff run signoff/ubedal_cse.toml --only bench``)
passed with the same figures from the status fields. Its mutant and coverage
checks on this commit caught 96.7% of all mutants and 95% of those in control
logic, and covered 99.7% of lines and 99.3% of branches, as before.

Failing runs
------------

Each fault is a patch under ``tests/faults`` applied to a copy of the tree:

::

    copy=$(mktemp -d); git archive HEAD | tar -x -C $copy
    cd $copy && patch -p1 < tests/faults/NAME.patch && tb/run_bench.sh -j 4 workload rate25

Both build variants were run where they differ. The bench stops at the first
error, so the table gives the first failure of the ``workload`` run.

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - build
     - first failure
   * - ``pass_33_cycles``
     - each pass takes 33 cycles
     - probes
     - ``lane_offset_cycles 33.000 above 32.0``, with ``5760 passes 33 to 33 cycles apart``
   * - ``transform_max_low``
     - ``transform_max`` reads one cycle short
     - probes
     - ``status transform_max 224, the probes timed 225 cycles for the longest transform``
   * - ``transform_max_low``
     - the same
     - ``-p``
     - none, the run passes with ``transform_cycles 224``, which is the case the probes are there for
   * - ``pass_count_high``
     - ``pass_count`` reads one pass too many
     - probes
     - ``status pass_count 5761, the probes counted 5760 pass starts``
   * - ``pass_33_hidden``
     - 33-cycle passes, and a span timer that stands still in each pass start
       cycle, so that the status fields give exactly 32.000
     - probes
     - ``status pass_span 184288, the probes timed 190047 cycles from the first pass start to the last``
   * - ``pass_33_hidden``
     - the same
     - ``-p``
     - ``190682 cycles from the first beat to the last burst's first request, for a pass span of 184288``
   * - ``latency_start_lost``
     - the bench drops the end of the second response
     - probes
     - ``result 472048a808aa0169 presented before its response ended``

The rate25 run gave the same first failure for every patch but the last,
which ran only the workload. Two more patches cover the
other new tests. ``long_burst_kept`` (beats past the 32,768th are kept) fails the
``extreme`` run with ``candidate request 0: got 070c7fbc, expected 070ca328``.
``ring_reset_while_shifting`` (a ring reset does not clear a chain that the host
shifts) fails the ``ring_reset`` run with ``ring reset at bit 1 of a shift-out:
ring_so 1, the chain is not cleared``.

Other changes to the bench
--------------------------

The ``extreme`` run now also plays the ``long`` case. Its first burst has
33,268 beats, and its closing word must count 32,512 offsets. The cell at
offset 32,511 needs beat 32,767, and the cell at 32,700 lies in the discarded
tail and must not be found. Two shorter bursts follow and decode bit-exact.
The ``ring_reset`` run ends with a ring reset in each ring cycle of a capture
handshake and of the first 96 shifts of the shift-out that follows, then at
every 8th shift and the last, each followed by a capture from the first cycle
after the reset. All twelve runs pass in 30.4 s in a row (``-j 1``) and 32.5 s
with ``-j 8``, against the 40 s budget.

Not checked
-----------

* Sign-off's bench, gate simulation, coverage and mutants run without the
  probes. There the rate figures come from the status fields, and only the port
  check guards them.
* The ring reset sweep over the shift-out is strided past the first 96 shifts.
  Every shift would add about 3 s of runs.
* These checks were not seen to fail: a pass closer than 32 cycles to the
  previous one, a transform over 240 cycles timed by the probes, a last write
  without a first read, a capture with no status freeze, fewer than two passes,
  and a last burst without a request.
