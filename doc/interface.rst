Interface
=========

Hilda-PRSTX is seen from outside through the top's ports and its APB registers. Carrier samples arrive on four
AXI4-Stream inputs and leave as one combined stream to the DAC transport block. Software configures the block,
arms phase and delay updates, reads status and the loop's state, and reads back the loop's captures through APB.
Every figure and rule needed to verify the block from its ports is given here or in the section named.

Ports
-----

Top
~~~

Budgets count from the mean clock arrival at the port registers. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs load 5 fF. Ports on ``clk_div4`` are timed against the block's own ``clk_div4``, which ``sync_in`` aligns
with the sender's. Any other synchronous port gets half its clock period each way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``sN_axis_tdata``, ``sN_axis_tvalid`` (N = 0 to 3)
     - in
     - 64, 1
     - ``clk_div4``
     - west
     - 1,700 ps input delay
   * - ``sN_axis_tready``
     - out
     - 1
     - ``clk_div4``
     - west
     - 1,700 ps output delay
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``
     - in
     - 16, 1, 1, 1, 32
     - ``pclk``
     - west, north part
     - 3.5 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - ``pclk``
     - west, north part
     - 3.5 ns
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - ``presetn`` asynchronous
     - west, north part
     -
   * - ``fb_data``, ``fb_valid``, ``prs_occasion``
     - in
     - 32, 1, 1
     - ``clk_div4``
     - south, west part
     - 1,900 ps input delay
   * - ``dac_data``, ``dac_valid``
     - out
     - 32, 1
     - ``clk_core``
     - east
     - 380 ps output delay
   * - ``clk_core``, ``sync_in``, ``rst_n``
     - in
     - 1, 1, 1
     - ``sync_in`` on ``clk_core``, ``rst_n`` asynchronous
     - east, middle
     - ``sync_in`` 400 ps input delay
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     - ``clk_core`` in scan_shift
     - south, west part
     - 4 ns each way in scan_shift

A sample word carries I in bits 15:0 and Q in bits 31:16, both s0.15. The first sample of an AXI beat is in
``tdata[31:0]``. ``dac_data`` is zero whenever ``dac_valid`` is low.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
   * - ``in_data``, ``in_valid``
     - in
     - 32, 1
     - ``clk_div4``
     - west
   * - ``run``
     - in
     - 1
     - ``clk_core``
     - west
   * - ``cfg_gain``
     - in
     - 16
     - ``clk_core``, static while ``run`` is high
     - west
   * - ``upd_strobe``, ``upd_fcw``, ``upd_phase``, ``upd_delay``
     - in
     - 1, 32, 32, 24
     - ``clk_core``
     - west
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 8, 8
     -
     - west
   * - ``clk_core``
     - in
     - 1
     -
     - east, middle
   * - ``sync_in``, ``rst_n``
     - in
     - 1, 1
     - ``clk_core``
     - east
   * - ``out_data``, ``out_valid``
     - out
     - 32, 1
     - ``clk_core``
     - east

Every functional lane port is registered next to its pin. The scan ports are only buffered. The section Lane
gives the lane's timing. ``upd_fcw``, ``upd_phase`` and ``upd_delay`` change only on an edge after which
``upd_strobe`` is high, and in a core reset, and hold their values in every other cycle, so a lane sees them steady
while it idles. The update register's fields and these copies sit behind clock gates that open only on such edges
(Clocks, resets and sync, table Gates of the update fields). The gates' test enable is ``scan_en``, so the fields and
copies shift with every chain while ``scan_en`` is high, and in a scan capture with ``scan_en`` low they load only
where their load condition holds in the shifted-in state.

Registers
---------

Registers are 32 bits wide at byte addresses on ``apb_paddr[15:0]`` and must be accessed as whole aligned words.
Bits outside the listed fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x50525354
     - [31:0] identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [3:0] ``lane_enable``, [5:4] ``observe`` (carrier under loop control), [6] ``loop_enable``
   * - 0x0008
     - ``RUN_LEAD``
     - RW
     - 0
     - [15:0] ``clk_div4`` cycles from the registered ``prs_occasion`` to the lanes' start, values below 4 act as 4
   * - 0x000C
     - ``RUN_LENGTH``
     - RW
     - 0
     - [23:0] ``clk_div4`` cycles of run, samples per lane per occasion, taken at the run's start edge. 0 starts
       no run, and a pending run that finds 0 at its start edge is dropped.
   * - 0x0010
     - ``LOOP_WINDOW``
     - RW
     - 512
     - [9:0] window length in samples, 1 to 512
   * - 0x0014
     - ``LOOP_DELAY``
     - RW
     - 0
     - [10:0] loop delay (prompt lag) in samples, 0 to 1,535
   * - 0x0018
     - ``LOOP_GAIN``
     - RW
     - 0
     - [3:0] phase proportional shift, [7:4] phase integral shift, [11:8] delay proportional shift, [15:12] delay
       integral shift
   * - 0x001C
     - ``COMMIT``
     - WO/RO
     - 0
     - write [11:0] select, read [12] armed, [11:0] armed select
   * - 0x0020
     - ``STATUS``
     - RW1C
     - 0
     - [3:0] underflow per carrier, [4] ``sync_error``, [5] ``zero_denominator``, [8] ``capture_valid`` (RO),
       [9] ``config_valid`` (RO), [10] ``aligned`` (RO)
   * - 0x0024
     - ``CAPTURE``
     - WO
     - 0
     - write [0] = 1 releases the held captures
   * - 0x0100 + 0x20\ *n*
     - ``FCW_n``
     - RW
     - 0
     - [31:0] frequency control word, 2\ :sup:`-32` turns per ``clk_core`` cycle
   * - 0x0104 + 0x20\ *n*
     - ``PHASE_n``
     - RW
     - 0
     - [31:0] phase offset, 2\ :sup:`-32` turns
   * - 0x0108 + 0x20\ *n*
     - ``DELAY_n``
     - RW
     - 0
     - [23:0] delay, u3.21 samples
   * - 0x010C + 0x20\ *n*
     - ``GAIN_n``
     - RW
     - 0x8000
     - [15:0] gain, u1.15
   * - 0x0110 + 0x20\ *n*
     - ``LOOP_PHASE_n``
     - RO
     - 0
     - [31:0] the loop's phase state, 2\ :sup:`-32` turns
   * - 0x0114 + 0x20\ *n*
     - ``LOOP_DELAY_n``
     - RO
     - 0
     - [23:0] the loop's delay state, u3.21 samples
   * - 0x0118 + 0x20\ *n*
     - ``ESTIMATE_n``
     - RO
     - 0
     - [15:0] last phase error, [31:16] last delay error (formats in the section Phase and delay loop)
   * - 0x1000 to 0x17FC
     - ``FB_CAPTURE``
     - RO
     -
     - 512 feedback samples, one a word, I [15:0], Q [31:16]
   * - 0x1800 to 0x19FC
     - ``REF_CAPTURE``
     - RO
     -
     - 512 reference samples, four a word, sample *k* in bits 8(*k* mod 4) + 7 to 8(*k* mod 4), I in the low
       four bits

*n* is the carrier, 0 to 3. The reset values of the RO registers are those of the units that drive them after a
core reset. A written ``LOOP_WINDOW`` of 0 or above 512 is stored as 512, and a written ``LOOP_DELAY`` above
1,535 is stored as 1,535, so a read returns the value in use.

Configuration (``CTRL`` to ``LOOP_GAIN`` and ``FCW_n`` to ``GAIN_n``) is held on the APB side and copied to the
core side before the write completes. A lane takes it at its start. ``FCW_n``, ``PHASE_n`` and ``DELAY_n`` reach
the lanes only through the update register, by a commit or by the loop.

Writing ``COMMIT`` arms the update register with the select, 3 bits a lane (lane *n*: bit 3\ *n* fcw, 3\ *n* + 1
phase, 3\ *n* + 2 delay). At the next occasion the selected fields load from the configuration and the register
disarms. A selected phase or delay also presets the loop filter of its carrier. A select of 0 arms the register
with nothing selected. Reading ``COMMIT`` returns the update register's armed flag and select. The push of the
reset values after an APB reset disarms the register too, so ``COMMIT`` reads not armed after it, and no occasion
loads anything until ``COMMIT`` is written again. The select keeps its last value after the register disarms, until
the next ``COMMIT`` write or a core reset.

``STATUS`` bits 5:0 are sticky flags held on the core side. Writing 1 to a bit clears it, and a flag set in the same
``clk_core`` cycle as its clear stays set. ``capture_valid`` is high while the captures are held. ``config_valid`` is
high while the core side holds a copy of the configuration, and a run starts only then. ``aligned`` is 0 after every
core reset and is set by the first sync taken from ``sync_in`` after it. ``sync_error`` is set only by an out-of-phase
sync that finds the block aligned and running, so a sync taken while ``aligned`` is 0 never sets it. The core side
acts on ``sync_error`` as well as showing it: while it is set, the block takes no carrier beat, feedback sample or
occasion. The section Sync and alignment gives both bits in full.

Writing ``CAPTURE`` with bit 0 set releases the captures so that the next window can capture again. The capture
ranges return the held window. While nothing is held they return the memory as it stands.

Slave errors
~~~~~~~~~~~~

An access answers ``apb_pslverr`` = 1, changes nothing and reads 0 in these cases:

- any access to an address that is not listed, including 0x011C + 0x20\ *n* and any address with
  ``apb_paddr[1:0]`` not 0
- a write to ``ID``, ``LOOP_PHASE_n``, ``LOOP_DELAY_n``, ``ESTIMATE_n`` or a capture range

A read of ``CAPTURE`` returns 0 without an error. A write to ``STATUS`` with bits 5:0 all 0, or to ``CAPTURE``
with bit 0 clear, completes without an error and changes nothing.

Access timing
~~~~~~~~~~~~~

The slave decodes an access when ``apb_psel`` is high and it is idle, in the setup phase or, after a reset or a
wait, in the access phase. Accesses that stay on the APB side complete without a wait state. Every other access
is a request to the core side through the crossing below, and ``apb_pready`` stays low until it has been
answered. While a request is in flight, including its return to idle, every access waits.

.. list-table:: ``pclk`` cycles from the setup phase to the completing edge, link idle
   :header-rows: 1

   * - access
     - cycles
   * - read of ``ID``, configuration or ``CAPTURE``, and every slave error
     - 2
   * - configuration write, ``COMMIT`` write, ``CAPTURE`` release, ``STATUS`` clear
     - 5
   * - read of ``COMMIT``, ``STATUS``, ``LOOP_PHASE_n``, ``LOOP_DELAY_n``, ``ESTIMATE_n``
     - 6
   * - read of a capture range
     - 7 to 9

An access that follows a request to the core side waits one more cycle while the acknowledge returns low.

A capture read is a read of a core register whose acknowledge waits for the loop. The loop answers 3 to 6
``clk_div4`` cycles after the request's rise (Phase and delay loop, section Read-back). With up to 4 ``clk_core``
cycles to the ``clk_div4`` edge that sees the rise and one to the acknowledge, that delays the acknowledge by 13 to
29 ``clk_core`` cycles (12.2 to 27.3 ns at the rated clocks), which moves the completing edge by 1 to 3 ``pclk``
cycles. The APB unit bench, whose stand-in for the loop adds a random wait of 0 to 7 ``clk_div4`` cycles,
measures 7 to 10.

Accesses during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side answers no request while its registers are in reset, from edge *h* + 8 to *r* + 24 (Clocks, resets
and sync, section Resets), and none while ``clk_core`` is stopped. The APB side sees the core reset through a
synchronizer on ``pclk`` that ``rst_n`` clears at once, followed by a second one. The reset is seen from the second
``pclk`` or third edge after ``rst_n`` falls until the fourth or fifth edge after it rises, whether ``clk_core``
runs or not.

An access that needs the core side and is decoded while the reset is seen raises no request. It waits with
``apb_pready`` low and is decoded again on the edge after the reset is no longer seen, and then served as usual.
If the reset is still seen on the fifth edge of its wait, the access ends there instead: ``apb_pready`` rises after
that edge, and the access completes on the next one, 7 ``pclk`` cycles after its setup phase. A request that is
already in flight is withdrawn on the edge after the fifth on which the reset is seen, and its access ends in the
same way. A pulse of ``rst_n`` shorter than a ``pclk`` period is seen on three edges at most, so it withdraws no
request, and an access that meets only the end of a reset is served. No access waits for more than about eight
``pclk`` cycles of a core reset.

.. list-table:: Accesses while the APB side sees the core reset
   :header-rows: 1

   * - access
     - outcome
   * - read of ``ID``, of a configuration register (``CTRL`` to ``LOOP_GAIN``, ``FCW_n`` to ``GAIN_n``) or of
       ``CAPTURE``, write of ``STATUS`` with bits 5:0 all 0 or of ``CAPTURE`` with bit 0 clear, every slave error
     - completes as in the table above, provided no request is in flight
   * - read of ``COMMIT``, ``STATUS``, ``LOOP_PHASE_n``, ``LOOP_DELAY_n``, ``ESTIMATE_n``, ``FB_CAPTURE`` or
       ``REF_CAPTURE``
     - slave error, read data 0
   * - write of a configuration register
     - no error. The APB register takes the value, and the APB side pushes its configuration once the reset is no
       longer seen, so the core side's copy holds it.
   * - write of ``COMMIT``, of ``CAPTURE`` with bit 0 set or of ``STATUS`` with any of bits 5:0 set
     - slave error, no effect

A push that is in flight when the reset has been seen on five edges is withdrawn on the next edge, like any request,
and raised again once the reset is no longer seen, and accesses are not held behind it in the meantime. A push that
a shorter reset meets is answered after the reset, and accesses wait behind it. With ``clk_core`` stopped and
``rst_n`` high, an access that needs the core side still waits until the core side runs. The Integration notes give
the rule for software.

Sync and alignment
------------------

``sync_in`` aligns the block's five dividers with those of the neighbouring blocks, the L1 that drives the carrier
inputs and the observation receiver. Edge numbers in this section count ``clk_core`` rising edges from *s*, the edge
on which the top's ``sync_in`` register takes ``sync_in`` high at the pin. ``sync_in`` is high for one ``clk_core``
cycle a sync, and every edge that samples it high is a sync of its own.

A sync is in phase when *s* lies a multiple of 4 edges after the sampling edge of the last applied sync (after a
core reset, the reset sequence counts as a sync sampled on edge *r* + 9, see Resets below). Every other sync is out
of phase, and its phase offset *c* is that distance modulo 4 (1, 2 or 3). While the block is aligned the outcome is:

.. list-table::
   :header-rows: 1

   * - sync
     - block running at *s*
     - outcome
   * - in phase
     - either
     - nothing. The sync is not sent to the clock units, and the NCO accumulators keep running.
   * - out of phase
     - no
     - applied
   * - out of phase
     - yes
     - applied, and a sync fault

After a core reset the block is not aligned. Every sync that finds it not aligned is applied whatever its phase and
is never a fault, whether or not the block is running. This is the first sync from ``sync_in`` after the reset, and
any other sampled before ``STATUS.aligned`` rises on *s* + 4 of that one.

Applied sync
~~~~~~~~~~~~

An applied sync is sent to all five clock units at once and lands in all of them on the same edge.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - *s*
     - the top's ``sync_in`` register takes the sync
   * - *s* + 4 - *c*
     - out of phase only: the block's ``clk_div4`` rises once more on its old phase, and this edge takes nothing
   * - *s* + 4
     - every clock unit presets its phase. Every NCO accumulator restarts, so it is 0 in the cycle after this edge,
       and the phase register takes the offset. In phase (first sync after a reset): ``clk_div4`` rises and the edge
       takes nothing. ``STATUS.aligned`` is set on this edge.
   * - *s* + 8
     - first ``clk_div4`` edge of the new phase that takes anything, and every fourth edge after it
   * - *s* + 12
     - earliest edge that accepts a carrier beat (``tready`` can rise on *s* + 8 at the earliest)

A re-phase only lengthens a divided cycle. The period that contains *s* + 4 - *c* ends on *s* + 8, so it lasts
4 + *c* ``clk_core`` cycles, and the ``clk_div2`` of the lanes follows in the same way. The block's ``clk_div4``
edges after *s* are therefore *s* + 4 - *c* and *s* + 8 when out of phase, and *s* + 4 and *s* + 8 when in phase.
A neighbour that restarts its divider on the sampled sync has its edges on *s* + 4 and *s* + 8, so both sides see
exactly one ``clk_div4`` edge between their last edge before *s* and *s* + 8.

The divided edges from *s* + 1 to *s* + 4 take nothing on any port. On them the carrier buffers accept no beat and
drive ``tready`` low, and a feedback sample or occasion taken by the input registers is dropped. ``tready`` is
therefore low at *s* + 4, the first edge on which a neighbour restarted on the sync samples it, and from *s* + 8
the block and its neighbours take every transfer on the same edges. An applied sync with
nothing running costs no data. An occasion or feedback sample driven on the neighbours' last edge before *s* is
lost, so the L1 must not drive ``prs_occasion`` then.

Running
~~~~~~~

The block is running at *s* when, in the ``clk_core`` cycle that ends on *s*, any of these holds:

- the run control is busy: it has taken an occasion and is waiting out ``RUN_LEAD``, reading, or in the two
  ``clk_div4`` cycles that end a run, or a lane's run request is high
- a lane's run pin register at the top is high, or it fell fewer than 265 ``clk_core`` edges before (the lane's
  latency and flush, until its gates have closed)
- a carrier buffer is busy: its ``tready`` is high, or it is writing a beat, fetching or receiving an SRAM word,
  being read by a lane, or presenting a sample or an underflow taken on its last edge
- the loop is busy: a window is waiting for its lag, open, or being estimated and filtered, a capture is being
  completed, a capture word is being read back for APB, or an update or a flag is being sent

The Python model decides every one of these exactly as the RTL does. For a bench that keeps clear of the
boundaries, the block is running from the ``clk_div4`` edge that samples an accepted ``prs_occasion`` until 266
``clk_core`` edges after its run ends, and while a carrier's ``tvalid`` was high on the last ``clk_div4`` edge with
room in its buffer. It is stopped when the last run ended at least 266 ``clk_core`` edges before *s*, every
``tvalid`` was low on the last eight ``clk_div4`` edges and no capture read is in flight. A run ends on the
``clk_div4`` edge *o* + max(``RUN_LEAD``, 4) + ``RUN_LENGTH`` + 2, where *o* is the edge that sampled the
occasion. A run dropped at its start edge, because ``RUN_LENGTH`` was 0 there, ends on *o* + max(``RUN_LEAD``, 4)
with no lane flush after it.

Sync fault
~~~~~~~~~~

An out-of-phase sync that finds the block running is a fault of the system, because the L1 and the observation
receiver restart on it while data are in flight. The sync is applied as above, and in addition:

- ``STATUS.sync_error`` is set on edge *s* + 1, and a ``STATUS`` read answered after that edge returns it.
- From *s* + 1 on, no divided edge accepts a carrier beat, a feedback sample or an occasion until the flag has
  been cleared. Every ``sN_axis_tready`` falls on the block's edge *s* + 4 - *c* and stays low.
- Every lane's run request falls on *s* + 4 - *c*, and the lanes flush as after a normal stop. A lane that was
  reading still reads one sample on *s* + 4 - *c*, with the request from before the sync, and none after. The
  samples in the lanes at the re-phase would leave with handoffs that repeat a sample in the lengthened cycle and
  with a restarted NCO, so the combiner drops them. ``dac_data`` and ``dac_valid`` are 0 from edge *s* + 4 (the first
  output launched on that edge) until the lanes have flushed. Outputs launched on *s* + 3 and earlier are those of
  normal operation.
- The flush ends on edge *F*, the first edge from *s* + 2 on such that, in the ``clk_core`` cycle that ends on
  *F*, no lane's run request or run pin register is high and none fell fewer than 265 edges before *F*. With a
  lane running at *s*, *F* is *s* + 270 - *c*.
- The carrier buffers keep their contents. Every beat accepted before *s* and not yet read stays in order and is
  read by the next run, so an accepted beat reaches ``dac_data`` exactly once unless a lane had read it from the
  buffer by *s* + 4 - *c* and it had not left the combiner by *s* + 3. Such samples are lost.
- An observation window that is still open is discarded, with no estimate, no update and no capture from it. A
  window whose last feedback sample was accepted before *s* is still estimated and updates its carrier.
- An armed commit stays armed, and a pending or running run is dropped. A new run needs a new occasion after the
  clear.

Software clears the fault by writing ``STATUS`` with bit 4 set. The core side clears the flag on edge *C* + 3 of
the request (section Crossing edges). The first ``clk_div4`` edge strictly after both *C* + 3 and *F* takes
feedback samples and occasions again and may raise ``tready``, so the first beat is accepted one ``clk_div4`` edge
later. A run that starts then begins from lanes that hold only zeros. A clear that meets a new fault in the same
``clk_core`` cycle leaves the flag set. While the flag is set every further sync
is still followed at once (applied or ignored by the rule above), and another fault changes nothing more.

Alignment after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dividers leave reset on an edge set by the asynchronous release of ``rst_n``, which has no relation to the
neighbours' phase. After every core reset ``STATUS.aligned`` is 0, every ``tready`` stays low, and feedback
samples and occasions are not taken, so no run starts and an armed commit does not load. Edges are counted from
*r*, the first ``clk_core`` edge after ``rst_n`` rises (section Resets).

- A sync sampled on edge *r* + 24 or earlier, back to the edge on which the reset reaches the core registers, is
  ignored. A sync sampled before that is handled as in normal operation until the reset clears it.
- The first sync sampled on *r* + 25 or later is applied, in phase or not, and sets ``STATUS.aligned`` on *s* + 4.
  It sets no ``STATUS.sync_error``, even while the block is running (for example with a capture read that met the
  reset and is asked again).
  Nothing is taken on the divided edges before *s* + 8, so with ``tvalid`` already high the first feedback sample
  and occasion can be taken on *s* + 8 and the first beat is accepted on *s* + 12.
- A run also needs ``STATUS.config_valid`` on the ``clk_div4`` edge after the one that samples the occasion. The
  configuration fetch sets it (section Crossing edges).

The minimum from the release of ``rst_n`` is therefore 25 ``clk_core`` edges to the sampling edge of the first
sync that counts (*s* - *r* = 25), and from that sync 12 ``clk_core`` edges to the first accepted beat. The
integration notes require a sync after every core reset before any traffic.

Configuration crossing
----------------------

The APB registers run on ``pclk`` (``prstx_apb_regs``) and the core side on the top's ungated ``clk_core_free``
branch (``prstx_config_cdc``). One request crosses at a time, with a four-phase request and acknowledge
handshake through two-flop synchronizers each way.

The APB side raises ``link_request`` together with an operation, a value and a word address, and holds them and
the whole configuration stable until it has seen the acknowledge and lowered the request. Every request but a
read carries the configuration, and the core side copies all of it. The operations are a configuration transfer,
a commit (``commit_event`` for one ``clk_core`` cycle with ``commit_select``), a capture release
(``capture_release`` for one ``clk_core`` cycle), a status clear, and a read of core-side state.

The core side stages the command on the edge where it first sees the request and acts one edge later only if the
command is unchanged, so a request that an APB reset withdraws in mid-flight takes effect fully or not at all. A
read answer is held with a valid flag until the request falls. The APB side takes the answer twice, one ``pclk``
cycle apart, and accepts it only if it is valid and equal both times, or else asks again. The APB side raises a
new request once the acknowledge reads low. The core side answers and withdraws its acknowledge within 4
``clk_core`` cycles of a change of the request, so an acknowledge pulse that a reset leaves behind ends before the
next ``pclk`` edge and never reaches the APB side as the answer to a later request. The crossing depends on this,
so the core side must stay on a clock at least four times faster than ``pclk``.

.. list-table:: Crossing latency, measured in the unit bench
   :header-rows: 1

   * - step
     - cycles
     - measured
   * - request at the APB side to acknowledge, event or answer at the core side
     - 3 to 4 ``clk_core``
     - 2.8 to 3.8 ns
   * - acknowledge to the configuration copy
     - 1 ``clk_core``
     -
   * - acknowledge to the APB side's state machine
     - 2 to 3 ``pclk``
     - 26.2 to 27.2 ns
   * - request low to acknowledge low at the APB side
     - 2 to 3 ``pclk``
     -

Crossing edges
~~~~~~~~~~~~~~

Every crossing follows one sampling rule, so a zero-delay bench that knows the edge times of ``pclk`` and
``clk_core`` can predict each step. A level launched by an edge of the source clock at time *t* is taken by the
first stage of the destination's synchronizer on the first destination rising edge strictly after *t*. The second
stage passes it one destination edge later, and the logic behind it acts on the edge after that. The acknowledge
and ``link_fetch`` return to ``pclk`` the same way. The reset synchronizers follow the same rule for the release,
with *t* the rising edge of ``rst_n`` or ``presetn``. Edges of the two clocks that coincide exactly are not
specified. The core side runs on ``clk_core_free``, whose edges are those of ``clk_core``.

A request from the APB side steps as follows. *P* is the ``pclk`` edge that raises ``link_request``, *C* the first
``clk_core`` edge strictly after *P*, *A* the first ``pclk`` edge strictly after *C* + 3, *Q* the first
``clk_core`` edge strictly after *A* + 2, and *B* the first ``pclk`` edge strictly after *Q* + 2.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - *P*
     - ``link_request`` rises with the operation. For an access this is the edge that decodes it, the last edge of
       its setup phase or a later one while the link is busy.
   * - *C*, *C* + 1
     - request synchronizer. The core side takes the command on every edge while it is idle, and *C* + 1 is the
       last of them.
   * - *C* + 2
     - the core side stages the command, its second take
   * - *C* + 3
     - the core side acts when the two takes agree: acknowledge raised, commit or release event, ``STATUS`` flags cleared, read answer taken
       from the state of the cycle before this edge
   * - *C* + 4
     - configuration copy loaded, ``config_valid`` set, one-cycle events seen by their units
   * - *A*, *A* + 1
     - acknowledge synchronizer
   * - *A* + 1
     - read: the answer is taken the first time. It is taken on every edge while the request waits, and this is the
       last of them.
   * - *A* + 2
     - write or push: ``link_request`` falls, and for a write ``apb_pready`` rises after this edge. Read: the
       answer is taken the second time.
   * - *A* + 3
     - write: the access completes (``apb_psel``, ``apb_penable`` and ``apb_pready`` high). Read: the two takes are
       compared, ``link_request`` falls, and ``apb_pready`` rises after this edge when both are valid and equal.
   * - *A* + 4
     - read: the access completes
   * - *Q*, *Q* + 1, *Q* + 2
     - request synchronizer, then the core side lowers the acknowledge on *Q* + 2
   * - *B*, *B* + 1
     - acknowledge synchronizer. The APB side is idle after *B* + 1 and decodes a waiting access on *B* + 2.

For a read, *Q* is taken after *A* + 3 instead of *A* + 2. A capture read adds the loop's answer between *C* + 3
and the acknowledge. An access that stays on the APB side is decoded on an edge *D* and completes on *D* + 1, with
``apb_pready`` high between them.

After ``presetn`` rises, with the core side out of reset and the link idle: the reset synchronizer takes the
release on *R*, the first ``pclk`` edge strictly after the rise, and passes it on *R* + 1. Every APB register
still sees reset on *R* + 1, and ``apb_pready`` is low up to and including that edge. On *R* + 2 the APB side
raises the push of its reset values (*P* = *R* + 2), and a waiting access is decoded on *B* + 2 of that push. The
first access after the release, held in its access phase from *R* or earlier, therefore completes on *B* + 3 if it
stays on the APB side (a read of ``ID`` or of the configuration, or a slave error), and its own request starts on
*P* = *B* + 2 otherwise. The push is a configuration transfer with address field 0, which no access sends. On its
*C* + 4 the core side loads the reset values and disarms the update register (``reset_push``).

After ``rst_n`` rises: *r* is the first ``clk_core`` edge strictly after the rise, and ``reset_top`` is released so
that *r* + 25 is the first edge on which the core registers run. On *r* + 25 the core side raises ``link_fetch``.
The APB side sees it on *F* + 1, where *F* is the first ``pclk`` edge strictly after *r* + 25, and raises the
push on *F* + 2 (*P* = *F* + 2) when it is idle then. ``config_valid`` is set on *C* + 4 of that push.
``tready`` waits for the first sync (section Sync and alignment), which may be sampled from *r* + 25 on, and no
longer for anything on the APB side.

Every request other than a read carries the whole configuration, and the core side copies it on *C* + 4. The fetch
is therefore answered by the first such request that the core side acts on from *r* + 25, and ``link_fetch`` falls
after its *C* + 3. When the APB side is busy on *F* + 1, a write, commit, release or clear in flight answers the
fetch and no push follows it. After a read the APB side raises the push on *B* + 2 of the read. Otherwise it raises
the push on the first edge on which it is idle, *D* + 2 after an access that stays on the APB side and is decoded
on *D*. A core
reset does not clear the request synchronizer of the core side, so a request raised while the core side is in
reset is staged on the later of *C* + 2 and *r* + 25 and acted on one edge later.

When both resets are released, the APB side raises its reset push on *R* + 2. That push answers the fetch, so no
second push follows, and a waiting access is decoded on *B* + 2 of it, with *C* + 2 taken no earlier than
*r* + 25.

A capture read becomes a request to the loop. ``read_request`` rises with ``read_reference`` and ``read_index``
(feedback sample 0 to 511, or reference word 0 to 127) and holds them until the ``clk_core`` edge after
``read_done``. The loop answers each rise with ``read_done`` and holds ``read_data`` after it. The core side
raises a new request only while ``read_done`` is low, because a request that falls and rises again within one
``clk_div4`` cycle would not be seen as a rise and would never be answered. That case arises when the APB side
withdraws a read (an APB reset, or a retry after a core reset) and asks again while the loop still answers the
first one. A request that an APB reset withdraws is still finished with the loop but never acknowledged.

Resets
------

``presetn`` resets the APB side and ``rst_n`` the core side. The minimum lengths are those given in the section
Clocks, resets and sync (2 ``pclk`` periods for ``presetn``, 2 ``clk_core`` periods for ``rst_n``). The crossing
needs no more. ``presetn`` clears the APB side's synchronizer at once, and its release takes two ``pclk`` edges,
so every APB register sees at least one edge in reset. The request falls on that edge, and any acknowledge it
leaves has ended and passed the synchronizer before the APB side leaves reset two edges after the release.
The core side's registers need one edge in reset, and its request synchronizer must hold no stale level when a
core reset that started together with an APB reset ends. That takes one ``pclk`` period for the APB side's request
register to clear plus three ``clk_core`` cycles for the synchronizer, 14 ``clk_core`` cycles in all, and the reset
sequence holds the core side in reset for at least 19 (``make control-reset-length`` measures them for the
shortest ``rst_n`` at every divider phase).

``apb_pready`` is low while ``presetn`` is asserted, from the moment it falls, and for the two edges of its
release. No transfer is accepted then. After the release the APB side first pushes its reset values to the core
side and then serves a waiting access.

.. list-table:: What each reset does
   :header-rows: 1

   * - reset
     - APB side
     - core side
   * - ``presetn`` alone
     - reset values, then a push of them to the core side
     - keeps its copy, ``config_valid`` stays 1, until the push brings the reset values. Sticky flags are kept. The
       push disarms an armed commit, and a pending run that finds ``RUN_LENGTH`` at 0 at its start edge is dropped.
   * - ``rst_n`` alone
     - keeps the configuration and serves the core side's fetch. While it sees the reset, an access that needs
       the core side ends as section Accesses during a core reset gives.
     - reset values, ``config_valid`` 0, ``aligned`` 0, flags cleared, read request to the loop withdrawn; after
       the release it fetches the configuration and ``config_valid`` returns to 1, and the first sync sets
       ``aligned``
   * - both
     - reset values
     - reset values until the push brings the APB side's reset values

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - APB access while a request is in flight or the link settles
     - the access waits with ``apb_pready`` low
   * - APB access that needs the core side while the APB side sees the core reset
     - the access waits for up to five ``pclk`` edges. It is served if the reset ends first, and otherwise ends
       with the outcome of section Accesses during a core reset.
   * - APB access that needs the core side while ``clk_core`` is stopped and ``rst_n`` is high
     - the access waits with ``apb_pready`` low until the core side runs and answers
   * - push after an APB reset or fetch after a core reset, and a waiting access
     - the push goes first, except that an access goes first while the APB side sees the core reset and a push
       has been withdrawn for it
   * - ``presetn`` during a transfer
     - the transfer is abandoned, and its commit, release or clear takes effect once or not at all. A commit that
       took effect is disarmed by the push that follows, so it loads only at an occasion whose load edge is no later
       than the push's *C* + 4.
   * - ``presetn`` while a commit is armed
     - the push disarms the update register, ``COMMIT`` reads not armed with the select kept, and no occasion loads
       anything until ``COMMIT`` is written again
   * - ``rst_n`` during a transfer
     - a configuration write completes with no error, and its configuration is in place after the fetch or the
       push. A commit, release or clear takes effect at most once on each side of the reset, and a read returns
       the word from before or after the reset. Either ends with a slave error instead when the APB side withdraws
       its request (section Accesses during a core reset), and that error does not say that the action had no
       effect.
   * - both resets during a transfer
     - the configuration is the reset values, a commit or release takes effect at most twice, and no commit is
       armed after the push
   * - sticky flag set and ``STATUS`` clear in one cycle
     - the flag stays set
   * - ``STATUS`` read and a flag set
     - the read returns the flags of the ``clk_core`` cycle in which the core side answers
   * - configuration write while a lane runs
     - the running lane keeps the values taken at its start (``cfg_gain`` is frozen until ``run`` falls)
   * - commit load and loop update on one edge of the update register
     - selected fields take the configuration's value, the other fields of the loop's carrier the loop's, one strobe
   * - ``COMMIT`` written while armed
     - the new select replaces the armed one
   * - commit arm on the edge of a commit load
     - the load uses the old select, and the register stays armed with the new one
   * - commit load and the disarm of the push after an APB reset on one edge
     - the selected fields load from the copy held before the push, and the register ends disarmed
   * - AXI write and lane read on one buffer SRAM
     - the write goes first and the fetch waits one cycle, which never reaches a slot
   * - capture read-back and a feedback capture write
     - the write goes first and the read takes the next cycle
   * - reference read and a delay-line write or lag read
     - the read waits for the next cycle that is not 0 or 4 modulo 8
   * - reference read and a pending capture write
     - the capture write goes first
   * - capture read while nothing is held
     - the memory as it stands, which may mix windows
   * - ``CAPTURE`` release while nothing is held, or in the cycle a capture completes
     - ignored, and a capture completing then stays held
   * - sync in phase with the dividers, block aligned
     - nothing changes
   * - sync out of phase while the block is stopped, or any sync while the block is not aligned (the first after a
       core reset), running or not
     - applied at once: a divided cycle lengthens, the NCOs restart, and the divided edges up to *s* + 4 take
       nothing. No sync fault.
   * - sync out of phase while the block is aligned and running
     - applied at once, ``STATUS.sync_error`` set, runs dropped, no transfer taken until the flag is cleared
   * - sync fault and ``STATUS`` clear of ``sync_error`` in one ``clk_core`` cycle
     - the flag stays set
   * - sync sampled during a core reset, up to edge *r* + 24
     - ignored
   * - ``tvalid``, ``fb_valid`` or ``prs_occasion`` while ``STATUS.aligned`` is 0 or ``STATUS.sync_error`` is 1
     - not taken; ``tready`` stays low
   * - occasion while a run is pending, running or ending
     - no run starts, an armed commit still loads
   * - ``RUN_LENGTH`` set to 0 while a run is pending, by a write or by the push after an APB reset
     - the run is dropped on its start edge, with no slot, no ``run`` at the lanes and no ``dac_valid``, and the
       next occasion is taken as usual
   * - ``RUN_LENGTH`` written with another non-zero value while a run is pending
     - the run takes the value held at its start edge

The sections Top control, Phase and delay loop, and Clocks, resets and sync give these outcomes in full.

Register block modules
----------------------

``prstx_apb_regs`` (``pclk``) has the APB ports of the top, ``scan_mode``, and the link. ``prstx_config_cdc``
(``clk`` = ``clk_core_free``, ``reset`` = ``reset_top``) has the link and the core-side ports below. The link
connects ``held_*`` and ``link_*`` by name.

.. list-table::
   :header-rows: 1

   * - port
     - dir at ``prstx_config_cdc``
     - width
     - function
   * - ``held_lane_enable`` to ``held_gain``
     - in
     - 4, 2, 1, 16, 24, 10, 11, 16, 128, 128, 96, 64
     - the APB side's configuration, in the order of the ``cfg_*`` ports
   * - ``link_request``, ``link_operation``, ``link_value``, ``link_address``
     - in
     - 1, 3, 12, 11
     - request, operation, commit select or clear mask, ``apb_paddr[12:2]``
   * - ``link_acknowledge``, ``link_fetch``, ``link_read_data``, ``link_read_valid``
     - out
     - 1, 1, 32, 1
     - acknowledge, copy wanted, read answer and its valid flag
   * - ``cfg_lane_enable``, ``cfg_observe``, ``cfg_loop_enable``, ``cfg_run_lead``, ``cfg_run_length``,
       ``cfg_window_length``, ``cfg_loop_delay``, ``cfg_loop_gain``
     - out
     - 4, 2, 1, 16, 24, 10, 11, 16
     - configuration copy, registered
   * - ``cfg_fcw``, ``cfg_phase``, ``cfg_delay``, ``cfg_gain``
     - out
     - 128, 128, 96, 64
     - lane *n* in bits 32\ *n*, 32\ *n*, 24\ *n* and 16\ *n* upwards
   * - ``config_valid``
     - out
     - 1
     - a copy is held
   * - ``commit_event``, ``commit_select``
     - out
     - 1, 12
     - one ``clk_core`` cycle, select held after it
   * - ``capture_release``
     - out
     - 1
     - one ``clk_core`` cycle
   * - ``reset_push``
     - out
     - 1
     - one ``clk_core`` cycle with the copy of a configuration transfer with address field 0, which disarms the
       update register. The push after an APB reset always raises it, and a fetch's push after an access at word
       address 0 does as well.
   * - ``underflow_set``, ``sync_error_set``, ``zero_denominator_set``
     - in
     - 4, 1, 1
     - set the sticky flags, any pulse of one ``clk_core`` cycle or more
   * - ``sync_error``
     - out
     - 1
     - the sticky ``STATUS.sync_error``, which holds the divided ports
   * - ``aligned``
     - in
     - 1
     - read through ``STATUS``
   * - ``capture_valid``, ``commit_armed``, ``commit_armed_select``
     - in
     - 1, 1, 12
     - read through ``STATUS`` and ``COMMIT``
   * - ``loop_phase_state``, ``loop_delay_state``, ``loop_estimate``
     - in
     - 128, 96, 128
     - read through ``LOOP_PHASE_n``, ``LOOP_DELAY_n``, ``ESTIMATE_n``
   * - ``read_request``, ``read_reference``, ``read_index``
     - out
     - 1, 1, 9
     - capture read request to the loop
   * - ``read_data``, ``read_done``
     - in
     - 32, 1
     - capture read answer

The Python model ``prstx_model.registers`` holds the register map as data and applies writes and reads as the
register block does, including the limits on written values and the error cases.

Verification
------------

The unit bench in ``tests/unit/apb`` runs both modules together in Verilator on two threads, with ``pclk`` near
10 ns and ``clk_core`` at 941 ps, asynchronous to each other, from random initial values. A generator steps the
register model through a script and writes the operations with the expected read data, error flags, event counts
and core-side configuration. The bench drives APB as a master, stands in for the update register and the loop,
and compares every answer and, after every access, the ``cfg_*`` ports. ``tests/unit/apb/run.sh`` runs it and
exits non-zero on any failure.

.. list-table:: Unit bench, four seeds at ``presetn`` 10 ns and a 14-cycle core reset
   :header-rows: 1

   * - check
     - content
     - result
   * - reset values
     - every register read after both resets
     - pass
   * - masks and limits
     - every RW register written with all ones, zero and random data, window and delay limits
     - pass
   * - slave errors
     - 36 unmapped and misaligned addresses, writes to every RO register
     - pass
   * - core-side reads
     - loop state, 13 feedback and 10 reference capture words
     - pass
   * - commit, release, status
     - five selects, release, each flag, clears, a set landing on a clear's cycle
     - pass
   * - resets in a transfer
     - ``presetn``, ``rst_n`` and both, started in each ``clk_core`` cycle of a configuration write, a commit, a
       capture read and a loop state read (2,340 transfers)
     - pass
   * - first cycle after a reset
     - an access in the first ``pclk`` cycle after each reset ends, and flags set in the first ``clk_core`` cycle
       after a core reset
     - pass
   * - random traffic
     - 150 random accesses and flag pulses
     - pass

``pready`` is checked on every edge while ``presetn`` is asserted and for three edges after its release. The same
bench also passed at the specified minimum lengths (``presetn`` 20 ns, a 19-cycle core reset) and with a one-cycle
core reset. It fails on one flipped expected bit, on a core side that lets a clear win over a set, and on an APB
side that takes a read answer without checking it. It does not fail when the core side acts on a command without
comparing it, because the window that the comparison guards (an APB reset on the very edge where the core side
samples the command) cannot occur in a zero-delay simulation.

The bench's stand-in for the loop answers only a rise of ``read_request`` and fails when a request rises before
the last read was answered. With a core side that raised a capture read while ``read_done`` was still high, three
of the four seeds hung on a capture read that met a core reset.

In the top-level testbench's ``apb`` run, all 640 capture words read back as the model gives them.

Not yet run: the crossing check of the sign-off command and timing on a netlist.
