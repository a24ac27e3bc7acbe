Integration notes
=================

The ASIC carries eight Hilda-PRSTX blocks, one per transmit path. Each block is a rectangle with its four lanes in
a column along the east side, the carrier and APB ports on the west edge, the feedback, occasion and scan ports on
the south edge, and ``clk_core``, ``sync_in``, ``rst_n`` and the DAC samples at mid-east. The die is 191.808 by
246.240 um. Ports, budgets and registers are in the Interface section.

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
``u_lane0`` to ``u_lane3`` to ``scan_out``. A chain holds 2,312 or 2,316 scan flops, 696 at the top and 404 or 405
in each lane. ``scan_mode`` is static and selects the scan_shift mode, in which every
branch runs on ``clk_core`` at 100 MHz and ``pclk`` is replaced by ``clk_core``. ``scan_en`` selects shift.
``scan_out`` carries nothing in functional mode.

Power
-----

The block's supplies are on M8 and M9 straps over the whole core, denser over the SRAM columns, and are fed at bump
footprints of 16 um on a 50 um pitch on M9, the two rails alternating from one bump row to the next. The static
drop limit of 3% per rail is shared as 2.5% for the top's grid and
0.5% within a lane. Each SRAM is counted at 3 mW for IR analysis.

Hand-off views
--------------

The top is handed to chip integration as a hard block. ``make handoff`` writes its views from the routed database
(``build/prstx/final.odb``) and collects them in ``build/prstx/handoff/set/``, with a manifest that gives the size
and SHA-256 of every file. The lane needs no views of its own at the chip level, because it is placed only inside
the top.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``prstx.gds``
     - layout, with the lanes' own GDS merged in. The kit has no layout for ``fakeram_256x64``, so those cells are
       empty.
   * - ``prstx.v``
     - final netlist, the lanes as instances of ``prstx_lane`` and the SRAMs as ``fakeram_256x64``
   * - ``prstx.lef``
     - abstract LEF
   * - ``prstx_SS.lib``, ``prstx_TT.lib``, ``prstx_FF.lib``
     - timing views, in libraries named ``prstx_SS``, ``prstx_TT`` and ``prstx_FF``
   * - ``prstx_SS.spef``, ``prstx_TT.spef``, ``prstx_FF.spef``
     - parasitics of the top's own nets
   * - ``prstx_handoff.sdc``
     - functional constraints for timing the block from its views
   * - ``manifest.txt``
     - file, size in bytes and SHA-256 of each file above

Each corner's view is written in a session of its own, with the parasitics extracted and the clock tree propagated.
With several corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the chip
level. The session reads the functional constraints without their ``set_driving_cell`` lines, because the timing
model would otherwise add the input driver's delay to every arc, the clock pin's included. The LEF is written in
the SS session. Figures that rest on the SRAMs' typical-only timing view are estimates.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The views relate every arc to ``clk_core`` or ``pclk``, the block's only clock pins. The constraints keep these two
clocks at the pins, propagated, and add a virtual ``clk_div4`` for the sender of the carrier and feedback ports and
the receiver of ``tready``.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ps)
     - setup uncertainty (ps)
   * - ``clk_core``
     - pin ``clk_core``
     - 941
     - 28.3
   * - ``pclk``
     - pin ``pclk``
     - 10,000
     - 300
   * - ``clk_div4``
     - virtual
     - 3,764
     - 113.0, to and from ``clk_core``

The block captures ``sN_axis_tdata``, ``sN_axis_tvalid``, ``fb_data``, ``fb_valid`` and ``prs_occasion``, and
launches ``sN_axis_tready``, on its own ``clk_div4``, which rises on every fourth ``clk_core`` edge and which
``sync_in`` aligns with the sender's divider. Timed from the views alone, these ports would be checked one
``clk_core`` period after launch. The constraints therefore state the ``clk_div4`` relation as multicycle paths
between ``clk_div4`` and ``clk_core``, with setup on the fourth ``clk_core`` edge after launch and hold on the
launch edge. The integrator must keep this relation, with its reason, when the block's ports are timed at the chip
level.

The port budgets are those of the section Interface, and they count from the clock at the block's registers. The
views already hold the block's own clock latency, so each budget is moved by the clock arrival at the register
that it counts from. Inputs add the late arrival to their maximum delay and take the early arrival as their
minimum, and outputs subtract the early arrival from their maximum delay and the late arrival from their minimum.
The arrivals are measured for every clock in each corner's session and stand at the head of the handed-over
``prstx_handoff.sdc``, which takes the corner from the library of the loaded view. The copy under
``constraints/`` has no arrivals and stops with an error when it is read on its own.

.. list-table::
   :header-rows: 1

   * - ports
     - clock in the hand-off constraints
     - arrival of the block's branch
   * - ``sN_axis_tdata``, ``sN_axis_tvalid``, ``sN_axis_tready``
     - ``clk_div4``
     - ``clk_div4_buf``
   * - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - ``clk_div4``
     - ``clk_div4_free``
   * - ``apb_*``
     - ``pclk``
     - ``pclk``
   * - ``sync_in``, ``scan_in``
     - ``clk_core``
     - ``clk_core_free``
   * - ``dac_data``, ``dac_valid``
     - ``clk_core``
     - ``clk_core_comb``

``rst_n`` and ``presetn`` are bounded to one period of their clock with no hold check, as in the block's own
constraints. ``scan_mode`` and ``scan_en`` are held at 0, as they were when the views were written, and the path to
``scan_out`` is cut. Outputs load 5 fF, and no input has a driving cell. There are no ``scan_shift`` views, so the
block's scan shift timing is not part of the hand-off.

Read-in test
~~~~~~~~~~~~

``make handoff-readin`` opens a fresh OpenROAD session at SS and again at FF. It reads the kit's technology LEF,
the set's ``prstx.lef``, one Liberty file, ``prstx_handoff.sdc`` and a wrapper netlist
(``tests/checks/handoff/prstx_wrapper.v``) that instantiates ``prstx`` with every port brought out. Nothing else of
the block is read. The test fails on any of these:

- a warning or error while the files are read or linked, which includes a constraint that matches nothing
- pins that differ between the LEF, the Liberty and the wrapper
- a missing ``clk_core``, ``pclk`` or ``clk_div4``, a clock pin that carries another clock, or any finding of
  ``check_setup`` (unconstrained endpoint, input without a delay)
- a port with no setup or no hold path, or a port that no budget names (the clock pins, ``scan_mode``,
  ``scan_en`` and ``scan_out`` are exempt)
- a missed budget, or a group whose checks do not fall 3,764 ps (``clk_div4``), 941 ps (``clk_core``) or
  10,000 ps (``pclk``) after launch for setup, and on the launch edge for hold

``make handoff-readin-bad`` takes the ``clk_div4`` relation out of the set's constraints with
``tests/checks/handoff/without_divided_clock.sed`` (the virtual clock, its uncertainty and the multicycle paths go,
and the ports are put on ``clk_core``) and passes only if the read-in then fails on the carrier ports' setup budget.
``make handoff-check`` runs both. ``HANDOFF_STAGE`` selects an earlier database (``detail``, ``global``), whose
views and reports go to ``build/handoff/STAGE/``.

Results
~~~~~~~

The set was written from the routed top of commit 6dabaaa, the layout of sign-off run ``top_signoff_final``, and read
in at SS and FF (``build/handoff/final/``). Both corners pass. Worst slack of each group, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``sN_axis_tdata``, ``sN_axis_tvalid``
     - 1,700
     - 1,303.5
     - 23.2
     - 1,628.2
     - 2.8
   * - ``sN_axis_tready``
     - 1,700
     - 1,549.1
     - 182.7
     - 1,762.8
     - 81.8
   * - APB inputs
     - 3,500
     - 5,021.8
     - 24.6
     - 5,626.9
     - 4.1
   * - APB outputs
     - 3,500
     - 5,613.7
     - 173.5
     - 5,920.2
     - 78.2
   * - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - 1,900
     - 1,185.4
     - 60.1
     - 1,469.3
     - 16.5
   * - ``sync_in``
     - 400
     - 288.8
     - 79.7
     - 402.8
     - 18.7
   * - ``dac_data``, ``dac_valid``
     - 380
     - 237.1
     - 188.5
     - 393.2
     - 83.7
   * - ``scan_in``
     - 470.5
     - 232.1
     - 49.2
     - 334.5
     - 10.3

``rst_n`` meets its one-period bound with 1,210.5 ps at SS and ``presetn`` with 10,077.7 ps. The clock arrivals at
the port registers that the SS session measured run from 284.6 ps (``clk_div4_free``) to 354.4 ps
(``clk_core_comb``) late, and 229.5 ps on ``pclk``.

Without the ``clk_div4`` relation the test failed as it must. At SS every carrier and feedback port was checked
941 ps after launch, and the carrier inputs missed their setup budget by up to 1,434.8 ps, ``tready`` by up to
1,189.2 ps and the feedback ports by up to 1,552.9 ps (302 faults). One period alone would give a miss of about
790 ps (1,700 + 28.3 - 941 ps), and the views add the path from the pin to the port register.

When the test was first written, on the first routed top (commit bb1f782), the views were compared with the layout's
own timing session on the same database. They agreed within 10 ps on every group but two. The APB outputs read
better from the views, because the views leave out the path from the APB reset synchronizer to ``apb_pslverr``,
which still has 5,312 ps of slack. ``scan_in`` read better in setup, because its first scan flops sit on
``clk_div4`` branches, which the block's own constraints give 113 ps of uncertainty. On that layout the FF hold
budget of two carrier bits was missed by 1.4 and 0.3 ps, because the views carry no credit for clock reconvergence
pessimism. The layout of commit 8ec42ef met it with 5.8 ps and that of commit 6dabaaa meets it with 2.8 ps. Other
bad inputs were each tried once on the views of the top after global routing, and each failed the test: a misspelt
port in the constraints, the ``create_clock`` of ``pclk`` removed, the timing arcs of ``sync_in`` removed from the
Liberty, the constraints without their arrivals, and an empty folder. A read-in at TT was run once by hand on that
first routed top and passed. No timing tool other than OpenROAD has read the set.
