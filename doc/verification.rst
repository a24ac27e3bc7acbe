Verification
============

The top-level testbench ``prstx_tb`` (``tb/prstx_tb.sv``) checks the whole block at its ports. It instantiates
``prstx`` as ``dut``, drives only the top's ports, and compares ``dac_valid`` and ``dac_data`` bit for bit with
the fixed-point model in every ``clk_core`` cycle of a case. The cases are written by ``tests/gen_cases.py`` from
the model (``prstx_model.top.simulate``) and kept in ``tests/cases``. The bench was written from the
specification sections and the model's interface, not from the RTL.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (0.941 ns by default), split into whole picoseconds.
``pclk`` runs at 10 ns with a start offset drawn from ``+seed``, so it keeps no fixed relation to ``clk_core``.
``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

A case runs on a timeline of ``clk_div4`` cycles. Cycle *k* starts at ``clk_core`` edge 4\ *k* after the case's
edge 0, which is a ``clk_div4`` rise of the bench's own divider. Inputs of cycle *k* are driven on the falling
edge after edge 4\ *k*, so the block takes them at edge 4\ *k* + 4. Outputs are sampled three quarters into each
``clk_core`` cycle, and ``expect[j]`` is compared with the value launched by edge *j*.

The bench keeps its own divider phase by the rules of the section Clocks, resets and sync. After a core reset
``clk_div4`` rises on edge *r* + 25, where *r* is the first edge that takes ``rst_n`` high, and after an applied
sync on the edge where the sync register takes ``sync_in`` high. A pending sync keeps the phase of its own edge.
Runs that do not test the reset phase first send a sync while everything is stopped, at the bench's phase, and
check that it sets no ``STATUS.sync_error``. From then on the dividers of the block and of the bench agree whether
or not the sync had to move them.

Each carrier has a queue of beats. A beat offered in cycle *k* joins the queue, the head is driven with
``tvalid`` high, and it leaves the queue when ``tvalid`` and ``tready`` are both high just before a ``clk_div4``
rise. The APB master is a single process with a lock, so operations run one at a time in the order of their
cycles, and every transfer has a limit of 400 ``pclk`` cycles. A global watchdog ends a run after 150 us of
simulated time.

Checks that run in every cycle, with *h* the first edge on which ``rst_n`` is low:

- ``tready`` is low before every ``clk_div4`` rise from edge *h* + 8, the first on which the core registers see
  the reset, until edge *r* + 25, including the power-up reset. Where the bench does not know the divider phase
  (a random start) every edge of that interval is checked. An unknown ``tready`` in a four-state run is counted
  and reported, not failed, because the dividers start unknown and only the reset sequence's sync sets them.
- ``dac_valid`` is low over the same interval from edge *h* + 12, because a closed combiner branch opens only on
  the next ``clk_div4`` edge.
- ``tready`` changes only on a ``clk_div4`` rise of the bench's divider, whenever that divider is known.
- ``apb_pready`` is never high with ``apb_psel`` while ``presetn`` is low, nor before the second ``pclk`` edge
  of its release.

Case files
~~~~~~~~~~

Every file starts with a comment line naming its generator.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - content
   * - ``meta.mem``
     - 32 bits
     - ``clk_div4`` cycles, ``clk_core`` cycles, APB operations
   * - ``stim.mem``
     - 296 bits
     - per ``clk_div4`` cycle: occasion, ``fb_valid``, ``fb_data``, and for carriers 3 to 0 a new offer and its
       beat
   * - ``apb.mem``
     - 112 bits
     - cycle, kind, address, data, mask; cycle 0 writes are the setup
   * - ``expect.mem``
     - 36 bits
     - per ``clk_core`` cycle: ``dac_valid``, ``dac_data``
   * - ``probe.mem``
     - 64 bits
     - measurements for the figures, ended by a zero line
   * - ``alt0.mem`` to ``alt3.mem``
     - 36 bits
     - ``updates`` only: 1,024 cycles of the same case without one lane's delay update

APB kinds 1 to 3 are write, read and compare under the mask, and poll until equal under the mask. Kinds 4 and 5
are a write and a read that must answer ``apb_pslverr``. The model applies a write made during traffic 64
``clk_div4`` cycles after its cycle, and the block applies it when the handshake completes, so the bench fails a
write that completes 64 cycles or more after its cycle. The generator refuses a write in the 64 cycles before an
occasion. It also refuses a write that may have to queue behind earlier operations past that margin, counting
8 ``pclk`` cycles for a write or a register read and 12 for a capture read (the longest access of the section
Interface, one cycle for the acknowledge to fall and one idle cycle), and it schedules the ``CAPTURE`` release
after the capture reads by the same count. Reads that only the bench makes (loop registers, captures) take their
expected values from the model's state at a cycle where that state holds still for 150 cycles, so their exact
completion time does not matter.

Runs
----

``make bench`` builds the bench with Verilator and runs every entry on two threads. ``make cases`` regenerates the
cases. It is deterministic, so a rerun leaves ``tests/cases`` unchanged. The same runs exist for the project's
four-state simulator (the ``sim-bench`` target in ``tools/``), where the random start of ``reset_random`` comes
from the simulator's own two-state option on the design.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - covers
   * - ``workload``
     - four lanes at -150, -50, 50 and 150 MHz, 2,048 samples each, the source a beat a cycle and then every
       second cycle, the loop closed on carrier 0, then 1,024 idle ``clk_div4`` cycles
     - throughput, idle interval for the power figures
   * - ``updates``
     - DC inputs of 3\ :sup:`n` units and a quarter-turn ``fcw``: a commit while all lanes are stopped, a phase
       commit into running lanes, a delay commit into running lanes, a commit with lane 2 disabled, commits
       landing on the edge where the lanes take their first sample (4\ *S* + 12) and one ``clk_div4`` cycle
       before it; then two commits of complementary bit patterns into every phase and delay with all lanes
       disabled, each followed by reads of ``LOOP_PHASE_n``, ``LOOP_DELAY_n`` (the preset values) and
       ``ESTIMATE_n`` (0)
     - R2, R3, R4, S2; ``update_latency_cycles``, ``update_spread_cycles``
   * - ``loop``
     - the closed loop through the model's observation receiver on carrier 2 (+0.12 turns, 0.6 samples, prompt
       lag 37, 128-sample windows, integral shifts of 1, a delay proportional shift of 14 and no phase
       proportional term); then one-window bursts of constant feedback, six on carrier 0 (its phase
       state passes half a turn) and one on each other carrier, with a commit (lane 0 delay, lane 1 phase)
       loading on the edge of the second window's update. Each burst has its own angle, chosen so that the
       window's angle falls exactly on the half-up rounding point of the phase error. The windows are 63
       samples long, so the last capture word is half filled. After each window ``LOOP_PHASE_n``,
       ``LOOP_DELAY_n`` and ``ESTIMATE_n`` of the observed carrier are read against the model, and at the end
       the held captures of the first window (64 feedback and 16 reference words)
     - R1, R2, R15, S2, S4; ``loop_latency_div4_cycles``
   * - ``bursts``
     - carrier 0 a beat every cycle until ``tready`` holds it back, carrier 1 starved (underflow, owed samples
       discarded after the run), carrier 2 deep preload then bursts with pauses and no window open, carrier 3
       on time; a second occasion checks alignment; ``STATUS`` underflow flags read and cleared
     - R15, S1, S5
   * - ``sync``
     - sync in phase and out of phase in mid-traffic and while stopped, ``STATUS.sync_error`` after each, the
       case replayed after each sync on the bench's divider
     - R6, R8, S3
   * - ``apb``
     - every register's reset value, write and read-back with the specified limits, read-only and unmapped
       accesses, ``COMMIT`` read-back; then a closed-loop case whose held captures (512 feedback and 128
       reference words) are read back against the model at idle, and the release
     - R13, S4, S5
   * - ``reset_core``
     - ``rst_n`` at its minimum length in mid-traffic with a sync in flight, ``tvalid`` held, an APB read during
       the reset; the case replayed from the first ``clk_div4`` cycle after the release (beats offered at once,
       ``STATUS`` polled at once), configuration kept on the APB side
     - R8, R15, reset rules
   * - ``reset_apb``
     - ``presetn`` at its minimum length in mid-run with a read in flight, ``ID`` and ``CTRL`` read in the first
       cycle after the release, the run continuing unchanged, the APB side's reset values afterwards
     - reset rules
   * - ``reset_min``
     - both resets together at their minimum lengths, ``rst_n`` alone twice, ``presetn`` alone, then together,
       with the case compared after each core reset
     - reset rules
   * - ``reset_random``
     - a random start state (``+verilator+rand+reset+2``, seed 5), both resets at their minimum, then the case
     - R8, reset rules
   * - ``reset_handshake``
     - a ``GAIN_0`` write with ``rst_n``, ``presetn`` or both asserted 0 to 47 ``clk_core`` cycles into the
       transfer; the write completes over a core reset and is abandoned by an APB reset; then the case
     - reset rules, handshake

The cases of ``sync`` and of the five reset runs share one pattern. A delay commit gives every lane a delay of
5.2 to 7.99 samples before the first run, so the Farrow reads its oldest history words while they still hold
what the reset left. The gains sit next to the half-up rounding point of the effective gain (the section Lane
gives its formula), so an error of a few LSBs in it shows at ``dac_data``. Each lane in turn gets 16 samples of a
full-scale square wave on I and then on Q while the other lanes are silent, so that the interpolators saturate
at both rails without the combiner saturating the sum.

After an APB reset alone the bench checks the reset values of the APB side's registers only. ``LOOP_PHASE_n``,
``LOOP_DELAY_n``, ``ESTIMATE_n``, ``COMMIT`` and the sticky ``STATUS`` flags belong to the core side, which keeps
its state.

Figures
-------

The lanes are seen only at ``dac_data``, so each figure is measured there and the pipeline depths of the
specification are subtracted.

.. list-table::
   :header-rows: 1

   * - figure
     - measurement
   * - ``samples_per_cycle``
     - ``dac_valid`` cycles over the span from the first to the last valid cycle of the ``workload`` run
   * - ``full_start_ns``, ``full_end_ns``
     - that span, in simulated time
   * - ``idle_start_ns``, ``idle_end_ns``
     - from 600 ``clk_core`` cycles after the last valid cycle, past the 255-cycle flush of the section Top
       control, to the end of the case
   * - ``update_latency_cycles``
     - largest count from the update register's load (edge 4\ *k* + 5 for an occasion in cycle *k*) to the
       landing in the NCO, taken as the first ``dac_data`` cycle that shows it less 23 (20 in the lane, 3 in the
       combiner)
   * - ``update_spread_cycles``
     - largest spread of one update's landing over the four lanes: the phase in running lanes from the edge on
       which each lane's symbol turns, the phase in stopped lanes modulo 4 from each lane's phase at the restart,
       and the delay from the first cycle at which the output leaves the model's run without that lane's delay
   * - ``loop_latency_div4_cycles``
     - ``clk_div4`` cycles from the cycle of a window's last feedback sample at the pins to the landing of the
       corrected phase; each burst of ``fb_valid`` is exactly one window

For the symbols, ``dac_data`` is turned back by the quarter turn an edge, divided by the unit, and split by
balanced ternary on I and on Q. Each lane's symbol is one of 1, j, -1 and -j, and it appears in exactly one of
them.

Results
-------

All eleven runs pass on the current RTL, in Verilator and in the four-state simulator. The four-state runs were
made before ``loop`` took a delay proportional shift of 14 and have not been repeated since.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state
     - compared
   * - ``workload``
     - pass
     - pass
     - 12,992 cycles
   * - ``updates``
     - pass
     - pass
     - 16,564 cycles, 24 loop register reads
   * - ``loop``
     - pass
     - pass
     - 10,304 and 12,544 cycles, 27 loop register reads, 80 capture words
   * - ``bursts``
     - pass
     - pass
     - 7,168 cycles
   * - ``sync``
     - pass
     - pass
     - 1,760 cycles, five times
   * - ``apb``
     - pass
     - pass
     - 5,616 cycles, 640 capture words
   * - ``reset_core``, ``reset_apb``, ``reset_random``, ``reset_handshake``
     - pass
     - pass
     - 2,720 cycles each
   * - ``reset_min``
     - pass
     - pass
     - 2,720 cycles, four times

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``samples_per_cycle``
     - 1.0000
     - at least 1.0
   * - ``update_latency_cycles``
     - 3
     - at most 4
   * - ``update_spread_cycles``
     - 0
     - 0
   * - ``loop_latency_div4_cycles``
     - 12
     - at most 26

The closed loop now settles in the model. Carrier 2's states move by -43.18 degrees and -0.587 samples against an
analog error of +43.2 degrees and 0.6 samples, and the last 600 cycles stay within 0.65 degrees. All eleven runs
take about 4.5 s together in Verilator, and the sign-off command's bench check passes with them.

Each check was seen to fail on a bad input: one flipped bit in ``expect.mem`` (one cycle reported), a wrong symbol
unit in ``probe.mem`` (the update figures fail to decode), a divider phase one edge off (every compared cycle and
the ``tready`` edge check), a port stand-in kept outside the repository whose ``tready``, ``dac_valid`` and
``apb_pready`` stay high in reset (each reset check), and the reset check window started at *h* + 3 (a
``tready`` high before edge 6 in the four-state random start, where the specification allows it). A copy of the
vectoring CORDIC with atan(2\ :sup:`-6`) one LSB low, built outside the repository, fails the ``loop`` run at
``dac_data`` and at three ``ESTIMATE_0`` reads. The mutants below show the other new checks failing.

Mutants
~~~~~~~

The figures come from the mutant check of the top's sign-off run ``top_signoff_final`` (commit 6dabaaa,
``build/signoff/prstx/mutants/``). The draw is fixed by the RTL, and with no mutant on every run passes on the RTL as
Yosys reads it. The command tries to prove each survivor equivalent to the RTL within a time limit, and replaces a
proved one with a new draw.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - proved equivalent and replaced
     - bar
   * - all modules
     - 25 of 30
     - 18, 29
     - 26 of 30 (85%)
   * - control logic
     - 16 of 20
     - 103, 107, and 92 set aside by rule
     - 14 of 20 (70%)

The all-modules draw stays one below its bar, and the miss is an open item (Sign-off, section Open items). Mutant 6,
the delay proportional shift's bit 0 stuck at 1 in the test for a shift of 15, is caught by ``loop``, whose closed
loop uses a delay proportional shift of 14. ``dac_data`` differs from cycle 1,373 on. It survived before ``loop``
took that shift.

.. list-table:: Survivors
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 1
     - bit 2 of the carrier buffer's fetch test, a sum of the queue count and ``arrive_q``
     - none, no input reaches it. The queue holds at most two words and ``arrive_q`` is one bit, so the sum never
       exceeds 3.
   * - 13
     - first stage of the APB reset synchronizer not cleared, so the APB side leaves reset one ``pclk`` edge
       early
     - none. ``apb_pready`` stays low anyway because the push of the reset values comes first. Interface,
       section Resets, fixes the exit from reset at two edges after the release, but the push that follows it
       crosses with a latency that the section Configuration crossing gives only as a range
       (2 to 3 ``pclk`` cycles for the acknowledge and again for its return to low). The completion of the first
       access is therefore specified only within a range two ``pclk`` cycles wide, and an exit one edge early
       cannot be told from a slower crossing.
   * - 16
     - reset value of lane 1's Farrow ``mu_2``, bit 8
     - none, no input reaches it. The register is loaded on every edge of the Farrow's clock, which runs through
       the reset, so its reset value lasts one cycle, in which ``valid_2`` is low and the pipeline behind it is
       cleared. The command proved it equivalent in two earlier runs, but in this run the proof ran past its time
       limit, so it counts as a survivor. This mutant alone keeps the draw below its bar.
   * - 17
     - atan(2\ :sup:`-6`) one LSB low in the vectoring CORDIC, only where the entry is subtracted
     - none, no input reaches it. Eight of the sixteen table entries are odd, and each vectoring operation adds
       or subtracts every entry once from an even start (0 or half a turn), so the angle before rounding is always
       even. The mutant raises it by one, which changes the half-up rounding only from a remainder of 7 modulo
       16. The same entry one LSB low where it is added lowers the angle from a remainder of 8, the point on which
       the open-loop windows of ``loop`` are placed (the CORDIC copy above). The command's proof did not finish
       within its time limit.
   * - 23
     - lane 2's flush counter stops at 32, so the lane's gates never close
     - none at the ports. The pipeline holds zeros either way, and the gated branches hold no state other than
       the data (the divider counts are on the ungated branch). It shows only in idle power.
   * - 95 (control)
     - hold of lane 1's ``clk_div2`` on a sync pulse
     - none at the ports. It matters only while a lane's gates are open, and the top holds a sync until the
       lanes have drained.
   * - 98 (control)
     - bit 7 of the top's lane drain count
     - none at the ports. A held sync is then applied about 128 cycles sooner, still long after the last sample
       has left the lanes.
   * - 100 (control)
     - lane 1's update strobe register stuck at 1
     - proved equivalent in an earlier run, undecided in this one
   * - 112 (control)
     - ``update_request`` in the loop's busy term
     - none at the ports. A branch stopped with the request high repeats the same update, with the same values,
       until the next commit arm opens it.

The answers for mutants 1, 16, 17 and 23 rest on reading the RTL and on the arithmetic above, not on a finished
proof, and no bench run was added to reach them. The control-logic survivors were not examined again, because that
draw is above its bar.

Coverage
~~~~~~~~

The sign-off command's coverage check over all eleven runs passes with 98.1% of lines (1,369 of 1,396) and 96.8% of
branches (538 of 556) in run ``top_signoff_final`` (commit 6dabaaa). What is not reached:

- the APB side's retry of a read answer that is not valid or not equal twice, and the default arms of its read
  and write decoders
- the core side's withdrawal of a capture read by a reset or by a falling request
- the loop's clamp of ``cfg_loop_delay`` above 1,535, which the APB side never passes on
- the loop filter's saturation of the delay state at its top, and the reference path's positive saturation of a
  4-bit sample
- the second entry of the reference path's capture queue

Cheap gains are a carrier at full scale while it is observed (4-bit saturation) and a delay state pushed past
8 samples with the delay integral term on.

Netlist checks
--------------

The sign-off command runs every entry of this bench on the synthesized and on the final netlist of each level, from
three random start states and from all ones. All eleven entries pass on both netlists in the sign-off runs of both
levels (Sign-off, section Results, runs ``lane_signoff_repeat`` and ``top_signoff_final``, the top at commit
6dabaaa). The project's own netlist checks, a scan shift through every chain and a four-state reset run that judges
every control output, are described with their results in Sign-off, section Netlist simulation of scan and reset.
They are run by ``make check-sim``, and ``make signoff`` runs them after the sign-off command.

Not checked
-----------

- Only carrier 2 is observed in the closed loop. The open-loop bursts observe all four carriers and drive carrier
  0's phase state through half a turn.
- The landing edge of a delay update is seen only through the Farrow, so ``update_latency_cycles`` comes from
  the phase. A stopped lane's landing is measured modulo 4.
- The exact ``pclk`` timing of APB accesses, beyond the write margin above and the reset rules.
- ``scan_shift`` and the scan chains, which the netlist checks above cover.
- ``sync_in`` arriving in the same cycle as the release of ``rst_n``.
