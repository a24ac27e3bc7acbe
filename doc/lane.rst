Lane
====

The lane, ``prstx_lane``, takes one carrier at 265.625 MS/s, delays it by a fraction of a sample, interpolates it
by four and rotates it to its carrier frequency. It delivers one sample per ``clk_core`` cycle on its east edge.
Four instances sit in the top, ``u_lane0`` to ``u_lane3``. The front end (Farrow delay, HB1, handoff 1, HB2) is
specified in the section Lane front end. This section covers the lane as a whole and its back end: handoff 2, the
NCO, the CORDIC rotator, the gain trim and run control.

Samples are two's complement s0.15 as in "A Fixed-Point Type for Octave", section 2.1 (one sign bit, no integer
bits, 15 fraction bits), with I in bits 15:0 and Q in bits 31:16 of a sample word. Phases are unsigned 32-bit
turns that wrap modulo 2\ :sup:`32`.

Ports
-----

===============  ===  =====  ===================================  ====
port             dir  width  clock                                edge
===============  ===  =====  ===================================  ====
``in_data``      in   32     ``clk_div4``                         west
``in_valid``     in   1      ``clk_div4``                         west
``run``          in   1      ``clk_core``                         west
``cfg_gain``     in   16     ``clk_core``, static while ``run``   west
``upd_strobe``   in   1      ``clk_core``                         west
``upd_fcw``      in   32     ``clk_core``                         west
``upd_phase``    in   32     ``clk_core``                         west
``upd_delay``    in   24     ``clk_core``                         west
``scan_mode``    in   1      static                               west
``scan_en``      in   1                                           west
``scan_in``      in   8                                           west
``scan_out``     out  8                                           west
``clk_core``     in   1                                           east
``sync_in``      in   1      ``clk_core``                         east
``rst_n``        in   1      ``clk_core``                         east
``out_data``     out  32     ``clk_core``                         east
``out_valid``    out  1      ``clk_core``                         east
===============  ===  =====  ===================================  ====

Every functional input is registered next to its pin. ``in_data`` and ``in_valid`` are captured on the gated
``clk_div4`` branch, all other inputs on the ungated ``clk_core`` branch. ``out_data`` and ``out_valid`` come
straight from the gain stage's output register. The scan ports are not registered. In RTL ``scan_out`` is tied to
zero and ``scan_in`` is unread, because the chains are stitched in layout. ``scan_en`` is the test enable of the
gain queue's clock gate, and the layout joins it to every scan flop. ``scan_mode`` drives the clock unit only. The parameter ``HB1_TAPS`` (default 31) is passed to HB1 and is not overridden at the top. The tap count is the sizing parameter of the lane, and 31 brings the lane nearest its planned 24,000 cells (see the run records).

Clocks
------

The lane clock unit, ``prstx_lane_clocks``, makes four branches from ``clk_core``. The ungated branch carries the
``rst_n``, ``sync_in``, ``run``, ``cfg_gain`` and ``upd_*`` port registers, the NCO, the delay register, run control
and, behind a clock gate of its own, the gain queue. The gated ``clk_div4`` branch carries the input register, the Farrow and HB1, the gated ``clk_div2``
branch handoff 1 and HB2, and the gated ``clk_core`` branch handoff 2, the rotator and the gain trim. The divider
count ``div_count`` is 0 in the ``clk_core`` cycle that starts at a ``clk_div4`` rising edge.

The ``rst_n`` port register drives ``reset``, active high and synchronous, to every unit and to the clock unit.
The ``sync_in`` port register drives the clock unit's ``sync_pulse`` and the NCO's restart. These two registers
have no reset of their own, because they are stages of the equal-depth reset and sync paths and the reset
sequence sends its sync through them.

Data path
---------

A sample is captured by the input register on a ``clk_div4`` edge *E*. A sample with ``in_valid`` low enters as
zero. The table gives the latency of each unit, from the edge that launches its input to the edge that launches
its output, in cycles of its own clock.

================  ====================  =======  ==============================
unit              clock                 latency  first output of the sample at
================  ====================  =======  ==============================
input register    ``clk_div4``          1        *E*
Farrow delay      ``clk_div4``          5        *E* + 20
HB1               ``clk_div4``          2        *E* + 28
handoff 1         ``clk_div2``          1        *E* + 30
HB2               ``clk_div2``          2        *E* + 34
handoff 2         ``clk_core``          1        *E* + 35
CORDIC rotator    ``clk_core``          16       *E* + 51
gain trim         ``clk_core``          3        *E* + 54
================  ====================  =======  ==============================

The lane latency (``LANE_LATENCY``) is 54 ``clk_core`` cycles, from the ``clk_div4`` edge at which the input
register captures a sample to the edge that launches its first output on ``out_data``. The other three outputs of
the sample follow on the next three edges. ``out_valid`` is high for exactly these four edges of every sample
captured with ``in_valid`` high, and ``out_data`` is zero whenever ``out_valid`` is low. The outputs of a sample
carry the filters' group delay, so the first samples of a run contain the start-up response of the filters to the
zeros before it.

Handoff 2
~~~~~~~~~

HB2 launches a pair (even, odd) on every ``clk_div2`` edge, which is a ``clk_core`` edge where ``div_count`` turns
0 or 2, and holds it for two ``clk_core`` cycles. Handoff 2 registers the even sample on the next ``clk_core``
edge, where it sees ``div_count`` at 0 or 2, and the odd sample on the edge after, where it sees 1 or 3. The
select is ``div_count[0]``. The even sample is the earlier one. A pair with valid low gives zero.

NCO
~~~

The NCO runs on the ungated branch. It holds a 32-bit accumulator, the fcw and offset registers and a 16-bit phase
register. On every edge the accumulator takes acc + fcw and the phase register takes the top 16 bits of
acc + fcw + offset, all modulo 2\ :sup:`32`. The three-input sum is formed in one cycle as a carry-save stage
followed by one carry-propagate adder, because the accumulator, the offset add and the phase register must stay
in one ``clk_core`` cycle. Phases never saturate.

=========================  ==================================================================
condition at the edge      action
=========================  ==================================================================
``reset``                  accumulator, fcw, offset and phase register cleared
sync port register high    accumulator cleared, phase register takes offset[31:16]
otherwise                  acc takes acc + fcw, phase takes (acc + fcw + offset)[31:16]
update strobe              fcw takes ``upd_fcw``, offset takes ``upd_phase``, the old values
                           serve this edge
=========================  ==================================================================

Every ``sync_in`` pulse that reaches the lane is an applied sync, and it restarts the accumulator from zero in all
four lanes on the same edge.

CORDIC rotator
~~~~~~~~~~~~~~

The rotator multiplies the sample by e\ :sup:`j2πθ`, where θ is the phase register in units of 2\ :sup:`-16`
turns. The sample and the phase launched on the same edge enter together.

* The first stage maps the quadrant: bits 15:14 of the phase rotate the sample by 0, 90, 180 or 270 degrees
  (I + jQ becomes I + jQ, -Q + jI, -I - jQ or Q - jI) in 17 bits, so that -(-1) does not overflow. The residual
  angle, bits 13:0, lies in [0, 1/4) turn.
* Fifteen stages follow, one iteration each, registered. Stage *i* rotates by ±atan(2\ :sup:`-i`), in the
  direction of the sign of the residual angle *z*. *z* = 0 counts as positive.
* The data words *x* and *y* are s2.18 (21 bits): 2 integer bits for the rotator gain on a corner sample
  (√2 · 1.6468 = 2.33) and 3 guard bits below the input LSB. The shifts *x* >>> *i* and *y* >>> *i* truncate
  towards minus infinity (truncate by shift). There is no rounding and no saturation inside the rotator.
* *z* is 18 bits signed in units of 2\ :sup:`-18` turns (2 guard bits). The angle table holds
  round(atan(2\ :sup:`-i`) / 2π · 2\ :sup:`18`): 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41,
  20, 10, 5, 3. The last stage has no *z* register.

The rotator gain after 15 iterations is K = 1.6467603.

Gain trim
~~~~~~~~~

``cfg_gain`` is unsigned u1.15 (0 to 2 less one LSB). The rotator gain is folded into it as an effective gain
g\ :sub:`eff` in u1.16:

    g\ :sub:`eff` = (``cfg_gain`` · 79594 + 2\ :sup:`15`) >> 16

where 79594 = round(2\ :sup:`17` / K). Each output component is

    out = sat\ :sub:`16`\ ((*x* · g\ :sub:`eff` + 2\ :sup:`18`) >> 19)

that is, round half up by 19 bits (round shift) and saturate to s0.15. A ``cfg_gain`` of 0x8000 gives unity gain.
The effective gain is computed on the gated branch from a hold register. The gain queue
(``prstx_lane_gain_queue``, behind its own gate on the ungated branch) takes ``cfg_gain`` from its port register on the edge after the
``run`` port register rises, and the hold loads it 50 cycles later, on edge *R* + 51 of the run table below. The
new gain then reaches ``out_data`` from edge *R* + 56, at least 6 edges before the run's first output and after the
last output of the run before it. Three register stages follow the hold (three
partial products of the constant, g\ :sub:`eff`, then the sample multiply), so a change of ``cfg_gain`` after
``run`` falls never reaches the samples still leaving the lane, and a run that starts during the flush of the run
before it leaves that run's last samples at their own gain. The queue holds two gains, which serves rises of
``run`` at the port register at least 25 cycles apart. The top's run control keeps them at least 28 apart
(12 cycles of the shortest run and 16 idle). The queue's 85 registers change only on an edge on which ``run``
differs from its last value or the 50-cycle start line holds a start, and in reset, so its clock gate passes only
those edges and is closed while the lane idles (Clocks, resets and sync). The sample multiply is split into two partial products (g\ :sub:`eff` bits 16:8
and 7:0), registered, then added, rounded and registered, and then saturated into the output register, which is
zero with ``out_valid`` low.

Run and stop
------------

Run control (``prstx_lane_control``) keeps the gated branches running while the lane runs and until the
pipeline has been flushed with zeros. Cycle numbers below count ``clk_core`` edges.

================================================  ==========================================================
event                                             edge
================================================  ==========================================================
``run`` port register captures ``run`` high       *R*
run control raises ``gate_open``                  *R* + 1
gated branches start, on a ``clk_div4`` edge      *R* + 3 to *R* + 6
first valid capture (top's rule)                  *E* ≥ *R* + 8
gain queue takes ``cfg_gain``                     *R* + 1
gain hold loads the run's gain                    *R* + 51
first output on ``out_data``                      *E* + 54
``run`` port register captures ``run`` low        *S*
last valid capture                                before *S*
last valid output                                 before *S* + 57
run control lowers ``gate_open``                  *S* + 256
gated branches stop, on a ``clk_div4`` edge       *S* + 258 to *S* + 261
================================================  ==========================================================

The flush of 255 cycles covers the lane latency and the sample histories of the Farrow and both halfband filters
(at most 31 HB1 taps), so a stopped lane holds zeros in every data register. A restart therefore behaves exactly as
if the lane had been clocked with zero input throughout, and the model uses that. If ``run`` rises again during
the flush, the branches simply stay open. A reset forces the gates open, clears every register and leaves the
gates to close at the next ``clk_div4`` edge after ``reset`` falls unless ``run`` is high.

A lane counts as running for the sync rule from ``run`` rising at its port register until its gates have closed,
that is up to 261 cycles after ``run`` falls. An out-of-phase sync inside that time is a sync fault of the top
(Interface, section Sync fault): the lane is re-phased at once, its run falls, and the top blanks the samples that
the re-phase cut while the lane flushes.

Updates
-------

The top's update register loads at cycle 0 and its per-lane register at cycle 1, which holds ``upd_strobe`` high
for one cycle. The lane's port registers capture ``upd_*`` at cycle 2, and at cycle 3 the NCO's fcw and offset
registers and the delay register load together. All of these run on the ungated branch or, at the top, behind
gates of their own that open on every edge on which they load (Clocks, resets and sync, table Gates of the update
fields), so an update lands on the same edge in a stopped lane as in a running one.

The phase part of an update reaches ``out_data`` first:

==================================================  ====================
part                                                cycles after cycle 3
==================================================  ====================
offset or fcw (phase register at cycle 4)           20
delay (Farrow register at the first ``clk_div4``    54 to 57
edge after cycle 3)
==================================================  ====================

The offset depth is 1 (phase register) + 16 (rotator) + 3 (gain trim). The delay depth depends on where cycle 3
falls in the ``clk_div4`` cycle. The Farrow uses the new delay first for the sample captured 0 to 3 edges before
cycle 3, and that sample's fourth output, which both halfband filters reach through their newest tap, is the first
``out_data`` computed from it. The newest taps are small (HB1 -4 at 31 taps and HB2 1,719 in units of 2\ :sup:`-17`), so a
delay change can show up to two input samples (eight cycles) after the first output computed from it, and is
complete once the new samples fill both filter spans, about 60 further cycles. For 34 to 37 cycles ``out_data`` carries the new phase with the old delay.

Noise
-----

``model/noise.py`` compares the fixed-point lane with a floating-point lane of the same structure (unquantized
Farrow, halfband coefficients and phase, exact gain) for one carrier at 13 dB back-off, at three baseband tone
frequencies and three carrier offsets, with random delay and phase, and prints the worst case.

==========================  =======  ============
figure                      value    requirement
==========================  =======  ============
``noise_db_below_carrier``  78.4 dB  at least 50
==========================  =======  ============

The rotator and gain trim alone hold 82 dB on the same tone, and the front end sets the figure.

Requantization
--------------

====================================  ==============================================
step                                  rule
====================================  ==============================================
phase register                        top 16 bits of the 32-bit sum, wrap
rotator shifts                        truncate by shift
effective gain                        round half up by 16 bits
gain trim output                      round half up by 19 bits, saturate to s0.15
====================================  ==============================================

Verification
------------

The model (``prstx_model.lane_back`` and ``prstx_model.lane``) is cycle-accurate at the lane's ports. Unit
testbenches in Verilator compare each back-end unit with the model bit for bit, and a lane testbench drives the
lane's ports with random data, runs and stops, updates, syncs in and out of phase and a reset in mid-traffic, and
compares ``out_data``, ``out_valid`` and ``div_count`` on every edge from the one after the first reset's sync.

================================================  ====================================  =======
run                                               contents                              result
================================================  ====================================  =======
NCO, rotator, gain trim, handoff 2 benches        20,000 cycles each, two seeds         pass
model checks                                      phase wrap at 0x7FFFFF00 with +90     pass
                                                  degrees, offset through 180
                                                  degrees, restart, rotator and gain
                                                  error against floating point
update depth check                                16 update edges, phase and delay      pass
lane bench, ``prstx_lane_clocks``, 23 taps        20,000 and 2 x 60,000 cycles, up      pass
                                                  to 95 runs, 440 updates, 80 syncs
lane bench, ``prstx_lane_clocks``, 15 to 31 taps  20,000 to 40,000 cycles each          pass
lane bench, stand-in clock unit, 15 to 31 taps    20,000 to 60,000 cycles               pass
four-state lane bench, both clock units           20,000 cycles, no unknown value       pass
                                                  after the reset sequence
noise figure                                      9 tones and carriers                  78.4 dB
================================================  ====================================  =======

Each runner, the model checks, the depth check and the noise figure were seen to fail on a bad input (a corrupted
expected value, a saturating phase add, a wrong published depth and a phase cut to 8 bits).

The clock unit makes its divided roots from divider flops on ``clk_core``. In a zero-delay simulation these roots
rise one step after the ``clk_core`` branches, so a ``clk_core`` to divided-clock path sees the value launched on
the same edge. The lane is built to give the same result in either order. Handoff 1 decodes ``div_count`` so that
both values select alike, and the Farrow reads the delay through a mux that offers a copy one cycle old in the
cycle after a ``clk_div4`` rise. The stand-in clock unit kept with the lane testbench has the same divider, sync
and gate rules and makes every branch by gating ``clk_core``, so all branches rise in the same step. The lane
passes with both.

Implementation estimates
~~~~~~~~~~~~~~~~~~~~~~~~

Each back-end unit was synthesized alone with the PDK's RVT cells at SS and timed with ideal clocks, 5% late
derate and 28.3 ps uncertainty at 941 ps, with inputs from registers. These figures are estimates only, without
placement, wires or a clock tree.

==========  =====  =========  ===================
unit        cells  registers  setup slack at SS
==========  =====  =========  ===================
NCO         552    112        80 ps
rotator     4,954  886        52 ps
gain trim   3,092  265        67 ps
==========  =====  =========  ===================

The whole lane came to about 26,300 cells (3,000 registers) with a constraint on ``clk_core`` alone, which times
the divided-clock units at 941 ps as well and so overstates their size. Gate-level simulation, the flow's own
synthesis with the full constraints, and layout have not been run on the lane.
