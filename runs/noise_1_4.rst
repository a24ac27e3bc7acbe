Noise analysis of release 1.4
=============================

Both levels are routed without the router's noise cures, which no limit asks for. This record runs the router's
noise analysis on scratch copies of both routed levels, at SS and at FF in the functional mode, and lists what it
names ahead of set and reset pins, clock gate enables and block pins (the top's SRAM and lane pins and ports, the
lane's own ports). Sign-off times without crosstalk.

Runs
----

``make noise-scan`` runs four scans (``noise-scan-prstx_lane-SS`` and ``-FF``, ``noise-scan-prstx-SS`` and ``-FF``),
each on a copy of the level's ``final.odb`` with the eco stage's extraction (``eco.spef``, couplings kept), on four
threads. The flow writes one extraction a level, which both corners read. The router has no report-only form of the
analysis, so each scan turns the cures on in a trial that is taken back, and the copy is deleted unwritten. The
router counts the nets that a neighbour could flip without naming them; the scan names each by holding parts of
the routed nets dont_touch until the count falls to 0. ``make noise-scan`` fails on a named net or a counted one
ahead of a set or reset pin, a clock gate enable or a block pin.

First layout
------------

On the first routed top of this release the router counted one such net at SS and two at FF (the second count is
the same wire again, behind a buffer of the trial's own). The scan named ``net3244``, the ``presetn`` net behind its
input buffer ``input3344``, which repair had made a ``BUFx2_ASAP7_75t_R``. The net runs 49.8 um on M1 to M6 to the
``RESETN`` pins of the APB reset synchronizer, through four hold cells, with 2.9 fF of its 7.4 fF coupled to the
input nets of carrier 3's buffer (``s3_axis_tdata``). The router's trial cure upsized the buffer. Release 1.2 had a
``BUFx4`` there, and the analysis named no net.

The cts stage now makes the input buffers of both reset ports ``BUFx4_ASAP7_75t_R`` and holds them against repair
(``reset_port_buffers``). On a scratch copy of the first top with only that buffer upsized and its net routed again,
the count fell to 0 at both corners.

Release 1.4
-----------

Run ``make_signoff_1_4`` (commit 7a60056) ran ``make noise-scan`` on its routed layouts and passed. The router's
messages of the four scans are kept in ``tools/logs/noise_1_4.txt``. Its summary::

    level       corner  named set/reset  gate enable  block pin  flip nets  edge pins  edge limit  sharper-edge nets
    prstx_lane  SS      0                0            0          0          0          -           0
    prstx_lane  FF      0                0            0          0          0          -           0
    prstx       SS      0                0            0          0          41         118.1 ps    3016
    prstx       FF      0                0            0          0          549        71.5 ps     263

No net that a neighbour could flip is named or counted at either level or corner, so no net ahead of a set or reset
pin, a clock gate enable or a block pin is left to cure. The lane has no hardened block, and its 32 set and reset
pins are those of its spare flops, tied high, so the router's analysis there judges those pins and the lane's ports
alone. At the top the tables hold 32 set and reset nets, 38 clock-gate enable nets, 32 nets of the gates' test
enables, 592 SRAM nets, 604 lane nets and 437 port nets.

The router also warns of slow edges among the hardened blocks: 41 pins over 118.1 ps at SS and 549 over 71.5 ps at
FF, with one example pin each (``wire8616/A`` at 407 ps on ``net1263``, ``wire6541/A`` at 361 ps on ``_2636_``). The
scan keeps those examples as edge rows. They are not cured, because no limit asks for them and the sign-off
command's slew limits are met on both levels; its trial would buffer 2,320 nets at SS to sharpen them.

Slow edges against sign-off slew
--------------------------------

The router's example pins of the slow-edge warning (``wire8616/A`` at SS, ``wire6541/A`` at FF) belong to buffers
that the scan's trial repair inserted, and neither stands in the routed layout. A probe of the trial state on a
scratch copy of the release 1.4 top showed that the repair had moved the nets' drivers by about 63 um
(``rebuffer1263``, and ``u_update._1465_``, which it also resized) and taken off their detailed wires, so the router
read the nets with its own wire estimate (23.2 fF and 30.3 fF against 1.0 fF and 11.4 fF extracted) and gave 407 ps
and 361 ps. Its limits of 118.1 ps at SS and 71.5 ps at FF are its own aim for edges among hardened blocks, not a
limit of the kit or the specification. Before its trial, on the routed nets, the router read 158.7 ps and 86.3 ps.

The sign-off command times the routed layout with its own extraction against the kit's slew limit of 320 ps at both
corners, which neither the constraints nor the configuration tighten. An OpenSTA session on its netlists and
extraction of ``make_signoff_1_4`` reproduced its worst slews (269.8 ps at ``hold3966/Y`` at SS, 118.5 ps at
``u_clocks.u_mux_pclk.u_mux/A1`` at FF) and gave at the two nets:

=======================  ============  ============  =============================  ================  ==========
router pin, corner       router slew   router limit  routed net                     sign-off slew     limit
=======================  ============  ============  =============================  ================  ==========
``wire8616/A``, SS       407.3 ps      118.1 ps      ``net1263``                    157.8 ps (FF 80)  320 ps
``wire6541/A``, FF       361.1 ps      71.5 ps       ``_2636_``, five loads         83.7 ps (SS 167)  320 ps
worst of the top         --            --            --                             269.8 / 118.5 ps  320 ps
worst of the lane        --            --            --                             210.2 / 103.1 ps  320 ps
=======================  ============  ============  =============================  ================  ==========

So the router's figures describe its own trial, not the layout that is signed off; on that layout both nets lie
well inside the kit's limit, as every net does.
