Lane: first whole sign-off run
==============================

The routed lane (run ``lane_first_route``) went through a whole run of the sign-off command with
``signoff run signoff/prstx_lane.toml -j 6 --record``, at commit dc23b87. It took 14 minutes and gave SIGNOFF PASS,
with 26 checks passed and frozen, macros, antenna, rebuilt, levels, goals, faults and record not applicable. The
record check wrote the main figures to ``runs/signoff.csv``.

Two runs before it had failed. The first routed layout failed ``electrical`` on 146 ports with no buffer and then
on the ``clk_core`` pin alone, which the clock tree stage mended with port buffers and a buffer ahead of the
four root gates. The first whole run failed ``structure`` on the eight lockup latches, which now stand under
``[[allow]]`` with their reason, and ``record`` on a missing row.

Lines of the report::

    PASS  slack        30 of 30 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
            note: not a full proof: 419 of 9705 compare points rest on 20000 random cycles
    SIGNOFF PASS prstx_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==============================  ==================  ===========================
figure                          value               limit
==============================  ==================  ===========================
setup slack, SS, func           +36.6 ps            0
hold slack, FF, both modes      +11.7 ps            0
clock skew                      9.5 ps              80 ps within a level
clock insertion, latest branch  184 ps              600 ps and 715 ps from the
                                                    top's pin (top not routed)
clock slew, typical corner      31.3 ps             60 ps
port skew                       6.0 ps              5% of the period (47.1 ps)
static IR drop                  0.26% (1.67 mV)     0.5% within a lane
power at SS, workload           4.27 mW
placed cells, utilization       22,686, 61.4%
==============================  ==================  ===========================

The rtl check rests 419 of its 9,705 compare points (the Farrow's products) on random cycles, as the command
allows. Hold at FF has 11.7 ps, against the 4 to 6 ps that flat timing across the hierarchy can lose; flat timing
is not run yet. The insertion limits count from the top's ``clk_core`` pin and wait for the top's tree.
