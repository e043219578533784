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

Six more patches make each of the remaining new checks fail once. They were
run on ``workload`` and ``rate25`` as above, and both runs stopped at the
same line. Four of them break the probes or the bench itself, because these
checks guard the bench's own timing and no design fault reaches them while
the probes and the status fields agree.

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - build
     - first failure
   * - ``pass_31_cycles``
     - each pass takes 31 cycles
     - probes
     - ``pass started 31 cycles after the previous one``
   * - ``transform_read_kept``
     - the bench times each transform from the first read of the first one
     - probes
     - ``transform of 449 cycles, first read to last write``
   * - ``first_read_unconnected``
     - the first-read probe is left unconnected
     - probes
     - ``transform wrote its last outputs without a first read``
   * - ``status_freeze_unconnected``
     - the status freeze probe is left unconnected
     - probes
     - ``the probes saw no status freeze during the capture``
   * - ``pass_count_stops``
     - ``pass_count`` and ``pass_span`` stop after the first pass
     - ``-p``
     - ``1 passes are too few for a rate``
   * - ``first_request_unrecorded``
     - the bench never records a burst's first candidate request
     - probes
     - ``no first beat or no request of the last burst to time the passes at the ports``

``pass_count_stops`` was run with ``-p`` because the probe build stops one
check earlier, where ``pass_count`` differs from the probes' count.

Four of the patches are also listed as faults in the sign-off configuration,
since the sign-off bench catches them without the probes. Run with
``signoff run signoff/ubedal_cse.toml --only faults``, all four were caught
(4 of 4 items, 266 s):

.. list-table::
   :header-rows: 1

   * - patch
     - run
     - first failure
   * - ``pass_33_cycles``
     - ``workload``
     - ``lane_offset_cycles 33.000 above 32.0``
   * - ``long_burst_kept``
     - ``extreme``
     - ``candidate request 0: got 070c7fbc, expected 070ca328 (bits 27:0)``
   * - ``ring_reset_while_shifting``
     - ``ring_reset``
     - ``ring reset at bit 1 of a shift-out: ring_so 1, the chain is not cleared``
   * - ``pass_count_high``
     - ``workload``
     - ``status pass_span 184288 is shorter than 5760 passes of 32 cycles``

Other changes to the bench
--------------------------

The ``extreme`` run now also plays the ``long`` case. Its first burst has
33,268 beats, and its closing word must count 32,512 offsets. The cell at
offset 32,511 needs beat 32,767, and the cell at 32,700 lies in the discarded
tail and must not be found. Two shorter bursts follow and decode bit-exact.
The ``ring_reset`` run ends with a ring reset in each ring cycle of a capture
handshake and in each of the 397 shifts of the shift-out that follows, each
followed by a capture from the first cycle after the reset. Before, the sweep
took every 8th shift past the first 96 (135 resets). The full sweep shifts
about 79,000 bits with the ring at 0.5 ns and holds each reset for its
80 ns minimum.

.. list-table::
   :header-rows: 1

   * - sweep
     - resets in the shift-out
     - ``ring_reset`` run
     - all twelve runs, ``-j 8``
     - all twelve runs, ``-j 1``
   * - strided
     - 135
     - 3.1 s
     - 36.2 s
     - not rerun (30.4 s at a91fb74)
   * - every shift
     - 397
     - 6.9 s
     - 39.4 s
     - 36.4 s

Later runs of the same build on a slower machine state did not fit. They
gave 51.4 s with ``-j 8``, 41.5 s with ``-j 2`` and 44.3 s with ``-j 1``
(``ring_reset`` 8.2 to 8.9 s), and the script failed on its budget. In that
state the strided build's ``workload`` run took 8.2 s against 6.1 s before,
and its ``ring_reset`` 3.5 s. The full sweep adds about 4 to 5 s, so the bench
fits the 40 s budget only when the machine is quiet, and the sweep was kept
whole in ``ring_reset``, the one run that already holds the ring resets.

Sign-off's own build runs slower. Its bench check passed all 16 items with the full sweep, but noted ``the runs took 80 s in all; over 40 s
makes gatesim and mutants slow``, where the same check gave 58 s before the
change. Its ``ring_reset`` run went from 6.5 s to 13.6 s of wall time.
Sign-off's figure was over 40 s before the change as well, and the full sweep
adds about 7 s to it, which gate simulation and mutants will repeat.

A faster ring clock for the sweep (0.25 ns) was tried and failed the first
capture of the sweep, so the ring stays at 0.5 ns there. The sweep cannot be
shortened otherwise, because a reset at shift j needs a capture and j shifts
before it, and every reset is held for its 80 ns minimum.

Not checked
-----------

* Sign-off's bench, gate simulation, coverage and mutants run without the
  probes. There the rate figures come from the status fields, and only the port
  check guards them.
* Gate simulation, coverage and mutants were not rerun after the full sweep,
  so its cost in their repeated runs is not measured. Sign-off's bench
  figure (80 s) stays over the 40 s that it asks for, and the bench script's
  total is over its budget whenever the machine is slow.
* The six new patches were run with the bench script only. Three of them
  need the probes, which sign-off's bench leaves out, and
  ``first_request_unrecorded`` breaks the bench rather than the design.
  ``pass_31_cycles`` and
  ``pass_count_stops`` change the RTL and could be sign-off faults, but were
  left out to keep the faults check at four quick items.
* ``transform_max_low`` still passes in the ``-p`` build, as before.
