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
gives the lane's timing.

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
     - [23:0] ``clk_div4`` cycles of run, samples per lane per occasion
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
       [9] ``config_valid`` (RO)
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
with nothing selected. Reading ``COMMIT`` returns the update register's armed flag and select. The select keeps
its last value after the load disarms the register, until the next ``COMMIT`` write or a core reset.

``STATUS`` bits 5:0 are sticky flags held on the core side. Writing 1 to a bit clears it, and a flag set in the
same ``clk_core`` cycle as its clear stays set. ``capture_valid`` is high while the captures are held.
``config_valid`` is high while the core side holds a copy of the configuration, and a run starts only then.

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
     - 6 plus the loop's answer, 7 to 10 in the unit bench

An access that follows a request to the core side waits one more cycle while the acknowledge returns low.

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
sequence holds the core side in reset for at least 23.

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
     - keeps its copy, ``config_valid`` stays 1, until the push brings the reset values; sticky flags and an
       armed commit are kept
   * - ``rst_n`` alone
     - keeps the configuration and serves the core side's fetch
     - reset values, ``config_valid`` 0, flags cleared, read request to the loop withdrawn; after the release it
       fetches the configuration and ``config_valid`` returns to 1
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
   * - push after an APB reset or fetch after a core reset, and a waiting access
     - the push goes first
   * - ``presetn`` during a transfer
     - the transfer is abandoned, and its commit, release or clear takes effect once or not at all
   * - ``rst_n`` during a transfer
     - the write completes, its configuration is in place after the fetch, and its commit or release may take
       effect twice (once on each side of the reset); a read returns the word from before or after the reset
   * - both resets during a transfer
     - the configuration is the reset values, and a commit or release takes effect at most twice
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
   * - sync in phase with the dividers
     - nothing changes
   * - sync out of phase while a lane runs or the top's divided logic is busy
     - ``STATUS.sync_error`` is set and the sync waits until all are stopped, then lengthens a divided cycle
   * - occasion while a run is pending, running or ending
     - no run starts, an armed commit still loads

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
   * - ``underflow_set``, ``sync_error_set``, ``zero_denominator_set``
     - in
     - 4, 1, 1
     - set the sticky flags, any pulse of one ``clk_core`` cycle or more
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
bench also passed at the specified minimum lengths (``presetn`` 20 ns, a 23-cycle core reset) and with a one-cycle
core reset. It fails on one flipped expected bit, on a core side that lets a clear win over a set, and on an APB
side that takes a read answer without checking it. It does not fail when the core side acts on a command without
comparing it, because the window that the comparison guards (an APB reset on the very edge where the core side
samples the command) cannot occur in a zero-delay simulation.

The bench's stand-in for the loop answers only a rise of ``read_request`` and fails when a request rises before
the last read was answered. With a core side that raised a capture read while ``read_done`` was still high, three
of the four seeds hung on a capture read that met a core reset.

In the top-level testbench's ``apb`` run, all 640 capture words read back as the model gives them.

Not yet run: the crossing check of the sign-off command and timing on a netlist.
