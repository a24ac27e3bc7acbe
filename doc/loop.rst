Phase and delay loop
====================

The loop, ``prstx_loop``, keeps each carrier's phase and delay at the observation point equal to those of its
own baseband. It correlates the observed carrier's feedback with a 4-bit copy of the same carrier's samples taken
before the lane, estimates the residual phase and delay of one window, and sends a corrected phase and delay to
the update register once per window. Because the reference is taken before the lane, every window measures what
is left after the correction already applied, and the integrators drive that residual to zero. One carrier is
observed at a time (``CTRL.observe``), and only that carrier's filter state moves.

The loop runs on the top's gated ``clk_div4`` loop branch. It contains the reference path
(``prstx_reference``), the correlator (``prstx_correlator``), the estimator (``prstx_estimator`` with
``prstx_vector_cordic`` and ``prstx_loop_divider``) and the loop filter (``prstx_loop_filter``). The window
sequence, the captures and the read-back sit in ``prstx_loop`` itself. Two 256x64 SRAMs are used through
``prstx_sram``, the reference SRAM and the feedback SRAM. Every register has a synchronous reset.

Ports
-----

=========================  ===  =====  ==============================================================
port                       dir  width  function
=========================  ===  =====  ==============================================================
``clk``                    in   1      ``clk_div4`` loop branch
``reset``                  in   1      synchronous, active high
``cfg_observe``            in   2      observed carrier
``cfg_loop_enable``        in   1      loop enable
``cfg_window_length``      in   10     window length in samples, 0 and values above 512 act as 512
``cfg_loop_delay``         in   11     prompt lag *D* in ``clk_div4`` cycles, values above 1,535 act as 1,535
``cfg_loop_gain``          in   16     filter shifts, see Loop filter
``lane_running``           in   1      the observed lane runs
``reference_data``         in   32     observed carrier's buffer output, I [15:0], Q [31:16]
``reference_valid``        in   1      ``reference_data`` holds a sample
``feedback_data``          in   32     registered ``fb_data``
``feedback_valid``         in   1      registered ``fb_valid``
``preset_phase_select``    in   4      carriers whose phase state a commit presets
``preset_delay_select``    in   4      carriers whose delay state a commit presets
``preset_phase``           in   128    carrier *n* in bits 32\ *n* + 31 to 32\ *n*
``preset_delay``           in   96     carrier *n* in bits 24\ *n* + 23 to 24\ *n*
``preset_strobe``          in   1      one cycle, in the ``clk_div4`` cycle of the commit load
``update_request``         out  1      one cycle, ``update_carrier``, ``update_phase``, ``update_delay`` valid
``update_carrier``         out  2      carrier of the update
``update_phase``           out  32     phase offset, turns modulo 2\ :sup:`32`
``update_delay``           out  24     delay, u3.21 samples
``zero_denominator``       out  1      one cycle, a window had a zero denominator
``capture_valid``          out  1      both captures are held
``capture_release``        in   1      one cycle, releases the captures
``busy``                   out  1      the loop has work, the branch must stay clocked
``loop_phase_state``       out  128    phase state of carrier *n* in bits 32\ *n* + 31 to 32\ *n*
``loop_delay_state``       out  96     delay state of carrier *n* in bits 24\ *n* + 23 to 24\ *n*
``loop_estimate``          out  128    carrier *n*: [15:0] phase error, [31:16] delay error
``read_request``           in   1      capture read-back, each rise asks for one read
``read_reference``         in   1      0 reads the feedback capture, 1 the reference capture
``read_index``             in   9      feedback sample 0 to 511, or reference word 0 to 127 in bits 6:0
``read_data``              out  32     read-back word, valid while ``read_done`` is high and held after
``read_done``              out  1      one cycle
=========================  ===  =====  ==============================================================

All outputs are registered. ``busy`` is high while a window is open or pending (the loop is enabled and the
observed lane runs), while a window's estimate is in flight, and while a capture write or a read-back is pending.
It is also high while ``update_request``, ``zero_denominator`` or ``read_done`` is high, and in the cycle after
``read_request`` falls. The top stops the branch when ``busy`` is low, and without these terms a one-cycle output
would stay high on the stopped clock, or the loop would miss the low level between two read requests.

Formats
-------

Samples follow "A Fixed-Point Type for Octave", section 2.1. The helpers of the model's fixed-point
module are named where a value is requantized.

=========================  ==================================  ==============================================
quantity                   format                              requantization
=========================  ==================================  ==============================================
reference sample           s0.3 I in [3:0], Q in [7:4]         s0.15 to s0.3, round half up, saturate
product                    21-bit integer, LSB 2\ :sup:`-18`   exact
window sum                 30-bit integer                      exact, 512 products cannot reach 2\ :sup:`29`
normalized sum             16-bit                              common left shift, lower bits truncated
phase error                16-bit signed, LSB 2\ :sup:`-16`    angle in 2\ :sup:`-20` turn, round half up,
                           turn                                wrapped
delay error                s0.15                               quotient truncated, magnitude at most 32,767
phase state                32-bit unsigned turns               wraps modulo 2\ :sup:`32`
delay state                u3.21 samples                       saturates at 0 and 2\ :sup:`24` - 1
=========================  ==================================  ==============================================

``loop_estimate`` and the ``ESTIMATE_n`` register hold the last phase error in [15:0] and the last delay error in
[31:16] of the carrier's last window that produced an update.

Window sequence
---------------

Let *D* be the loop delay. A feedback sample at ``feedback_data`` in cycle *t* is paired with the reference
samples that were at ``reference_data`` in cycles *t* - *D* + 1 (early), *t* - *D* (prompt) and *t* - *D* - 1
(late). A reference cycle with ``reference_valid`` low counts as a zero sample. *D* must be at least 27,
because the delay line is read three words ahead of the lags. Software sets *D* to the lag between the two
ports at the lane's nominal delay, so that the lane's delay register has room on both sides.

A window is the next *N* cycles with ``feedback_valid`` high. It opens *D* + 48 cycles after a start, which is
the cycle in which the loop is enabled with the observed lane running, a restart, or the cycle of the previous
window's last sample. Its first sample is the first with ``feedback_valid`` high in cycle start + *D* + 48 or
later. A configuration change counts from the loop cycle in which the new value is first seen, and a preset from
the cycle in which ``preset_strobe`` is high. The previous window's ``update_request`` comes 10 cycles after its last sample, so the
next window opens *D* + 38 cycles after the update. The update reaches the Farrow two cycles after
``update_request``, and the remaining margin covers the spans of the lane's filters and of the observation
path, so a window never contains feedback from before an update.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - loop disabled or observed lane stopped
     - open window dropped, sequence idle until both return
   * - ``cfg_observe``, ``cfg_window_length`` or ``cfg_loop_delay`` changes
     - open window dropped, restart
   * - preset of the observed carrier (phase or delay select)
     - open window dropped, restart

Estimator
---------

Over a window of *N* samples *f* and quantized reference *r*, the correlator forms

.. math::

   E = \sum f_t \, r^*_{t-D+1}, \qquad P = \sum f_t \, r^*_{t-D}, \qquad L = \sum f_t \, r^*_{t-D-1}

The phase error is the angle of *P*. When *P* is exactly zero the phase error is 0, and the window's delay error is
used as usual. The prompt sum is normalized to 16 bits, quadrant-mapped (a negative real
part is negated and starts the angle at half a turn), shifted left by two guard bits and rotated by 16 vectoring
iterations at four a cycle, with the angle accumulated in 2\ :sup:`-20` turn.

The delay error is the normalized early-minus-late discriminator

.. math::

   \delta = \frac{|L'|^2 - |E'|^2}{|L'|^2 + |E'|^2}

where *E'* and *L'* are *E* and *L* normalized with one common shift. A radix-4 restoring divider forms 16
quotient bits at two digits a cycle, in parallel with the CORDIC, and the result is the quotient shifted right by
one. The error is positive when the feedback arrives later than the prompt lag. Its slope depends on the
carrier's spectrum and is close to 1 per sample for a 100 MHz carrier (0.31 at 0.30 samples, 0.90 at 1.25 samples
in the closed-loop runs below), so the loop filter reads it as samples. Offsets of up to 1.25 samples from the
prompt lag were run.

When *E* and *L* are both exactly zero the denominator is zero. Such a window leaves the estimate and the filter
state unchanged, raises no ``update_request``, and pulses ``zero_denominator`` for one cycle in the cycle in which
its update would have been requested.

Loop filter
-----------

The filter is proportional-integral with one phase state and one delay state per carrier. The shifts come from
``LOOP_GAIN``: *p*\ :sub:`p` in [3:0], *p*\ :sub:`i` in [7:4], *d*\ :sub:`p` in [11:8] and *d*\ :sub:`i` in
[15:12]. A shift of 15 turns its term off. With phase error *e* (LSB 2\ :sup:`-16` turn) and delay error
*δ* (s0.15) of carrier *n*:

.. math::

   \Phi_n &\leftarrow \Phi_n - (e \cdot 2^{16} \gg p_i) \bmod 2^{32} \\
   \mathtt{update\_phase} &= \Phi_n - (e \cdot 2^{16} \gg p_p) \bmod 2^{32} \\
   T_n &\leftarrow \mathrm{sat}_{24}\bigl(T_n - \mathrm{rnd}(\delta \cdot 2^{6}, d_i)\bigr) \\
   \mathtt{update\_delay} &= \mathrm{sat}_{24}\bigl(T_n - \mathrm{rnd}(\delta \cdot 2^{6}, d_p)\bigr)

The phase shifts are exact. rnd is round half up, and sat\ :sub:`24` saturates to 0 and 2\ :sup:`24` - 1.
``update_phase`` and ``update_delay`` are formed from the new state. The new state, the estimate and
``update_request`` take effect on one edge.

A commit presets the state of each selected field from ``preset_phase`` and ``preset_delay`` on the edge that
ends the cycle in which ``preset_strobe`` is high. Work in flight for a carrier whose phase or delay is preset is handled as follows.

=====================================================  =========================================================
preset in the cycle                                    outcome
=====================================================  =========================================================
before the carrier's ``update_request``                the window's estimate is dropped (no update, no flag,
                                                       estimate unchanged)
of the carrier's ``update_request``                    the update register merges both, the commit's fields win,
                                                       the loop state keeps the loop's value in the unselected
                                                       fields
after ``update_request``                               the preset overwrites the selected fields
=====================================================  =========================================================

Clearing ``cfg_loop_enable`` drops every estimate in flight. A stopped lane or a configuration change only drops
the open window, and an estimate already in flight still updates its carrier.

Loop latency
------------

Counted in ``clk_div4`` cycles from the ``clk_div4`` cycle in which the window's last feedback sample is at the
pins, with the update register loading on the ``clk_core`` edge one cycle after the ``clk_div4`` rise.

=====================================================  ======  =======
step                                                   cycles  ends at
=====================================================  ======  =======
top input register (``fb_data`` to ``feedback_data``)  1       1
products of three lags                                 1       2
accumulators                                           1       3
window close, sums normalized and held                 1       4
CORDIC and divider (quadrant map, 16 iterations,       5       9
8 digits, output)
loop filter, integrator and terms                      1       10
loop filter, update values, state, ``update_request``  1       11
update register (edge 4\ *u* + 1) to the NCO offset    1       12
register (edge 4\ *u* + 4)
=====================================================  ======  =======

The loop latency is exactly 12 ``clk_div4`` cycles against the specification's 26. Inside ``prstx_loop``,
``update_request`` is high 10 cycles after the cycle in which the last sample is at ``feedback_data``. The model
gives it as ``UPDATE_LATENCY`` and ``LOOP_LATENCY_DIV4``.

Memories
--------

The reference SRAM holds a circular delay line of 1,536 samples in words 0 to 191 and the prompt capture in words
192 to 255. Reference sample *s* (modulo 1,536) is in word *s*/8, bits 8(*s* mod 8) + 7 to 8(*s* mod 8), with I
in the low four bits. Prompt sample *n* of the captured window is in word 192 + *n*/8 in the same layout, so
``REF_CAPTURE`` word *j* is the half *j* mod 2 of SRAM word 192 + *j*/2. The feedback SRAM holds feedback sample
*n* in word *n*/2, bits 32(*n* mod 2) + 31 to 32(*n* mod 2).

The reference SRAM's port follows a position counter *p* that counts loop branch cycles modulo 1,536.

===========  ==========================================================================================
cycle        access
===========  ==========================================================================================
*p* mod 8=0  write of the delay-line word just completed
*p* mod 8=4  read of the word two ahead of the late lag, shifted into a three-word register
other        prompt capture writes (a two-entry queue), then read-back
===========  ==========================================================================================

The feedback SRAM writes a capture word in the cycle after it completes, and read-back takes any other cycle.

A window captures when ``capture_valid`` is low at its first sample. Its feedback samples and their prompt
reference samples are written together, and ``capture_valid`` rises 3 or 4 cycles after the last sample. A
window shorter than 512 writes its *N* samples, zero fills the rest of its last word, and leaves later words as
they were. While the captures are held, windows and updates continue without writing them. A dropped window
leaves ``capture_valid`` low, and the next window captures again.

Read-back
---------

Each rise of ``read_request`` asks for one read, and the loop takes it when no read is pending. The crossing
holds the request, with ``read_reference`` and ``read_index``, until the ``clk_core`` edge after ``read_done``, and
raises the next one only once ``read_done`` is low again. The loop therefore sees the request low between two
reads, and a request held over several cycles is read once. The read is issued in the first cycle at or after the
next in which its SRAM is free, and ``read_done`` is high 3 to 6 cycles after the rise.

=====================================================  =========================================================
meeting on one SRAM                                    outcome
=====================================================  =========================================================
feedback read and capture write                        the write goes first, the read takes the next cycle
reference read and delay-line write or lag read        the read waits for the next cycle that is not 0 or 4
                                                       modulo 8
reference read and a pending capture write             the capture write goes first
read while the captures are not held                   returns the word as it stands, which may mix windows
rise of ``read_request`` while a read is pending       ignored
``capture_release`` while nothing is held              ignored
``capture_release`` in the cycle a capture completes   ignored, the new capture is held
release seen 4 cycles after a capture's last sample    free: the capture is held if it completes 4 cycles
                                                       after its last sample (the meeting above), and
                                                       released if it completed after 3
=====================================================  =========================================================

Observation receiver model
--------------------------

The closed loop uses ``prstx_model.observation.receive``. It takes the observed lane's ``out_data`` and
``out_valid`` for every ``clk_core`` edge and the carrier's ``fcw`` (an argument, or the key ``fcw`` of the
analog settings), and mixes the samples down with a local
oscillator at ``fcw`` that starts at phase 0 on edge 0. It then applies the analog phase and the analog delay
(``delay_samples`` of 265.625 MS/s, interpolated at ``clk_core`` with a cubic Lagrange filter), filters with the
7-tap triangle [1 2 3 4 3 2 1]/16, which has nulls at the folding frequencies, and keeps the output at edge
4\ *m* + 3. Sample *m* is quantized to s0.15 (round half up, saturate) and returned for ``clk_div4`` cycle
*m* + ``latency_div4``, with ``latency_div4`` at least 1. A constant phase between the local oscillator and the
NCO acts as part of the analog phase.

Verification
------------

The unit testbench (``tests/unit/loop``) drives ``prstx_loop`` with the top's SRAM wrapper and its simulation
model in Verilator (two threads) and compares every output in every cycle with ``prstx_model.loop.Loop``.
``run.py`` generates the cases, builds the bench under ``build/top_dsp`` (or ``BUILD_DIR``) and exits non-zero on
any mismatch. The bench also fails every cycle in which ``update_request``, ``zero_denominator`` or ``read_done``
is high while ``busy`` is low, because the top would stop the branch there. For held_reads, ``run.py`` checks that
every held request gets exactly one ``read_done``. It was seen to fail with one flipped expected bit
(``--corrupt``), with the prompt lag moved by one sample in the RTL, and with the earlier loop, which took every
high ``read_request`` and left ``read_done`` out of ``busy`` (129 such cycles in held_reads, and 619 reads for 287
requests).

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - updates
     - zero
     - reads
     - read cycles
     - content
   * - steady
     - 7,000
     - 10
     - 0
     - 60
     - 3 to 5
     - *D* = 100, 512-sample windows, capture checked against the window's own samples
   * - minimum_delay
     - 5,000
     - 58
     - 0
     - 193
     - 3 to 4
     - *D* = 27, windows of 1, 8, 9 and 16, feedback gaps
   * - maximum_delay
     - 9,000
     - 4
     - 0
     - 80
     - 3 to 4
     - *D* = 1,535, then 2,047 (acts as 1,535)
   * - read_stress
     - 5,000
     - 51
     - 0
     - 2,450
     - 3 to 5
     - a rise of ``read_request`` every second cycle, windows of 9
   * - held_reads
     - 6,000
     - 15
     - 0
     - 287
     - 3 to 4
     - *D* = 60, requests held as the crossing holds them, also while the loop is disabled and while its lane
       is stopped
   * - controls_0 to controls_3
     - 8,000 each
     - 2 to 16
     - 0 to 7
     - 145 to 147
     - 3 to 5
     - random gains, enable and lane toggles, configuration changes, zero feedback and reference, presets
       from 3 cycles before to 2 cycles after updates, a reset in traffic

All ten cases pass. Before the read handshake changed, the other nine also passed with a memory model that
returns a fixed pattern in every cycle that does not follow a read. The bound of 6 read cycles comes from the
port schedule and was not reached in these runs.

The closed-loop result comes from ``closed_loop.py``, which runs the lane model, the observation receiver model
and the loop model together for each carrier. The carrier's own samples are band-limited noise at about 13 dB
back-off with 37% of the sample rate occupied. An open-loop run found the correlation peak at 37.000 samples
with the lane at its nominal 4 samples and HB1 at 31 taps, so *D* = 37, ``latency_div4`` = 8 and ``LOOP_GAIN`` = 0x1F1F (integral
shift 1 for phase and delay, proportional terms off). A first run without analog error settles each carrier. The
second run starts from that state with the analog phase at +20 degrees and a fractional analog delay, and runs 24
windows.

.. list-table::
   :header-rows: 1

   * - carrier
     - frequency
     - analog delay, samples
     - first estimate
     - settled, windows
     - last 8 windows
     - state moved
   * - 0
     - -150 MHz
     - 0.30
     - +18.73 deg, +0.299
     - 5
     - 0.74 deg, 0.028
     - -20.001 deg, -0.302
   * - 1
     - -50 MHz
     - 0.55
     - +18.91 deg, +0.467
     - 7
     - 1.01 deg, 0.019
     - -19.995 deg, -0.550
   * - 2
     - +50 MHz
     - 0.80
     - +20.91 deg, +0.739
     - 6
     - 0.97 deg, 0.015
     - -20.003 deg, -0.798
   * - 3
     - +150 MHz
     - 1.25
     - +22.71 deg, +0.896
     - 7
     - 0.77 deg, 0.010
     - -19.998 deg, -1.252

``closed_loop.py`` exits non-zero unless every carrier settles and its state moves by the analog error to within
1 degree and 0.05 samples. "Settled" is the window after which every estimate stays within 2 degrees and 0.05
samples. "Last 8 windows"
is the largest estimate over the last eight windows, which is the window-to-window noise of the 4-bit
reference. "State moved" compares the final states of the two runs, which cancel the +20 degrees and the analog
delay. The phase state spread over the last eight windows is at most 0.67 degrees and the delay state spread at
most 0.014 samples.

The top-level testbench's loop run matches the model bit for bit, with the closed loop on carrier 2 moving its
states by -43.18 degrees and -0.587 samples against an analog error of +43.2 degrees and 0.6 samples.

Not run yet: gate-level simulation, timing of the loop at the slow corner, and the worst-case read-back alignment.
