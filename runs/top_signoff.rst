Top: whole sign-off run
=======================

The routed top, with its clock branches balanced to one insertion and its supplies fed at bump footprints that
alternate the two rails by row, went through a whole run of the sign-off command with
``signoff run signoff/prstx.toml -j 8 --record``, at commit 8ec42ef. It took 19 minutes and ended in SIGNOFF OPEN:
28 checks pass, and only the specification's ``clk_div2*`` clock entry, which binds no clock at the top, stays
open. The two runs before it are in ``top_first_signoff.rst``.

The lane is taken by its own run, which passed on the same GDS (the ``levels`` check), and is timed through its
Liberty views. Flat timing across the hierarchy and the clock figures from the top's pin are the project's own
checks; on these layouts they pass (the Sign-off document gives their tables).

The run's report, without its figure line:

::

    signoff 1.6d: prstx (block, asap7); logs in /var/cache/prstx/build/signoff/prstx
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 24 s
            note: cells inside prstx_lane are not counted
    PASS  structure    7 of 7 items passed, 27 s
            note: latches that are listed: 8
    PASS  design       14 of 14 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 107 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  grid         7 of 7 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   13 of 13 items passed, 125 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        45 of 45 items passed, 126 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: prstx_lane
    PASS  crossings    8 of 8 items passed, 131 s
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  corners      11 of 11 items passed, 132 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  lvs          7 of 7 items passed, 198 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: prstx_lane
    PASS  macros       11 of 11 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 336 s
            note: 1 points in constant functions, or in code that constants switch off, are not counted
    PASS  routing      6 of 6 items passed, 386 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  bench        15 of 15 items passed, 390 s
    PASS  power        4 of 4 items passed, 400 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each prstx_lane counts with the 4.272 mW of its own run
            note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  gatesim      22 of 22 items passed, 482 s
    PASS  ir           2 of 2 items passed, 510 s
            note: static, with ideal supplies: VDD at the 110 points of power.sources; VSS at the 115 points of power.sources
    PASS  clocks       40 of 40 items passed, 615 s
    PASS  constrained  19 of 19 items passed, 615 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  exceptions   3 of 3 items passed, 615 s
            note: paths through the arcs disabled at constraints/prstx_func.sdc:60 are not timed
    OPEN  sdc          20 of 21 items passed, 615 s
            fail unmatched: 1 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] clk_div2* matches no clock 
    PASS  rtl          7 of 7 items passed, 685 s
            note: compared only with scan_en = 0, scan_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 168 of 18156 compare points rest on 20000 random cycles (u_loop.u_correlator.product_early[10], u_loop.u_correlator.pr
    PASS  drc          3 of 3 items passed, 780 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
            note: the deck ran on 100 of the die's 500 windows; --seed draws others
            note: 45881 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1008 s
            note: all: set aside by rule, without proof, and redrawn: 32. Each changes only a RAM's idle pins, unused reads or order of words, or scan mod
            note: survivor 1 (all): rtl/top/prstx_carrier_buffer.sv:62: bit 2 of '{1'b0, queue_count} + {2'b0, arrive_q}' stuck at 0 in '{1'b0, queue_coun
            note: survivor 13 (all): rtl/common/prstx_sync2.sv:12: u_apb.u_reset_sync.first_stage is never reset
            note: survivor 17 (all): rtl/top/prstx_vector_cordic.sv:19: bit 0 of a constant inverted in '4'd6: arctangent = 20'd2607;', in the logic of u_
            note: survivor 23 (all): rtl/lane/prstx_lane_control.sv:23: u_lane2.u_control.flush_count[5] inverted in 'flush_count != 8'd0', in the logic o
            note: control: set aside by rule, without proof, and redrawn: 92. Each changes only a RAM's idle pins, unused reads or order of words, or scan
            note: survivor 95 (control): rtl/lane/prstx_lane_clocks.sv:64: 'div_count != 2'd3' stuck at 0 in 'sync_pulse && div_count != 2'd3', in the log
            note: survivor 98 (control): rtl/top/prstx.sv:610: lane_drain[7] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 9)
            note: survivor 112 (control): rtl/top/prstx_loop.sv:280: u_loop.u_filter.update_request stuck at 0 in 'assign busy = state != IDLE', in the lo
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN prstx (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record
