b01: hold-repair buffers in release 1.0
=======================================

The router's hold repair inserts BUFx2 and BUFx4 cells named ``hold<N>``, one
or more in series on a path. The release 1.0 netlist (run v01, commit 62f531e)
has 7,751 of them among 86,360 instances, so they are 9% of the block.
``scripts/hold_buffers.py`` counts them by the loads that each buffer protects
and by unit, and it is part of ``make own-checks``. We ran it alone on the v01
netlist, from a folder of our own, without limits::

    scripts/hold_buffers.py build/final/ubedal_cse.v --output build/reports/hold_buffers.txt

It read the whole netlist and took 8 to 12 s and 330 MB. The first version of
the script, timed in turn with it, took 8 to 12 s as well.

Each buffer is followed forward through further hold buffers and through plain
buffers and inverters (``BUF*``, ``HB*``, ``INV*``, among them the repair
inverters ``rebuffer*`` and the port buffers ``port_buffer*``) to its end
loads. It takes the first class that one of them has: ``scan`` (an SI pin),
``sram`` (any macro pin), ``port_register``, ``functional`` (any other register
pin but the clock, or a clock gate's enable) and ``other`` (a logic gate, an
output port or a clock pin). A D pin counts as a port register when its net
traces back through buffers and inverters alone to an input port or a port
buffer. A hold buffer between an input pin and its port buffer therefore counts
with the register behind that port buffer. The pass-through registers follow
the same rule, so stage 1 D pins count as port registers and a stage 2 D pin fed from
stage 1 counts as functional. The unit is that of the end register or macro,
and ``top`` where the end load has no unit.

Results
-------

From the report::

    buffers 7751
    groups 5150
    longest_chain 7
    scan_links 16042
    scan_links_with_hold 3895
    position 1 5356
    position 2 1488
    position 3 608

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - share
   * - scan
     - 4,973
     - 64.2%
   * - sram
     - 1,122
     - 14.5%
   * - port_register
     - 1,115
     - 14.4%
   * - functional
     - 527
     - 6.8%
   * - other
     - 14
     - 0.2%
   * - total
     - 7,751
     - 100%

.. list-table::
   :header-rows: 1

   * - unit
     - scan
     - sram
     - port_register
     - functional
     - other
     - total
   * - u_correlator
     - 1,965
     - 128
     - 0
     - 59
     - 0
     - 2,152
   * - u_ingest
     - 683
     - 0
     - 445
     - 218
     - 2
     - 1,348
   * - u_capbuf
     - 358
     - 558
     - 0
     - 2
     - 0
     - 918
   * - u_peak
     - 589
     - 107
     - 0
     - 203
     - 1
     - 900
   * - u_sss_rx
     - 13
     - 329
     - 411
     - 6
     - 1
     - 760
   * - u_fht
     - 533
     - 0
     - 0
     - 16
     - 1
     - 550
   * - u_passthrough
     - 169
     - 0
     - 259
     - 3
     - 0
     - 431
   * - u_sss_soft
     - 362
     - 0
     - 0
     - 11
     - 1
     - 374
   * - u_config
     - 156
     - 0
     - 0
     - 3
     - 0
     - 159
   * - u_result
     - 128
     - 0
     - 0
     - 0
     - 0
     - 128
   * - u_dispatch
     - 15
     - 0
     - 0
     - 4
     - 1
     - 20
   * - top
     - 0
     - 0
     - 0
     - 0
     - 7
     - 7
   * - u_ring
     - 2
     - 0
     - 0
     - 2
     - 0
     - 4

The scan links carry most of the buffers. 3,895 of the 16,042 links (24%) have
at least one, and the 4,955 buffers on them come to 1.27 per such link. The
other 18 of class scan sit on the ``scan_in`` ports in front of the first
register of a chain. 1,965 of the scan buffers are in ``u_correlator``. A
separate look at the netlist found that 3,644 of the 5,150 chain groups (4,587
buffers) run from a register's QN to SI pins and nothing else, so they are
pure shift paths between neighbouring registers. The port registers are the
capture, FFT and pass-through inputs (``u_ingest``, ``u_sss_rx`` and
``u_passthrough``), and the SRAM buffers sit on the inputs of the capture
buffer, SSS buffer, peak list and PSS reference macros. Most chains are short:
5,356 buffers are the first of their chain, and only 59 are fifth or deeper.

Looking through buffers and inverters
-------------------------------------

The first version of the script followed hold buffers only, so a chain that
ended at an inverter or a port buffer counted as ``other`` even where the path
went on to a macro or a register. That left 1,011 buffers in ``other``, 306 of
them in ``top``. The same netlist, classed by both versions:

.. list-table::
   :header-rows: 1

   * - class
     - hold buffers only
     - through buffers and inverters
   * - scan
     - 4,955
     - 4,973
   * - sram
     - 503
     - 1,122
   * - port_register
     - 838
     - 1,115
   * - functional
     - 444
     - 527
   * - other
     - 1,011
     - 14

Of the 1,011 buffers that were ``other``, 619 now end at SRAM inputs (305 in
``u_capbuf``, 144 in ``u_sss_rx``, 127 in ``u_correlator`` and 43 in
``u_peak``), each through an inverter. 280 sit between an input pin
and its port buffer and now count as port registers (147 on ``fft_data`` in
``u_sss_rx``, 118 on ``cap_tdata``, ``cap_tuser`` and ``cap_tlast`` in
``u_ingest`` and 15 on ``pt_in_data`` in ``u_passthrough``). 80 end at register
pins behind an inverter and are functional (74 of them in ``u_ingest``), and
the 18 on ``scan_in`` are scan. The 3 pass-through stage 2 D pins that are fed
from stage 1 moved from port registers to functional. The first version
counted every ``u_passthrough`` D pin as a port register.

The 14 left in ``other`` are 7 on ``pt_out_data`` between stage 2 and the
output port buffers, and 7 at logic gate inputs (2 in ``u_ingest`` and one each
in ``u_fht``, ``u_peak``, ``u_sss_soft``, ``u_sss_rx`` and ``u_dispatch``).

Failures
--------

With the limits given, the script fails on this netlist as it should::

    $ scripts/hold_buffers.py build/final/ubedal_cse.v --max-all 3500 --max-scan 500
    hold_buffers: 7751 hold buffers, more than 3500
    hold_buffers: 4973 hold buffers of class scan, more than 500

It also still fails on a netlist that it cannot fully read. On a copy of the
v01 netlist with one pin of ``rebuffer1`` connected by position, and on a copy
where the inverter behind ``hold10200`` has a master of no known kind, it
exits with 1::

    hold_buffers: broken_position.v: line 111684: unparsed statement, connection by position: INVx2_ASAP7_75t_L rebuffer1 ( A ( \u_capbuf._0140_ ) , . Y ( net1 )
    hold_buffers: broken_master.v: net net10585 meets u_sss_rx._0610_/A, whose master INVx2_OTHERLIB is of no known kind

On a hand-written netlist of five hold buffers (one of each class) it gave the
expected class for each. Two broken copies of it failed on the new tracing. In
one, an unknown master sits three cells behind a hold buffer, which the first
version did not reach. In the other, two inverters form a loop::

    hold_buffers: small_master.v: net c meets rebuffer2/A, whose master INVx1_OTHERLIB is of no known kind
    hold_buffers: small_loop.v: net c feeds itself through buffers and inverters

``make own-checks`` runs the script without limits for now.

Not checked
-----------

No timing was run. The count says nothing about which buffers a path needs,
how much hold margin each one gives, or whether the functional or the shift
mode asked for it. Chain groups and positions still count hold buffers in
series only, so a chain broken by an inverter counts as two groups. The script
was run on the v01 netlist, on the broken copies above and on the small
hand-written netlist, not on a new build, and the whole ``make own-checks`` was
not run.
