b01: hold-repair buffers in release 1.0
=======================================

The router's hold repair inserts BUFx2 and BUFx4 cells named ``hold<N>``, one
or more in series on a path. The release 1.0 netlist (run v01, commit 62f531e)
has 7,751 of them among 86,360 instances, so they are 9% of the block.
``scripts/hold_buffers.py`` counts them by the loads that each buffer ends at
and by unit, and it is now part of ``make own-checks``. We ran it alone on the
v01 netlist, from a folder of our own, without limits::

    scripts/hold_buffers.py build/final/ubedal_cse.v --output build/reports/hold_buffers.txt

It read the whole netlist and took 9 to 12 s and 330 MB.

Each buffer is followed forward through further hold buffers to its end loads
and takes the first class that one of them has: ``scan`` (an SI pin),
``sram`` (any macro pin), ``port_register``, ``functional`` (any other
register pin but the clock, or a clock gate's enable) and ``other``. A D pin
counts as a port register when the register is in ``u_passthrough``, or when
its hold buffers start at an input port or a ``port_buffer*`` cell, directly or
through a pair of repair inverters (``rebuffer*``). Such pairs stand in front
of 45 buffers in ``u_passthrough`` and 11 in ``u_ingest``. The unit is that of the end register or macro, and
``top`` where the end load has no unit.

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
     - 4,955
     - 63.9%
   * - sram
     - 503
     - 6.5%
   * - port_register
     - 838
     - 10.8%
   * - functional
     - 444
     - 5.7%
   * - other
     - 1,011
     - 13.0%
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
     - 1
     - 0
     - 58
     - 127
     - 2,151
   * - u_ingest
     - 665
     - 0
     - 327
     - 144
     - 75
     - 1,211
   * - u_capbuf
     - 358
     - 253
     - 0
     - 2
     - 306
     - 919
   * - u_peak
     - 589
     - 64
     - 0
     - 198
     - 49
     - 900
   * - u_sss_rx
     - 13
     - 185
     - 264
     - 6
     - 145
     - 613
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
     - 247
     - 0
     - 0
     - 416
   * - u_sss_soft
     - 362
     - 0
     - 0
     - 11
     - 1
     - 374
   * - top
     - 0
     - 0
     - 0
     - 0
     - 306
     - 306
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
   * - u_ring
     - 2
     - 0
     - 0
     - 2
     - 0
     - 4

The scan links carry most of the buffers. 3,895 of the 16,042 links (24%) have
at least one, and the 4,955 buffers of class scan come to 1.27 per such link.
1,965 of them are in ``u_correlator``. A separate look at the netlist found that 3,644 of the 5,150 chain
groups (4,587 buffers) run from a register's QN to SI pins and nothing else, so
they are pure shift paths between neighbouring registers. The port registers
are the capture, FFT and pass-through inputs (``u_ingest``, ``u_sss_rx`` and
``u_passthrough``), and the SRAM buffers sit on the inputs of the capture
buffer, SSS buffer and peak list macros. Most chains are short: 5,356 buffers
are the first of their chain, and only 59 are fifth or deeper.

With the limits given, the script fails on this netlist as it should::

    $ scripts/hold_buffers.py build/final/ubedal_cse.v --max-all 3500 --max-scan 500
    hold_buffers: 7751 hold buffers, more than 3500
    hold_buffers: 4955 hold buffers of class scan, more than 500

``make own-checks`` runs it without limits for now.

What the classes leave out
--------------------------

Only hold buffers are followed, so a chain that ends at an inverter or a port
buffer is ``other`` even where the path goes on to a macro or a register. The
same separate look found that of the 1,011 buffers in ``other``:

* 701 end at an inverter. The inverter drives an SRAM input for 551 of them
  (write data, address, chip or write enable), a register D pin for 78 and a
  further buffer for 70.
* 297 sit between an input pin and its port buffer (98 groups, 51 of them on
  ``fft_data`` and 30 on ``cap_tdata``), which serve the same paths as the
  port registers behind them. These are the 306 of ``top``, with 7 in front
  of output port buffers and 2 at inverters.
* 6 end at logic gates.

So about 550 more buffers serve SRAM inputs and about 300 more serve input
port paths than the ``sram`` and ``port_register`` rows show. All of
``u_passthrough`` counts as port registers, stage 2 included, although 3 of its
D pins with hold buffers are fed from stage 1 and not from a port.

Not checked
-----------

No timing was run. The count says nothing about which buffers a path needs,
how much hold margin each one gives, or whether the functional or the shift
mode asked for it. The script was run on this netlist and on a small
hand-written one, not on a new build, and the whole ``make own-checks`` was not
run.
