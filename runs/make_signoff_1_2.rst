make signoff for release 1.2
============================

``make signoff`` ran whole twice from clean clones for release 1.2, each with a copy of the locked limits beside
the clone, so the command's ``lock`` check ran and passed at both levels.

First run, commit 6075659
-------------------------

Run ``make_signoff_1_2_first`` took 90 minutes (14:10 to 15:40), beside a CI run of the same commit for its first
18 minutes. Every line of ``build/signoff/results.txt`` read PASS, both levels SIGNOFF PASS. Flat timing across the
hierarchy then showed one path under the 5 ps of hold that the release keeps at FF, although its check passed at
0 ps::

    slack  func  FF  hold  clk_div4_buf  3.9  clk_div4_buf  s3_axis_tdata[3]  g_buffer[3].u_buffer.in_word_q[3]$_DFFE_PP_/D

A flat session of the same databases with every path under 8 ps listed found no other. The path report showed
the input delay taken at the reference register ``g_buffer[3].u_buffer.sample_q[27]`` on its early clock (188.8 ps)
and the capture on the late one (221.0 ps), with no clock reconvergence credit. The sign-off command's timing of
the top gives the same path +25.1 ps. Commit cb0020f lets the ECO stage put a delay buffer ahead of endpoints that
the settings name, and the top names this one. On the rebuilt top, flat hold at FF rose to +11.4 ps in ``func`` and
+11.2 ps in ``scan_shift``, and the command's slack and electrical checks passed with the figures unchanged.

Release run, commit cb0020f
---------------------------

Run ``make_signoff_1_2`` took 95 minutes (15:48 to 17:23), beside a CI run of the same commit for its first 18
minutes. ``build/signoff/results.txt``::

    prstx_lane PASS
    prstx PASS
    bench PASS
    bench-fail PASS
    check-bumps PASS
    check-sim PASS
    check-sim-fail PASS
    check-timing PASS
    check-timing-fail PASS
    check-power PASS
    check-power-fail PASS
    handoff-check PASS
    cell-classes PASS

The last lines of the two levels' reports::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``), which changed for the top alone. The lane's GDS
equals that of releases 1.0 and 1.1 byte for byte (SHA-256 45c2671e...), and the top's is new (6a4edf68...). The
top's goals passed, among them its placed cells (32,902, at most 34,000). ``bench`` ran the update gate check in all
13 runs, and ``bench-fail`` saw each of its rules and of the unit bench's checks fail on a faulty RTL copy::

    gate_copy_reset_only: fails as it must: ... edge 2424: lane update fields missed the update register's fields ...
    fields_count_one: fails as it must: cycle 13: fields gate passed an edge that ends a cycle with div_count 1, reset 0
    idle_target: FAIL idle ratio 13.00% is over the target of 12.5%
    standard-cell power at full load 31.748 mW, idle 3.838 mW, ratio 12.09% (limit 15%, target 12.5%)

==========================================  ======================  ======================
figure                                      ``make_signoff_1_1``    ``make_signoff_1_2``
==========================================  ======================  ======================
lane setup SS / hold FF                     +36.6 / +11.7 ps        +36.6 / +11.7 ps
top setup SS, func / scan_shift             +69.4 / +158.9 ps       +97.8 / +201.9 ps
top hold FF, both modes                     +6.8 ps                 +11.6 ps
flat setup SS / hold FF, func, scan_shift   +36.6 / +6.8 ps         +36.6 / +11.4, +11.2 ps
clk_core skew within the top, func SS       36.3 ps                 31.5 ps
skew across the hierarchy, func / shift SS  36.3 / 43.4 ps          37.0 / 37.0 ps
spread of the five clk_div4 means, SS       12.3 ps                 4.3 ps
insertion at lane flops SS, clk_core / div  404.5 / 419.8 ps        354.8 / 370.0 ps
top IR drop, levels added VDD / VSS         2.27%, 2.53% / 2.24%    2.27%, 2.53% / 2.23%
top synthesized / placed cells              28,771 / 39,891         28,598 / 32,902
chip idle ratio (full, idle mW)             14.45% (32.719, 4.727)  12.09% (31.748, 3.838)
top coverage, lines / branches              98.4% / 97.1%           98.4% / 97.0%
top mutants, all / control                  26 / 17 of 30 / 20      26 / 18 of 30 / 20
lane mutants, all / control                 27 / 18 of 30 / 20      27 / 18 of 30 / 20
==========================================  ======================  ======================

Not run: no test patterns, no simulation of the scan chains of two joined blocks, no view of capture mode, and no
timing tool other than OpenROAD and the router on the hand-off sets. The SRAM figures rest on the kit's
typical-only view and are estimates.
