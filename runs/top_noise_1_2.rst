Top: noise analysis of release 1.2
==================================

The top's settings turn off the router's noise cures, so the release 1.2 layout was routed and signed off without
the router's look at nets that switching neighbours could disturb. On release 1.1 that look named 7 nets ahead of
set or reset pins or into blocks, one of them ahead of a reset pin at 0.68 of the supply
(``top_added_cells_causes.rst``). This record runs the same analysis on the released routed top and lists what it
names ahead of set and reset pins, into clock gate enables and into SRAM and lane pins.

Run
---

Run ``noise_scan_1_2`` is ``make noise-scan`` at commit b75f1b3, on the release 1.2 layout of run
``make_signoff_1_2`` (commit cb0020f): the top's ``final.odb``, the ECO stage's extraction of the same netlist
(``eco.spef``, with its couplings kept) and the lane views of that run, at the slow corner in the functional mode,
on four threads. The router has no report-only form of the analysis, which runs inside its design repair. The
target therefore reads a scratch copy of the database in ``build/noise``, turns the cures on, runs the repair in a
trial that is taken back, and deletes the copy unwritten. It compares the driver of every pin of interest before
and after the repair, and writes ``build/noise/noise_table.txt`` (net, class, driver, wire length, slew, total and
coupled capacitance, the router's figure where it prints one, the change the repair made) and
``build/noise/cures.txt``. The router's messages of every run below are kept in ``tools/logs/top_noise_1_2.txt``.

The target's summary::

    noise scan: flip nets 0, named 0, sharper edge nets 2626, edge limit none printed
    noise scan: set_reset nets 9
    noise scan: gate_enable nets 13
    noise scan: gate_scan_enable nets 29
    noise scan: sram nets 559
    noise scan: lane nets 604
    noise-scan: PASS, the analysis ran on build/prstx/final.odb with build/prstx/eco.spef

The router names no net that neighbours could flip, so none ahead of a set or reset pin and none into a block. It
counts 2,626 nets into or over blocks whose edges it would sharpen, and in the trial it buffered 1,880 nets and
resized 1,440 cells, none of them on a set, reset or clock gate net. It prints no pin figure for that class on the
routed extraction.

Nets by class
-------------

The top has ten registers with asynchronous set and reset (``DFFASRHQNx1``, two in each of the five
synchronizers). Note that the kit's Liberty gives this cell ``clear`` on ``!SETN`` and ``preset`` on ``!RESETN``.
Both pins count here. The coupled share is the extraction's coupling capacitance over the net's total
capacitance. It leaves out the driver that holds the net, so it is an extraction figure and not the router's.

=================================  =====================  =========  =======  =======  ========  =====  ======
net                                driver                 pins       wire um  slew ps  total fF  share  router
=================================  =====================  =========  =======  =======  ========  =====  ======
``net3268`` (presetn)              ``input3417`` (BUFx4)  RESETN x2  24.21    29.0     4.77      0.225  none
``u_reset.u_core_sync._04_``       ``_08_`` (INVx1)       RESETN x2  3.62     30.8     1.84      0      none
``u_apb.u_acknowledge_sync._04_``  INVx1 of a tie-low     RESETN x2  0.56     0.2      1.50      0      none
``u_apb.u_fetch_sync._04_``        INVx1 of a tie-low     RESETN x2  1.21     0.2      1.63      0      none
``u_config.u_request_sync._04_``   INVx1 of a tie-low     RESETN x2  1.51     0.3      1.71      0.078  none
``u_apb.u_acknowledge_sync._05_``  TIEHIx1                SETN x4    2.62     0.6      4.55      0      none
``u_apb.u_reset_sync._05_``        TIEHIx1                SETN x2    0.54     0.2      2.12      0      none
``u_config.u_request_sync._05_``   TIEHIx1                SETN x2    0.50     0.3      2.17      0      none
``u_reset.u_core_sync._05_``       TIEHIx1                SETN x2    0.99     0.2      2.23      0      none
=================================  =====================  =========  =======  =======  ========  =====  ======

Seven of the nine are constant: every SETN is tied high, and three synchronizers have their reset tied off. The two
that switch are the APB reset from its input buffer and the core reset synchronizer's own inverter.

The 13 clock gate enable nets serve all 55 ENA pins. The trial changed none of them, and the router named none.

===================  ============================  ====  =======  =======  ========  =====
net                  driver                        pins  wire um  slew ps  total fF  share
===================  ============================  ====  =======  =======  ========  =====
``net2934``          ``rebuffer2934`` (BUFx5)      23    107.29   86.8     27.56     0.191
``u_config._0697_``  ``u_config._1631_`` (OR2x6)   19    81.08    71.6     22.40     0.222
``net1836``          ``rebuffer1836`` (INVx3)      1     18.32    40.1     7.14      0.180
``u_config._0698_``  ``u_config._1632_`` (AO32x1)  3     2.40     36.5     1.70      0
``u_clocks._016_``   INVx1                         1     2.43     36.3     1.87      0
``u_clocks._017_``   INVx1                         1     0.76     20.6     0.55      0
``u_clocks._014_``   INVx1                         1     0.67     19.5     0.51      0
``u_clocks._015_``   INVx1                         1     0.29     18.7     0.45      0
``u_update._0379_``  OR2x2                         1     2.27     17.0     1.36      0
``_1411_``           OR3x1                         1     0.47     14.6     0.48      0
``_1420_``           OR2x2                         1     0.11     13.9     0.43      0
``u_update._0381_``  OR2x2                         1     0.11     13.2     0.43      0
``u_clocks._040_``   TIEHIx1                       1     0.11     0.0      0.42      0
===================  ============================  ====  =======  =======  ========  =====

The 29 scan enable nets of the clock gates (55 SE pins) reach 101.8 um of wire, 39.8 ps of slew and a coupled
share of 0.458 at most. The trial changed none, and the router named none.

SRAM and lane input pins, clock pins left out, by bus over all instances. The router names no net of these by
flip or by pin figure. The changes are its edge cures, made to nets that break no limit.

===================  ====  ===============  =======  ============  ============
pins                 nets  changed (buf.)   wire um  worst slew    max share
===================  ====  ===============  =======  ============  ============
SRAM ``addr_in``     80    13 (2)           58.6     93.0 ps       0.389
SRAM ``ce_in``       10    5 (0)            54.9     104.6 ps      0.375
SRAM ``we_in``       10    4 (4)            46.9     149.4 ps      0.519
SRAM ``wd_in``       459   137 (81)         61.5     127.4 ps      0.318
lane ``rst_n``       4     0                150.8    84.8 ps       0.274
lane ``sync_in``     4     0                13.8     63.0 ps       0.204
lane ``run``         4     2 (2)            89.6     134.3 ps      0.664
lane ``upd_strobe``  4     2 (1)            52.0     165.7 ps      0.751
lane ``upd_delay``   96    58 (45)          109.7    161.3 ps      0.770
lane ``upd_fcw``     128   23 (19)          95.7     147.4 ps      0.717
lane ``upd_phase``   128   44 (32)          107.5    183.7 ps      0.760
lane ``cfg_gain``    64    30 (13)          153.9    177.1 ps      0.725
lane ``in_data``     128   9 (5)            86.3     138.4 ps      0.573
lane ``in_valid``    4     1 (1)            85.1     121.8 ps      0.454
lane ``scan_en``     4     0                54.6     25.1 ps       0.166
lane ``scan_mode``   4     0                42.2     27.7 ps       0.084
lane ``scan_in``     32    0                4.0      42.9 ps       0.129
===================  ====  ===============  =======  ============  ============

The trial changed none of the four lane reset nets (``rst_n``), and the router named none.

Margin
------

The same target ran with every coupling of the extraction multiplied by 10 and by 30
(``NOISE_COUPLING_FACTOR``; the timer then also counts the larger couplings as load to ground). The router then
names 1 and 2 nets that neighbours could flip, and in neither run one ahead of a set or reset pin, which it reports
apart from the others. At 10 times the couplings the trial put a buffer (BUFx3) on ``net3268`` as an edge cure.

A probe outside the repository ran the analysis on a scratch copy of the release's clock tree database at the
global route estimate, where the release 1.1 flow had looked. It names 8 nets that could flip, again none ahead of
a set or reset pin.

Cures
-----

No set or reset net is named, so none is proposed. ``build/noise/cures.txt`` holds its header and a comment line
and no action line, and the ECO round has nothing to apply from it. The reasons are the router's own results: no
net is named on the routed extraction, none ahead of a set or reset pin at up to 30 times its couplings, and seven
of the nine nets are constant. The router prints no flip threshold and no figure for a net that it does not name,
so no margin in fractions of the supply can be given.

Checks of the target
--------------------

``make noise-scan`` fails when the analysis cannot have run on routed wires and their extraction, because the
router itself falls back on placement estimates without stopping. Each case below was run and failed:

===========================================================  ===============================================
input                                                        result
===========================================================  ===============================================
no extraction file                                           FAIL, the extraction is missing
clock tree database, no routing (``cts.odb``)                FAIL, no routed wires
extraction of the route stage (``route.spef``), stale        FAIL, 2 drivers on routed nets unannotated
script copy with the noise cures left off                    FAIL, no noise analysis printed
===========================================================  ===============================================

Not examined
------------

- The fast corner and the scan shift mode. The scan reads the slow libraries and the functional constraints only.
- The cures that depend on timing windows, which need the router's sign-off aim, which the top does not use.
- Nets inside the lanes. The lane's own layout was not scanned.
- Clock pins of the SRAMs and lanes, which belong to the clock tree.
- Why the repair counts 51 slew violations on the routed extraction while the limit report before it shows none.
- The parsing of a named set or reset net and its figure, since no run printed one. It follows the message of the
  release 1.1 log.
