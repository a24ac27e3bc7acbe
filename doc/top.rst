Top control
===========

The top takes four AXI4-Stream carriers into their buffers, starts and stops the lanes on a PRS occasion, feeds
them with one sample per ``clk_div4`` cycle, distributes phase and delay updates to all four lanes on one edge, and
sums the lane outputs into ``dac_data``. This section specifies the carrier buffers, run control, the update
register with its distribution, the combiner and the idle gating of the top's branches. Cycle numbers are given
against the bench's timeline, in which ``clk_div4`` cycle *k* starts at ``clk_core`` edge 4\ *k*, inputs driven
in cycle *k* are sampled at edge 4\ *k* + 4, and ``expect[j]`` is the value launched by edge *j*.

Carrier buffers
---------------

Each carrier has its own buffer, ``prstx_carrier_buffer``, on the gated ``clk_div4_buf`` branch. It contains two
``fakeram_256x64`` macros behind ``prstx_sram``, interleaved by bit 0 of the word address, so that 512 words of two
samples (1,024 samples) are held. Word *w* is stored in macro *w* mod 2 at address *w* / 2. The first sample of a
beat (``tdata[31:0]``) is the earlier one.

Write side
~~~~~~~~~~

The input register takes a beat on every edge where ``tvalid`` and ``tready`` are both high, and the beat is
written to its macro on the next edge. Writes are never delayed. ``tready`` is a register. It is high after an
edge only if ``tvalid`` was high before that edge and the words held after the edge, plus the beat taken on the
edge, leave at least one free word. The beat in the input register and the one that may be taken on the next
edge are therefore both counted, and the buffer can never overflow. The words held are those in the macros. The
read queue holds two more, so a buffer that is not read accepts 514 words (1,028 samples). A source that keeps
``tvalid`` high is served
at one beat a cycle. After a cycle with ``tvalid`` low the next beat waits one cycle for ``tready``, and after the
buffer branch has closed it waits two.

The sync control's hold (section Hold on the divided ports) clears ``tready`` like the early reset tap and drops a
beat that meets a ``tready`` raised before the hold. The buffer keeps its words, its queue and its owed count
through a hold, so the next run reads on from the first sample not yet read.

Read side
~~~~~~~~~

Words are fetched from the macros into a two-word queue ahead of the lane. A fetch is issued in a cycle when a
written word is waiting, the queue and the fetch in flight hold at most one word, and the macro to be read is not
being written in the same cycle. Read data is used only in the cycle after the read. A beat taken on the edge that
ends cycle *c* can therefore be given to the lane in cycle *c* + 3 at the earliest.

While a lane runs, its buffer gives it one sample in every ``clk_div4`` cycle (a slot). The sample is taken from
the head of the queue, or straight from a word arriving from a macro when the queue is empty. A slot that finds no
sample gives a zero sample with ``in_valid`` high, sets the carrier's sticky underflow flag (``STATUS[3:0]``) and
counts one sample owed. An underflow in the slot of ``clk_div4`` cycle *c* sets the carrier's flag on ``clk_core``
edges 4\ *c* + 5 to 4\ *c* + 8. Owed samples are discarded as they reach the head of the queue, two a cycle at most, before
any slot is served, so a late sample costs one zero and never the carrier's alignment. Discarding goes on after the
run has ended, so the next occasion starts with the sample that is due. The owed count saturates at
2\ :sup:`24` - 1 samples, and alignment is not kept beyond that.

Requests meeting on a buffer macro
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AXI write and a fetch never use one macro in the same cycle. The write has priority and the fetch waits. Two
consecutive writes go to different macros, so a fetch waits at most one cycle. The queue asks for the next word
while the previous one still holds a sample, so the wait never reaches a slot. A lane reading at one sample a
cycle while the source writes one beat a cycle therefore runs without underflow. This has been run in the
buffer's unit bench (case ``bursts``).

Reset
~~~~~

A core reset empties the buffer, clears the owed count and drops ``tready``. ``tready`` is cleared by an early tap
of the core reset as well as by the reset itself, so that it is already low on the first ``clk_div4`` edge that
sees the reset and no beat is accepted while the buffer is in reset. The tap (``reset_early`` of the reset control) leads the
reset by seven ``clk_core`` edges, which covers every divider phase and a divided cycle lengthened by a re-phase. The macros keep their contents, which are never read before
they are written again.

Run control
-----------

``prstx_run_control`` runs on the ungated ``clk_div4_free`` branch. ``prs_occasion`` is registered at the top's
input register. An occasion is taken, and its run becomes pending, when the core side holds a configuration
(``STATUS.config_valid``), ``RUN_LENGTH`` is not zero, and no run is pending, running or ending. The enabled lanes
(``CTRL.lane_enable``) and ``RUN_LEAD`` are latched when the occasion is taken. Lanes that are not enabled stay
stopped, and their buffers are not read. An occasion that finds a run in progress starts nothing, but still loads
an armed commit.

The length counter loads ``RUN_LENGTH`` on the start edge, the ``clk_div4`` edge that begins the first slot *S*
(``clk_core`` edge 4\ *S*), from the copy that the core side holds before that edge. A non-zero value written during
the lead therefore sets the run's length. The start edge also needs that value to be non-zero. A pending run that
finds ``RUN_LENGTH`` at 0 there, because software wrote 0 during the lead or the push after an APB reset brought the
reset value, is dropped on that edge. It has no slot, no lane sees ``run`` or ``in_valid``, and no ``dac_valid``
follows. The run control is idle from cycle *S*, so an occasion in the input register in cycle *S* or later is taken
as usual.

.. list-table:: Run timing, for ``prs_occasion`` high in cycle *k*
   :header-rows: 1

   * - event
     - ``clk_div4`` cycle or ``clk_core`` edge
   * - occasion in the input register
     - cycle *k* + 1
   * - first slot *S*, every enabled lane and buffer on one edge
     - cycle *S* = *k* + 1 + max(``RUN_LEAD``, 4)
   * - slots
     - cycles *S* to *S* + ``RUN_LENGTH`` - 1
   * - ``run`` high at the lane pin
     - edge 4\ *S* + 1
   * - first sample captured by the lane's input register
     - edge 4\ *S* + 12
   * - last ``in_valid`` at the lane pin
     - cycle *S* + ``RUN_LENGTH`` + 1
   * - ``run`` low at the lane pin
     - edge 4(\ *S* + ``RUN_LENGTH`` + 2) + 1
   * - first ``dac_valid``
     - edge 4(\ *S* + 3) + ``LANE_LATENCY`` + 3

The minimum ``RUN_LEAD`` is 4, and smaller values act as 4. It gives the buffer branch time to open and leaves
11 ``clk_core`` cycles between ``run`` at the lane pin and the first sample, against the lane's minimum of 8.
``run`` falls one ``clk_core`` cycle after the last ``in_valid`` has left the lane pin. ``cfg_gain`` follows the
configuration while the lane is stopped and is frozen from the start edge until ``run`` falls, taking the copy
held before the start edge, as the length counter does. With
``LANE_LATENCY`` = 54 the first ``dac_valid`` is launched by edge 4\ *k* + 4 max(``RUN_LEAD``, 4) + 73, and
``dac_valid`` then stays high for 4 ``RUN_LENGTH`` cycles when every slot had a sample.

The sample path from a slot to the lane is the buffer's output register (cycle *S* + 1), one top register per
lane next to the lane's west pins (cycle *S* + 2), and the lane's input register. The loop's reference port takes
the observed carrier's buffer output register, so the reference leads the lane's input register by two
``clk_div4`` cycles.

Hold on the divided ports
-------------------------

The sync control drives one hold signal on ``clk_core_free`` to the carrier buffers, the feedback input register
and the run control. While the hold is seen on a ``clk_div4`` edge, no beat, feedback sample or occasion is taken,
and a pending or running run is dropped (its run and read requests fall on that edge, so a lane that was reading
reads once more on it). A feedback sample or occasion is dropped one register behind the pin, so that the hold
stays off the ports' input paths. The hold is
high after every core reset until the first sync has aligned the block, in the ``clk_core`` cycles that end on
edges *s* + 1 to *s* + 3 of an applied sync, while ``STATUS.sync_error`` is set, and from a sync fault until the
lanes have flushed. The section Interface gives its edges. The hold adds ``running_q`` and the flush flag to the sync
control and two registers behind the feedback and occasion input registers, and a short combinational path from
``clk_core_free`` registers to the ``clk_div4`` registers that it stops, timed at one ``clk_core`` period as every
path between the ratios.

While the flush flag is set after a fault, the combiner takes every lane's ``out_valid`` as low, so the samples
that the re-phase cut never reach ``dac_data``.

Update register
---------------

``prstx_update_register`` runs on ``clk_core_free`` and holds ``fcw``, ``phase`` and ``delay`` for all four lanes.
Requests on ``clk_div4`` (the registered occasion and the loop's ``update_request``) are taken in the
``clk_core`` cycle where ``div_count`` is 0, once per ``clk_div4`` cycle, so the register loads on the
``clk_core`` edge one cycle after a ``clk_div4`` rise. A re-phase by one edge holds the count at 0 for a second
cycle, and a loop update that meets it loads twice with the same values.

A write to ``COMMIT`` arms the register with its 12 select bits. The next occasion then loads each selected field
from the configuration (``FCW_n``, ``PHASE_n``, ``DELAY_n``) and disarms it. Unselected fields keep their value. A
loop update loads the phase and delay of the carrier that it names. Every load, whatever its source, sends all
four lanes' fields with one strobe.

The push of the reset values after an APB reset also disarms the register, so a commit armed before ``presetn`` never
loads the reset values. The core side marks that push by ``reset_push`` of ``prstx_config_cdc``, high in the
``clk_core`` cycle that ends on *C* + 4 (Interface, section Crossing edges) when the request is a configuration
transfer with address field 0. No access sends one, because word 0 (``ID``) is read-only. The register clears
``armed_q`` on *C* + 4, the edge on which the copy loads, and keeps its select. The push that answers the fetch after
a core reset carries the word address of the last access decoded, which can be 0 (a read of ``ID``, or a slave error
at word address 0), and it then finds the register already disarmed by the reset.

.. list-table:: Update distribution
   :header-rows: 1

   * - cycle
     - ``clk_core`` edge, occasion in cycle *k*
     - register
   * - 0
     - 4\ *k* + 5
     - update register
   * - 1
     - 4\ *k* + 6
     - top register next to each lane's west pins, ``upd_strobe`` high for one cycle
   * - 2
     - 4\ *k* + 7
     - lane port register
   * - 3
     - 4\ *k* + 8
     - NCO ``fcw`` and offset, delay register

Cycle 3 falls on a ``clk_div4`` rise, and the Farrow of a running lane takes the new delay on the next
``clk_div4`` edge (4\ *k* + 12). A loop update with ``update_request`` high in cycle *u* loads at edge
4\ *u* + 1, and the same table applies from there.

A selected phase or delay also presets the loop filter of its carrier. ``preset_strobe`` is set with the load and
held until the next ``div_count`` 0 cycle, so the loop branch samples it on exactly one ``clk_div4`` edge, while
``preset_phase`` and ``preset_delay`` show the update register's own fields.

Requests meeting on the update register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - commit load and loop update on one edge
     - selected fields take the configuration's value, the other fields of the loop's carrier take the loop's
       value, one strobe
   * - ``COMMIT`` written while armed
     - the new select replaces the armed one
   * - commit arm on the edge of a commit load
     - the load uses the old select, and the register stays armed with the new one
   * - occasion while not armed
     - no load
   * - commit load and the disarm of the push after an APB reset on one edge
     - the selected fields load from the copy held before the push, and the register ends disarmed

Combiner
--------

``prstx_combiner`` runs on the gated ``clk_core_comb`` branch. A register next to each lane's east pins takes
``out_data``, forced to zero where ``out_valid`` is low. Two pair sums of 17 bits follow, and the final 18-bit sum
is saturated to s0.15, I and Q apart, without rounding (the model's ``saturate``). ``dac_valid`` is the OR of the
lanes' ``out_valid`` through the same three registers, and ``dac_data`` is zero whenever ``dac_valid`` is low. The
combiner adds 3 ``clk_core`` cycles from the edge that launches a lane's ``out_data`` to the edge that launches
``dac_data``.

Idle gating
-----------

The top clock unit samples each branch's request in the ``clk_core`` cycle where ``div_count`` is 2, and the gate
then passes or stops the next ``clk_div4`` rise (and the four ``clk_core`` edges from it on the combiner branch).

.. list-table::
   :header-rows: 1

   * - branch
     - open while
   * - ``clk_div4_buf``
     - a ``tvalid`` was high in the last cycle (registered on the ungated branch), a buffer is busy, a lane input
       register holds ``in_valid``, an occasion is pending, or a run is active or ending
   * - ``clk_div4_loop``
     - the loop is busy, a capture read or release is pending, a commit is armed or presets the loop, or the loop
       is enabled and a run is active
   * - ``clk_core_comb``
     - a lane runs, ``run`` is high at a lane pin or fell less than 255 cycles ago, or any combiner register
       holds ``out_valid``

A buffer is busy when its next edge would change it: ``tready`` is high, a beat is in the input register, a fetch
can be issued or is in flight, its lane reads, or its output register still holds a valid sample or an underflow.
Because ``tready`` counts as busy, ``tready`` is never high in front of a closed branch. The 255 cycles cover the
lane's latency, since a short run can end before its first sample leaves the lane.

Feedback alone does not open the loop branch. The observation receiver can stream ``fb_valid`` while the chip
idles, and the loop takes feedback only in an open window, which keeps the branch open already.

A capture release from the APB side lasts one ``clk_core`` cycle. It is held until a ``clk_div4`` rise that the
loop branch's gate passes, so the loop sees it exactly once. The loop sees the release on the first loop-branch
``clk_div4`` edge after *C* + 4 of the release (Interface, section Crossing edges).

Verification
------------

The buffer and the update register have unit benches in ``tests/unit/top``. A Python generator steps the model's
``CarrierBuffer`` or ``UpdateRegister`` through a scenario, checks the specified behaviour independently of the
model, and writes the stimulus and the expected registers. The bench runs the RTL in Verilator on two threads and
compares every cycle. ``make -C tests/unit/top`` runs them.

.. list-table::
   :header-rows: 1

   * - case
     - content
     - cycles
     - result
   * - ``bursts``
     - fill to 512 words at one beat a cycle, drain at one sample a cycle while writing at full and half rate
     - 3,996
     - pass, no underflow
   * - ``underflow``
     - slow source during runs, a source that stops for 3,000 slots, late samples after the run, a second run
     - 6,356
     - pass, 3,295 underflow slots, every filled slot aligned
   * - ``reset``
     - resets in mid-traffic with ``tvalid`` high, an access in the first cycle after each reset
     - 411
     - pass
   * - ``random``
     - 60 random stretches of rate, runs and resets
     - 13,998
     - pass
   * - ``meet``
     - 1,500 ``clk_div4`` cycles of occasions, commits and loop updates, 132 meetings on one edge
     - 6,000
     - pass

Each check was seen to fail on a bad input: one flipped expected bit, a model without the owed-sample discard
(992 misaligned slots), a stimulus without the early reset (the bench's assertion on a beat accepted at a reset
edge), and a model in which the loop wins a meeting (72 rule errors).

The top's model (``prstx_model.top.simulate``) composes these parts with the lane, loop, register and observation
models, and gives ``first_valid_edge`` and ``update_load_edge`` for the timing above. It applies an APB write made
during traffic 64 ``clk_div4`` cycles after the write's cycle, so a case must not depend on the exact cycle in
between. A case holds no APB reset, so the disarm by the push after one is given only by the register model, whose
push reports it as an event to the update register. With an analog path it repeats the whole run with the feedback of
the previous pass until the feedback no longer changes, which took 8 passes in the closed-loop cases.

With the RTL of the whole top and the lanes, the top-level testbench's case ``updates`` has matched the model on
all 6,944 ``clk_core`` cycles. The other top-level cases have not yet been run to a pass. The early reset tap in
the current RTL leads the reset by one ``clk_core`` stage, which covers one divider phase in four, so ``tready``
can still be high on the first reset edge in the other three.
