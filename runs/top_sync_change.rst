Top: layout and sign-off on the sync and alignment change
=========================================================

The RTL change for the sync fault and the alignment after a core reset (design review rows K1 and K2, commit
61ffcca) touched only the top: the sync controller, the run control, the carrier buffers' hold and the
configuration crossing. The lane's RTL and layout stayed as they were. The top was taken through its flow again in a
build folder of its own, from synthesis on, with the lane's routed database and views of run
``lane_signoff_repeat``, at eight threads.

Synthesis gave 28,785 cells against 30,279 before. The change itself adds one register net; the rest is synthesis
sizing two unchanged loop modules smaller (the divider 2,385 cells against 2,873, the vectoring CORDIC 1,879
against 2,420). Its timing estimate met the clock, but the report after synthesis showed -321.9 ps on a path from
the estimator's ``prompt_y`` into the CORDIC's ``x`` register on ``clk_div4_loop``. Placement's repair closed it:

=========================  =================  =================
stage                      setup SS (func)    hold FF
=========================  =================  =================
synthesis report           -321.9 ps          not reported
detail placement           +108.7 ps          not reported
global route               +63.0 ps           +12.2 ps
route                      +66.0 ps           +5.6 ps
ECO stage                  nothing to repair  nothing to repair
=========================  =================  =================

Global routing ended with one track of overflow on one gcell edge, and detailed routing was clean. Because the
floorplan derives the die width from the synthesized area, the die came out 0.864 um narrower, 190.944 by
246.240 um (47,018 um2), inside the outline goal of 47,350 um2.

The sign-off command then ran whole on that layout (run ``top_sync_presignoff``, commit a7ce4a0, in a copy of the
checkout without the locked limits beside it, so ``lock`` was not applicable). 25 checks passed, among them DRC,
LVS, equivalence, the RTL proof, crossings, gate-level simulation, IR and every timing check:

::

    OPEN  mutants      1 of 2 items passed, 1284 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    FAIL  levels       0 of 1 items passed, 0 s
            fail prstx_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  record       18 of 23 items passed, 0 s
            fail power_mw: 39.101, recorded as 56.308 (within 1.13)
            fail synth_cells: 28771, recorded as 30279 (within 606)

The three that did not pass had causes outside the layout. The lane's GDS had changed in its via cell names only
(the GDS writer now names them under the level), and no lane run had judged it yet, so ``levels`` failed and the
top's power counted the lanes as nothing (39.1 mW against 56.3 mW, whose difference is the four lanes' 4.27 mW
each). ``record`` compares with the figures of the last recorded run, which the change moved. The ``sdc`` check
failed on the pending row of the ``clk_div2*`` entry, which the copy still held, and which the next commit removed.

Mutants: the draw moved with the RTL. The old survivor 13 (the APB reset synchronizer's first stage) was caught by
the bench's exact crossing edges, and a new survivor appeared, number 12, the run control's tail of two
``clk_div4`` cycles made three. The bench's sync run then placed syncs on the exact edges around the end of a run
(commit a12c6ad). The mutant check alone on that commit (run ``top_mutants_head``, eight cores, 6 minutes
44 seconds) caught 26 of 30 over all modules and 17 of 20 in control logic, and asked for the pending row to be
removed.

=====================  ======================  ======================
figure                 ``top_signoff_final``   ``top_sync_presignoff``
=====================  ======================  ======================
synthesized cells      30,279                  28,771
placed cells           41,193                  39,891
die                    191.808 x 246.240 um    190.944 x 246.240 um
setup SS, func         +62.4 ps                +69.4 ps
setup SS, scan_shift   +123.6 ps               +158.9 ps
hold FF, both modes    +4.3 ps                 +6.8 ps
IR drop                2.27%                   2.26%
clock skew             27.5 ps                 28.7 ps
mutants, all           25 of 30                25 of 30 (26 on a12c6ad)
=====================  ======================  ======================

The clock skew of the sign-off command rose by 1.2 ps with the changed placement. A first ``make signoff`` from a
clean clone of commit dcae2a1 gave the lane SIGNOFF PASS on its renamed GDS and was stopped during the top's run,
once the bench change above made its result stale.
