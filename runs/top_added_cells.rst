Top: cells that the layout adds
===============================

The top synthesizes to 30,279 cells, and the final database of run ``top_signoff_final`` holds 41,193 standard
cells. That figure is the sign-off command's ``placed_cells``: every component of the final DEF except taps (5,306),
fill (173,016), the ten SRAMs and the four lanes. The layout adds 11,978 cells and takes out 1,064 synthesized ones,
so the top grows by 10,914.

The classes were counted by ``scripts/cell_classes.tcl`` at commit b1616fe, on the top rebuilt from that commit in a
build folder of its own (``make top-route LAYOUT_THREADS=4``, with flow and RTL as at 6dabaaa). The rebuilt
``final.def`` is equal byte for byte to the layout of ``top_signoff_final``, so every count below holds for that
run. The script reads a DEF with the kit's LEFs and the synthesized netlist, and sorts each cell that synthesis did
not make by the name that its step gives it. Hold buffers are sorted by the pins that they reach through further
buffers. It fails on a missing input and on any cell that fits no class (seen on a copy of the final DEF with one
hold buffer renamed, ``FAIL 1 cells of no class``).

::

    LEVEL=prstx BUILD_DIR=build/prstx FLOW_DIR=flow PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      LANE_VIEWS_DIR=build/prstx_lane/views LAYOUT_DEF=build/prstx/final.def \
      openroad -no_splash -exit scripts/cell_classes.tcl

Cells by class
--------------

The stage that made each class was found by running the script on the DEF of every stage.

=============================================  ======  ===============================================
class                                          cells   made at
=============================================  ======  ===============================================
clock trees of the five branches and pclk      278     clock tree
trees behind the 48 synthesis clock gates      62      clock tree
port net tree and its root buffer              5       clock tree
balancing buffers                              25      clock tree, ahead of gates and lane pins
port buffers, inputs and outputs               338     clock tree stage (``buffer_ports``), 259 and 79
hold, scan shift paths                         1,548   clock tree 946, global route 602
hold, scan shift and functional paths          98      global route
hold, functional paths into SRAM pins          674     clock tree 448, global route 226
hold, other functional paths                   1,487   clock tree 815, global route 672
slew and load repair                           4,683   global route 4,630, detail 84 less 31 removed
wire length repair                             1       global route
rebuffering                                    2,172   global placement 2,763, less setup repair
logic rebuilt by setup repair                  567     detail 175, clock tree 392
lockup latches                                 8       stitch
gates in front of the lanes' scan inputs       32      stitch
tie cells                                      0
**added**                                      11,978
buffers and inverters taken out                -487    global placement 244, detail 36, clock tree 207
logic replaced by rebuilt cones                -564    detail 98, clock tree 466
tie cells taken out                            -13     stitch 10, detail 3
**net growth**                                 10,914
=============================================  ======  ===============================================

By stage the layout adds 2,763 cells at global placement, 40 at stitch, 194 at detail, 2,715 at the clock tree
and 6,266 at global route. Routing, the ECO stage (nothing to repair) and fill add none. Of the 3,807 hold buffers
2,161 sit on functional paths and 1,646 on scan shift paths, 98 of them shared with functional loads. The
functional mode times the scan inputs' hold as well (the sign-off's functional report lists such paths), so both
modes see the same scan paths at the same slack.

The largest class, 4,630 slew and load buffers from ``repair_design`` at global route, was not traced to a cause
in the floorplan, the chains or the tree here. It is left as found.

Chains that change clock branch
-------------------------------

The stitch stage cuts the scan flops into eight bands by place alone, so a chain passes from one clock branch to
another wherever two branches' flops lie side by side. At the final layout 753 of the 5,568 scan inputs are fed
from a flop of another branch, and those links carry 1,467 hold buffers. The other 4,807 links carry 162. Two
branches share only the port net's tree, so a link between them is timed with the on-chip variation of both whole
trees and with the spread between the branches' mean arrivals, which the balancing step leaves within 20 ps. The
hold buffers of the scan paths, sorted by the clocks at their two ends:

======================================  =======
scan-path hold buffers, by their ends   cells
======================================  =======
between branches                        1,370
one branch, across its synthesis gates  99
one clock net                           62
from or to a port                       17
======================================  =======

The same links set the top's thinnest hold margin. The sign-off's +4.3 ps at FF (both modes) is the scan link from
``u_loop.u_estimator.u_cordic.z[9]`` (``clk_div4_loop``, clock at 183.0 ps) straight into the scan input of
``u_run.lane_gain_q[16]`` (``clk_div4_free``, clock at 215.7 ps), with no cell between. The nine worst hold paths
that the run reports (+4.3 to +8.7 ps) are all scan links from the loop branch into another branch. The flow's own
timing of the routed layout shows the same kind of path worst (+7.5 ps, ``clk_core_free`` into ``clk_core_comb``).
Hold repair pads these links to the 12 ps margin on estimated wires, and the extracted wires then take 3 to 8 ps
back.

Chains kept to one branch, a trial not kept
-------------------------------------------

Run ``top_scan_by_branch`` sorted the flops by the root gate of their branch before banding them, so that each
chain changes branch only where the sorted list does (five times over all eight chains), and each branch's part of
a band runs out and back on its own. Chain lengths stayed at 696 flops. The lane's stitch was not changed and its
database came out equal. The scan wiring between flops grew from 15.6 mm to 19.4 mm. Stage figures are the flow's
own reports, except the clock spreads at the clock tree, which come from a timing session on that stage's database.
Sign-off figures are from ``signoff run --only slack,ir,clocks,electrical,power``, and the own checks are
``make check-clock-tree`` on those runs.

================================================  ==================  ==================
figure                                            before              after
================================================  ==================  ==================
clock tree, setup SS, func and scan_shift         +46.4, +239.0 ps    +66.5, +203.8 ps
clock tree, hold FF, func and scan_shift          +11.9, +11.9 ps     +12.1, +12.2 ps
clock tree, hold buffers, cells                   2,209, 34,927       1,222, 33,945
clock tree, spread at SS, top clk_core / div4     32.1 / 28.2 ps      33.8 / 11.9 ps
global route, setup SS, func and scan_shift       +60.2, +100.3 ps    +60.8, +116.9 ps
global route, hold FF, func and scan_shift        +12.2, +12.3 ps     +12.0, +12.0 ps
global route, hold buffers, cells                 3,807, 41,193       2,251, 39,581
route, setup SS, hold FF, hold FF scan_shift      +72.2, +7.5, +7.5   +79.4, +9.0, +10.5
sign-off, setup SS, func and scan_shift           +62.4, +123.6 ps    +75.8, +188.6 ps
sign-off, hold FF                                 +4.3 ps             +10.8 ps
sign-off, IR drop                                 2.27%               2.25%
sign-off, clock skew                              27.5 ps             36.7 ps
own check, clk_core skew within top / across      31.6 / 49.8 ps      36.0 / 44.6 ps
own check, clk_div4 skew within top / across      35.6 / 35.6 ps      12.9 / 26.0 ps
own check, spread of the five clk_div4 means      4.4 ps              17.9 ps
own check, pclk skew, scan_shift skew             5.7, 61.4 ps        6.2, 57.1 ps
own check, insertion, clk_core / divided          351.6 / 366.9 ps    351.4 / 366.6 ps
own check, idle against full standard-cell power  14.47%              14.54%
================================================  ==================  ==================

The scan-path hold buffers fell from 1,548 to 258 and none is left between branches. The worst FF hold of the
trial is +10.8 ps on a link inside ``clk_core_free``, where the margin is now set by the hold repair's 12 ps target
less what the extracted wires take back. The change was not kept, because some margins got worse: hold at FF at
global route by 0.15 ps (both ends sit at the repair's target), setup of ``scan_shift`` at the clock tree, the
skew of ``clk_core`` within the top and of ``pclk``, the spread of the five ``clk_div4`` means, the sign-off's
clock skew, and the idle power ratio (the top's idle standard-cell power rose from 2.152 to 2.159 mW while its full
load fell from 5.061 to 4.941 mW). The skews come from the tree built on the changed placement, and all of these
stay far inside their limits, but the rule for a change is that nothing gets worse.

A second ordering, with the branches sorted by their mean place, stopped at global route. It missed setup by
73.8 ps from a ``scan_in`` pin to the first flop of its chain, a ``pclk`` register, which the
crossing's 941 ps maximum delay times in the functional mode. The first ordering puts the ``pclk`` branch last, so
none of its chains starts on a ``pclk`` register.

The idle figure of the trial is ``make check-idle-power`` on its sign-off outputs with the lanes of run
``make_signoff_clean``, whose layout the trial's lanes equal. The standard-cell power of the workload in the
sign-off run fell from 9.22 to 9.16 mW (the ``--only`` run counts no lane power, so its total is not comparable).
Not run on the trial: the sign-off's DRC, LVS, equivalence and bench checks, the scan shift simulation and the
flat timing.

On the final layout
-------------------

``make signoff`` now runs the count (``make cell-classes``). On the final database of run ``make_signoff_final``
(commit eda181e, the RTL with the sync and alignment change) it gives:

=============================================  =======================  =======================
class                                          ``top_signoff_final``    ``make_signoff_final``
=============================================  =======================  =======================
synthesized cells (without lanes and SRAMs)    30,265                   28,771
clock tree buffers and balancing buffers       370                      429
port buffers, in and out                       338                      362
hold buffers, all                              3,807                    3,512
of which on scan shift paths                   1,646                    1,358
of which between clock branches                1,370                    1,181
slew and load repair                           4,683                    4,594
rebuffering                                    2,172                    2,381
logic rebuilt by setup repair                  567                      258
lockup latches, scan-input gates               8, 32                    8, 32
**added**                                      11,978                   11,577
taken out                                      -1,064                   -457
**placed, taps and fill aside**                41,193                   39,891
=============================================  =======================  =======================

The classes keep their proportions. Hold buffers on chain links between clock branches are still the largest
class with a cause in the chain order, and the trial above stands as the answer to it.

Release 1.2
-----------

``make cell-classes`` on the final database of run ``make_signoff_1_2`` (commit cb0020f), against release 1.1:

=============================================  =======================  =======================
class                                          ``make_signoff_1_1``     ``make_signoff_1_2``
=============================================  =======================  =======================
synthesized cells (without lanes and SRAMs)    28,771                   28,598
clock tree buffers and balancing buffers       429                      331
port buffers, in and out                       362                      384
hold buffers, all                              3,512                    2,331
of which on scan shift paths                   1,358                    461
of which between clock branches                1,181                    1
of which into SRAM pins                        500                      718
of which named to the ECO                      0                        1
slew and load repair                           4,594                    43
rebuffering                                    2,381                    2,089
logic rebuilt by setup repair                  258                      178
lockup latches, scan-input gates               8, 32                    8, 32
**added**                                      11,577                   5,396
taken out                                      -457                     -1,092
**placed, taps and fill aside**                39,891                   32,902
=============================================  =======================  =======================

The classes changed as follows, each by its cause in "Top: causes of the added cells":

- Slew and load repair fell from 4,594 to 43, because design repair no longer buffers against switching
  neighbours. The 43 left mend real limits at detail placement and the clock tree stage.
- Hold buffers on scan shift paths fell from 1,358 to 461, and on links between branches from 1,181 to one,
  because the chains follow the clock branches. Of the 461, 387 sit on links that pass into or out of the
  registers behind a clock gate of the same branch, whose clock comes later by the gate and its tree.
- Functional hold buffers fell from 2,154 to 1,869, while those into SRAM pins rose from 500 to 718. The SRAM
  view asks 50 ps of hold at any corner. Why more of those paths needed padding on the new placement was not
  traced.
- Rebuffering at global placement fell from 2,381 to 2,089. The placer's own repair no longer buffers against
  neighbours either: its area growth during global placement fell from 7.1% to 3.8% (record "Top: trials for
  release 1.2, placed cells and idle power", trial A).
- The clock trees have 98 fewer cells, 26 of them balancing buffers in place of 38. The rest was not sorted by
  cause.
- Port buffers rose by 22. Synthesis gives 173 fewer cells with the update fields' gates, and the layout takes out
  1,092 of them in place of 457, 994 of these buffers and inverters of synthesis.
