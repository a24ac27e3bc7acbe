make signoff for release 1.1
============================

``make signoff`` ran whole from a clean clone of commit 2156b4d, the design and flow of release 1.0 with the
corrected hand-off set and the new tests, in 79 minutes 34 seconds (07:49 to 09:08), with a CI run of the same commit
beside it for its first 17 minutes. The clone had no copy of the locked limits beside it when the run started, so
the command's ``lock`` check was not applicable in both levels' runs; the release runs (``runs/release_1_1.rst``)
had the copy and passed it. ``build/signoff/results.txt``:

::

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

``bench`` and ``bench-fail`` are new among the own checks, so the lane clock check and every exact prediction of
the testbench are seen passing and failing on their bad inputs in each sign-off. The last lines of the two levels'
reports::

    SIGNOFF PASS prstx_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Both levels rebuilt into the GDS of release 1.0 byte for byte (lane SHA-256 45c2671e..., top a60671a7...), since no
input of a layout stage changed. Every figure that the command records equals that of ``make_signoff_rerun``, so
``runs/signoff.csv`` is unchanged. The top's coverage rose from 98.2% to 98.4% of lines and from 96.9% to 97.1% of
branches with ``reset_together``, and the mutant checks caught the same mutants as before (lane 27 of 30 and 18 of
20, top 26 of 30 and 17 of 20). ``gatesim`` ran all twelve entries of the bench on both netlists of each level
(24 of 24 items each).

The hand-off checks of release 1.1 ran in ``handoff-check`` with every earlier part, and each bad input failed on
its item::

    VDD: 110 feed points, 26 pin rectangles on ['M9'], 13 of them carrying feed points
    VSS: 115 feed points, 26 pin rectangles on ['M9'], 16 of them carrying feed points
    alone_release_1_0: failed as expected, 2 faults such as: fault: prstx_lane_func.sdc:61 names an absolute path outside the set: /opt/signoff/sdc.tcl
    flat_wrong_corner: failed as expected, 360 faults such as: FAIL in_data[31] setup: the model gives 1614.6 ps and flat timing 1679.8 ps, -65.2 ps apart, over the tolerance of 7.0 ps
    supply_written: failed as expected, 75 faults such as: fault: VDD feed point (36.088, 17.0) on M9 lies on no supply pin
    supply_swapped: failed as expected, 225 faults such as: fault: VDD feed point (36.088, 17.0) on M9 lies on a VSS pin, not on VDD
    layout_strap: failed as expected, 1 faults such as: fault: LEF pin VDD: M9 rectangle (6.56, 8.83, 8.16, 35.43) is neither a pin shape nor a drawn strap of VDD in the GDS
    chip_scan_flop: failed as expected, 8 faults such as: fault: u_block1/scan_in[7] misses hold by 126.1 ps
    chip_scan_enable: failed as expected, 1 faults such as: fault: port scan_en is held at X in shift, not 1

==========================================  ======================  ======================
figure                                      ``make_signoff_rerun``  ``make_signoff_1_1``
==========================================  ======================  ======================
lane setup SS / hold FF                     +36.6 / +11.7 ps        +36.6 / +11.7 ps
top setup SS / hold FF                      +69.4 / +6.8 ps         +69.4 / +6.8 ps
flat setup SS / hold FF                     +36.6 / +6.8 ps         +36.6 / +6.8 ps
insertion at lane flops SS, clk_core        404.5 ps                404.5 ps
insertion at lane flops TT, clk_core        not measured            300.9 ps
idle power against full load                14.45%                  14.45%
static drop, levels added, VDD / VSS        2.53% / 2.24%           2.53% / 2.24%
top coverage, lines / branches              98.2% / 96.9%           98.4% / 97.1%
chip scan read-in, join hold FF / setup SS  not run                 +5,219.5 / +3,915.2 ps
lane set alone, smallest FF hold            not run                 +9.3 ps (``sync_in``)
==========================================  ======================  ======================

Not run: a chip-level simulation of the joined scan chains, and any timing tool other than OpenROAD and the router
on the hand-off sets.
