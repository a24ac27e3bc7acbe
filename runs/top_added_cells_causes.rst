Top: causes of the added cells
==============================

The top synthesizes to 28,771 cells and its final layout places 39,891. The record "Top: cells that the layout
adds" sorts the 11,577 added cells by class. This record traces the four largest classes to their causes on the
release 1.1 layout (run make_signoff_1_1, commit 2156b4d).

The stages below were rerun in a build folder of their own from the release's stage databases and lane views, with
the stage scripts and constraints of commit 2156b4d, the stage environment of ``mk/flow.mk`` and four threads.
The global route stage rerun as is gives ``global.def`` and ``route.def`` equal byte for byte to the release's,
and ``make cell-classes`` on its result gives the release's counts. Trials change one scratch copy of a stage
script each. Stage figures are the flow's own reports (``global_timing.rpt``, ``route_timing.rpt``,
``eco.rpt``). Cell counts are ``scripts/cell_classes.tcl`` on each trial's ``eco.def``. The per-net and per-path
figures come from probe scripts kept outside the repository, which read the stage databases and the sign-off's
own database and extraction.

Slew and load buffers at global route
-------------------------------------

Of the 4,594 slew and load buffers, 4,559 are made by the design repair of the global route stage, which adds
one wire length buffer as well (4,560 in all). The other 35 are left from detail placement. None of the 4,560
mends a limit. At the global route estimate before that repair no pin breaks a slew, capacitance or fanout
limit. The worst slew slack is 117.6 ps (202.4 ps against 320 ps at the pclk mux input
``u_clocks.u_mux_pclk.u_mux/A1``), and the worst load slack 16.3 fF of 23.04 fF. The buffers are the router's
noise cures, which sharpen edges on nets that run into or among hardened blocks. No limit of Liberty, the
constraints or the settings asks for them.

========================================  ============================================  =============
limit                                     value                                         set in
========================================  ============================================  =============
transition, every pin of the kit's cells  320 ps                                        kit Liberty
load, kit cell outputs                    23.04 fF (x1) to 1,474.56 fF, by drive        kit Liberty
transition, SRAM inputs                   227 ps (library default)                      SRAM Liberty
load, SRAM outputs                        500 fF                                        SRAM Liberty
transition and load, lane pins            300.5 to 320 ps, 92.16 fF                     lane views
transition, load and fanout               none (BUFx4 drives inputs, outputs see 5 fF)  constraints
clock tree slew                           45 ps, tree builder only                      flow settings
repair margins                            none (defaults)                               flow scripts
fanout                                    no limit                                      none
========================================  ============================================  =============

The cure picks nets by the sharpness of their edge, well inside the limits. The table sorts the top's 35,552
signal nets by their worst slew at SS on the global route estimate before repair.

==================  =======  ===============
worst slew (ps)     nets     with buffers
==================  =======  ===============
under 60            27,310   219 (0.8%)
60 to 80            3,332    431 (13%)
80 to 100           2,911    1,925 (66%)
100 to 118          1,235    1,081 (88%)
118 to 193          764      710 (93%)
==================  =======  ===============

The buffered nets are ordinary logic nets, and most of them fit none of the block or control categories. A net
can fall in several rows.

=================================================  =======  ============
nets                                               all      with buffers
=================================================  =======  ============
into SRAM pins                                     490      280
into lane pins                                     564      200
routed over an SRAM (global route)                 1,021    386
routed over a lane                                 0        0
scan (SI, SE, lane scan pins, scan ports)          5,984    537
into set or reset pins                             63       1
clock-gate enables                                 40       18
port nets                                          437      9
fanout 16 or more                                  961      736
from a lane or SRAM output                         804      80
none of the above                                  25,923   2,393
=================================================  =======  ============

The drivers are mostly small cells: BUFx2 (1,154 nets, largely rebuffers and input buffers), full adders (973),
INVx1 (636), scan flops (363), BUFx3 (320) and lane outputs (80). Fanout is 1 on 1,344 nets, 2 to 4 on 1,441, 5
to 15 on 845 and 16 or more on 736. All standard cells of the top stand between or beside the SRAM columns,
west of the lane stack or in the east strip, so every net counts as among blocks, and the share of buffered
nets lies between 8.6 and 22.8% in each of these regions.

The repairs before global route saw the same edges. The median slew of the buffered nets is 96.3 ps on the
placement estimate and 96.2 ps on the global route estimate, and 3,747 of them were over 80 ps at placement
already. The design repairs of detail placement and of the clock tree stage cured at most two nets, and the
cures took 5,353 nets only once global routes existed. Parasitics, layer assignment and detours around the
blocks change no limit check here. The only violator on the placement estimate, the pclk input at the mux
(373.6 ps over 177 um of unbuffered wire from its west pin to the east strip), is within its limit on the routed
estimate.

The global route stage was rerun from the release's clock tree database twice, once as is and once with the
noise cures turned off just before the design repair. Both runs were taken on through routing and the ECO stage,
and the sign-off's electrical check was run alone (``signoff run signoff/prstx.toml --only electrical``) on the
final DEF of the second.

=======================================================  ====================  ====================
figure                                                   as is                 cures off
=======================================================  ====================  ====================
buffers of the design repair at global route             4,560                 0
cells resized by it                                      2,744                 0
hold buffers at global route                             1,727                 1,772
slew, load and fanout violations, global route           0                     0
slew, load and fanout violations, route extraction       0                     0
global route, setup SS, func and scan_shift              +63.0, +119.0 ps      +58.1, +233.6 ps
global route, hold FF                                    +12.18 ps             +12.18 ps
route, setup SS, func and scan_shift                     +66.0, +124.0 ps      +59.6, +232.0 ps
route, hold FF                                           +5.58 ps              +6.34 ps
sign-off electrical, worst slew at SS                    177.4 ps (pass) [1]_  266.7 ps (pass)
sign-off electrical, worst load at SS                    5.2 fF (pass) [1]_    6.1 fF (pass)
placed cells                                             39,891                35,331
=======================================================  ====================  ====================

With the cures off the worst slew at sign-off is on ``u_clocks.u_mux_pclk.u_mux/B2`` (266.7 ps at SS, 207 ps at
TT, 182 ps at FF), a net that the cures had split five times. It stays 53 ps inside its limit. The worst
functional setup at route falls by 6.3 ps, and scan_shift setup gains 108 ps.

.. [1] From run make_signoff_1_1, whose layout the rerun as is equals.

::

    PASS  electrical   13 of 13 items passed, 127 s
            note: neither Liberty nor the SDC limits fanout
    slew/func/SS pass 0 pins over; worst u_clocks.u_mux_pclk.u_mux/B2 0.2667 ns (at most 0.32)
    capacitance/func/SS pass 0 pins over; worst u_loop.u_correlator._3611_/Y 6.13 fF (at most 23.04)

Rebuffering at global placement
-------------------------------

Timing-driven global placement buffers and sizes twice while it spreads the cells (at overflow 0.30 and 0.18,
+6.5% and +0.6% of cell area). It left 3,070 buffers in the placed database. Detail placement took 137 of them
out and the clock tree stage 597, and the design repair at global route added 45 more for a mode that its cures
had broken, which makes the 2,381 of the final count.

Of the 3,070 buffers, 529 stand behind input ports: 397 build the tree of ``scan_en`` (5,600 loads from one
port), 69 and 41 split ``s3_axis_tdata`` and ``apb_pwdata`` bits. The other 2,541 split 1,849 nets of cells.
Their fanout is 1 on 312, 2 to 4 on 731, 5 to 15 on 288, 16 to 63 on 437 and 64 or more on 81 (select and
enable nets of the APB, configuration and correlator logic, up to 401 loads). They are not long nets across the
die: the half perimeter of their loads is 45 um at the median and 94 um at the 90th percentile, 1,563 lie
wholly west of the lanes, 218 reach lane pins, 53 stay in the east strip and 15 run from the west part to the
east strip. On the placed database (SS, ideal clocks, placement estimate) the worst setup slack is +63.7 ps,
and at the source pins of these nets it is +586 ps at the median, with three under 100 ps.

A trial with the placer's repairs off shows what they stood for. Detail placement then found 416 slew and 2
load violations, 353 long wires and 405 endpoints missing setup by up to 198 ps on the placement estimate with
ideal clocks. Sizing alone brought that setup to +26.6 ps, and the repair then added 1,166 buffers for the
limits and 1,061 for timing.

=====================================================  ==============  ==================
figure                                                 release         placer repairs off
=====================================================  ==============  ==================
rebuffering class                                      2,381           893
slew and load class                                    4,594           5,776
placed cells                                           39,891          39,814
placed cells, noise cures also off                     35,331          35,017
route, setup SS (cures on, off)                        +66.0, +59.6    +25.3, +49.4 ps
route, hold FF (cures on, off)                         +5.58, +6.34    +10.44, +7.18 ps
=====================================================  ==============  ==================

The rebuffering mends limits that are real on the finished placement and setup misses on estimated wires that
return at detail placement if it is left out. Leaving it out saves 77 to 314 cells and costs 10 to 40 ps of
setup, so it stays.

Hold buffers on functional paths
--------------------------------

The 2,154 hold buffers that reach functional loads alone (2,171 with the 17 shared with scan paths) are sorted by
the worst hold path through each, at FF in the functional mode on the global route estimate. The clocks are the
branch roots: ``clk_core_free``, ``clk_core_comb``, ``clk_div4_free``, ``clk_div4_buf`` and ``clk_div4_loop`` are
the outputs of ``u_clocks.u_gate_*.u_icg``, ``pclk`` that of ``u_clocks.u_mux_pclk.u_mux``, and ``clk_core`` the
port's own tree to the lanes' clock pins.

=======================================  ====================  =======
start, launch branch                     capture               buffers
=======================================  ====================  =======
carrier inputs, ``clk_div4_buf``         same, flops           601
flops, ``clk_div4_buf``                  same, SRAMs           378
flops, ``pclk``                          same, flops           264
APB inputs, ``pclk``                     same, flops           211
flops, ``clk_div4_loop``                 same, SRAMs           185
flops, ``clk_core_free``                 ``clk_div4_free``     157
south inputs, ``clk_div4_free``          same, flops           128
flops, ``clk_core_free``                 same, flops           92
flops, ``clk_core_free``                 ``clk_div4_loop``     70
flops, ``clk_core_comb``                 ``dac_data`` outputs  26
lane outputs, ``clk_core``               ``clk_core_comb``     18
carrier valid bits, ``clk_div4_buf``     ``clk_div4_free``     5
``sync_in``, one ``clk_div4_loop`` flop  ``clk_core_free``     4
no hold path left                        none                  15
=======================================  ====================  =======

Only 251 buffers sit between branches. The largest groups are inputs whose minimum delay is 0 at their branch's
mean arrival (948 buffers) and paths into SRAM pins (563 by worst path, 500 by loads). At FF on the sign-off
extraction the branches' mean arrivals at their registers are:

================  ========  =============  ======
branch            mean      range          flops
================  ========  =============  ======
clk_core_free     219.7 ps  214.0 - 229.0  1,462
clk_div4_loop     220.7 ps  215.4 - 226.8  1,884
clk_core_comb     224.6 ps  222.6 - 226.0  234
clk_div4_buf      227.3 ps  220.3 - 231.8  1,272
clk_div4_free     236.9 ps  234.1 - 241.8  162
pclk              153.6 ps  149.9 - 156.7  573
================  ========  =============  ======

The five core and divided branches span 17.2 ps, and ``clk_div4_free`` is the latest, which matches the 157
buffers from ``clk_core_free`` into it (capture later by 17.4 ps at the median on the global route estimate).

The SRAM's view asks 50 ps of hold on every input (``we_in``, ``ce_in``, ``addr_in``, ``wd_in``) at any slew, and
it has only a typical view, so the same 50 ps stands at FF, where a flop's clock to output is about 39 ps. The SRAM
clock pins arrive within -10.8 to +4.8 ps of their launching flops at FF (-3.1 ps at the median), so the skew is
not the cause. A typical path needs 71 ps from the launching clock pin to the SRAM pin: 50 ps of hold, 8 ps of
uncertainty and 13 ps between the early launch clock and the late SRAM clock that pessimism removal leaves.

Many of these buffers are set by the scan shift mode, which times the registers' data pins as well. For 453
buffers the functional mode has more than 30 ps of hold at FF while the scan shift mode has less. The 475
buffers on ``pclk`` paths are the clearest case: 52 come from the clock tree stage and 423 from global route.
In scan shift the APB registers take ``clk_core`` and the APB inputs refer to ``clk_core_free``, and before the
hold repair at global route 39 of their endpoints were under the 12 ps target (worst +2.3 ps, from
``apb_pwdata[20]`` into ``u_apb.run_length[20]``). The repair then lifted the median hold of the APB endpoints in
that mode from 23.8 to 50.1 ps, 255 of them by more than 30 ps, and ``u_apb.run_length[20]`` to +65.0 ps. Three
of the four buffers that it added on ``apb_pwdata[9]`` stand on the port's own net, ahead of every register that
the bit feeds. At the end of the stage 525 functional hold buffers, 475 of them on ``pclk`` paths, lie on paths
with more than 40 ps of hold in both modes.

The repair pads to a 12 ps target on the global route estimate. The extracted wires take little of that back.

=======================================  =========  ==================  ==========================
endpoints at global route, hold FF       count      sign-off FF, min    sign-off less estimate
=======================================  =========  ==================  ==========================
under 14 ps (all scan inputs)            34         +11.82 ps           +0.39 ps median, -1.19 worst
under 20 ps, SRAM pins                   50         +13.62 ps           -1.19 ps median, -3.45 worst
under 20 ps, flops                       17         +20.41 ps           +4.50 ps median, +1.99 worst
under 20 ps, scan inputs                 737        +6.79 ps            -0.21 ps median, -12.35 worst
=======================================  =========  ==================  ==========================

The one large loss is on the combiner's scan inputs from ``clk_core_free`` into ``clk_core_comb``, which go from
+18 to +21 ps at global route to +6.8 to +8.3 ps at sign-off (the flow's own extraction agrees, +5.58 ps). These
set the top's worst hold at sign-off, +6.79 ps.

Scan chains by branch
---------------------

The stitch stage of release 1.1 cuts the scan flops into eight bands by place alone. The trial
``top_scan_by_branch`` in "Top: cells that the layout adds" sorted the flops by the root gate of their branch
before banding, with the ``pclk`` branch last, and let each branch's part of a band run out and back. Its code
was never committed: the history of ``flow/stitch.tcl`` up to commit 2156b4d holds no branch order, and the
trial is known from the record alone. To bring it back, the stitch stage must find each flop's branch root by
walking its clock pin back through the synthesis clock gates to a ``u_clocks.u_gate_*.u_icg`` gate or the pclk
mux, sort by the rank of that root in an order given in the top's settings and then across the scan pin edge,
and order each band part by part. Commit 6bdc76e adds this to ``flow/stitch.tcl`` behind the setting
``scan_branch_order``, which the top's settings do not yet set.

That stitch script was run on the release's placed database with the order ``u_gate_free``, ``u_gate_comb``,
``u_gate_div4_free``, ``u_gate_buf``, ``u_gate_loop``, pclk mux (1,458, 234, 160, 1,272, 1,878 and 567 flops,
eight chains of 696), followed by the 1.1 scripts through the ECO stage.

==========================================  ==============  ==============  ====================
figure                                      release         by branch       by branch, cures off
==========================================  ==============  ==============  ====================
hold buffers, scan shift paths              1,341           182             178
of which between branches                   1,181           0               0
hold buffers, functional paths              2,171           2,991           2,997
placed cells                                39,891          39,710          34,963
route, setup SS, func and scan_shift        +66.0, +124.0   +45.5, +120.1   +55.1, +272.2 ps
route, hold FF, func and scan_shift         +5.58, +5.58    +9.18, +10.78   +8.30, +11.81 ps
==========================================  ==============  ==============  ====================

The order removes the scan-path hold buffers between branches, as the earlier trial did, but the functional hold
buffers rose by 820 on the changed tree and detail placement, so the top gains 181 cells. It lifts the hold at FF
by 3.6 to 5.2 ps and costs 20 ps of functional setup at route with the cures on.

Fixes
-----

In order of effect, as measured above:

#. Turn off the router's noise cures for the top before its repairs. This takes out the 4,560 buffers and 2,744
   resizes of the global route stage (39,891 to 35,331 placed cells). Sign-off's electrical check passes, with
   the worst slew 266.7 ps against 320 ps.
#. Keep the scan shift mode's hold repair to the paths that shift. About 450 functional hold buffers are set
   by that mode alone, and 475 on ``pclk`` paths hold more than 40 ps in both modes after the repair. Taking
   the registers' data pins out of the shift mode's hold checks needs a timing exception with its written
   reason, and the sign-off times that mode as well. This was not tried.
#. Order the scan chains by branch (``scan_branch_order``). With the cures off it saves a further 368 cells and
   raises the hold at FF, at 4.5 ps of functional setup at route.
#. Keep the placer's repairs. Without them the cells move to detail placement and setup suffers.

The SRAM pins (500 to 563 buffers) and the inputs held at 0 ps minimum delay (948 buffers) keep their buffers
under the present SRAM view and port budgets.

Not run
-------

No whole sign-off was run on any trial. The cures-off layout had only the electrical check, and no trial had the
sign-off's timing, DRC, LVS, equivalence, bench, scan shift simulation or idle power. Trial timing is the flow's
own, on its estimates and its extraction. No exception for the shift mode was tried, and the chain order was
tried with one branch order only.
