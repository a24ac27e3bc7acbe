Lane: clock tree, routing and GDS
=================================

The placed lane was taken through the clock tree, global route, detailed route and fill to a final DEF and GDS
(``make lane-route``), and the layout checks of sign-off (placement, routing, slack, clocks, electrical) were run
on the result. The whole chain from the placed database to the GDS takes about 30 s.

Clock tree
----------

Each of the four root gates of the clock unit drives a tree of its own, built from the gate's output net with
LVT buffers and estimated on M5. The free branch's gate is kept as it is, don't-touch. The trees came out
shallow, with 2 to 4 levels:

======================  =======  =======  ==============  =================  ==============================
branch                  sinks    levels   tree latency    tree skew          mean arrival, SS (sign-off)
======================  =======  =======  ==============  =================  ==============================
``clk_core_free``       266      3        108.8 ps        4.0 ps             162.1 ps
``clk_core_gated``      1,247    2        119.1 ps        6.7 ps             167.3 ps
``clk_div2``            291      4        130.3 ps        2.0 ps             184.1 ps
``clk_div4``            1,439    3        119.5 ps        3.1 ps             170.8 ps
======================  =======  =======  ==============  =================  ==============================

The tree builder let one tree end up to 57 ps later than it could, so that paths into it meet hold. The
``clk_div2`` tree ends about 20 ps after the others, which leaves 22 ps between the earliest and the latest
branch. Sign-off reads 9.5 ps of skew, 184 ps of insertion at the latest branch and 31.3 ps of clock slew at the
typical corner (limit 60).

Stages
------

===========  =========  ================================================================================
stage        time       result
===========  =========  ================================================================================
cts          20 s       189 port buffers, setup and hold met at both corners, 375 hold buffers
global       6 s        no overflow (17% of the capacity used, tightest area 79%), no antenna finding,
                        15 more hold buffers
route        5 s        0 violations, 70,638 um of wire
fill         1 s        75,582 fillers
final        5 s        DEF, netlists and the merged GDS
===========  =========  ================================================================================

Slack as the flow reads it (extracted after detailed routing) and as sign-off reads it:

===========  ===============  ===============  ===============  ===============
corner       flow setup       flow hold        sign-off setup   sign-off hold
===========  ===============  ===============  ===============  ===============
slow (SS)    +29.7 ps         +36.2 ps         +36.6 ps         +35.7 ps
fast (FF)    +270.0 ps        +10.8 ps         +273.0 ps        +11.7 ps
===========  ===============  ===============  ===============  ===============

The TNS is 0 at every corner and in both modes. The worst setup path is ``u_cordic.y[15][1]`` to
``u_gain.product_y_low[22]`` and the worst hold path ``u_handoff2.out_data[13]`` to ``u_hb2.out_even[5]``
(scan input).

Port buffers
------------

The first routed layout failed sign-off's electrical check::

    fail port_buffers: 146 ports meet logic with no buffer or pad between: cfg_gain[0], cfg_gain[10], ...

The port registers sat straight on their pins. The clock tree stage now puts a buffer on every switching port
before the tree is built. The next run failed on the clock pin alone, whose net went straight to the four root
gates. A clock buffer now drives those four gates from the pin, so they keep one common input.

=================================  ===================  ===================  ===================
figure                             first route          port buffers         clock port buffer
=================================  ===================  ===================  ===================
ports without a buffer             146                  1 (``clk_core``)     0
setup slack (sign-off)             +47.2 ps             +42.4 ps             +36.6 ps
hold slack (sign-off)              +7.2 ps              +9.5 ps              +11.7 ps
placed cells                       22,631               22,707               22,686
cell area                          3,347 um²            3,351 um²            3,349 um²
=================================  ===================  ===================  ===================

The clocks check of the second run was not completed, because its output folder was moved while it ran.

Checks of the stages
--------------------

The global stage stops when the router leaves a congestion report. With every layer's capacity cut by 97% it
stopped on 20,000 overflowing gcell edges. The route stage refuses a global route whose slack is below
``route_slack_floor``, and with that floor raised to +100 ps it stopped at +30 ps. The GDS merge fails on a cell
with no layout in the kit's GDS, and with only the RVT library given it failed on 63 LVT cells.

Full sign-off
-------------

A whole sign-off run of the final layout took 22 minutes on four jobs. It passed 25 checks, among them slack,
clocks, electrical, routing, drc, lvs, power and ir, and failed two:

::

    FAIL  structure    5 of 6 items passed, 25 s
            fail latch: 8 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1, ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for prstx_lane: run once with --record, and commit it

The eight latches are the scan lockup latches, which the sign-off configuration must list as allowed. The
record needs a run with ``--record``. Neither is a fault of the layout.

========================  ============================  ==================
figure                    value                         limit
========================  ============================  ==================
static IR drop            0.26% (VSS), 0.26% (VDD)      0.5%
power, workload at SS     4.27 mW                       none
DRC markers               0 (11,113 stock markers)      0
router violations         0                             0
========================  ============================  ==================

Not run
-------

The antenna check did not apply, since the kit has no antenna rules, and the flow's own check found nothing.
Sign-off proved the routed netlist equal to the synthesized one with ``scan_en`` and ``scan_mode`` held at 0, so
the scan chains were not compared. The lane's LEF and timing views for the top are still written from the placed
database, without the clock tree and the port buffers.
