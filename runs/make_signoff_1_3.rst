make signoff for release 1.3
============================

Run ``make_signoff_1_3`` is ``make signoff`` from a clean clone of commit 86b3e19 with a copy of the locked limits
beside it, so the command's ``lock`` check ran and passed in all three configurations. It took 130 minutes
(21:08 to 23:18). It built both levels of release 1.2 from their sources and the ECO of release 1.3 on the routed
top, wrote both hand-off sets, signed off ``prstx_lane`` and ``prstx`` one run at a time, and then ran release 1.2's
own checks beside the ECO's sign-off run and its checks. A CI run of commit 656d656, whose make files equal those of
86b3e19, ran beside it for 17 minutes and passed.

``build/signoff/results.txt``::

    prstx_lane PASS
    prstx PASS
    bench PASS
    bench-fail PASS
    check-bumps PASS
    check-sim PASS
    check-sim-fail PASS
    check-timing PASS
    check-timing-fail PASS
    prstx_eco PASS
    eco-equivalence PASS
    eco-equivalence-fail PASS
    eco-bench PASS
    eco-bench-fail PASS
    eco-unit PASS
    eco-capture PASS
    eco-capture-fail PASS
    noise-scan PASS
    noise-scan-fail PASS
    eco-check-bumps PASS
    eco-check-sim PASS
    eco-check-sim-fail PASS
    eco-check-timing PASS
    eco-check-timing-fail PASS
    check-power PASS
    check-power-fail PASS
    handoff-check PASS
    cell-classes PASS
    eco-check-power PASS
    eco-check-power-fail PASS
    eco-handoff-check PASS
    eco-cell-classes PASS
    eco-idle-below-fail PASS

The last lines of the three reports::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS prstx_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``). The lane's and release 1.2 top's rows did not
change, and ``prstx_eco`` gained its 21 rows. The GDS of the lane (45c2671e...) and of the release 1.2 top
(6a4edf68...) equal release 1.2's byte for byte, and the ECO top's GDS is d89a75bd..., the same as the ECO's
first run in the working build. The ECO's ``frozen`` check kept ports, pins, pin order, outline, placement and the
clock tree (6 of 6 items), with these figures::

    cells_added 12
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 24

From the ECO's own checks::

    layout: pass in 10 s
    glue: pass in 1 s
    prstx_update_register: pass in 1 s
    u_update.u_fields_clockgate.u_icg ENA stuck at 0: 56 scan output bits differ from the fault-free run
    u_update_clockgate.u_icg ENA stuck at 0: 352 scan output bits differ from the fault-free run
    (release 1.2 netlist: 0 bits for each of the four faults; stuck at 1: 0 bits on both netlists)
    noise scan: flip nets 0, named 0, sharper edge nets 2626, edge limit none printed
    standard-cell power at full load 31.622 mW, idle 3.711 mW, ratio 11.74% (limit 15%, target 12.5%)
    FAIL idle ratio 11.74% is not below 5.00%        (eco-idle-below-fail, a bad input that must fail)

==========================================  ======================  ======================
figure                                      ``make_signoff_1_2``    ``make_signoff_1_3``
==========================================  ======================  ======================
lane setup SS / hold FF                     +36.6 / +11.7 ps        +36.6 / +11.7 ps
top setup SS, func / scan_shift             +97.8 / +201.9 ps       +97.8 / +202.0 ps
top hold FF, both modes                     +11.6 ps                +11.6 ps
flat setup SS / hold FF, func, scan_shift   +36.6 / +11.4, +11.2    +36.6 / +11.1, +9.0 ps
clk_core skew within the top, func SS       31.5 ps                 31.5 ps
skew across the hierarchy, func / shift SS  37.0 / 37.0 ps          37.1 / 37.1 ps
clk_div4 skew within the top, func SS       24.5 ps                 29.6 ps
spread of the five clk_div4 means, SS       4.3 ps                  4.4 ps
insertion at lane flops SS, clk_core / div  354.8 / 370.0 ps        354.8 / 370.1 ps
top IR drop, levels added VDD / VSS         2.27%, 2.53% / 2.23%    2.27%, 2.53% / 2.23%
top synthesized / placed cells              28,598 / 32,902         28,599 / 32,914
chip idle ratio (full, idle mW)             12.09% (31.748, 3.838)  11.74% (31.622, 3.711)
top coverage, lines / branches              98.4% / 97.0%           98.4% / 97.0%
top mutants, all / control                  26 / 18 of 30 / 20      26 / 18 of 30 / 20
lane mutants, all / control                 27 / 18 of 30 / 20      27 / 18 of 30 / 20
==========================================  ======================  ======================

The figures of the 1.3 column are those of the ECO top, and release 1.2's top in the same run gave the figures of
the 1.2 column again. The flat hold of the carrier inputs in ``scan_shift`` and the top's ``clk_div4`` skew moved
because the ECO's new net from ``armed_q`` couples to the root of the carrier buffers' clock branch
(``runs/eco_1_3.rst``). Both stay within the release's margins (5 ps of hold, 60 ps of skew).

``make eco-bench-fail-locked`` came after this run, at commit b17c78d, and joined the ECO's checks of ``make signoff``
after it. Run alone on the same build, all ten of its entries failed as they must.

Not run: no test patterns, no simulation of the scan chains of two joined blocks, no view of capture mode, and no
timing tool other than OpenROAD and the router on the hand-off sets. The SRAM figures rest on the kit's
typical-only view and are estimates.
