make signoff for release 1.4
============================

Run ``make_signoff_1_4`` is ``make signoff`` from a clean clone of commit 7a60056 with a copy of the locked limits
beside it, so the command's ``lock`` check ran and passed on both levels. It took 106 minutes (04:07 to 05:53). It
built both levels from their sources to GDS with spare cells and decap fill, wrote both hand-off sets, signed off
``prstx_lane`` and then ``prstx``, and ran the project's own checks in two lists side by side. The release run of
the lane ran beside the last of the own checks (``runs/release_1_4.rst``). A CI run of the same commit, from a clean
clone with an empty home, passed in 19 minutes before it.

``build/signoff/results.txt``::

    prstx_lane PASS
    prstx PASS
    check-bumps PASS
    check-timing PASS
    bench PASS
    check-timing-fail PASS
    bench-fail PASS
    check-sim PASS
    check-sim-fail PASS
    check-capture PASS
    check-capture-fail PASS
    check-floorplan-prstx_lane PASS
    check-floorplan-prstx PASS
    check-spares-prstx_lane PASS
    check-spares-prstx PASS
    check-spares-fail PASS
    noise-scan PASS
    noise-scan-fail PASS
    check-power PASS
    check-power-fail PASS
    handoff-check PASS
    cell-classes PASS
    sram-hold-trace PASS

The last lines of the two reports::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``), which replaces the rows of both levels. The lane's
GDS is 39a6e7ef... and the top's 168cc9c8...; a build of the same commit in the working folder gave both byte for
byte. The LEF of each level in the hand-off sets equals release 1.3's byte for byte.

From the spare checks::

    spares: PASS 16 clusters, 320 cells (1.39 % of placed cells), largest register distance 17.6 um
    spares: PASS 24 clusters, 480 cells (1.43 % of placed cells), largest register distance 24.8 um
    check-spares-fail: each of the 15 bad inputs failed

From the cell classes of the top::

    hold             functional paths into SRAM pins              600
    added cells 5373 and spare cells 480, synthesized cells taken out 1093
    standard cells, taps and fill aside, 33498, of which spare cells 480, 33018 without them

From the idle power check::

    standard-cell power at full load 31.641 mW, idle 3.617 mW, ratio 11.43% (limit 15%, target 12.5%)

The noise scan named no net at either level or corner (``runs/noise_1_4.rst``), and the SRAM hold trace is in
``runs/sram_hold_1_4.rst``. Nothing was skipped. The decap cells' leakage is in no power figure, because the kit has
no Liberty view of them, and no dynamic drop analysis was run.
