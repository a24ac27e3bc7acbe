Top: sign-off on the gated clocks
=================================

After the idle power fix (``top_idle_power.rst``) the top was rebuilt with clock gates from synthesis and with the
trees behind them built ahead of the branch trees, and went through a whole run of the sign-off command at commit
6dabaaa (``signoff run signoff/prstx.toml -j 8 --record``, 18 minutes). The lane's run had been repeated on its
unchanged GDS after the top's RTL change (``lane_signoff_repeat``, SIGNOFF PASS), because the lane is tested
through the top's bench.

The run failed on one check, the mutant score, 25 of 30 against 26. Survivor 16, the reset value of a Farrow
pipeline register that its valid bit hides, had been proved equivalent in the runs ``top_signoff_second`` and
``top_signoff``; here its proof ran to the command's CPU limit (about 23 s of 26) without an answer. The score
stands in ``signoff/pending`` with this figure. The ``clk_div2*`` item stays open as before.

==========================  ================  ==================
figure                      top_signoff        top_signoff_final
==========================  ================  ==================
setup slack, SS             +42.2 ps           +62.4 ps
hold slack, FF              +11.4 ps           +4.3 ps
IR drop                     2.40%              2.27%
clock skew (sign-off)       24.4 ps            27.5 ps
power                       57.4 mW            56.3 mW
synthesized cells           28,698             30,279
placed cells                40,302             41,193
die                         190.944 x 246.240  191.808 x 246.240
idle power (own check)      18.12%             14.47%
==========================  ================  ==================

The run's report, without its figure line:

::

    signoff 1.6d: prstx (block, asap7); logs in /var/cache/prstx/build/signoff/prstx
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 23 s
            note: cells inside prstx_lane are not counted
    PASS  structure    7 of 7 items passed, 29 s
            note: latches that are listed: 8
    PASS  design       14 of 14 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 122 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 143 s
    PASS  grid         7 of 7 items passed, 155 s
    PASS  electrical   13 of 13 items passed, 177 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        45 of 45 items passed, 192 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: prstx_lane
    PASS  placement    4 of 4 items passed, 193 s
    PASS  corners      11 of 11 items passed, 198 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  crossings    8 of 8 items passed, 199 s
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  bench        15 of 15 items passed, 244 s
    PASS  routing      6 of 6 items passed, 268 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  lvs          7 of 7 items passed, 275 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: prstx_lane
    PASS  macros       11 of 11 items passed, 494 s
    PASS  coverage     3 of 3 items passed, 506 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        4 of 4 items passed, 522 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each prstx_lane counts with the 4.272 mW of its own run
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  constrained  19 of 19 items passed, 539 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  clocks       40 of 40 items passed, 539 s
    PASS  exceptions   3 of 3 items passed, 540 s
            note: paths through the arcs disabled at constraints/prstx_func.sdc:60 are not timed
    OPEN  sdc          20 of 21 items passed, 540 s
            fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] clk_div2* matches no clock 
    PASS  rtl          7 of 7 items passed, 616 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 168 of 18156 compare points rest on 20000 random cycles (u_loop.u_correlator.product_early[10], u_loop.u_correlator.pr
    PASS  ir           2 of 2 items passed, 622 s
            note: static, with ideal supplies: VDD at the 110 points of power.sources; VSS at the 115 points of power.sources
    PASS  gatesim      22 of 22 items passed, 636 s
    PASS  drc          3 of 3 items passed, 881 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 100 of the die's 500 windows; --seed draws others
            note: 46183 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  mutants      1 of 2 items passed, 1097 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent); see /var/cache/prstx/build/signoff/prstx/mutants/mutants.csv
            note: survivor 1 (all): rtl/top/prstx_carrier_buffer.sv:62: bit 2 of '{1'b0, queue_count} + {2'b0, arrive_q}' stuck at 0 in '{1'b0, queue_coun
            note: survivor 13 (all): rtl/common/prstx_sync2.sv:12: u_apb.u_reset_sync.first_stage is never reset
            note: survivor 16 (all): rtl/lane/prstx_lane_farrow.sv:64: bit 8 of a constant inverted in 'if (reset) begin', in the logic of u_lane1.u_farro
            note: survivor 17 (all): rtl/top/prstx_vector_cordic.sv:19: bit 0 of a constant inverted in '4'd6: arctangent = 20'd2607;', in the logic of u_
            note: survivor 23 (all): rtl/lane/prstx_lane_control.sv:23: u_lane2.u_control.flush_count[5] inverted in 'flush_count != 8'd0', in the logic o
            note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan
            note: survivor 95 (control): rtl/lane/prstx_lane_clocks.sv:64: 'div_count != 2'd3' stuck at 0 in 'sync_pulse && div_count != 2'd3', in the log
            note: survivor 98 (control): rtl/top/prstx.sv:609: lane_drain[7] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 9)
            note: survivor 100 (control): rtl/lane/prstx_lane.sv:70: u_lane1.upd_strobe_q stuck at 1
            note: survivor 112 (control): rtl/top/prstx_loop.sv:280: u_loop.u_filter.update_request stuck at 0 in 'assign busy = state != IDLE', in the lo
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL prstx (not signed off): 27 passed; failed: mutants; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record
