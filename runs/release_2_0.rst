Release 2.0
===========

Release 2.0 is a new layout of both levels from ``rtl/``, which holds the change of release 1.5 and the fixes of
findings F1 to F5 and E3 (Design review, section Release 2.0). Three candidates were signed off in turn. The first,
commit 3a18556 (run ``make_signoff_2_0``), passed the sign-off command on both levels and failed five own checks of
the top. The second, commit ea7175e (run ``make_signoff_2_0b``), mended those five and was stopped when flat timing
held five carrier inputs under the release's hold margin. The third, commit 4b403ef (run ``make_signoff_2_0c``),
is the release. Sections First candidate and Second candidate below keep the records of the first two.

First candidate
---------------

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
~~~~~~~~~~~~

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

Release runs of the first candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Figures of the first candidate against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Second candidate
----------------

Commit ea7175e holds three changes for the five failed checks, each in a commit of its own:

- ``check-power``: the power of each cell in the idle window of ``make_signoff_2_0`` (``u_lane0``, the sign-off
  netlist and SS extraction) put 0.086 mW of the lane's 0.788 mW in the gain queue, whose 85 registers took every
  edge of the ungated branch at about 1.0 uW each, and 0.15 mW in that branch's tree. The queue's registers now sit
  behind a clock gate of their own (commit 18389c7). On that commit's layout, ``check-idle-power`` of the working
  build gave 11.69% (3.762 of 32.186 mW), each lane idling at 0.642 to 0.679 mW.
- ``check-floorplan-prstx``, ``check-capture`` and ``check-capture-fail``: every setup repair is followed by a
  step that joins a scan input behind a clock-class cell to its chain driver again (commit d1ee210). Run on the
  placed and final databases of ``make_signoff_2_0``, it rejoined the scan input of ``u_loop.wait_count[3]`` in both,
  and the floorplan check of the rejoined placed database traced all eight chains. In the new layouts it rejoined
  3 scan inputs at the clock tree stage of 18389c7's top and 1 at that of ea7175e's.
- ``noise-scan``: the APB side's synchronizer of the core reset was first held in the east strip (commit d696223).
  The noise scan of that layout named the ``rst_n`` net again (94 um, to the strip's north end, where global
  placement had put the synchronizer) and the ``presetn`` net to ``u_apb.u_reset_sync`` (83 um), which no earlier
  layout had named. Commit ea7175e moves each reset port's cone beside its pin before legal placement, in place of
  the strip: every net ahead of a set or reset pin was then at most 5 um long, and the noise scan named none.

``make signoff`` ran from a clean clone of ea7175e with the locked limits beside it (record ``make_signoff_2_0b``).
Its final DEFs equal those of the working build (top bbd3c192..., lane d1525dce...). The sign-off command gave::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``check-bumps``, ``bench`` and ``check-timing`` passed. The flat timing of ``check-timing`` held the top's carrier
inputs closest to their hold limit in ``scan_shift`` at FF::

    HOLD 3.7 s0_axis_tdata[61] -> g_buffer[0].u_buffer.in_word_q[61]$_DFFE_PP_/D
    HOLD 3.9 s0_axis_tdata[62] -> g_buffer[0].u_buffer.in_word_q[62]$_DFFE_PP_/D
    HOLD 4.2 s0_axis_tdata[10] -> g_buffer[0].u_buffer.in_word_q[10]$_DFFE_PP_/D
    HOLD 4.7 s2_axis_tdata[59] -> g_buffer[2].u_buffer.in_word_q[59]$_DFFE_PP_/D
    HOLD 4.9 s3_axis_tdata[13] -> g_buffer[3].u_buffer.in_word_q[13]$_DFFE_PP_/D

(a flat session of the same inputs that lists every hold path under +12 ps; 28 carrier inputs lay under +8 ps). The
check passes at 0, but the release keeps +5 ps of hold there, and the sign-off command, which gives these paths the
clock reconvergence credit that flat timing withholds from an input delay taken at a reference pin, held the top at
+10.5 ps. The same paths had over 1.4 ns of setup in ``func`` at SS. The run was stopped during its own checks, and
commit 4b403ef names the 28 registers in the ECO stage's list of delay buffers, beside the one that release 1.2
named. On the working build of 4b403ef, whose final DEF equals that of the third candidate (3c2c166e...), the same
flat session holds no path under +8.0 ps in ``scan_shift`` at FF and none under +10.6 ps in ``func``; the ECO stage
added 29 buffers and moved 3 cells, with no router violation.

The sign-off command's lane with its release bars ran on the lane of ``make_signoff_2_0b``, in its build folder
(``signoff run signoff/prstx_lane.toml --release -j 6 --out build/signoff/release_2_0b_lane``, 23 minutes):
``SIGNOFF PASS prstx_lane: 28 passed``, with ``lock`` and ``goals`` passed and ``record`` 22 of 22. The lane of the
third candidate is the same: its GDS (329ed55e...) and final DEF (d1525dce...) equal those of this run byte for byte,
and no input of the lane changed between the two commits.

Third candidate, the release
----------------------------

Commit 4b403ef adds to ea7175e the 28 delay buffers of the ECO stage (``flow/settings/prstx.tcl``,
``eco_hold_pins``) and the mutant tests (``make mutant-tests``); the commits after it change documents and records
only. ``make signoff`` ran from a clean clone of 4b403ef with the locked limits beside it (record
``make_signoff_2_0c``, 143 minutes, beside the top's release run and, for its first hour, a CI run at the lowest
priority). Its final DEFs equal those of the working build (top 3c2c166e..., lane d1525dce...). The sign-off command
gave::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ``lock`` passed in both, and ``--record`` wrote both levels' figures to ``runs/signoff.csv``, which is
committed with this record. All 33 lines of ``build/signoff/results.txt`` passed: the two verdicts, every own check
and every bad input, the findings' tests and the mutant tests among them. From the checks' logs::

    check-timing: flat hold at FF, func +10.6 ps (clk_div4_buf), scan_shift +8.0 ps (clk_core_buf)
    check-power: standard-cell power at full load 32.250 mW, idle 3.855 mW, ratio 11.95% (limit 15%, target 12.5%)
    noise-scan: PASS, no net named ahead of a set or reset pin, a gate enable or a block pin at any level or corner
    check-floorplan-prstx: scan: 5637 flops on 8 chains, check_floorplan: pass
    check-capture: both enables stuck at 0 show, and neither enable stuck at 1 shows

Release runs
~~~~~~~~~~~~

The top's release run ran on the layout of ``make_signoff_2_0c`` in its build folder, beside its own checks::

    signoff run signoff/prstx.toml --release -j 6 --out build/signoff/release_2_0_top_final

=========================  ==========  ==============================================================
run                        time        last line
=========================  ==========  ==============================================================
``release_2_0b_lane``      23 minutes  SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen,
                                       macros, antenna, rebuilt, levels, faults
``release_2_0_top_final``  38 minutes  SIGNOFF PASS prstx: 30 passed; not applicable: frozen, antenna,
                                       rebuilt, faults
=========================  ==========  ==============================================================

``lock`` passed in both runs, ``record`` with 22 of 22 figures of the lane and 23 of 23 of the top within 2% of
``runs/signoff.csv``, and the top's run passed ``levels`` and ``goals`` (6 of 6). The lane's run is that of the
second candidate, whose lane GDS and final DEF equal the release's byte for byte (section Second candidate).

Figures against release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================================  ======================  ======================
figure                                     release 1.5             release 2.0
=========================================  ======================  ======================
lane setup at SS, ``func``                 +49.7 ps                +65.4 ps
lane hold at FF                            +10.0 ps                +11.6 ps
top setup at SS, ``func``                  +91.6 ps                +117.0 ps
top hold at FF                             +9.1 ps                 +10.5 ps
flat setup at SS / hold at FF, ``func``    +49.7 / +8.8 ps         +64.6 / +10.6 ps
``clk_core`` skew within the top           23.3 ps                 34.2 ps
``clk_core`` skew across the hierarchy     34.6 ps                 34.2 ps
insertion at lane flops, ``clk_core``      349.6 ps                363.8 ps
synthesized cells, lane / top              21,062 / 28,785         20,945 / 29,037
placed cells, lane / top                   22,987 / 33,498         23,762 / 33,827
chip idle against full load                11.43%                  11.95%
top coverage, lines / branches             98.4% / 97.0%           96.6% / 95.3%
mutants, lane / top control                18 of 20 / 16 of 20     17 of 20 / 16 of 20
static drop of the top, VDD / VSS          2.27% / 1.97%           2.27% / 1.97%
=========================================  ======================  ======================

Every figure keeps release 1.4's margin: setup above +25 ps in ``func``, hold above +5 ps, skews within 60 ps
in a level and 80 ps across it, insertion within 540 ps, and the idle ratio within the target of 12.5%.

