Clocks, resets and sync
=======================

Every level (the top and each of the four lanes) has one clock unit next to its ``clk_core`` pin. Each branch of
the unit leaves through its own root clock gate (``ICGx4_ASAP7_75t_R``), and every gate takes ``clk_core`` straight
from the pin. A divided clock is ``clk_core`` with pulses left out: the gate of a ``clk_div4`` branch passes one
``clk_core`` pulse in four, and that of a ``clk_div2`` branch one in two. The divider is a two-bit count on the free
branch that only decides which pulses pass.

Two properties follow. In a zero-delay simulation (RTL and netlists without delays alike) every branch rises in the
same step as every other, so a register on a divided branch takes the value that a ``clk_core`` register held
before the same edge, as timing and silicon do. In layout every root is the same cell fed from the same net, so the
roots leave the unit within a few picoseconds of each other in both modes and the trees can be built to one
insertion target.

The top alone owns the reset synchronizer, the reset sequence and the sync control. From there the core reset and
the sync travel to all five clock units through the same number of ``clk_core`` flops, so all five dividers keep
one phase.

Clocks
------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period (ps)
     - setup / hold uncertainty (ps)
     - mode
   * - ``clk_core``
     - port ``clk_core``
     - 941
     - 28.3 / 8
     - func
   * - ``clk_core_free``, ``clk_core_gated`` (lane), ``clk_core_comb`` (top)
     - root gates, ``-combinational``
     - 941
     - 28.3 / 8
     - func
   * - ``clk_div2``
     - lane root gate, ``-edges {1 2 5}``
     - 1,882
     - 56.5 / 8
     - func
   * - ``clk_div4`` (lane), ``clk_div4_free``, ``clk_div4_buf``, ``clk_div4_loop`` (top)
     - root gates, ``-edges {1 2 9}``
     - 3,764
     - 113.0 / 8
     - func
   * - ``pclk``
     - port ``pclk``, top only
     - 10,000
     - 300 / 8
     - func
   * - ``clk_core``
     - port ``clk_core``
     - 10,000
     - 300 / 8
     - scan_shift
   * - ``clk_core_free``, ``clk_core_gated``, ``clk_core_div2``, ``clk_core_div4`` (lane), ``clk_core_free``,
       ``clk_core_comb``, ``clk_core_div4_free``, ``clk_core_buf``, ``clk_core_loop`` (top)
     - root gates, ``-combinational``
     - 10,000
     - 300 / 8
     - scan_shift

Every generated clock has ``clk_core`` (the port) as source and its master's name as prefix, so the specification's
limits for ``clk_core*``, ``clk_div2*`` and ``clk_div4*`` apply to it. A divided clock keeps the high phase of one
``clk_core`` pulse (470.5 ps), which the ``-edges`` lists state. Paths between the ratios are timed at one
``clk_core`` period, from the last ``clk_core`` edge before a divided edge.

The static timer takes the output of a clock gate whose enable or test enable is held at 1 for a constant and
passes no edge through it. This holds for the free branch in func (enable tied high) and for every gate in
scan_shift, so those branches are clocks of their own, named at the gate. Each is created at the gate output with
``clk_core`` as source, and its latency still includes the gate's own delay. A hold path into the top's free branch
at FF on the final layout (``make handoff-hold-path``, ``cfg_run_length[0]`` to ``cfg_run_length[3]``, slack 11.0 ps)
shows the free gate ``u_clocks.u_gate_free.u_icg`` with 14.0 ps at launch and 16.5 ps at capture, and the lane's
``sync_in`` to ``sync_pulse`` path shows its free gate with 21.0 and 26.4 ps. So the free branch is timed with the
same gate delay as the gated branches, and its hold figures carry no offset.

Clock units
-----------

.. list-table:: Branches
   :header-rows: 1

   * - unit
     - branch
     - gate enable
     - carries
   * - lane
     - ``clk_core_free``
     - tied high
     - port registers of ``rst_n``, ``run``, ``sync_in``, ``upd_*``, ``cfg_gain``, the NCO, the delay register, lane
       control, the clock unit's own registers
   * - lane
     - ``clk_core_gated``
     - open state
     - handoff 2, CORDIC, gain trim, ``out_data``
   * - lane
     - ``clk_div2_gated``
     - next edge is a ``clk_div2`` edge, and open
     - handoff 1, HB2
   * - lane
     - ``clk_div4_gated``
     - next edge is a ``clk_div4`` edge, and open
     - input register, Farrow, HB1
   * - top
     - ``clk_core_free``
     - tied high
     - reset sequence, sync control, update and per-lane registers (their fields behind two gates of their own),
       configuration crossing and copy, gating requests
   * - top
     - ``clk_core_comb``
     - combiner open state
     - combiner and ``dac_*`` registers
   * - top
     - ``clk_div4_free``
     - next edge is a ``clk_div4`` edge
     - run control, feedback and occasion input registers, wake logic
   * - top
     - ``clk_div4_buf``
     - next edge is a ``clk_div4`` edge, and buffers open
     - carrier buffers, lane input registers
   * - top
     - ``clk_div4_loop``
     - next edge is a ``clk_div4`` edge, and loop open
     - reference, correlator, estimator, loop filter
   * - top
     - ``pclk_muxed``
     - none (``prstx_clock_mux``)
     - APB registers, ``clk_core`` in scan_shift

The gate of the free branch has its enable tied high. It is kept so that every root has the same cell and delay,
and synthesis and the layout flow must keep it (don't-touch on ``u_clocks/u_gate_free/u_icg`` at both levels).
``scan_mode`` drives the test enable of every root gate, so in scan_shift every branch carries ``clk_core`` and the
divider and the idle gating are bypassed. The top's ``pclk`` branch is the only root that is not a gate. Its mux
(``INVx2_ASAP7_75t_R`` and ``AO22x2_ASAP7_75t_R`` with a static select) takes ``clk_core`` in scan_shift.

The top's ungated branch also carries the configuration copy and the update registers, which hold their values
while the chip idles. Synthesis therefore gives every group of at least 8 top registers that share an enable a kit
clock gate (``ICGx2``) on the branch it sits on, 48 gates for 555 bits in the build of commit 6dabaaa, 45 of them in
the configuration copy. These gates are not roots. They stay in the RTL's clock domains, take no SDC clock of their
own and open only in the cycles in which their registers load. Their test enables are joined to ``scan_en`` where
the chains are stitched, so every register behind them shifts. Their trees are built before the branch trees, so
the branch tree balances the registers behind a gate against the others (Floorplan and placement, section Clock
balancing).

The 704 bits of the update fields run behind two ``prstx_clock_gate`` instances of their own on ``clk_core_free``:

.. list-table:: Gates of the update fields
   :header-rows: 1

   * - gate
     - enable
     - test enable
     - registers behind it
   * - ``u_update.u_fields_clockgate``
     - ``commit_load``, ``loop_load`` or ``reset_top``
     - ``scan_en``
     - ``fcw_q``, ``phase_q`` and ``delay_q`` of the update register, 352 bits
   * - ``u_update_clockgate``
     - ``update_load`` or ``reset_top``
     - ``scan_en``
     - the per-lane copies ``upd_fcw``, ``upd_phase`` and ``upd_delay``, 352 bits

``commit_load`` is an occasion while a commit is armed, and ``loop_load`` a loop update request, both in a cycle
with ``div_count`` 0. Each enable is therefore the load condition of the registers behind its gate, so a gate passes
exactly the edges on which its registers may load and stays closed while the chip idles. The registers keep their
load enables, and an edge that the gate passes without a load (a commit whose select leaves a field out) reloads
their own value. Like the synthesis gates, these gates are not roots and take no SDC clock, and their instance names
end in ``clockgate``, so the layout builds their trees with those of synthesis. The gates leave the update's edges
as they were: the copies and ``upd_strobe`` change on the same edge, and the lanes see the same values on that edge.

Each lane's gain queue (Lane, section Gain trim) runs behind a third such gate, ``u_gain_queue.u_queue_clockgate``
on the lane's ``clk_core_free``. Its enable is ``reset``, or ``run`` at the port register differing from the
queue's last copy of it, or a start in the queue's start line, which are all the edges on which the queue's 85
registers can change, so the gate is closed while the lane idles and the queue behaves as if it took every edge.
Its test enable is the lane's ``scan_en``, and its tree, like those at the top, is built before the branch tree.

The enables of the update gates are decoded from registers of three branches, all on the pin's ``clk_core``: ``armed_q``,
``div_count``, ``reset_top`` and ``load_q`` on ``clk_core_free``, the occasion input registers on
``clk_div4_free`` and ``update_request`` of the loop filter on ``clk_div4_loop``. None comes from ``pclk``. The
gates' clock pins sit ahead of their inner trees, so the enable paths are timed one ``clk_core`` period from the
launching edge to a clock pin that is earlier than the registers' own.

The reset term opens the fields' gate on every edge of a core reset, which no other term does.
``armed_q`` is cleared on the first edge of the reset and ``update_request`` on the first ``clk_div4`` edge, so
without the term the fields would keep their values through the reset and the first strobe after it would carry
them to every lane.

In ``scan_shift`` the test enable of these gates, as of the synthesis gates, is held at 1, and every register behind
them shifts. The open timer then passes no edge through the gates, so the registers behind them and the lane pins
``upd_fcw``, ``upd_phase`` and ``upd_delay`` are untimed in that mode in a plain session of it. The router's timer,
the flat timing of the project and the sign-off command time them. In scan capture (``scan_mode`` 1, ``scan_en`` 0)
the root gates are held open, and these two gates follow their enables as decoded from the shifted-in state. A
capture with an enable stuck at 0 therefore leaves a different state in the chains. An enable stuck at 1 cannot be
seen by a scan test, because the extra edge reloads each register's own value. Release 1.2 opened the fields' gate
in every cycle with ``div_count`` 0 and took ``scan_mode`` as the test enable of both gates. The checks of these
gates are given in Verification, sections Update gate check and Scan capture check.

.. list-table:: ``prstx_lane_clocks``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``
     - in
     - 1
     - lane pin
   * - ``scan_mode``
     - in
     - 1
     - static, holds every gate open
   * - ``reset``
     - in
     - 1
     - output of the lane's ``rst_n`` port register, active high
   * - ``sync_pulse``
     - in
     - 1
     - output of the lane's ``sync_in`` port register, with no further flop
   * - ``gate_open``
     - in
     - 1
     - level on ``clk_core_free``, taken on a ``clk_div4`` edge
   * - ``clk_core_free``, ``clk_core_gated``, ``clk_div2_gated``, ``clk_div4_gated``
     - out
     - 1 each
     - branches
   * - ``div_count``
     - out
     - 2
     - register on ``clk_core_free``, 0 in the cycle that starts at a ``clk_div4`` edge
   * - ``gates_open``
     - out
     - 1
     - register on ``clk_core_free``, 1 in every cycle of a ``clk_div4`` period in which the gated branches run

.. list-table:: ``prstx_top_clocks``
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_core``, ``pclk``
     - in
     - 1 each
     - top pins
   * - ``scan_mode``
     - in
     - 1
     - as in the lane, and selects ``clk_core`` for ``pclk_muxed``
   * - ``reset``
     - in
     - 1
     - ``reset_top`` of the reset control
   * - ``sync_pulse``
     - in
     - 1
     - ``top_sync`` of the sync control
   * - ``combiner_open``, ``buffers_open``, ``loop_open``
     - in
     - 1 each
     - levels on ``clk_core_free``, taken on a ``clk_div4`` edge
   * - ``clk_core_free``, ``clk_core_comb``, ``clk_div4_free``, ``clk_div4_buf``, ``clk_div4_loop``, ``pclk_muxed``
     - out
     - 1 each
     - branches
   * - ``div_count``
     - out
     - 2
     - as in the lane
   * - ``gates_open``
     - out
     - 3
     - ``{loop, buffers, combiner}``, as in the lane

The top keeps the same two-bit count as the lanes although it has no ``clk_div2`` branch, so all five dividers are
alike.

Gate enables
------------

A gate passes a rising edge of ``clk_core`` when its enable or test enable was high in the low phase before that
edge. Every enable is a register on ``clk_core_free`` that is high exactly in the ``clk_core`` cycle before each edge
that its gate passes. It is decided one cycle earlier still, from the next values of the count and its target,
assuming that no sync pulse comes in between:

- ``clk_div4`` enables: the next count is 3, and the branch is open.
- ``clk_div2`` enable: the next count is odd and steps on the following edge, and the branch is open.
- gated ``clk_core`` enables: the branch is open.

A sync pulse can hold the count on the very edge that follows it. A count of 3 is never held (a sync that finds
count 3 is in phase), but one of 1 can be, so in the lane a sync pulse with the count other than 3 withdraws the
``clk_div2`` enable for that one edge. This is the only enable with a term after its register.

The open state of a branch changes only on a ``clk_div4`` edge. It takes the open request that is present in the
cycle with count 2, so all gated branches of a level switch on the same ``clk_div4`` edge and pass or block whole
``clk_div4`` periods (4, 2 and 1 pulses in a lane). While ``reset`` is asserted the open state is forced to 1, and
the divided branches keep dividing.

Divider phase and sync
----------------------

``div_count`` is 0 in the ``clk_core`` cycle that starts at an edge where ``clk_div4`` rises, and counts 0, 1, 2, 3.
``clk_div2`` rises at counts 0 and 2.

The ``clk_core`` edge on which the top's ``sync_in`` register captures a high level is edge 0. The sync then passes
these registers, all on ``clk_core_free``:

.. list-table::
   :header-rows: 1

   * - edge
     - top
     - lane
   * - 0
     - ``sync_capture`` (pin register)
     -
   * - 1
     - ``apply`` (decision)
     -
   * - 2
     - ``top_stage``
     - per-lane register next to the lane's ``sync_in`` pin
   * - 3
     - ``top_sync`` into the top clock unit
     - the lane's ``sync_in`` port register, into its clock unit
   * - 4
     - every clock unit sets its phase target to 0
     - same edge

Because the depth is 4, the preset is 4 mod 4 = 0, and after an applied sync every divider has ``clk_div4`` rising on
edges 0, 4, 8 and so on, and ``clk_div2`` on edges 0, 2, 4. A neighbour that restarts its dividers on the edge that
samples the same sync has the same phase.

In the cycle after edge 0 the sync control compares the new sync with the phase of the last sync that it sent. It
keeps that phase in a count of its own, because a sent sync has moved the dividers only up to seven edges later.
Every sync is followed at once, as the neighbours follow it:

- In phase, with the block aligned: nothing is sent, and the NCOs keep running.
- Out of phase, or any sync while the block is not aligned: the sync is applied as above, and the NCOs restart from
  zero on it. The first sync after a reset is sent even in phase, so that the NCOs of every block restart on the
  same sync. ``aligned`` rises on edge 4.
- Out of phase while the block is aligned and was running in the cycle that ends on edge 0 (``running_q``): the
  sync is applied all the same, and ``sync_error_set`` is high in the cycle after edge 0. The core side's sticky
  ``STATUS.sync_error`` holds the fault until software clears it.

``sync_error_set`` needs ``aligned``, so a sync that finds the block not aligned is never a fault. This covers the
first sync after a core reset, and any other sampled before its edge 4, also when the block counts as running then
(a capture read that met the reset is asked again after the release and keeps the loop busy).

From edge 0 to the re-phase the block's ``clk_div4`` still rises once on its old phase, on edge 4 - *c* for a sync
*c* edges off. A neighbour restarted on the sync has no edge there, so the sync control raises ``traffic_hold`` in
the cycles that end on edges 1 to 3 of every applied sync, and the divided ports take nothing on that edge. The
same hold stands while the block is not aligned, while ``STATUS.sync_error`` is set, and from a fault until the
lanes have flushed (``fault_flush``), which also blanks the lane outputs at the combiner. The Interface section
gives the edges at the ports and the Top control section the units that the hold stops.

A unit applies a re-phase by holding its count until the count meets the target, for at most 3 cycles, and passes
no divided edge while the count holds. A divided cycle therefore only lengthens, by 1 to 3 ``clk_core`` cycles, and
never shortens. The count is held at 0, 1 or 2, never at 3. Only while reset is asserted does a sync make the count
jump straight to 0, so that the sync of the reset sequence also gives a known phase in a simulation that starts from
unknown values. The jump edge passes no ``clk_div4`` edge unless the count was stepping from 3 anyway.

A lane's flush keeps its gates open for up to 261 ``clk_core`` cycles after ``run`` falls at its port register. The
sync control counts the lanes as running from the top's ``run`` request until 264 cycles after ``run`` falls at the
top's run pin register, so an out-of-phase sync during a flush is a fault. A re-phase while the lanes hold samples
lengthens a divided cycle inside their pipeline, and handoff 2 then repeats a sample, which is why the combiner
drops the lane outputs until the flush after a fault has ended.

Resets
------

``rst_n`` resets the core domain of every level and ``presetn`` the APB domain. ``rst_n`` clears the reset
synchronizer (``prstx_sync2``) of the reset control at once and is released on the second rising edge of
``clk_core_free`` after it rises. ``presetn`` has its own synchronizer in the APB registers. In scan_shift,
``scan_mode`` holds both released.

The core reset runs a fixed sequence. Edge numbers below count from r, the first ``clk_core`` edge on which the
synchronizer's first stage takes ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - r + 1
     - synchronizer output released, the sequence counter starts at 0
   * - r + 9
     - the counter reaches 8 and sends the reset sync into the sync control, as if ``sync_in`` had been captured on
       this edge
   * - r + 12
     - ``top_sync`` and the lanes' ``sync_in`` port registers carry the reset sync
   * - r + 13
     - the counts of all five units jump to 0
   * - r + 17, r + 21
     - ``clk_div4`` edges of the new phase with reset still asserted
   * - r + 22
     - ``core_hold`` and ``reset_early`` fall
   * - r + 23
     - per-lane ``rst_n`` registers rise, ``top_stage`` falls
   * - r + 24
     - lane ``rst_n`` port registers and ``reset_top`` fall
   * - r + 25
     - first edge on which every core register runs, a ``clk_div4`` edge (count 0)

So after a reset the phase is the one that a ``sync_in`` captured on edge r + 25 would give, which has no relation
to the neighbours' phase because ``rst_n`` is asynchronous. The gates are open through the first ``clk_div4`` period
after the release and follow their requests from the ``clk_div4`` edge at r + 29.

Assertion runs from h, the first edge after ``rst_n`` falls:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - h
     - ``reset_early`` rises
   * - h + 5
     - ``core_hold`` rises
   * - h + 6
     - per-lane ``rst_n`` registers fall, ``top_stage`` rises
   * - h + 7
     - ``reset_top`` and the lanes' ``rst_n`` port registers rise, so the core registers see reset from edge h + 8

``reset_early`` feeds the carrier buffers, which hold ``tready`` low while it or ``reset_top`` is high. Its lead of 7
edges makes ``tready`` low on the ``clk_div4`` edge before the first one that takes ``reset_top``, in every divider
phase and also in a ``clk_div4`` period that a re-phase has lengthened by 3 cycles. ``core_hold`` rises only after
``reset_early`` has been high for four cycles in a row, so the lead holds also for a reset that comes back during the
release.

What each reset alone does:

- ``rst_n`` alone resets every core register of the top and the lanes, opens every root gate while it lasts, and
  applies the reset sync. The dividers keep running throughout, so the divided registers see the reset on their
  own edges. A sync sampled while ``reset_top`` is seen (edges *h* + 8 to *r* + 24) is ignored. After the release
  the block is not aligned: it takes no traffic until a sync from ``sync_in`` has been applied, and the first sync
  that counts is the one sampled on *r* + 25 or later. The core side also fetches a fresh copy of the
  configuration before any lane may run (``STATUS.config_valid``, the APB section gives the handshake). An APB
  access that needs the core side waits with ``apb_pready`` low while the core side is in reset (Interface, section
  Accesses during a core reset).
- ``presetn`` alone resets the APB registers. Clock units, dividers and gates are untouched, and the core side runs
  on with its copy until the APB side pushes its reset values. That push loads them into the copy and disarms the
  update register, so a commit armed before the reset loads at no occasion after the push, and a run still pending
  when the push lands finds ``RUN_LENGTH`` at 0 at its start edge and is dropped there.

Minimum lengths:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - ``rst_n``
     - 2 ``clk_core`` periods (1,882 ps)
     - the synchronizer clears at once and the sequence stretches the reset to at least 19 ``clk_core`` edges at the
       registers (*h* + 8 to *r* + 24 with *r* = *h* + 2), which covers the synchronizer, the three-flop distribution
       and four ``clk_div4`` edges
   * - ``presetn``
     - 2 ``pclk`` periods (20 ns)
     - the synchronizer clears at once; the APB side's recovery of a transfer in flight is given in the APB section

Traffic may start only once ``STATUS.aligned`` and ``STATUS.config_valid`` read 1 after a core reset.

SRAM hold
---------

The SRAM's timing view is typical only, and it asks 50 ps of hold on every input at every corner. The SRAM clock
pins hang on the branch trees like the registers that feed them, at the same depth, and arrive 1.5 to 3 ps after
those registers on average (``make sram-hold-trace``). Every path into an SRAM therefore needs about 67 ps of delay
at FF (the 50 ps, the 8 ps of hold uncertainty and the clock difference that the check sees), and a register beside
the pins gives 44 to 60 ps with its wire.

Three causes set the count of hold cells ahead of the SRAM pins, and the layout of release 1.4 acts on two of them.
The floorplan plans the carriers' input word registers (``in_word_q``) in the row gaps under their SRAM pairs, but
the placer had put three carriers' registers in the channel beside the pins, 2.5 to 10 um away. Global placement now
holds them to the gaps, about 38 um from the pins on average, where the wire gives most of the delay. Hold repair at
the top may also take the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which give 20 ps or more in one cell where a
``BUFx2`` gives about 12 ps. The third cause stays: the hold repair keeps a 12 ps margin over the estimated wires, and
with delay cells the smallest step is larger than most pins need, so most pins end with 20 to 40 ps of slack.

Clocking the SRAMs one tree buffer earlier than their registers was tried on the same source and cut the hold cells
ahead of the SRAM pins from 597 to 158, but it raised the skew of ``clk_div4`` within the top from 31.9 to 58.7 ps,
against the 60 ps that the release keeps (``runs/sram_hold_1_4.rst``). It is not used.

.. list-table:: Hold cells ahead of the SRAM pins, by class
   :header-rows: 1

   * - class
     - pins
     - release 1.2 (``make_signoff_1_2``)
     - release 1.4 (``make_signoff_1_4``)
   * - address (``addr_in``)
     - 80
     - 66
     - 62
   * - write data (``wd_in``)
     - 640
     - 647
     - 520
   * - write enable (``we_in``)
     - 10
     - 5
     - 9
   * - chip enable (``ce_in``)
     - 10
     - 0
     - 9
   * - all
     - 740
     - 718
     - 600

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - contents
   * - ``prstx_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``clk_gated``
     - ``ICGx4_ASAP7_75t_R``
   * - ``prstx_clock_mux``
     - ``clk_func``, ``clk_test``, ``test_select``, ``clk_out``
     - ``INVx2_ASAP7_75t_R`` and ``AO22x2_ASAP7_75t_R``, select static
   * - ``prstx_sync2``
     - ``clk``, ``reset``, ``data_in``, ``data_out``
     - two flops cleared asynchronously by ``reset`` (active high), mapped to ``DFFASRHQNx1_ASAP7_75t_R``

The ``prstx_sync2`` stages are the only flops in the design with an asynchronous clear. They are not scan flops,
and no scan chain may end on a first stage.

Constraints
-----------

Constraints are in ps and fF, one file for each level and mode, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
   * - ``constraints/prstx_lane_func.sdc``
     - lane
     - func
   * - ``constraints/prstx_lane_scan_shift.sdc``
     - lane
     - scan_shift
   * - ``constraints/prstx_func.sdc``
     - top
     - func
   * - ``constraints/prstx_scan_shift.sdc``
     - top
     - scan_shift

Every file applies 5% derates early and late on cells and nets, and the top's add 10% on ``fakeram_256x64``, which
has only a typical view. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF. Port budgets count from
the mean clock arrival at the registers (``at_mean_arrival``), so each group is given against the clock of the
registers that take it. After the tree the flow sets ``clock_tree_built`` and reads the file again, which makes every
clock propagated and adds the reference pins. Clock-unit pins are found by their hierarchical name in synthesis and
by the flat name afterwards.

.. list-table:: Port budgets, func
   :header-rows: 1

   * - level
     - ports
     - clock
     - input / output delay (ps)
   * - lane
     - ``in_data``, ``in_valid``
     - ``clk_div4``
     - 1,882 in
   * - lane
     - ``run``, ``cfg_gain``, ``upd_*``, ``sync_in``, ``rst_n``, ``scan_in``
     - ``clk_core_free``
     - 470.5 in
   * - lane
     - ``out_data``, ``out_valid``
     - ``clk_core_gated``
     - 470.5 out
   * - lane
     - ``scan_out``
     - ``clk_core_free``
     - 470.5 out
   * - top
     - ``s*_axis_tdata``, ``s*_axis_tvalid`` / ``s*_axis_tready``
     - ``clk_div4_buf``
     - 1,700 in / 1,700 out
   * - top
     - ``apb_*``
     - ``pclk``
     - 3,500 each way
   * - top
     - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - ``clk_div4_free``
     - 1,900 in
   * - top
     - ``sync_in``
     - ``clk_core_free``
     - 400 in
   * - top
     - ``scan_in`` / ``scan_out``
     - ``clk_core_free``
     - 470.5 each way
   * - top
     - ``dac_data``, ``dac_valid``
     - ``clk_core_comb``
     - 380 out

Every minimum delay is 0. In scan_shift every port but the clocks, ``scan_mode`` and ``scan_en`` has 4,000 ps each way
against ``clk_core_free``. The lane's ``in_data`` is given on the lane's own ``clk_div4``, and the top's carrier and
feedback ports on the top's, because each level's timing view relates its arcs to ``clk_core`` alone.

Exceptions, each with its reason:

.. list-table::
   :header-rows: 1

   * - exception
     - files
     - reason
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - func
     - the gates follow their enables, the ``pclk`` mux takes ``pclk``, and scan flops take their functional inputs
   * - ``set_case_analysis 1`` on ``scan_mode`` and ``scan_en``
     - scan_shift
     - the gates are held open, the ``pclk`` mux takes ``clk_core``, and scan flops shift
   * - ``set_disable_timing`` from ``B1`` to ``Y`` of the ``pclk`` mux
     - top func
     - the timer's clock network does not follow the case analysis on the mux select, and would take ``clk_core``
       through the test input to the APB registers as a second clock
   * - generated clocks on the root gates
     - all
     - the divided branches leave out pulses of ``clk_core``; the free branch in func and every branch in scan_shift
       pass through a gate that the timer takes for a constant
   * - ``set_max_delay -ignore_clock_latency 941`` and ``set_false_path -hold`` between ``pclk`` and every core clock,
       both ways
     - top func
     - configuration and read-back words are held stable while a two-flop synchronizer passes the request or
       acknowledge, so one ``clk_core`` period bounds them with margin and no hold check applies
   * - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from ``rst_n`` (941 ps) and ``presetn``
       (10,000 ps)
     - top func
     - asynchronous pins that reach only the reset synchronizers' clear pins and what those clear

No clock groups and no full false paths are used. Every path between ``clk_core``, ``clk_div2`` and ``clk_div4`` is
timed.

Crossings
---------

The sign-off crossing entries are listed in the top's configuration fragment for crossings. ``rst_n`` and ``presetn``
are reset crossings in func and reach nothing in scan_shift. The ``pclk`` crossings are the request and acknowledge
levels of the configuration handshake (synchronizers) and the words that they qualify. ``sync_in`` is no crossing: it
is a ``clk_core`` input with a 400 ps budget. The lane has no crossing, since its ``rst_n`` and ``sync_in`` are
``clk_core`` inputs with budgets.

Verification
------------

``tests/unit/clocks/run.sh`` first runs ``icg_tb``, which drives the kit's clock gate model through the wrapper in
Verilator and checks that an edge passes exactly when an enable was high in the low phase before it, with no glitch
for an enable that changes in the high phase. It then builds a Verilator bench of the reset control, the sync
control, the top clock unit and four lane clock units behind the lanes' port registers, with the platform's cell
models. An independent divider in the bench, restarted by the sync rule above, checks all five counts on every
cycle. On every edge the bench checks which branches passed against the count and the open state, that divided
edges are never closer than 4 (``clk_div4``) and 2 (``clk_div2``) edges, and that a probe register on each gated or
divided branch takes the count from before the edge. It also checks that every reset and sync reaches the five units
on one edge, the release edge (r + 25), the reset sync edge, the lead of ``reset_early``, that no gated pulse starts
or ends apart from ``clk_core``, whole ``clk_div4`` periods in step with ``gates_open`` and the open requests, syncs
applied while a lane's gates are open, and scan_shift. A stand-in for the core side's sticky flag, set by
``sync_error_set`` and cleared at random, lets the bench check ``sync_error_set``, ``aligned``, ``traffic_hold`` and
``fault_flush`` on every cycle against its own rule, with syncs in phase, out of phase, while running, two to four
edges apart, and the first after each reset. ``run.sh --mutants`` runs fifteen faulty copies of the RTL, and the
benches must fail each.

``tests/unit/clocks/check_sdc.sh`` synthesizes the lane with Yosys, takes the flow's synthesized netlist of the top
where there is one (the lanes as boxes with their ports), reads every constraint file in the static timer before and
after ``clock_tree_built``, and fails on any warning after linking or any finding of ``check_setup``.

.. list-table:: Results
   :header-rows: 1

   * - check
     - result
   * - clock gate model bench
     - pass, 6 edges passed of 11 cycles as expected
   * - unit bench, seeds 1 to 6
     - pass; per seed 8,500 to 9,300 phase checks, 48,000 to 51,000 edge checks, 10,000 to 14,000 probe checks,
       13 to 38 resets, 25 to 37 in-phase, 80 to 108 applied and 9 to 30 first syncs after a reset, 11 to 25
       faults, about 10,000 hold checks
   * - unit bench against fifteen faulty copies
     - all fifteen caught
   * - lane bench against the lane model with the RTL clock unit, seeds 1 to 3 at 23 taps, seed 1 at 15 and 31
     - pass, no mismatch of ``out_data`` or ``div_count``
   * - lane front benches
     - pass
   * - lane constraints, func and scan_shift, before and after ``clock_tree_built``, on a Yosys netlist of the
       current lane RTL
     - clean: no warning after linking, ``check_setup`` empty, 4 generated clocks in each mode
   * - the same check with the free branch's generated clock left out
     - fails, 184 unconstrained endpoints
   * - top constraints, func and scan_shift, before and after ``clock_tree_built``, on the flow's synthesized netlist
       of the current top RTL
     - clean, 5 generated clocks in each mode
   * - the same check without the ``set_disable_timing`` on the ``pclk`` mux
     - fails, 573 register pins with two clocks

Not run here: timing of the clock units on a placed or routed layout beyond the hold path above, the tree builder's
handling of the unit roots, and gate-level simulation of the clock units.
