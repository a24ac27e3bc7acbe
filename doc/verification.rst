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

The bench keeps its own divider phase. It follows the rules of the section Clocks, resets and sync: after a core
reset ``clk_div4`` rises on edge *r* + 25, where *r* is the first edge that takes ``rst_n`` high, and after an
applied sync on the edge where the sync register takes ``sync_in`` high. Runs that do not test the reset phase
first send a sync while everything is stopped, at the bench's phase, and check that it sets no
``STATUS.sync_error``. From then on the dividers of the block and of the bench agree whether or not the sync had
to move them.

Each carrier has a queue of beats. A beat offered in cycle *k* joins the queue, the head is driven with
``tvalid`` high, and it leaves the queue when ``tvalid`` and ``tready`` are both high just before a ``clk_div4``
rise. The APB master is a single process with a lock, and every transfer has a limit of 400 ``pclk`` cycles.
A global watchdog ends a run after 150 us of simulated time.

Checks that run in every cycle:

- ``tready`` is low before every ``clk_div4`` rise from the third edge after a core reset is taken until
  edge *r* + 25, including the power-up reset. An unknown ``tready`` in a four-state run is counted and
  reported, not failed, because the dividers start unknown and only the reset sequence's sync sets them.
- ``dac_valid`` is low over the same interval, from two ``clk_div4`` periods later on, which leaves the combiner's
  gated branch time to open and take the reset.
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
are a write and a read that must answer ``apb_pslverr``. The model sees only kinds 1 to 3. The generator refuses
a case with a write in the 64 ``clk_div4`` cycles before an occasion, because the model applies a write 64 cycles
after its cycle and the block applies it when the handshake completes.

Runs
----

``make bench`` builds the bench with Verilator and runs every entry on two threads. ``make cases`` regenerates the
cases. It is deterministic, so a rerun leaves ``tests/cases`` unchanged. The same runs exist for the project's
simulator (the ``sim-bench`` target in ``tools/``), where the random start of ``reset_random`` comes from the
simulator's own two-state option on the design.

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
       before it
     - R2, R3, R4, S2; ``update_latency_cycles``, ``update_spread_cycles``
   * - ``loop``
     - the closed loop through the model's observation receiver on carrier 2 (+0.12 turns, 0.6 samples, prompt
       lag 35, 128-sample windows); then one-window bursts of constant feedback, six on carrier 0 (its phase
       state passes half a turn) and one on each other carrier, with a commit (lane 0 delay, lane 1 phase)
       loading on the edge of the second window's update
     - R1, R2, R15, S2; ``loop_latency_div4_cycles``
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
       cycle after the release, the run continuing unchanged, reset values afterwards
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

Results on the RTL as it stood when this section was written, in Verilator and in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state
     - notes
   * - ``workload``
     - pass
     - pass
     - 12,992 cycles match
   * - ``updates``
     - pass
     - pass
     - 11,124 cycles match
   * - ``loop``
     - pass
     - pass
     - 10,304 and 12,544 cycles match; nine windows at 12 ``clk_div4`` cycles each; the model's closed loop
       does not settle (see below)
   * - ``bursts``
     - pass
     - pass
     -
   * - ``sync``
     - fail
     - fail
     - after an out-of-phase sync in mid-traffic, 34 cycles at the end of the run differ: at cycle 1289 a sample
       repeats and the rest of the run is 2 cycles late while ``dac_valid`` is unchanged, so the held sync was
       applied while the lanes were still draining
   * - ``apb``
     - fail
     - fail
     - the data match; 444 of 641 capture reads differ, because every read in a capture range returns the word
       at the address with bits 3:2 cleared (``0x1004`` gives the word of ``0x1000``)
   * - ``reset_core``, ``reset_apb``, ``reset_min``, ``reset_handshake``
     - pass
     - pass
     -
   * - ``reset_random``
     - pass
     - fail
     - passes in Verilator with seeds 1 to 11; in the simulator's two-state random start (seed 5) ``tready[1]`` is
       high before edge 6 with ``rst_n`` low from time 0, where the registers are in reset from edge 4. The
       dividers are random until the reset sequence's jump, so the bench cannot tell whether edge 6 was a
       ``clk_div4`` rise, and it checks every edge then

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

All eleven runs take about 4 s together in Verilator. Each check was seen to fail on a bad input: one flipped
bit in ``expect.mem`` (one cycle reported), a wrong symbol unit in ``probe.mem`` (the update figures fail to
decode), a divider phase one edge off (every compared cycle and the ``tready`` edge check), a port stand-in kept
outside the repository whose ``tready``, ``dac_valid`` and ``apb_pready`` stay high in reset (each reset check),
and the RTL faults above.

Not checked
-----------

- The closed loop settling. In the model, the top passes the observed lane's ``out_valid`` and ``out_data`` to
  the observation receiver in the opposite order to its arguments, so the feedback does not follow the lane,
  ``simulate`` ends its iteration after two passes, and the carrier's states move by +45 degrees and
  +1.19 samples against an analog error of +43.2 degrees and 0.6 samples. The bench compares the block with that
  model bit for bit, so the run shows equality and not convergence. ``make cases`` prints the convergence
  result and keeps the case either way. Only carrier 2 is observed in the closed loop. The open-loop bursts
  observe all four carriers and drive carrier 0's phase state through half a turn.
- The landing edge of a delay update is seen only through the Farrow, so ``update_latency_cycles`` comes from
  the phase. A stopped lane's landing is measured modulo 4.
- Loop register read-back (``LOOP_PHASE_n``, ``LOOP_DELAY_n``, ``ESTIMATE_n``) against the model, which does not
  return them.
- ``scan_shift``, the scan chains and gate-level netlists, which have their own runs.
- ``sync_in`` arriving in the same cycle as the release of ``rst_n``.
