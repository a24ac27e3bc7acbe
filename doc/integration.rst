Integration notes
=================

The ASIC carries eight Hilda-PRSTX blocks, one per transmit path. Each block is a hard macro of 190.944 by
246.240 um with its four lanes in a column along the east side and ten SRAMs in two columns along the west side.
The carrier and APB ports are on the west edge, the feedback, occasion and scan ports on the south edge, and
``clk_core``, ``sync_in``, ``rst_n`` and the DAC samples at mid-east. The Interface section gives the ports and
registers, and this section gives what the chip must provide and keep around the block.

Hand-off views
--------------

``make handoff`` writes one set for each level from the routed database that the sign-off run judges, in
``build/handoff/prstx/`` and ``build/handoff/prstx_lane/``. The chip places only the top, whose GDS and netlists
already contain the four lanes. The lane's set serves a reader who needs the inside of the top, for example for
LVS or timing into a lane.

Release 1.3 delivered the set of its ECO top from a folder of its own. From release 1.4 both levels are built from
the RTL again, and ``make handoff``, or ``make signoff``, writes both sets into ``build/handoff/``. The release
notes compare the sets of release 1.4 with those of release 1.3 view by view (Release 1.4, section Changes for the
integrator).

.. list-table:: Top (``prstx``)
   :header-rows: 1

   * - file
     - contents
   * - ``prstx.gds``
     - layout with the lanes' own GDS merged in. Every cell that is neither the kit's nor an SRAM carries the
       prefix ``prstx_``, so that via cells of two blocks do not clash in the chip's GDS. The kit has no layout for
       ``fakeram_256x64``, so those cells are empty.
   * - ``prstx.lef``
     - abstract, with pins, obstructions, and every M9 strap of ``VDD`` and ``VSS`` as a supply pin, those over the
       SRAM columns included (section Supplies and routing)
   * - ``prstx.v``
     - netlist for timing, without the cells that have no signal pin (taps, decap cells and fillers), the lanes as
       instances of ``prstx_lane`` and the SRAMs as ``fakeram_256x64``. The spare cells are in it.
   * - ``prstx_lvs.v``
     - netlist for LVS, every cell with its supply connections, the decap cells included
   * - ``prstx_SS.lib``, ``prstx_TT.lib``, ``prstx_FF.lib``
     - timing views of the functional mode, libraries ``prstx_SS``, ``prstx_TT`` and ``prstx_FF``
   * - ``prstx_scan_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views of scan shift, libraries ``prstx_scan_shift_SS`` and so on
   * - ``prstx_SS.spef``, ``prstx_TT.spef``, ``prstx_FF.spef``
     - parasitics of the top's own nets
   * - ``prstx_handoff.sdc``
     - functional constraints for the block alone, in a wrapper that brings every pin out as a port of the same name
   * - ``prstx_handoff_instance.sdc``
     - functional constraints for every ``prstx`` instance of a chip design
   * - ``prstx_handoff_scan_shift.sdc``
     - scan shift constraints for the block alone, in the same wrapper
   * - ``prstx_handoff_instance_scan_shift.sdc``
     - scan shift constraints for every ``prstx`` instance of a chip design
   * - ``prstx_clock_arrival.tcl``
     - clock arrival, early and late, at the port registers, for each mode and corner, which the constraint files
       read from the same folder
   * - ``spares.csv``
     - every spare cell of the top's own layout with its place and tied pins (section Spare cells and decap fill)
   * - ``manifest.txt``
     - level, commit, run, SHA-256 of the routed database, notes on the SRAMs, and the size and SHA-256 of every
       file

.. list-table:: Lane (``prstx_lane``)
   :header-rows: 1

   * - file
     - contents
   * - ``prstx_lane.gds``, ``prstx_lane.lef``
     - layout and abstract
   * - ``prstx_lane.v``, ``prstx_lane_lvs.v``
     - netlists for timing and for LVS
   * - ``prstx_lane_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - functional timing views, the ones that the top was built and signed off on
   * - ``prstx_lane_scan_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - scan shift timing views
   * - ``prstx_lane_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the lane
   * - ``prstx_lane_handoff_func.sdc``
     - functional constraints for the lane alone, in a wrapper that brings every pin out as a port of the same name
   * - ``prstx_lane_handoff_scan_shift.sdc``
     - scan shift constraints for the lane alone, in the same wrapper
   * - ``prstx_lane_clock_arrival.tcl``
     - clock arrival, early and late, at the lane's port registers, for each mode and corner, which both constraint
       files read from the same folder
   * - ``spares.csv``
     - every spare cell of one lane, with places in the lane's own frame
   * - ``manifest.txt``
     - as for the top

Each view was written in a session of its own for its mode and corner, with the parasitics extracted and the
clock tree propagated, so each corner must be timed with its own view. A view relates every arc to the
``clk_core`` or ``pclk`` pin and holds the block's clock latency in its arcs. The constraints therefore move each
port budget by the clock arrival at the register that the budget counts from. Inputs add the late arrival to their
maximum delay and take the early arrival as their minimum, and outputs subtract the early arrival from their
maximum delay and the late arrival from their minimum. The constraint files take the corner from the library name
of the loaded view, and they stop with an error when the arrival file of their level is not beside them. No file of
either set names a path outside its own folder, so a set can be read wherever it is copied.

The top's arrivals are measured in the sessions that write its views. The lane's functional views are those that
its own flow wrote for the top, so the lane's arrivals are measured in sessions of their own, one for each mode and
corner, on the lane's final database with the constraints and parasitics of the session that wrote the view. In
scan shift they equal the arrivals that the view sessions measured.

Chip timing
~~~~~~~~~~~

At the chip level ``prstx_handoff_instance.sdc`` is read after the chip's own clocks have been defined, so that
exactly one clock reaches the ``clk_core`` pin and one the ``pclk`` pin of every instance. For each instance it
names two generated clocks on the ``clk_core`` pin, ``INSTANCE.clk_core`` and ``INSTANCE.clk_div4`` (the path with
``/`` replaced by ``.``). The second rises on every fourth ``clk_core`` edge and is the block's own ``clk_div4``.
The carrier, feedback and occasion inputs and ``sN_axis_tready`` are timed against ``INSTANCE.clk_div4`` alone, and
the other ports against ``INSTANCE.clk_core``. A sender or receiver that ``sync_in`` keeps on the same edges is
then checked 3,764 ps after launch for setup and on the launch edge for hold. The chip must define its neighbours'
``clk_div4`` on those edges. Timed at one ``clk_core`` period, as the views alone would give, these ports miss their
budgets (section Checks of the views). The views' arcs hold no on-chip variation, so the file derates each
instance by 5% early and late, as the block's own constraints derate every cell. It also holds ``scan_mode`` and
``scan_en`` at 0 and removes the hold check through ``rst_n`` and ``presetn``.

In scan shift the chip loads the scan shift views and reads ``prstx_handoff_instance_scan_shift.sdc`` in the same
place, after its own shift clock. Exactly one clock must reach the ``clk_core`` pin of every instance, at 100 MHz or
slower, or the file stops with an error. For each instance it names one generated clock on that pin,
``INSTANCE.clk_core``, with the block's uncertainty in scan shift (300 ps setup, 8 ps hold), and derates the instance
by 5% as in func. It holds ``scan_mode`` and ``scan_en`` at 1 and ``pclk`` at 0 on every instance, because the views
were written in that state. The file reads ``prstx_clock_arrival.tcl`` from its own folder, so the chip's port
constraints that follow can move the 4 ns budgets of section Port budgets by the scan shift arrivals. The chip must
hold its own ``scan_mode`` and ``scan_en`` ports high as well. Section Scan gives the join of the chains of two
blocks.

The lane's constraints time one lane alone in a wrapper, and the chip needs them only for timing into a lane,
because the top's views contain the lanes. ``prstx_lane_handoff_func.sdc`` names two generated clocks on the lane's
``clk_core`` pin, ``INSTANCE.clk_core`` and ``INSTANCE.clk_div4``, as the top's instance constraints do. ``in_data``
and ``in_valid`` are timed against ``INSTANCE.clk_div4`` alone, from a ``clk_div4`` of the sender on the same edges,
so they are checked 3,764 ps after launch. The other ports are timed against ``clk_core``. The file derates the
lane's delay arcs by 5% early and late and holds ``scan_mode`` and ``scan_en`` at 0.

The block is signed off without crosstalk. ``make signoff`` runs the router's noise analysis on both routed levels
at SS and FF and fails when it names a net that a switching neighbour could flip ahead of a set or reset pin, a
clock gate enable or a block pin (an SRAM pin, a lane pin, or a port of the lane), so the delivered layouts have
none. The input buffers of ``rst_n`` and ``presetn`` are ``BUFx4`` and held against repair, because with the
``BUFx2`` that repair first chose the analysis found a neighbour that could flip the ``presetn`` net ahead of the
APB reset synchronizer.

Pins
----

Every signal pin of the top sits on the die edge, on M4 on the west and east edges and on M5 on the south edge.
The north edge has no pin. Positions are from the south-west corner of the die.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order along the edge
     - span (um)
   * - west
     - M4
     - ``s0_axis_*`` (``tdata``, ``tvalid``, ``tready``), then ``s1_axis_*``, ``s2_axis_*``, ``s3_axis_*``
     - y 4.9 to 145.3
   * - west
     - M4
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``,
       ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - y 162.5 to 238.9
   * - south
     - M5
     - ``prs_occasion``, ``fb_valid``, ``fb_data``
     - x 3.9 to 23.0
   * - south
     - M5
     - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - x 26.8 to 38.4
   * - east
     - M4
     - ``dac_data``, ``dac_valid``
     - y 49.3 to 110.8
   * - east
     - M4
     - ``clk_core`` (y 123.1), ``sync_in`` (y 128.0), ``rst_n`` (y 133.0)
     -

The lane is 108.0 by 54.0 um, with its signal pins on M4 on the west (157 pins) and east (36 pins) edges and its
supply pins on M6.

Supplies and routing
--------------------

The top's signal and clock wires stay on M7 and below, with the clocks on M5 and M6, and M8 and M9 carry power
alone. The LEF obstructs M1 to M9 over the whole outline, so no chip wire may cross the block on any layer, and the
chip reaches the block only at its edge pins and its M9 supply straps. Inside, the lanes' wires stay on M6 and
below, and M7 straps over each lane join the lanes' M6 supply pins to the top's M8.

The supply pins in the LEF are every M9 strap of the two rails, 26 rectangles of ``VDD`` (``USE POWER``) and 26 of
``VSS`` (``USE GROUND``), each 1.6 um wide. Six straps of each rail run over the full height of the core, 25 um
apart. Over the two SRAM columns (x below 50 um) the SRAMs' own grid draws four straps of each rail in every SRAM
row, each 26.6 um long. In the table x is the centre of a strap and y its extent.

.. list-table::
   :header-rows: 1

   * - rail
     - straps
     - x (um)
     - y (um)
   * - ``VDD``
     - full height
     - 59.36 to 184.36, every 25
     - 2.151 to 244.089
   * - ``VSS``
     - full height
     - 56.16 to 181.16, every 25
     - 2.151 to 244.089
   * - ``VDD``
     - SRAM columns
     - 7.36, 15.72, 36.088, 44.448
     - 8.56 to 35.16, and the same span 50, 100, 150 and 200 um higher
   * - ``VSS``
     - SRAM columns
     - 4.16, 12.52, 32.888, 41.248
     - 5.36 to 31.96, and the same span 50, 100, 150 and 200 um higher

Each SRAM strap is joined at both ends to M8 straps that run the full width of the core and meet every
full-height strap (Floorplan and placement, section Power grid). A bump must land on pins of its own rail. Over an
SRAM column a bump feeds only the strap lengths that its footprint covers, so a bump row there must lie within the
spans of the table, as those of the analysis below do.

The GDS draws the SRAM straps without a pin shape or a label, because the grid generator makes pin shapes of the
core grid's straps alone. The layout check takes each such rectangle of the LEF as a drawn strap of the same net
in the GDS.

The top's static drop was judged with 20 bumps of each rail, each a 16 um footprint on a 50 um pitch on M9, taken as
ideal sources. The bump rows lie at y = 25, 75, 125, 175 and 225 um. In the rows at y = 25, 125 and 225 um the VSS
bumps sit at x = 9.36, 59.36, 109.36 and 159.36 um and the VDD bumps at x = 34.36, 84.36, 134.36 and 184.36 um, and
in the other two rows the rails change places. The chip's bump map must feed the block at least as densely,
including the bumps over the SRAM columns, which land on the SRAM straps. ``make handoff-supply`` checks that every
feed point of the analysis (``signoff/prstx_bumps.toml``) lies on a pin of its own rail in ``prstx.lef``, and all
110 points of ``VDD`` and 115 of ``VSS`` do on the set of release 1.4 (run ``make_signoff_1_4``). On the set of release
1.3 they fell on 13 and 16 of the rails' rectangles, and the LEF as the writer gives it left 75 of them on no pin,
all of them over the SRAM columns. The 3% drop per rail is shared as 2.5% for the top and 0.5% within a lane, and
the two levels add to 2.60% on VDD and 2.26% on VSS (run ``make_signoff_1_4``). The chip's drop
ahead of the bumps is not part of these figures. Each SRAM is counted at 3 mW for the drop.

Clocks and sync
---------------

``clk_core`` (1.0625 GHz, constrained at 941 ps) comes from the radio's synthesizer to the mid-east pin.
``pclk`` runs at up to 100 MHz, asynchronous to every other clock. The block makes its ``clk_div2`` and
``clk_div4`` by gating ``clk_core``, so their edges are ``clk_core`` edges. At SS the block's clock reaches its
port registers 297 to 358 ps after the ``clk_core`` pin and 195 to 229 ps after the ``pclk`` pin
(read-in of run ``make_signoff_1_4``), and the views hold these arrivals.

``sync_in`` aligns the five dividers of the block with those of its neighbours: the L1 that sends the carriers, the
observation receiver and the other blocks. It must reach every block and every neighbour from one source, high for
exactly one ``clk_core`` cycle, within the 400 ps input budget at each block, so that all of them sample it on the
same edge *s*. A neighbour must restart its own ``clk_div4`` on the edge that samples the sync, so that it rises
on *s* + 4, *s* + 8 and every fourth edge after. After the block applies a sync, its ``clk_div4`` rises on
*s* + 8 and every fourth edge after, and from *s* + 8 the block and its neighbours take every transfer on the same
edges. The first carrier beat can be accepted on *s* + 12.

A sync that is in phase (a multiple of four edges after the last applied sync) changes nothing. One that is out of
phase while the block is stopped re-phases the dividers at no cost, by lengthening one divided cycle. One that is
out of phase while the block runs is a sync fault. The block then sets ``STATUS.sync_error``, drops every
``tready``, drops its runs, discards the open observation window and flushes the lanes, and it takes no carrier
beat, feedback sample or occasion until software clears the flag. An occasion or feedback sample driven on the
neighbours' last edge before *s* is lost, so the L1 must not drive ``prs_occasion`` then. Interface, section Sync
and alignment, gives every edge.

A sync is required after every core reset before any traffic, because the dividers leave reset on an edge that the
asynchronous ``rst_n`` sets. Where one shared sync serves a block that was reset alone while other blocks run, it
must come a multiple of four edges after the last sync, so that the running blocks find it in phase.

Zero-delay simulation
~~~~~~~~~~~~~~~~~~~~~

In a simulation without delays the block's divided clocks rise in the same time step as ``clk_core``, because
they are gated from it, and ``sN_axis_tready`` takes its new value before a neighbour clocked by a flop-made
``clk_div4`` samples it. Such a neighbour reads each ``tready`` one edge late. It counts a handshake on the edge
where ``tready`` rises, on which the block took nothing, so the first beat of every burst is lost and the block
later runs short of samples. In a chip simulation without delays, a neighbour's ``clk_div4`` must therefore be made
by gating ``clk_core`` as the block does, or the neighbour must take the block's outputs through a unit delay.
Timing and silicon are not affected. The neighbour bench (``make neighbour-bench``, commit b1616fe) passed 1,536
beats exactly once with either remedy and lost 32 of them with a flop-made ``clk_div4``.

Resets
------

``rst_n`` resets the core side and ``presetn`` the APB side. Both are asserted asynchronously and released inside
the block through synchronizers. ``clk_core`` may stop while ``rst_n`` is low. It must run for at least the
minimum low time of ``rst_n`` before ``rst_n`` rises, and from then on, because the reset sequence counts its edges.
``pclk`` must run for the release of ``presetn``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_n``
     - 2 ``clk_core`` periods (1,882 ps)
   * - ``presetn``
     - 2 ``pclk`` periods (20 ns at 100 MHz)

From power-up the sequence is:

#. Run ``clk_core`` and ``pclk`` and hold both resets low for at least their minimum time.
#. Release the resets. Edge *r* is the first ``clk_core`` edge after ``rst_n`` rises, and every core register runs
   from *r* + 25.
#. Write the configuration and ``COMMIT`` once ``rst_n`` has been released. These writes need the core side and
   complete from *r* + 25 on (section Software and the core reset).
#. Send a sync sampled on *r* + 25 or later. Syncs sampled on earlier edges of the reset are ignored.
   ``STATUS.aligned`` rises on *s* + 4.
#. Start traffic once ``STATUS.aligned`` and ``STATUS.config_valid`` read 1. The block fetches its configuration
   from the APB registers after every core reset, and ``config_valid`` shows that it holds a copy.

No port accepts a transfer while the logic behind it is in reset. ``tready`` is low from the first edge of a core
reset, and after the release it can rise on *s* + 8 of the first applied sync at the earliest. ``apb_pready`` is
low while ``presetn`` is asserted and for the two edges of its release. A core reset alone keeps the APB registers,
and ``presetn`` alone leaves the core side running with its copy until the APB side pushes its reset values. That
push also disarms an armed commit, and a run still pending then is dropped at its start edge, because
``RUN_LENGTH`` is 0. After ``presetn`` alone, software must write the configuration and ``COMMIT`` again before the
next occasion. The sections Clocks, resets and sync, and Interface give every edge.

Software and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB side sees the core reset through its own synchronizer, so no access waits for a core reset, whether
``clk_core`` runs or not. While the reset is seen, an access that needs the core side ends 7 ``pclk`` cycles
after its setup phase: a configuration write with no error, its value pushed to the core side after the reset, and every
other one (reads of ``COMMIT``, ``STATUS``, ``LOOP_PHASE_n``, ``LOOP_DELAY_n``, ``ESTIMATE_n`` and the capture
ranges, writes of ``COMMIT``, of a capture release and of a status clear) with a slave error and no effect. An
access that meets only the end of a reset is served. Interface, section Accesses during a core reset, gives the
edges and the table.

A CPU may therefore drive ``rst_n`` from a register on the same APB. Software must keep to these rules:

- Treat a slave error from an access that needs the core side, while the block may be in a core reset, as "not
  done". Read ``STATUS`` once the reset is over (``config_valid`` 1) and repeat the access. A commit, release or clear
  that ended with such an error may still have taken effect on one side of the reset, so write ``COMMIT`` again
  before the occasion that it is meant for.
- After ``rst_n`` has been released with ``clk_core`` running, an access that needs the core side may start at once.
  It waits until the core side runs, and behind the push that answers the fetch where that goes first, and then
  completes.
- Keep ``clk_core`` running while ``rst_n`` is high. With ``clk_core`` stopped and ``rst_n`` high, an access that
  needs the core side waits until the clock runs, so a CPU that gates ``clk_core`` from a register on the same APB
  must assert ``rst_n`` first, and run the clock again before it releases ``rst_n`` (section Resets), or start no
  such access while the clock is stopped.
- ``presetn`` resets the APB side, and every access to the block waits while it is asserted.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs load 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``scan_shift``
   * - ``sN_axis_tdata``, ``sN_axis_tvalid``
     - 1,700 ps input delay on ``clk_div4``
     - 4 ns on ``clk_core``
   * - ``sN_axis_tready``
     - 1,700 ps output delay on ``clk_div4``
     - 4 ns on ``clk_core``
   * - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - 1,900 ps input delay on ``clk_div4``
     - 4 ns on ``clk_core``
   * - ``apb_*`` inputs and outputs
     - 3.5 ns on ``pclk``
     - 4 ns on ``clk_core``
   * - ``dac_data``, ``dac_valid``
     - 380 ps output delay on ``clk_core``
     - 4 ns on ``clk_core``
   * - ``sync_in``
     - 400 ps input delay on ``clk_core``
     - 4 ns on ``clk_core``
   * - ``scan_in``, ``scan_out``
     - 470.5 ps (half a ``clk_core`` period), ``scan_out`` not timed
     - 4 ns on ``clk_core``
   * - ``rst_n``, ``presetn``
     - one period of ``clk_core`` and ``pclk``, no hold check
     - 4 ns on ``clk_core``

In ``scan_shift`` the ``clk_core`` pin carries a 100 MHz clock and ``pclk`` is not used.

The lane's constraints carry the lane's own budgets (Clocks, resets and sync, section Constraints). Each counts from
the mean clock arrival at the lane's registers on the branch that takes or launches it: ``clk_div4`` for ``in_data``
and ``in_valid``, the gated ``clk_core`` branch for ``out_data`` and ``out_valid``, and the free ``clk_core`` branch
for the other ports.

Scan
----

Eight chains run from ``scan_in[k]`` through the top's own segment and then through chain *k* of ``u_lane0`` to
``u_lane3`` to ``scan_out[k]``. A lockup latch (``DLLx1_ASAP7_75t_R``) ends every segment, so a chain passes five
of them, and a latch adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - chains
     - top segment
     - each lane's segment
     - scan flops
   * - 0, 1, 3, 4, 6
     - 696
     - 404
     - 2,312
   * - 2, 5
     - 696
     - 405
     - 2,316
   * - 7
     - 697
     - 405
     - 2,317

``scan_mode`` is static and selects scan shift: every root clock gate is held open, the dividers are bypassed,
``pclk`` is replaced by ``clk_core`` and the reset synchronizers are held released. ``scan_en`` high shifts and low
captures. Shift runs at up to 100 MHz on ``clk_core``. Chains 0 to 6 have an even length and pass a bit to ``scan_out``
with its polarity after as many shift cycles as the chain has flops. Chain 7 has 2,317 flops and inverts, because
every scan flop of the kit has only an inverting output. In ``func`` ``scan_out`` follows the last flop
of its chain and must not be used. The shift simulation of every chain on the final netlists passes (run
``make_signoff_1_4``). No spare flop is on a chain. No test patterns are handed over.

Chains of two blocks
~~~~~~~~~~~~~~~~~~~~

A chip joins chain *k* of one block to chain *k* of the next through wire and buffers only. ``scan_out[k]`` of the
first block drives ``scan_in[k]`` of the second, with no lockup latch or flop of the chip between them. The lockup
latch at the end of the block's own chain already gives the hold. It opens on the falling edge of ``clk_core``, so
``scan_out`` changes half a period after the rising edge on which the second block's first scan flop samples. A chip
latch would add nothing to that margin.

The chip read-in in scan shift (section Checks of the views) has both blocks' ``clk_core`` pins on one net. There the
join meets hold at FF by 5,194.3 ps and setup at SS by 3,989.2 ps (run ``make_signoff_1_4``). The join
therefore holds while the second block's ``clk_core`` pin sees the clock later than the first block's at FF by less
than that hold margin. At SS the join's own delay, together with any earlier arrival at the second block, must stay
under the setup margin. A flop of the chip in the join breaks the rule. Clocked from the chip's undelayed
``clk_core``, it launches on the edge on which the second block's first scan flop samples, but about 200 ps ahead of
that flop's clock at FF, and misses hold.

After the join the chip's ``scan_in[k]`` keeps the first block's 4 ns input budget and its ``scan_out[k]`` the last
block's 4 ns output budget, both on ``clk_core`` at 100 MHz. ``scan_out`` leaves on the falling edge, so that output
budget is met with only 180.6 ps at SS (run ``make_signoff_1_4``). The join itself has no budget of its own
and is timed as a path between the two instances. A joined chain passes ten lockup latches and has the flops of both
blocks:

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops after the join
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 4, 6
     - 4,624
     - same polarity
   * - 2, 5
     - 4,632
     - same polarity
   * - 7
     - 4,634
     - same polarity, since each block inverts once

Spare cells and decap fill
--------------------------

Both levels carry clusters of unused cells, so that a later fix can be made in the metal layers alone. The top holds
24 clusters of its own and each lane 16, each of 18 gates and a tie-low and a tie-high cell, so a block carries 480
spare cells at the top and 320 in each lane, 1,760 in all. The first clusters sit in the control logic and the others
spread over the registers. The spare check holds every register and clock gate of the top within 35 um of a cluster,
and of a lane within 20 um. Floorplan and placement, section Spare cells, gives the cells of a cluster and how the
clusters are placed.

Every level's hand-off set lists its spares in ``spares.csv``, one line a cell after a header line. The top's list
holds the top's own spares, and the lane's list the spares of one lane, placed in the lane's own frame, which hold
for each of ``u_lane0`` to ``u_lane3``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - column
     - content
   * - ``instance``
     - instance name, ``spare_NN_`` with the cluster number and then the cell kind and a count
       (``spare_03_nand2x1_1``) or ``tie_low`` and ``tie_high``
   * - ``master``
     - the kit's cell (``NAND2x1_ASAP7_75t_R``)
   * - ``x_um``, ``y_um``
     - place of the cell as in the level's DEF, in um from the south-west corner of the die
   * - ``orientation``
     - orientation as in the DEF
   * - ``cluster``
     - the cluster (``spare_03``), whose tie nets are ``spare_03_low`` and ``spare_03_high``
   * - ``tied_pins``
     - every signal pin on a tie net of the cluster, with the net's level (``A=high B=high``). A tie cell lists its
       own output.
   * - ``control_register_distance_um``
     - distance from the cell's centre to the nearest register of the level's control logic
   * - ``used_by``
     - the gate of a metal-only change that the spare carries (``eco_start_run``), empty for a free spare

Every input of a spare sits on one of its cluster's two tie nets, and every output is open. The inputs of the NAND
and AND gates and the set and reset pins of ``DFFASRHQNx1`` are tied high, every other input low, the flops' clocks
included. A metal-only change takes a spare in three steps:

#. Free each input that the change needs. A pin drawn on M1 reaches the tie net through a via of its own to M2,
   which is removed. A pin drawn on M2 (``RESETN``, ``SETN`` and the clock gate's ``CLK``) reaches it through M2
   wire, which is cut next to the pin.
#. Route the new signals to the freed inputs.
#. Connect the output, which has no net, to its loads.

A spare flop is clocked from the nearest leaf of the clock tree of the branch that it joins, so its clock input is
freed from the tie net first. Neither spare flop is a scan flop and neither is on a chain, so a flop that a change
uses is not scanned. The logic spares, the tie cells and the tie nets are dont_touch in the databases, so the flow's
repair, resizing and buffer removal leave them as placed. The spare flops are not marked, because the clock tree
builder stops on a held register, and they stay outside every clock net.

Release 1.5 uses 13 spares of the top, in clusters 04, 16 and 20, and none of the lane's. ``eco/spares.tcl`` puts
each gate of a change on the nearest free spare of its function and writes the mapping, which the spare check takes
so that it holds every other spare to its tie nets and lists the gate of each used one (``used_by``). Cluster 16,
beside the configuration and update logic, has no free NAND2, NOR2, OR2, AND2, AOI21 or OAI21 left, so a later
change there takes them from the next clusters.

After routing, fill puts the kit's decap cells (``DECAPx10`` down to ``DECAPx1``) into every gap where one fits, and
plain fillers into the narrower gaps, each threshold flavour's rows from cells of that flavour. The decap cells have
no signal pin, so they are in the GDS, the DEF and the LVS netlists and not in the timing netlists.

.. list-table::
   :header-rows: 1

   * - level
     - decap cells
     - decap area
   * - each lane
     - 10,379
     - 1,857 um²
   * - top, own layout
     - 23,233
     - 5,016 um²

No dynamic drop analysis was run on either level, so the decap cells' effect on supply noise is not measured. The
kit has no Liberty view of its decap cells, so no leakage of theirs is in the power figures.

Figures that rest on the SRAMs
------------------------------

The kit's ``fakeram_256x64`` has a typical-only timing view and no layout. Timing through the SRAMs carries twice
the derate of the other cells (10% early and late), and these figures are estimates:

- every slack of a path that starts or ends at an SRAM. On the ECO top of release 1.3 (run ``make_signoff_1_3``)
  the top's worst setup slack, +97.8 ps at SS, was one of them, at an address pin of the reference SRAM.
- the top's power and static drop, in which each SRAM counts at its Liberty power plus 3 mW
- the SRAMs' own power in the idle power figures

The manifest of the top lists, for each functional view, the ports whose worst setup or hold path starts or ends
at an SRAM. The SRAM cells of ``prstx.gds`` are empty, and LVS and DRC take them as their LEF pins.

Checks of the views
-------------------

``make handoff-check`` runs the checks below on the written sets, and each bad input, on which its check must
fail.

.. list-table::
   :header-rows: 1

   * - make target
     - check
     - bad input
   * - ``handoff-readin``
     - the top alone in a fresh OpenROAD session, in each mode at SS and FF, from the kit's technology LEF,
       ``prstx.lef``, one view, the mode's constraints and a wrapper (``tests/checks/handoff/prstx_wrapper.v``)
     - the constraints without the ``clk_div4`` relation
   * - ``handoff-chip``
     - two blocks and a neighbour that sends their carriers and feedback from a flop-made ``clk_div4``, timed at SS
       and FF with ``prstx_handoff_instance.sdc``
     - the same without the ``clk_div4`` relation, and the neighbour's ``clk_div4`` moved by 1, 2 and 3
       ``clk_core`` periods
   * - ``handoff-chip-scan``
     - the same chip in scan shift at SS and FF, with the chains of ``u_block0`` joined to those of ``u_block1``, the
       scan shift views, ``prstx_handoff_instance_scan_shift.sdc`` and the chip's 4 ns budgets at 100 MHz
     - a join through a flop of the chip, and the chip's constraints without ``scan_en`` held high
   * - ``handoff-flat``
     - the figures of the read-in against flat timing of the top's and the lane's netlists with the sets' parasitics
     - a fast view written in a session that also held the slow corner
   * - ``handoff-layout``
     - each level's GDS against its LEF, and every cell of the GDS either the kit's or under the level's name
     - a LEF pin moved by one row, and a GDS cell under the name that the merge gives it
   * - ``handoff-alone-prstx``, ``handoff-alone-prstx_lane``
     - each set alone, copied to a fresh folder under ``/tmp`` and read there in fresh OpenROAD sessions, in each mode
       at SS, TT and FF, from the kit's technology LEF, that folder and a wrapper (``prstx_lane_wrapper.v`` for the
       lane), after a search of every text file of the set for paths outside the folder
     - the lane's set with the constraints that release 1.0 delivered
   * - ``handoff-flat-lane``
     - the figures of the lane's read-in against the lane's final netlist with the set's parasitics, timed with the
       lane's own constraints
     - the lane's set with the functional arrivals of SS given for FF
   * - ``handoff-supply``
     - every feed point of the top's static drop analysis on a supply pin of its own rail in ``prstx.lef``
     - the LEF as the writer gives it, without the SRAM straps, and the LEF with its rails swapped. The same target
       runs the layout check on a LEF with one SRAM strap moved by one row

Tolerance of the flat comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At each port and check the model's slack must lie within a tolerance of the flat slack. The tolerance is the sum
of what the model leaves out, each measured at that port in flat timing. The top's terms were measured on the sets
of run ``make_signoff_clean``:

- the driving cell: the views are written without the ``BUFx4_ASAP7_75t_R`` that the constraints put on every
  input, so the term is the change of the flat slack when the driving cells are taken out of the constraints
  (a second flat session). It includes the driver's effect on the slew of the first stage and on the clock port.
  Measured: up to 37.9 ps at SS and 13.8 ps at FF (carrier inputs).
- the clock reconvergence credit: flat timing credits the clock path that a register and the reference register
  of an output budget share, and the views carry no such credit. The term is the credit in the flat path report.
  Measured: up to 46.0 ps at SS and 23.9 ps at FF (``dac_data``), 9.0 ps in scan shift.
- the clock arrival averaging: the hand-off constraints move each budget by the arrival at one reference register
  as the view's session measured it. The term is the change of that arrival in flat timing. Measured: 0.1 ps at
  most. It counts at most 1 ps, and a larger change is a fault of its own, because it means that the arrivals
  belong to another corner or mode.
- the uncertainty of the capturing branch: a port budgeted on ``clk_core`` whose first registers sit on a divided
  branch (``scan_in`` in func) is checked flat with that branch's 113 ps and by the model with 28.3 ps, so the term
  is the difference, 84.7 ps.
- the SRAM derate is in both, since the views were written with it, and adds no term.
- 2 ps for the interpolation in the model's tables and the rounding of the reports to 0.01 ps. The largest
  residual beyond the measured terms was 0.9 ps.

``rst_n`` and ``presetn`` are not compared in func, because their bound ignores the clock latency, which no
model holds. The read-in of the block alone judges them.

The lane's comparison times the lane's final netlist alone with the parasitics of its set and its own constraints,
and its tolerance has the same terms, measured again at each port on every set. The figures below come from the
lane's set of run ``make_signoff_1_1``, the lane of releases 1.0 to 1.3:

- the driving cell: up to 18.7 ps at SS and 8.2 ps at FF (``scan_in[4]``).
- the clock reconvergence credit: up to 17.7 ps at SS and 10.2 ps at FF (``out_data``), and 10.6 ps in scan shift
  at SS (``scan_out``).
- the clock arrival averaging: 0.0 ps, since the comparison chooses the same reference registers as the sessions
  that measured the arrivals.
- the uncertainty of the capturing branch: ``scan_in[0]`` to ``scan_in[3]`` are budgeted on ``clk_core`` and first
  taken on the lane's ``clk_div4`` branch in func, so the term is 84.7 ps.
- 2 ps for the interpolation and the rounding. The largest residual beyond the measured terms was 0.15 ps.

Every port of the lane is compared, ``rst_n`` included, because the lane's constraints give it a budget from the
clock arrival like the other inputs.

The read-in fails on a warning or error of any read, pins that differ between the LEF, the view and the wrapper, a
missing clock, any finding of ``check_setup``, a port without a setup or hold path or without a budget, a missed
budget, or a check that does not fall one period of its clock after launch (3,764 ps on ``clk_div4``). The read-in
of a set alone also fails where a text file of the set names a path outside its folder (an absolute path, a parent
or home folder, an environment variable, or a file that a script reads from the reader's working folder), or where
a Liberty, constraint or Tcl file of the set is read by no session. The chip read-in in scan shift also fails on a
chip port or block pin that is not held in shift, and on a join path that does not pass the other block's scan pin.
Paths from ``scan_out``, which leaves on the falling edge, are checked half a period after launch. ``make
handoff-chip-scan`` runs it, and the targets in ``HANDOFF_SCAN_BAD_TARGETS`` run its bad inputs.

On the sets of release 1.4 (run ``make_signoff_1_4``) the top's smallest margins in the functional read-in are
7.3 ps of hold at FF and 194.3 ps of setup at SS. On the sets of release 1.3, whose top was
the ECO top, every part of ``make handoff-check`` passed in run ``make_signoff_1_3``, and every bad input failed.
There the top's smallest margins were 6.5 ps of hold on the carrier inputs at FF and 198.4 ps of setup on
``scan_in`` at SS, and ``rst_n`` met its bound with 1,221.2 ps at SS. The top's figures below describe the layout
of release 1.1.

Every part of ``make handoff-check`` passed in run ``make_signoff_1_1`` (commit 2156b4d, release 1.1), on the sets
written from layouts equal byte for byte to those of release 1.0: the read-in of the block alone in both modes at SS
and FF, the chip with two blocks and the flop-made neighbour at SS and FF, the flat comparison in both modes at SS
and FF, the layout checks of both levels, and the checks below that came with release 1.1. Every bad input failed
as it must. The figures of the checks that release 1.0 had are the same as in its run ``make_signoff_final``. Worst slack of each group in the functional read-in, in ps:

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
     - 1,138.3
     - 58.6
     - 1,550.6
     - 20.5
   * - ``sN_axis_tready``
     - 1,700
     - 1,579.5
     - 172.0
     - 1,767.3
     - 73.3
   * - APB inputs
     - 3,500
     - 4,935.2
     - 150.6
     - 5,591.8
     - 62.6
   * - APB outputs
     - 3,500
     - 5,314.9
     - 122.0
     - 5,771.9
     - 51.0
   * - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - 1,900
     - 1,259.5
     - 104.5
     - 1,506.4
     - 38.5
   * - ``sync_in``
     - 400
     - 251.1
     - 106.5
     - 386.6
     - 34.1
   * - ``dac_data``, ``dac_valid``
     - 380
     - 269.3
     - 95.6
     - 406.5
     - 35.4
   * - ``scan_in``
     - 470.5
     - 158.2
     - 90.2
     - 310.9
     - 30.6

``rst_n`` meets its one-period bound with 1,213.9 ps at SS and ``presetn`` with 9,938.9 ps. In the chip the
neighbour's paths meet every budget with at least 1,102.2 ps of setup and 124.6 ps of hold at SS. The bad inputs
failed on these items in the same run:

.. list-table::
   :header-rows: 1

   * - bad input
     - first fault and count
   * - ``clk_div4`` relation taken out (block alone)
     - ``fb_data[31]``: max check 941.0 ps after launch, not 3,764; 301 faults at SS
   * - the same in the chip
     - ``u_block1/prs_occasion`` misses its setup budget by 1,409.9 ps; 1,196 faults at SS
   * - neighbour's ``clk_div4`` moved by 1, 2, 3 periods
     - hold checks 941, 1,882 and 2,823 ps before launch; 1,200, 1,788 and 1,784 faults at SS
   * - FF view from a session that also held SS
     - 716 ports over the tolerance in the flat comparison at FF
   * - LEF pin moved by one row
     - a pin shape of the GDS on M4 in no LEF pin; 3 faults
   * - via cell under the merge's name
     - ``VIA_VIA12`` is neither a kit cell nor under the name ``prstx``

The read-in of each set alone and the lane's comparison came with release 1.1 and passed in run ``make_signoff_1_1``.
The lane's read-in and comparison figures below, and the first fault and count of each of its bad inputs, were the
same in run ``make_signoff_1_3``, and they describe the lane of releases 1.0 to 1.3. Neither set named a path outside
its folder, and every read of the two copies, in both modes at SS, TT and FF, passed. Worst slack of each group in the
lane's functional read-in, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``in_data``, ``in_valid``
     - 1,882
     - 1,470.4
     - 60.1
     - 1,617.2
     - 15.7
   * - ``run``, ``cfg_gain``, ``upd_*``, ``sync_in``, ``rst_n``, ``scan_in``
     - 470.5
     - 261.5
     - 39.2
     - 350.1
     - 9.3
   * - ``out_data``, ``out_valid``
     - 470.5
     - 245.0
     - 96.2
     - 348.8
     - 38.6

In scan shift the lane's inputs meet their 4 ns with at least 5,410.5 ps of setup at SS and 9.3 ps of hold at FF.
Its outputs meet theirs with 479.4 ps of setup at SS, on ``scan_out``, which the lockup latch launches on the falling
edge, and 37.5 ps of hold at FF. The lane's comparison passed in both modes at SS and FF. Its closest ports were
``scan_in[0]`` to ``scan_in[3]`` in func, whose model slack lay up to 95.5 ps above the flat one at SS, 98% of their
tolerance and nearly all of it the uncertainty of the ``clk_div4`` branch. The new bad inputs failed on these items:

.. list-table::
   :header-rows: 1

   * - bad input
     - first fault and count
   * - the lane's set with the constraints of release 1.0
     - ``prstx_lane_func.sdc``, line 61, names ``/opt/signoff/sdc.tcl``; 2 faults, one in each constraint file. Every
       read-in session of the copy failed as well, with 718 faults in func and 730 in scan shift, the first a pin of
       the lane's clock unit that the wrapper does not have.
   * - the functional arrivals of SS given for FF
     - ``in_data[31]`` setup: 1,614.6 ps in the model and 1,679.8 ps flat, 65.2 ps apart against a tolerance of
       7.0 ps; 360 port checks over the tolerance at FF, and the arrivals of three clocks 61.5 to 69.2 ps from those
       of flat timing

The read-in of a set alone reads its LEF, views and constraints from the copy. The netlists and parasitics of the
lane's set are read in place by the lane's comparison, and those of the top's set by the flat comparison.

The chip read-in in scan shift passed at SS and FF in run ``make_signoff_1_1``, and both of its bad inputs
failed. Worst slack of each group of both blocks, in ps:

.. list-table::
   :header-rows: 1

   * - ports
     - from or to
     - SS setup
     - FF hold
   * - ``sN_axis_tdata``, ``sN_axis_tvalid``
     - neighbour
     - 8,752.5
     - 52.0
   * - ``sN_axis_tready``
     - neighbour
     - 8,462.7
     - 93.6
   * - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - neighbour
     - 9,087.0
     - 55.0
   * - APB inputs
     - chip ports
     - 4,409.1
     - 58.8
   * - APB outputs
     - chip ports
     - 5,308.8
     - 39.1
   * - ``sync_in``, ``presetn``
     - chip ports
     - 5,390.2
     - 34.1
   * - ``dac_data``, ``dac_valid``
     - chip ports
     - 5,415.0
     - 41.2
   * - ``scan_in`` of ``u_block0``
     - chip ports
     - 5,416.0
     - 30.6
   * - ``scan_out`` of ``u_block0`` to ``scan_in`` of ``u_block1``
     - join
     - 3,915.2
     - 5,219.5
   * - ``scan_out`` of ``u_block1``
     - chip ports
     - 125.4
     - 5,139.3

The neighbour's paths meet their 4 ns budgets with at least 4,481.3 ps of setup at SS and 13.3 ps of hold at FF.
The bad inputs failed on these items:

.. list-table::
   :header-rows: 1

   * - bad input
     - first fault and count
   * - join through a flop of the chip on its undelayed ``clk_core``
     - ``u_block1/scan_in[7]`` misses hold by 126.1 ps at FF, every chain by 122.7 to 129.9 ps; 56 faults, the first
       of them join paths that no longer pass the other block's pin
   * - the chip's constraints without ``scan_en`` held high
     - port ``scan_en`` is held at X in shift, not 1; 3 faults at SS, with ``check_setup``'s input without a delay

No timing tool other than OpenROAD and the router has read the set. The joined chains were timed but not simulated,
since the shift simulation runs the chains of one block. Capture, with ``scan_mode`` high and ``scan_en`` low, is
timed by no view.
