Integration notes
=================

The ASIC carries eight Hilda-PRSTX blocks, one per transmit path. Each block is a rectangle with its four lanes in
a column along the east side, the carrier and APB ports on the west edge, the feedback, occasion and scan ports on
the south edge, and ``clk_core``, ``sync_in``, ``rst_n`` and the DAC samples at mid-east. Ports, budgets and
registers are in the Interface section.

Hand-off views
--------------

The hand-off views of the top are GDS, LEF, Liberty for the SS, TT and FF corners, the netlist, SPEF and the
constraints of both modes. They are built by ``make`` from a clean checkout. At this stage of the design only the
constraints (``constraints/prstx_func.sdc`` and ``constraints/prstx_scan_shift.sdc``) and the placed databases
exist. The routed views, and the read-in test of the hand-off files in a fresh timing session, follow the routed
layout.

Clocks
------

``clk_core`` comes from the radio's synthesizer at 1.0625 GHz. The block divides it by 2 and by 4 itself. The
integrator must drive ``sync_in`` to every block from one source, timed on ``clk_core`` with 400 ps of input delay.
The edge on which a block's first register captures ``sync_in`` high is edge 0, and every ``clk_div4`` of the block
then rises on edges 0, 4, 8 and so on. A block whose dividers restart on the same sampled sync therefore has its
``clk_div4`` on the same edges. The AXI4-Stream ports, ``fb_data``, ``fb_valid`` and ``prs_occasion`` are captured
and launched on that ``clk_div4``. The timing views of a hardened block relate every arc to ``clk_core``, so the
integrator must time these ports against ``clk_div4`` as the constraints state, and not at one ``clk_core``
period, which would fail their 1,700 ps and 1,900 ps budgets. ``pclk`` is asynchronous to all and runs at up to
100 MHz.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released inside the block through synchronizers. The
minimum low time is two ``clk_core`` periods for ``rst_n`` and two ``pclk`` periods for ``presetn``. After
``rst_n`` the block fetches a fresh copy of its configuration from the APB registers. Software must wait for
``STATUS.config_valid`` before the next ``prs_occasion``.

Scan
----

Eight chains run from ``scan_in`` through the top's own segment and then through the matching chain of
``u_lane0`` to ``u_lane3`` to ``scan_out``. ``scan_mode`` is static and selects the scan_shift mode, in which every
branch runs on ``clk_core`` at 100 MHz and ``pclk`` is replaced by ``clk_core``. ``scan_en`` selects shift.
``scan_out`` carries nothing in functional mode.

Power
-----

The block's supplies are on M8 and M9 straps over the whole core, denser over the SRAM columns, and are fed at bump
footprints on a 50 um pitch on M9. The static drop limit of 3% per rail is shared as 2.5% for the top's grid and
0.5% within a lane. Each SRAM is counted at 3 mW for IR analysis.
