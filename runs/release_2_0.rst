Release 2.0
===========

Release 2.0 is a new layout of both levels from ``rtl/``, which holds the change of release 1.5 and the fixes of
findings F1 to F5 and E3 (Design review, section Release 2.0). The candidate is commit 3a18556. It is not signed
off: the sign-off command passes both levels, and five own checks of the top fail.

``make signoff`` ran from a clean clone of that commit with the locked limits beside it (record
``make_signoff_2_0``, 148 minutes on a machine that also ran CI and the release runs beside it). It built both
levels from their sources to GDS with their hand-off sets in 8 minutes. The working build gave the same final DEF
of the top byte for byte (96ade6ff...). The sign-off command then gave::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ``lock`` passed in both, and ``--record`` wrote both levels' figures to ``runs/signoff.csv``, which is
committed with this record. Of the 32 lines of ``build/signoff/results.txt``, the two verdicts and 25 own checks
passed, the findings' tests and their bad inputs among them, and these failed::

    check-capture FAIL
    check-capture-fail FAIL
    check-floorplan-prstx FAIL
    noise-scan FAIL
    check-power FAIL

The failures
------------

``check-floorplan-prstx`` traces the top's scan chains on the placed layout (``detail.odb``)::

    FAIL scan: chain 5 does not reach scan_out[5]
    FAIL scan: chain 5 leaves the level without a lockup latch
    scan chain 5: 290 flops, 0 lockup latches, lanes {}
    check_floorplan: 417 faults

The stitch stage had made chain 5 of 704 flops. In ``stitch.def`` net ``u_loop._0128_`` joins the QN of
``u_loop.capture_valid``, the inverter ``u_loop._1228_`` and the scan input of ``u_loop.wait_count[3]``. In
``detail.def`` the scan input hangs on ``rebuffer2974`` behind the inverter's output ``_1447_``: setup repair took
the load off the flop's output and gave it an inverter pair. The chain still shifts (the scan shift simulation of
``check-sim`` passes on the final netlist), but the trace follows buffers alone, and the capture check refuses
the inverter, which repair resized to ``CKINVDCx20``, on a scan path::

    capture_faults: u_loop._1228_ (CKINVDCx20_ASAP7_75t_L) on a scan path
    top: BROKEN, no pattern

``check-capture-fail`` ends the same way on its bad input. The next layout must keep repair off scan inputs, for
example by a scan input that is joined to its chain's driver again after each repair.

``noise-scan`` names the ``rst_n`` nets ahead of the reset synchronizers' clear pins::

    prstx_SS  set_reset  set_reset  net1963  0  -  u_apb.u_core_reset_sync.first_stage$_DFF_PP0_/RESETN  RSZ-9970  flip, coupled 0.000 of 10.650 fF
    prstx_SS  set_reset  set_reset  net3677  1  u_reset._079_ (NOR2x1_ASAP7_75t_R)  u_reset.u_core_sync.first_stage$_DFF_PP0_/RESETN  RSZ-9970  flip, coupled 2.943 of 9.340 fF
    noise-scan: FAIL, nets to cure

The same nets are named at FF. ``rst_n`` now reaches the APB side's synchronizer as well as the core side's, and
its input buffer, which release 1.4 held against repair, no longer drives the whole net. The next layout must buffer
and space the branch to the APB side as release 1.4 did for the core side.

``check-power`` holds the chip's idle standard-cell power against full load to the release target::

    standard-cell power at full load 32.274 mW, idle 4.130 mW, ratio 12.80% (limit 15%, target 12.5%)
    FAIL idle ratio 12.80% is over the target of 12.5%

Each lane idles at 0.754 to 0.788 mW against 0.637 to 0.670 in release 1.5, and the top's own cells at 1.050 against
1.005. The cause is not traced yet. The gain queue's 85 flops sit on the lane's ungated branch, which runs while the
lane idles, and are the first suspect.

Release runs
------------

The sign-off command ran with its release bars on the layouts of ``make_signoff_2_0``, in its build folder, beside
the last of its own checks::

    signoff run signoff/prstx_lane.toml --release -j 6 --out build/signoff/release_2_0_lane
    signoff run signoff/prstx.toml --release -j 6 --out build/signoff/release_2_0_top

=====================  ==========  ==================================================================
run                    time        last line
=====================  ==========  ==================================================================
``release_2_0_lane``   26 minutes  SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen, macros,
                                   antenna, rebuilt, levels, faults
``release_2_0_top``    39 minutes  SIGNOFF PASS prstx: 30 passed; not applicable: frozen, antenna,
                                   rebuilt, faults
=====================  ==========  ==================================================================

``lock`` passed in both runs, ``record`` with 22 of 22 figures of the lane and 23 of 23 of the top within 2% of
``runs/signoff.csv`` as ``make_signoff_2_0`` wrote it, and the top's run passed ``levels`` and ``goals`` (6 of 6,
the placed cells among them). The release bars judge the sign-off command's checks alone; the five own checks
above stay failed, so the candidate is not released.

Figures against release 1.5
---------------------------

=========================================  ======================  ======================
figure                                     release 1.5             release 2.0 candidate
=========================================  ======================  ======================
lane setup at SS, ``func``                 +49.7 ps                +72.3 ps
lane hold at FF                            +10.0 ps                +8.6 ps
top setup at SS, ``func``                  +91.6 ps                +56.3 ps
top hold at FF                             +9.1 ps                 +11.3 ps
flat setup at SS / hold at FF, ``func``    +49.7 / +8.8 ps         +56.2 / +8.9 ps
``clk_core`` skew within the top           23.3 ps                 40.5 ps
``clk_core`` skew across the hierarchy     34.6 ps                 57.6 ps
insertion at lane flops, ``clk_core``      349.6 ps                333.2 ps
synthesized cells, lane / top              21,062 / 28,785         20,972 / 29,129
placed cells, lane / top                   22,987 / 33,498         23,337 / 34,264
top coverage, lines / branches             98.4% / 97.0%           96.6% / 95.3%
mutants, lane / top control                18 of 20 / 16 of 20     17 of 20 / 16 of 20
static drop of the top, VDD / VSS          2.27% / 1.97%           2.27% / 1.97%
=========================================  ======================  ======================

Every figure keeps release 1.4's margin: setup above +25 ps in ``func``, hold above +5 ps, skews within 60 ps
in a level and 80 ps across it, and insertion within 540 ps. The top's setup is now set by the loop's reference
SRAM address (``u_config.cfg_loop_delay[9]`` to ``u_loop.u_reference.u_memory.u_ram/addr_in[6]``).
