Floorplan and placement
=======================

Both levels are laid out by the team's own scripts in ``flow/``, one script a stage, each stage saving a database
and a DEF under ``build/LEVEL/``. The settings of each level stand in ``flow/settings/LEVEL.tcl``, grouped by
stage. ``mk/flow.mk`` runs the stages and redoes one only when the contents of its inputs change (a hash file a
stage). ``tools/`` names the tool that runs each step.

============  =========================================================================================
stage         work
============  =========================================================================================
synth         synthesis at the slow corner, every register kept, every module kept with its ports, clock gates
              for registers that share an enable (top only)
floorplan     outline from the synthesized area, rows and tracks
macros        SRAMs and lanes placed by name, channel keep-outs (top only)
pins          pins on their planned edges, in bus order
power         taps and end caps, supply grid
scan          every flop but the synchronizer stages replaced by its scan flop
place         global placement, timing and routability driven
stitch        eight scan chains by location, lockup latches, test enables of the clock gates, the CI checks
spares        spare cell clusters in the control logic and over the registers, inputs tied, held against repair
detail        reset cones beside their pins (top only), buffer trees, sizing and setup repair, scan links
              rejoined, legal placement, slow-corner timing report
views         lane LEF and one Liberty view a corner, each corner in a session of its own (lane only)
cts           trees behind the clock gates below the roots, then from the root gates' outputs, port buffers,
              branch balancing at the top, setup repair, scan links rejoined, hold repair in both modes
global        global route with antenna repair, stopping on overflow
route         detailed route, started only with no overflow and setup near its target
eco           timing of the routed database on its extraction, and repair only where a check fails
fill          decap cells where they fit, filler cells in the narrower gaps
final         final DEF, netlists and the GDS merge for sign-off
============  =========================================================================================

The lane is laid out first. The top reads the routed lane as a hard macro through its LEF and timing views, which
the views stage writes from the lane's final database with extracted wires and the tree propagated, one corner a
session and without a driving cell on the inputs. CI keeps views of the placed lane, to stay short.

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
tracks. The width is then twice the height to within 0.2%. The table gives the sizing of the first layout. Since
release 2.0 the lane's settings give this outline (``outline_width``, ``outline_height``), and the floorplan keeps
it whatever the netlist's area, so that the top and the integrator keep the lane's LEF outline and pins. Release
2.0's netlist of 20,972 cells (the gain queue added) places at 63.7% in it.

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
of 54.0 um is 62.64 um, which leaves channels of 8.64 um. The channels carry no rows and no cells, because nothing
of the top crosses between lanes.

The top's utilization counts its own standard cells and its SRAMs over its core less the lane outlines, and starts
at 52%. The outline below is derived by the floorplan stage from the synthesized netlist of commit eda181e (run
``make_signoff_final``), which holds the clock gates of synthesis and the sync and alignment logic.

==============================================  ==================
quantity                                        value
==============================================  ==================
synthesized cells                               28,785 (planned 16,000)
synthesized standard-cell area                  3,869.3 um²
scan growth (scan flops)                        406.0 um²
ten SRAMs, 16.72 x 42.0 um                      7,022.4 um²
own area at 52%                                 21,726.3 um²
four lanes, 108.0 x 54.0 um                     23,328.0 um²
core height, 3 x 62.64 + 54.0                   241.92 um
core width, rounded up to 0.432 um              186.624 um
core margin                                     2.16 um each side
die                                             190.944 x 246.240 um
==============================================  ==================

The die is that of the final DEF (``DIEAREA`` 190,944 by 246,240 database units). The outline at RTL freeze (commit
6dabaaa) was 0.864 um wider, 191.808 um, because that synthesis was 123.5 um² larger; the sync and alignment change
synthesized smaller, mostly in two loop modules that it did not touch, and the stage derived the narrower core from
it. Both lie inside the outline goal of 47,350 um². The west region holds the ten
SRAMs in two columns flush with the core's west edge, the west column mirrored (MY) and the east column in R0, so
that both columns turn their pins to the 12 um channel between them. The buffer controllers and the correlator are
placed in that channel. Row 0 holds the capture pair (feedback SRAM west, reference SRAM east) at the south edge
beside the ``fb_*`` pins. Rows 1 to 4 hold the buffer pairs of carriers 0 to 3, each moved as near its lane's middle
as gaps of up to 6.48 um allow.

Every SRAM row then goes on a 2.16 um grid. The SRAMs' M4 pins lie on the M4 tracks only when the macro's origin is
on a multiple of 48 nm, and the rows of standard cells need 270 nm, so 2.16 um keeps both. On the first routed top
the buffer rows sat on the row grid alone, and detailed routing stopped at once on 1,112 pins of the eight buffer
SRAMs with no access point. The grid leaves gaps of 5.52 to 7.68 um between rows, which hold the AXI input
registers. Global placement holds each carrier's input word register (``in_word_q``, 64 flops) to a region 3.24 um
deep under its SRAM pair, clear of the SRAMs' halo (``gap_registers``), and later stages move its cells only to
legalize them. Left free, the placer put three carriers' registers in the channel beside the SRAMs' pins, where the
wire gave nothing toward the 50 ps of hold that the SRAM view asks (Clocks, resets and sync, section SRAM hold).

=========  ========================  =================  ==================
row        SRAMs                     y (um)             lane middle (um)
=========  ========================  =================  ==================
0          feedback, reference       2.16
1          carrier 0, banks 0 and 1  49.68              29.16
2          carrier 1                 99.36              91.80
3          carrier 2                 146.88             154.44
4          carrier 3                 196.56             217.08
=========  ========================  =================  ==================

The columns take x = 2.16 um and 30.888 um. A strip of about 21 um between the SRAMs and the lanes holds the
estimator, run control, the update register and the four per-lane registers. The lanes start at x = 68.634 um, and
the east strip of about 13 um holds the clock unit, the sync and reset registers and the combiner. Every macro keeps
a halo of 1 um free of rows.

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
SRAM columns draw 30 mW in about 7,000 um², so M9 runs three times as dense over them. The static drop of 3% per
rail is shared as 2.5% for the top and 0.5% within a lane.

Where a core M7 strap, trimmed by the halo of a lane's grid, ends on an M6 strap, the grid generator puts a second,
shorter M6 to M7 via array on top of the full one, which breaks the cut spacing rule. On the first routed top this
left 40 spacing markers on V6, all on VDD in the channel above ``u_lane0``. The power stage now removes the shorter
of two overlapping M6 to M7 arrays (20 at the top, none in the lane).

The top is fed at bump footprints of 16 um on a 50 um pitch on M9. ``scripts/bump_sources.py`` finds the M9 straps
of each rail under every footprint in the top's final DEF and writes their feed points into
``signoff/prstx_bumps.toml``, which the sign-off configuration of the top includes. The bump rows lie over the
middles of the SRAM rows, and the two rails alternate from one row to the next, so every SRAM column has bumps of
both rails near it. A first pattern that staggered the rails' rows left the south SRAM row without a VSS bump (8.57%
drop at the correlator SRAM), and a second one that kept both rails on every row in alternating columns left 2.61%
at the west SRAM of the south row. The pattern of commit 8ec42ef has 20 bumps of each rail (110 feed points on VDD
and 115 on VSS), and the final DEF of commit 6dabaaa gives the same points. ``make check-bumps`` draws the points
again from the final DEF and fails where they differ from the committed file.

Every M9 strap of both rails is a supply pin of the top's LEF, those over the SRAM columns included, because a
chip places its bumps on LEF pins only and the analysis feeds the SRAM columns through those straps. They are not
full height. The grid of each SRAM draws two straps of each rail over it, 26.6 um long, and each crosses two M8
straps of its rail and is joined to both by the same via arrays that join the full-height straps at every
crossing. Those M8 straps run the full width of the core and meet every full-height strap, so a bump on an SRAM
strap feeds the same mesh that the analysis fed, and 26.6 um holds a 16 um footprint. Fed from the full-height
straps alone, which start at x = 55.36 um, the 30 mW of the SRAM columns would cross up to 50 um of M8, and the
2.5% share of the top would have to be shown again by a new analysis. The LEF writer makes pins of the core grid's
straps alone, so the hand-off adds the SRAM straps to the pins from the final DEF (Integration notes, section
Supplies and routing).

Scan
----

Every flop but the synchronizer stages is replaced by its scan flop after the floorplan (``DFFHQNx1`` to
``DFFHQNx3`` by ``SDFHx1`` to ``SDFHx3``, same Vt). The synchronizer stages are found by the synthesized module
path of each ``prstx_sync2`` instance. Their own kit flops have no scan twin in any case, so no chain can end on
one. ``SE`` of every scan flop is joined to ``scan_en``, which repair then buffers into a tree.

At the top, synthesis puts a kit clock gate (``ICGx2``) in front of every group of at least 8 registers
that share an enable, so that the configuration copy and the update registers stop while nothing is written. The
build of commit 6dabaaa has 48 such gates for 555 register bits, 45 of them in the configuration copy
(``u_config``). Synthesis leaves their test enables low. The stitch stage joins each test enable to ``scan_en``, so
that every register behind a gate is clocked in shift. The lane's settings ask for no such gates; its one gate
below the roots, that of the gain queue, is in the RTL.

After global placement the flops are stitched by location into eight chains. The flops are sorted by height into
eight equal bands, each band into two stripes, the lower stripe is run from west to east and the upper one back,
so that each chain starts and ends near the west edge. At the top the flops are first sorted by the root of their
clock branch, found through the clock gates of synthesis and of the update fields, in the order ``clk_core_free``,
``clk_core_comb``, ``clk_div4_free``, ``clk_div4_buf``, ``clk_div4_loop`` and ``pclk_muxed`` (``scan_branch_order``),
and each branch's part of a band runs out and back on its own. A chain then changes branch only where the sorted
list does, five times over the eight chains. Stitched by location alone, as in release 1.1, 1,181 hold buffers sat
on links between branches (Top: causes of the added cells). The ``pclk`` branch comes last, so that no chain starts
on a ``pclk`` register, whose crossing budget from ``scan_in`` a second order missed. ``SDFHx1`` has only an inverted output, so every chain
inverts at each flop. A chain that leaves a level passes a lockup latch (``DLLx1_ASAP7_75t_R``, open while the
clock is low) clocked by its last flop's clock. At the top each chain runs from ``scan_in[n]`` through the top's
own flops and its lockup latch, then through chain n of ``u_lane0`` to ``u_lane3``, and ends at ``scan_out[n]``.

Each lane's scan input passes an ``AND2x2_ASAP7_75t_R`` that ``scan_en`` opens, placed 2 um west of the lane's pin
by the stitch stage. The RTL ties the lanes' ``scan_in`` low, and without the gate the layout joined them to the
chain before, which the equivalence check of the top's first sign-off run failed on all 32 pins. With the gate the
lanes see the source's constant in functional mode, the chain's data toggle nothing inside them, and case analysis
on ``scan_en`` stops those paths, so the false path through the lanes' scan inputs was removed.

A chain link is a wire from one element's output to the next one's scan input, to which repair may add buffers,
delay cells and inverter pairs. The floorplan check and the capture check follow a link through those cells only,
so after every setup repair (detail, clock tree, global route and ECO stages) the flow looks for a scan input,
lockup latch input or lane scan input that repair put behind a clock-class cell, joins it to the net of its chain
driver again and removes the cells of the link that then drive nothing (``rejoin_scan_inputs``). In the build of
release 2.0 the detail stage of the top had put the scan input of ``u_loop.wait_count[3]`` behind an inverter pair
whose second cell was sized to ``CKINVDCx20``, and the chain checks stopped there.

=========  ======  ==================================  ===========================
level      chains  flops a chain                       lockup latches a chain
=========  ======  ==================================  ===========================
lane       8       404 (chains 0, 1, 3, 4, 6) or 405   1
top        8       696 in the top's own segment,       1, then one in each lane
                   2,312 or 2,316 with the lanes
=========  ======  ==================================  ===========================

Spare cells
-----------

Both levels carry clusters of unused gates, so that a later fix can be made in the metal layers alone. The changes
that this block can expect are small and lie in its control logic: a gate or two added to a condition, a register
bit, a signal of the wrong polarity, an enable that must be held or forced, and a clock gate's enable. The control
logic is the update register, the configuration copy, the APB registers, the run, sync and reset control and the
loop's own sequencing at the top (``u_update``, ``u_config``, ``u_apb``, ``u_run``, ``u_sync``, ``u_reset`` and the
registers of ``u_loop`` outside its four units), and the clock stop, the update copies and the control in the lane
(``u_clocks``, the ``upd_*``, ``delay`` and ``cfg_gain`` registers, ``u_control`` with the run, reset and sync
registers). The datapaths are arithmetic arrays, where a fix would need more gates than a cluster holds.

Every cluster holds the same 18 gates and two tie cells, in the RVT flavour but for the clock gate.

=================================  ======  ===========================================================
cell                               count   serves
=================================  ======  ===========================================================
``INVx2``                          2       polarity, a complement for a new condition
``BUFx2``, ``BUFx4``               1 each  a repeated or delayed signal, a longer net (``BUFx4``)
``NAND2x1``, ``NOR2x1``            2 each  any two-input function with the inverters
``AND2x2``, ``OR2x2``              1 each  a forced or held enable
``AOI21x1``, ``OAI21x1``           1 each  a term added to a condition
``AOI22x1``, ``OAI22x1``           1 each  a two-way select
``XOR2x2``                         1       a comparison, a toggled bit
``DFFHQNx1``                       1       a register bit without reset
``DFFASRHQNx1``                    1       a register bit with asynchronous set or reset
``ICGx2`` (L) top, ``ICGx4`` lane   1       a new clock gate, the level's own gate cell and flavour
``TIELOx1``, ``TIEHIx1``           1 each  the cluster's constant inputs
=================================  ======  ===========================================================

The drives are the smallest that the flow allows (``BUFx4`` aside), because a spare drives a short net near the
logic that it mends. RVT keeps the added leakage low at idle, and no spare is SLVT. The clock gate is the cell that
the level's own gates end with (``ICGx2_ASAP7_75t_L`` at the top, ``ICGx4_ASAP7_75t_R`` in the lane), so that a new
gated branch has the delay of its neighbours. The inputs of the NAND and AND gates and the set and reset pins of
``DFFASRHQNx1`` are tied high, every other input low, so that both tie cells have loads and the flops stay out of
set and reset. ``DFFASRHQNx1`` serves the asynchronous reset and APB reset logic, and elsewhere a plain bit. A pin
drawn on M1 reaches the tie net through a via of its own, and the pins drawn on M2 (``RESETN``, ``SETN``, the clock
gate's ``CLK``) through M2 wire, so a metal change frees one input by removing its via or cutting the wire next to
the pin. Repair reports every spare tie output as overloaded (``RSZ-9918``), which is expected of a held net. The
flops' clocks are tied low, and neither flop is a scan flop, so no spare is in a chain. A flop that a fix uses is
clocked from the nearest tree buffer and stays out of the chains, and its scan coverage is lost.

The ``spares`` stage places the clusters after scan stitching, on the globally placed design. The first cluster of
each control group is centred on the group's register nearest the mean place of its registers (3 groups in the
lane, 6 at the top). The mean of a group can fall over an SRAM between two parts of the group, and a register lies
in a row. Each further cluster goes to the register or clock gate that is farthest from every cluster so far,
which bounds the distance from any register or clock gate to its nearest cluster. The gates of a cluster are packed in short rows, 4 um wide, around that point,
and the detail stage's legalizer moves them into free sites. At the top the clusters follow the registers of the
top's own logic, so they sit in its standard-cell regions and channels and never over an SRAM or a lane. The logic
spares, the tie cells and the tie nets are marked dont_touch, so repair, resizing and buffer removal leave them
alone. The spare flops are not marked, because the tree builder stops on a held register; they are on no clock
net, so the tree builder never reaches them.

==================================================  ==============  ==============
quantity                                            lane            top
==================================================  ==============  ==============
clusters, of which in the control logic             16, 3           24, 6
cells a cluster (gates and tie cells)               20              20
spare cells                                         320             480
standard-cell area of the level's rows              5,487 um²       14,798 um²
area a cluster                                      343 um²         617 um²
half diagonal of that area as a square              13.1 um         17.6 um
planned largest distance to a register or gate      20 um           35 um
==================================================  ==============  ==============

A cluster at the middle of a square of its area reaches the square's corners within half the diagonal, and the
farthest-point placement is within twice the smallest such distance. The plan holds the lane to 1.5 times and the
top to twice the half diagonal. The spare cells are about 1.4% of each level's placed cells, inside the 1% to 2%
that the plan allows. ``scripts/check_spares.py`` lists every spare with its master, place and distance to the
nearest register of the control logic. It fails on a spare output that is connected, an input that is not on its
cluster's tie net at the planned level, a spare in a scan chain, a missing cluster or a changed mix, a cell more
than 8 um from its cluster's centre, a distance over the plan and a share outside 1% to 2%. CI runs it on the placed lane and top, and ``make signoff`` on both final
layouts, whose list joins the hand-off set. For a layout changed on its spares the check takes the change's mapping:
a used spare's output must drive a net of the change, never a tie net or a scan chain, and every other spare is held
as above.

A metal-only change is written as gates of the clusters' functions on nets of the routed level
(``eco/spare_change.tcl``). ``eco/spares.tcl`` puts each gate on the nearest free spare of its function, measured
from the mean place of the pins it meets, and takes the next cluster where the nearest is short of that function.
An input may stay on its tie net, at the level the change names, which turns an AOI21 into a NAND2. The nets whose
pins changed are routed in a scratch session in which every other net is held as special wires, and only their
wires join the final layout (``runs/eco_1_5.rst``). Release 1.5 uses 13 spares of the top this way.

Decap and fill
--------------

After routing, the fill stage puts the kit's decap cells (``DECAPx10`` down to ``DECAPx1``) into every gap that
one fits, the widest first, and plain fillers into the gaps narrower than 0.216 um. Each threshold flavour's rows
are filled from cells of that flavour. Decap cells draw only their first-metal shapes, inside the cell, and the
routes start on M2, so they go in after the eco stage, which still needs free sites for hold buffers. No dynamic
drop analysis is run on either level. The kit has no Liberty view of its decap cells, so the power figures count
no leakage for them.

Timing at placement
-------------------

The detail stage reports slow-corner setup with the scan flops, the clock gates, the constraints' 5% on-chip
variation and the setup uncertainty, on estimated wires with ideal clocks (``build/LEVEL/detail_timing.rpt``). The
lane's figures below come from the build of commit 8ec42ef, whose lane is that of commit dc23b87, and the top's from
the build of commit 6dabaaa.

==========  ==================  =========  ===================  ==========================================
level       clock               period     worst setup slack    worst path
==========  ==================  =========  ===================  ==========================================
lane        ``clk_core``        941 ps     +585.9 ps            sync pulse to the ``u_gate_div2`` enable
lane        ``clk_core_free``   941 ps     +89.1 ps             NCO accumulator add, depth 24
lane        ``clk_core_gated``  941 ps     +53.1 ps             CORDIC stage 11 to 12, depth 30
lane        ``clk_div2``        1,882 ps   +225.7 ps            HB2 odd output, depth 45
lane        ``clk_div4``        3,764 ps   +277.6 ps            Farrow history to a lockup latch
top         ``clk_core``        941 ps     +326.3 ps            lane input valid register to a lane pin
top         ``clk_core_free``   941 ps     +224.0 ps            configuration crossing, depth 15
top         ``clk_core_comb``   941 ps     +270.8 ps            combiner pair sum to ``dac_data``, depth 15
top         ``clk_div4_free``   3,764 ps   +261.7 ps            core reset to run control, depth 15
top         ``clk_div4_buf``    3,764 ps   +273.3 ps            core reset to carrier buffer, depth 14
top         ``clk_div4_loop``   3,764 ps   +125.1 ps            loop delay to the reference SRAM address
top         ``pclk``            10 ns      +5,111.0 ps          APB address to read data, depth 18
==========  ==================  =========  ===================  ==========================================

Every clock meets at placement, the worst by 53.1 ps in the lane. The scan outputs are cut in functional mode,
because a lockup latch opens at the falling edge and cannot meet an output budget of half a period. They carry data
only in ``scan_shift``, where the budget is 4 ns in a 10 ns period.

Routing the top
---------------

The top is taken from its legal placement through the clock tree, global route, detailed route, the ECO stage, fill
and the GDS merge, on the views of the routed lane. Three faults stopped the first attempts, each read from the
router's reports, and the SRAM grid and the via arrays above are two of the fixes.

The third was an overflow of one track on three gcell edges of M2, M4 and M6 at the west mouth of the channel
between ``u_lane2`` and ``u_lane3``. The placer had spread the correlator, the estimator, the update register, the
configuration copy and the APB logic into the east strip beside the combiner, and 363 nets then crossed the lanes in
one channel. Global placement now runs with a fence over the east strip that holds the combiner, the clock unit and
the sync and reset logic (``east_modules``) and keeps every other cell out. The fence is removed after global
placement, so buffers that later stages add go where their nets need them.

Each reset port's cone, the cells from the port through buffers and gates to the set and reset pins that it
reaches, goes beside its pin at the start of the detail stage, before repair and legal placement
(``reset_cone_ports``: ``rst_n`` and ``presetn``). The ``rst_n`` cone holds the core side's synchronizer
(``u_reset.u_core_sync``), the APB side's (``u_apb.u_core_reset_sync``) and the gates and buffers ahead of them,
and the ``presetn`` cone the APB reset synchronizer (``u_apb.u_reset_sync``). Every net ahead of those clear pins
is then a few microns long, and the synchronized outputs leave the cones as timed data. The router's noise
analysis names a long net ahead of a set or reset pin as one that a switching neighbour could flip (Verification,
section Layout checks): in the build of release 2.0 the APB side's new synchronizer sat in the APB logic, 110 um
from the ``rst_n`` pin, and its net was named. A placement density cap of 40% over the
last 6 um before each channel mouth, reaching 3 um beyond the channel on each side, keeps room for the tracks to the
lanes' west pins.

The top's first whole sign-off run missed hold in ``scan_shift`` by 53.1 ps at SS, between the ``pclk`` branch,
which takes ``clk_core`` in that mode, and the loop branch, and ``dac_data[30]`` missed its output hold there by
18.2 ps. In ``func`` these branches are separate clocks with no path between them. The clock tree, global route and
route stages now also read the ``scan_shift`` constraints once the tree is built, in scenes of their own at both
corners, so that repair mends those paths too. The functional mode is named as well, because the first named mode
replaces the default one with its constraints.

Repair and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~

Design repair at the top mends the limits of Liberty and the constraints alone. The router also buffers nets
into and among hardened blocks against switching neighbours, which no limit of the specification asks for. At
the global route stage of release 1.1 that put in 4,560 buffers and resized 2,744 cells while no pin broke a slew,
load or fanout limit (Top: causes of the added cells). The top's settings turn it off
(``neighbour_noise_repair``), and the lane keeps its release 1.1 layout. The worst slew at sign-off is then on
the ``pclk`` mux input, inside the kit's 320 ps.

The ECO stage times the routed database on its extraction and repairs only where a check fails. Its hold target
is 7 ps (``eco_hold_margin``): the 5 ps kept at sign-off and 2 ps for the gap between the flow's extraction and the
sign-off's. The estimates of the earlier stages keep the 12 ps target. Each endpoint under the target gets a
delay buffer a round, because the repair's whole-design hold pass put in 408 buffers for one failing endpoint of
the top, padding paths that already met the target. Endpoints that the settings name (``eco_hold_pins``) get a
delay buffer in any case. The top names 29 carrier input registers (``in_word_q`` bits of the four carrier
buffers): ``g_buffer[3].u_buffer.in_word_q[3]``, which flat timing across the hierarchy held at +3.9 ps of hold at
FF in run ``make_signoff_1_2_first``, and the 28 that it held under +8 ps in ``scan_shift`` at FF in run
``make_signoff_2_0b`` (the least +3.7 ps). That timer gives no clock reconvergence credit to an input delay taken
at a reference register, and the sign-off's timing gave the first path +25.1 ps and the top +10.5 ps. Each of
these paths has over 1.4 ns of setup in ``func`` at SS. With the buffers, flat hold in ``scan_shift`` at FF is
+8.0 ps in run ``make_signoff_2_0c``.

Clock balancing
~~~~~~~~~~~~~~~

The tree builder builds one tree a root cell of the clock unit, from the gates' outputs, and then a tree on the
top's ``clk_core`` port net to the root gates and the lanes' clock pins. The gates' trees come out at different
depths, and each lane adds its own insertion behind its pin. Flat timing of the first routed top put the branches'
mean arrivals from 237 ps (combiner) to 416 ps (loop) and the lanes' registers near 290 ps, so skew missed 80 ps
within the top and 100 ps across the hierarchy.

After the trees, the clock stage now puts a ``BUFx4_ASAP7_75t_L`` ahead of the earliest of the five root gates, the
four lanes' ``clk_core`` pins and the test input of the ``pclk`` mux, one at a time, until every mean arrival lies
within 20 ps of the latest. A lane counts with 182 ps behind its pin, the mean insertion of its own tree from flat
timing of the routed lane at SS. The ``pclk`` branch counts with its own depth behind the mux, because it carries
``clk_core`` only in ``scan_shift``. On the build of commit 8ec42ef the stage took 31 buffers and left the mean
arrivals between 366.4 and 379.2 ps at the root gates and between 375.4 and 378.3 ps at the lanes' pins, their
own insertion included.

The clock gates of synthesis at the top, and the two gates of the update fields that the RTL holds
(``u_update.u_fields_clockgate`` and ``u_update_clockgate``, 352 registers each), sit inside the branches, mostly on
``clk_core_free``. The stage finds all of them by the ``clockgate`` in their names. The trees behind them
are built first, in a call of their own, so that the tree of each branch then sees their insertion and balances the
registers behind a gate against the others. Built in the same call as the branch trees, as roots of their own, they
left those registers early, and flat timing of that layout (run ``top_signoff_gated``, commit 31351f3) put 137.8 ps
of skew on the top's ``clk_core`` branch. On the build of commit 6dabaaa, with the gates' trees first, the balancing
took 25 buffers and left the mean arrivals between 335.6 and 353.1 ps at the root gates and between 350.4 and
351.7 ps at the lanes' pins. Flat timing of that layout gives 31.6 ps of ``clk_core`` skew within the top and
49.8 ps across the hierarchy (Sign-off, section Flat timing and clock figures).

ECO stage
~~~~~~~~~

The ``eco`` stage runs on the routed database of either level, between ``route`` and ``fill``. It times the
database with the extraction that the route stage wrote with it, setup at the slow corner and hold at both, in both
modes with the built tree, and counts the endpoints that miss setup or hold and the pins over the slew and
capacitance limits. Where there are none, it saves the database as it was read and says so in
``build/LEVEL/eco.rpt``.

Otherwise it repairs the database in place. Slew and capacitance are repaired first, then setup to the level's
``setup_margin`` and hold to its ``hold_margin``. An endpoint that hold repair leaves gets a delay buffer
(``eco_delay_cell``), for up to ``eco_delay_rounds`` rounds. Every cell that kept its master and its place is locked
while the new, resized and moved cells are legalized, so nothing else moves. Each net whose pins changed or moved
loses its wires, gets a new global route and is routed again in detail. If the router stops on a net, the wires of
the nets that it names, or of every net, are removed and the route is run again, up to ``eco_route_attempts``
times. Antennas are checked and repaired once with another route if any are found. The database is then saved,
extracted and timed again.

The report gives the worst slack of each corner and check before and after, the failing endpoints, the pins over a
limit, the added, resized, removed and moved cells by name, the nets routed again, the router's DRC count and the
antenna count. The stage fails, and keeps its database only as ``eco_failed.odb``, on any fault left in the
router's report, any antenna violation left after the repair, a check whose worst slack ends below both its value
before and its target, more pins over the slew or capacitance limit than before, or a routed database that has no
extraction. A slack that drops but stays above its target is reported and does not fail the stage, because new
cells and wires always move the neighbouring paths a little.

The stage was tried on copies of the routed lane and top (``make -f Makefile -f mk/eco.mk eco-test``, four threads,
commit 3968a93). The cases that must repair or fail change the constraints, the settings or the extraction of the
copy.

=================================================  ==========  ================  =======  =====  ========
case                                               outcome     fast hold (ps)    cells    DRC    time
=================================================  ==========  ================  =======  =====  ========
routed lane as it is                               unchanged   +10.80            0        none   3 s
hold uncertainty 22 ps (33 endpoints fail)         repaired    -3.20 to +12.75   2,395    0      7-10 s
route stage's extraction missing                   failed      none              0        none   2 s
extraction halved, setup uncertainty +35 ps        failed      -9.37 to +9.68    2,613    0      7-9 s
routing held to M3, hold uncertainty 22 ps         failed      -3.20, not read   2,395    99     7 min
routed top as it is                                unchanged                     0        none   7 s
top, hold uncertainty 22 ps                        repaired                                        18-21 s
=================================================  ==========  ================  =======  =====  ========

The unchanged case writes a database identical to its input. The repaired lane passed the fill and final stages and
the sign-off command's placement, routing, parasitics, slack and electrical checks with the lane's own constraints
(setup +36.9 ps at SS, hold +26.1 ps at FF). Whole sign-off was not run on a repaired database. The delay buffer
rounds, the router's restart after a stop and the antenna repair were not reached in these cases. On both levels of
commit 8ec42ef and on the top of commit 6dabaaa the stage found nothing to repair and saved the databases
unchanged.

Routed layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure, top, ``eco`` stage of commit 6dabaaa (extracted)
     - SS
     - FF
   * - setup slack, ``func``
     - +72.2 ps
     - +237.5 ps
   * - hold slack, ``func``
     - +9.2 ps
     - +7.5 ps
   * - setup slack, ``scan_shift``
     - +103.3 ps
     - +416.6 ps
   * - hold slack, ``scan_shift``
     - +9.2 ps
     - +7.5 ps

Global route ends with no overflow and detailed route with no violation on both levels. These figures come from the
flow's own timing. The sign-off runs in Sign-off, section Results, give both levels with each corner's extraction.

.. figure:: figures/prstx_routed.png
   :width: 60%

   The routed top of release 2.0 (run ``make_signoff_2_0c``, commit 4b403ef). The ten SRAMs stand in two west
   columns, the four lanes in a column on the east side with the M7 straps of their macro grids, and the clock unit
   and combiner in the east strip.

.. figure:: figures/prstx_lane_routed.png
   :width: 80%

   The routed lane of release 2.0 (run ``make_signoff_2_0c``), its data path running from the west pins to the
   east.

``make figures`` draws both pictures from the final databases. The top was drawn from a build of commit 4b403ef and
the lane from a build of commit ea7175e in the working folder, whose final DEFs equal those of run
``make_signoff_2_0c`` byte for byte.

Checks
------

``scripts/check_floorplan.tcl`` reads the legal placement of a level and its settings, and fails where the layout
leaves the plan: utilization by the definition above, the lane's 2:1 outline, macros inside the core, fixed, apart
and in their allowed orientations, cells in a macro's halo or a lane channel, channel widths of 8 to 12 um, each
pin on its planned edge, layer and bus order, signal and supply pins on their layers, and each scan chain traced
from ``scan_in`` through flops, lockup latches and lanes to ``scan_out``, with every flop but the synchronizer
stages on exactly one chain and its ``SE`` fed from ``scan_en``. ``make check-floorplan-LEVEL`` runs it.

``make ci-flow`` takes the lane through synthesis, global placement and scan stitch. The stitch stage fails on a
constraint that warns or matches nothing, an unconstrained endpoint, a supply pin that is not connected, a grid that
is not whole, and a macro that is not fixed inside the core in an allowed orientation. The equivalence checker then
proves the stitched netlist equal to the synthesized one, and the synthesized lane equal to its RTL unit by unit,
with ``scan_en`` and ``scan_mode`` held at 0 and the scan outputs left out (run ``lane_equivalence``), and the
floorplan check runs on the lane's legal placement.
