Floorplan and placement
=======================

Both levels are laid out by the team's own scripts in ``flow/``, one script a stage, each stage saving a database
and a DEF under ``build/LEVEL/``. The settings of each level stand in ``flow/settings/LEVEL.tcl``, grouped by
stage. ``mk/flow.mk`` runs the stages and redoes one only when the contents of its inputs change (a hash file a
stage). ``tools/README.rst`` names the tool that runs each step.

============  =========================================================================================
stage         work
============  =========================================================================================
synth         synthesis at the slow corner, every register kept, every module kept with its ports
floorplan     outline from the synthesized area, rows and tracks
macros        SRAMs and lanes placed by name, channel keep-outs (top only)
pins          pins on their planned edges, in bus order
power         taps and end caps, supply grid
scan          every flop but the synchronizer stages replaced by its scan flop
place         global placement, timing and routability driven
stitch        eight scan chains by location, lockup latches, the CI checks
detail        buffer trees, sizing and setup repair, legal placement, slow-corner timing report
views         lane LEF and one Liberty view a corner, each corner in a session of its own (lane only)
cts           trees from the root gates' outputs, port buffers, setup and hold repair (lane only so far)
global        global route with antenna repair, stopping on overflow (lane only so far)
route         detailed route, started only with no overflow and setup near its target (lane only so far)
fill          filler cells (lane only so far)
final         final DEF, netlists and the GDS merge for sign-off (lane only so far)
============  =========================================================================================

The lane is laid out first. The top reads the placed lane as a hard macro through its LEF and timing views.

Lane outline
------------

The lane is a 2:1 rectangle at 58% starting utilization, counted as standard-cell area over core area. The area
that the outline must hold is the synthesized area plus the growth of the scan swap, which comes after the
floorplan: every ``DFFHQNx1`` (1.08 um wide) becomes an ``SDFHx1`` (1.35 um wide).

==============================================  ==================
quantity                                        value
==============================================  ==================
synthesized cells (HB1 at 31 taps)              21,062
synthesized area                                2,961.8 um²
scan growth (3,235 flops)                       235.8 um²
area to place                                   3,197.6 um²
core area at 58%                                5,513.1 um²
core margin                                     1.08 um each side
die                                             108.000 x 54.000 um
core                                            105.840 x 51.840 um
starting utilization                            58.0%
==============================================  ==================

The die height is rounded to two rows (0.54 um) and the width to 0.432 um, a whole number of sites and of M5
tracks. The width is then twice the height to within 0.2%.

The units are placed by the placer. Their order follows the pins: the input, update and delay registers sit at
the west edge, the NCO and the clock unit beside ``clk_core`` at the east edge.

=====================================================  ======  =======================
pins                                                   edge    share of the edge
=====================================================  ======  =======================
``in_data``, ``in_valid``                              west    0.02 to 0.30
``run``, ``cfg_gain``                                  west    0.32 to 0.42
``upd_strobe``, ``upd_fcw``, ``upd_phase``,            west    0.44 to 0.92
``upd_delay``
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``  west    0.93 to 0.99
``out_data``, ``out_valid``                            east    0.06 to 0.44
``clk_core``                                           east    0.50
``sync_in``, ``rst_n``                                 east    0.53 to 0.56
=====================================================  ======  =======================

Shares count from the south corner. Bits go in bus order, bit 0 first, evenly over the share, on M4.

Top outline
-----------

The four lanes stand in a column on the east side and fill the core height, ``u_lane0`` at the south edge. A lane
origin must lie on the row grid (0.27 um) and on the M4 track grid (0.048 um), so that the lanes' pins meet the
top's tracks, so the lane pitch is a multiple of 2.16 um. The smallest such pitch with at least 8 um between lanes
is 60.48 um, which leaves channels of 8.10 um. The channels carry no cells (a placement blockage each), because
nothing of the top crosses between lanes.

The top's utilization counts its own standard cells and its SRAMs over its core less the lane outlines, and starts
at 52%.

==============================================  ==================
quantity                                        value
==============================================  ==================
synthesized cells                               29,584 (planned 16,000)
synthesized standard-cell area                  3,940.7 um²
scan growth (5,549 flops)                       404.5 um²
ten SRAMs, 16.72 x 42.0 um                      7,022.4 um²
own area at 52%                                 21,859 um²
four lanes                                      21,994.6 um²
core height, 3 x 60.48 + 52.38                  233.82 um
core width                                      187.55 um
core margin                                     2.16 um each side
die                                             192.240 x 238.140 um
==============================================  ==================

The west region holds the ten SRAMs in two columns flush with the core's west edge, the west column mirrored
(MY) and the east column in R0, so that both columns turn their pins to the 12 um channel between them. The
buffer controllers and the correlator are placed in that channel. Row 0 holds the capture pair (feedback SRAM west,
reference SRAM east) at the south edge beside the ``fb_*`` pins. Rows 1 to 4 hold the buffer pairs of carriers
0 to 3, each moved as near its lane's middle as a gap of at least one row pitch allows. Five rows of 42 um in a
233.82 um core leave gaps of about 6 um, which hold the AXI input registers.

=========  ========================  =================  ==================
row        SRAMs                     y (um)             lane middle (um)
=========  ========================  =================  ==================
0          feedback, reference       2.16
1          carrier 0, banks 0 and 1  50.22              28.35
2          carrier 1                 98.01              88.83
3          carrier 2                 146.07             149.31
4          carrier 3                 193.86             209.79
=========  ========================  =================  ==================

The columns take x = 2.16 um and 30.888 um. A strip of about 23 um between the SRAMs and the lanes
(x = 48.6 to 72.1 um) holds the estimator, run control, the update register and the four per-lane registers.
The lanes start at x = 72.144 um, and the east strip of 12.96 um holds the clock unit, the sync and reset
registers and the combiner. Every macro keeps a halo of 1 um free of rows.

=======================================================  ======  =====================
pins                                                     edge    share of the edge
=======================================================  ======  =====================
``s0_axis_*`` to ``s3_axis_*`` (``tdata``, ``tvalid``,   west    0.02 to 0.59, a group
``tready``)                                                      of 0.12 each
``pclk``, ``presetn``, ``apb_*``                         west    0.66 to 0.97
``prs_occasion``, ``fb_valid``, ``fb_data``              south   0.02 to 0.12
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``    south   0.14 to 0.20
``dac_data``, ``dac_valid``                              east    0.20 to 0.45
``clk_core``                                             east    0.50
``sync_in``, ``rst_n``                                   east    0.52 to 0.54
=======================================================  ======  =====================

West and east pins are on M4, south pins on M5.

Routing layers
--------------

The lane routes signals on M2 to M6 and the top on M2 to M7. M1 serves only inside the cells. Clock nets are
estimated and routed on M5 and M6. M8 and M9 carry power alone.

Power grid
----------

============  ======  ==================================================  ===========================
level         layer   straps                                              joined to
============  ======  ==================================================  ===========================
lane          M1, M2  rails on every row, 0.018 um                        M5
lane          M5      0.12 um, pairs at 5.4 um                            M6
lane          M6      0.288 um, pairs at 5.4 um, the lane's supply pins   M5
top           M1, M2  rails on every row of the top's own region          M5
top           M5      0.12 um at 5.4 um; over the SRAMs 2.7 um            SRAM M4 supplies, M6
top           M6      0.288 um at 5.4 um                                  M5, M7
top           M7      0.544 um at 10.8 um; over each lane at 5.4 um       lane M6 pins, M8
top           M8      1.6 um at 25 um                                     M7, M9
top           M9      1.6 um at 25 um; over the SRAMs 8.36 um             M8, the top's supply pins
============  ======  ==================================================  ===========================

The lane's M6 straps run east to west, as do the top's M8 straps, so a grid of M7 straps over each lane (a macro
grid of its own) joins the lane's pins to M8. The vias between M6 and M7 take a cut pitch of 0.34 by 0.08 um and
those between M8 and M9 0.114 um, because the kit's default via arrays there break the via spacing rules. The
SRAM columns draw 30 mW in about 7,000 um², so M9 runs three times as dense over them. The top is fed at bump
footprints on M9 at a 50 um pitch, two straps of each supply a bump pitch. The static drop of 3% per rail is
shared as 2.5% for the top and 0.5% within a lane.

Scan
----

Every flop but the synchronizer stages is replaced by its scan flop after the floorplan (``DFFHQNx1`` to
``DFFHQNx3`` by ``SDFHx1`` to ``SDFHx3``, same Vt). The synchronizer stages are found by the synthesized module
path of each ``prstx_sync2`` instance. Their own kit flops have no scan twin in any case, so no chain can end on
one. ``SE`` of every scan flop is joined to ``scan_en``, which repair then buffers into a tree.

After global placement the flops are stitched by location into eight chains. The flops are sorted by height into
eight equal bands, each band into two stripes, the lower stripe is run from west to east and the upper one back,
so that each chain starts and ends near the west edge. ``SDFHx1`` has only an inverted output, so every chain
inverts at each flop. A chain that leaves a level passes a lockup latch (``DLLx1_ASAP7_75t_R``, open while the
clock is low) clocked by its last flop's clock. At the top each chain runs from ``scan_in[n]`` through the top's
own flops and its lockup latch, then through chain n of ``u_lane0`` to ``u_lane3``, and ends at ``scan_out[n]``.

=========  ======  ==================  ===========================
level      chains  flops a chain       lockup latches a chain
=========  ======  ==================  ===========================
lane       8       387                 1
top        8       693 or 694          1, then one in each lane
=========  ======  ==================  ===========================

Checks
------

``scripts/check_floorplan.tcl`` reads the legal placement of a level and its settings, and fails where the layout
leaves the plan: utilization by the definition above, the lane's 2:1 outline, macros inside the core, fixed, apart
and in their allowed orientations, cells in a macro's halo or a lane channel, channel widths of 8 to 12 um, each
pin on its planned edge, layer and bus order, signal and supply pins on their layers, and each scan chain traced
from ``scan_in`` through flops, lockup latches and lanes to ``scan_out``, with every flop but the synchronizer
stages on exactly one chain and its ``SE`` fed from ``scan_en``. ``make check-floorplan-LEVEL`` runs it.

``make ci-flow`` takes the lane through synthesis, global placement and scan stitch. The stitch stage fails on a
constraint that warns or matches nothing, an unconstrained endpoint, a supply pin that is not connected, a grid
that is not whole, and a macro that is not fixed inside the core in an allowed orientation. The equivalence
checker then proves the stitched netlist equal to the synthesized one, and the synthesized lane equal to its RTL
unit by unit, with ``scan_en`` and ``scan_mode`` held at 0 and the scan outputs left out (``runs/lane_equivalence.rst``),
and the floorplan check runs on the lane's legal placement.

Timing at placement
-------------------

The detail stage reports slow-corner setup with the scan flops, the clock gates, the constraints' 5% on-chip
variation and the setup uncertainty, on estimated wires with ideal clocks (``build/LEVEL/detail_timing.rpt``).

==========  ==================  =========  ===================  ==========================================
level       clock               period     worst setup slack    worst functional path
==========  ==================  =========  ===================  ==========================================
lane        ``clk_core``        941 ps     +585.9 ps            divider count to the ``u_gate_div2`` enable
lane        ``clk_core_free``   941 ps     +89.1 ps             NCO accumulator add, depth 24
lane        ``clk_core_gated``  941 ps     +53.1 ps             CORDIC stage 11 to 12, depth 30
lane        ``clk_div2``        1,882 ps   +225.7 ps            HB2 odd output, depth 45
lane        ``clk_div4``        3,764 ps   +277.6 ps            Farrow history to a lockup latch
top         ``clk_core``        941 ps     +162.5 ps            +244.4 ps, lane gain register to a lane pin
top         ``clk_core_free``   941 ps     -392.8 ps            +174.6 ps, configuration crossing, depth 20
top         ``clk_core_comb``   941 ps     +172.0 ps            combiner pair sum, depth 21
top         ``clk_div4_free``   3,764 ps   +240.3 ps            core reset to run control
top         ``clk_div4_buf``    3,764 ps   +242.7 ps            core reset to carrier buffer
top         ``clk_div4_loop``   3,764 ps   +34.1 ps             configured gain to loop filter, depth 25
top         ``pclk``            10 ns      +5,034.9 ps          APB address to read data, depth 22
==========  ==================  =========  ===================  ==========================================

Every functional path meets its clock at placement, the worst by 34.1 ps. That path, from the configured loop gain
to the loop filter's new state, starts on a register of the configuration copy and ends on a ``clk_div4_loop``
register, so it is timed over one ``clk_core`` period. It moved between -81 and +34 ps from one RTL update to the
next (see the run records). The negative figures are the scan outputs, which the functional constraints hold to
half a ``clk_core`` period: in the lane from each lockup latch to ``scan_out`` (down to -165 ps), at the top from
``u_lane3/scan_out`` across the core to the south ``scan_out`` pins (down to -393 ps). A lockup latch opens at the
falling edge, so it cannot meet an output budget of half a period, and these paths carry data only in
``scan_shift``, where the budget is 4 ns in a 10 ns period.

Results not yet taken
---------------------

The clock tree, routing, hold, the IR drop of the grid and DRC have not been run on these layouts. The lane's
equivalence check has not reached a verdict (see the run records), so ``make ci-flow`` fails at that step.
