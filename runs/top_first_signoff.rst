Top: first sign-off runs
========================

The first whole sign-off run of the routed top ended in SIGNOFF FAIL with nine checks failing. Each was traced to
its cause and mended before the second run.

=============  =================================================================  ===========================
check          first run                                                          cause and fix
=============  =================================================================  ===========================
lvs, drc       ``prstx_lane is not drawn as in its library``                      the GDS merge left the
                                                                                  lane's cell empty; macros
                                                                                  are now looked up by name
equiv, rtl     ``32 of 1358 macro inputs differ``: ``u_lane3/scan_in[0]`` ...     lanes' scan inputs now pass
                                                                                  an AND2 opened by scan_en
slack          hold in scan_shift -53.1 ps (SS), -42.3 ps (FF),                   the flow now repairs the
               ``u_apb.value[11]`` to ``u_loop.loop_gain[12]/SI``;                scan_shift mode too
               output hold ``dac_data[30]`` -18.2 ps (FF)
exceptions     ``blanket: clk_core setup in func``                                false path through the
                                                                                  lanes' scan inputs removed
crossings      2,481 crossings with no entry                                      entries named signals that
                                                                                  the RTL does not have
gatesim        ``tready moved from 1110 to 0000 off a clk_div4 edge`` (seed 1)    bench judged alignment
                                                                                  before the dividers' sync
ir             VSS 8.57% at the correlator SRAM (limit 2.5%)                      bump rows staggered away
                                                                                  from the south SRAM row
=============  =================================================================  ===========================

The second run, on the layout rebuilt with these fixes, passed slack, equiv, rtl, lvs, routing, gatesim, exceptions
and clocks. It left three items:

::

    FAIL  crossings    8 of 9 items passed
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.6138 % (at most 2.5), 16.5 mV at u_loop.u_correlator.u_memory.u_ram (10.52, 22.944)
    OPEN  sdc          20 of 21 items passed
            fail unmatched: 1 tighter limits bind nothing: [[timing.clock]] clk_div2* matches no clock

The crossing entry for the reset pins in scan_shift matched nothing, because that mode is not searched, and was
removed. The VSS drop sits at the west SRAM of the south row, whose VSS had no bump above its column: the bump rows
now alternate the two rails from one row to the next, so each SRAM column has bumps of both rails near it. The
``clk_div2*`` entry is the open item of the specification's limits.

=========================  ============  ============
figure                     first run     second run
=========================  ============  ============
setup slack, worst         +82.7 ps      met, not kept
hold slack, worst          -53.1 ps      met
IR drop, VSS               8.57%         2.61%
checks failing             9             2 and 1 open
=========================  ============  ============
