Lane front end
==============

The front end of a lane delays its carrier by a programmed number of samples, fractions included, and
interpolates it by four. The Farrow delay and the first halfband interpolator (HB1) run on the lane's gated
``clk_div4`` at 265.625 MS/s. Handoff 1 passes the two HB1 outputs of each ``clk_div4`` cycle to the gated
``clk_div2`` branch, one per cycle, and the second halfband interpolator (HB2) doubles the rate again, giving two
samples per ``clk_div2`` cycle to handoff 2. The Python model ``prstx_model.lane_front`` is the bit-exact
reference. It has one function per unit (``farrow``, ``hb1``, ``handoff1``, ``hb2``), the chain ``front``, the
coefficients, and the latencies of this section as constants.

Number formats
--------------

Formats follow "A Fixed-Point Type for Octave", section 2.1. s\ *i*.\ *f* is a two's complement number with a sign
bit, *i* integer bits and *f* fraction bits, and u\ *i*.\ *f* is the unsigned form without a sign bit. A sample
word carries I in bits 15:0 and Q in bits 31:16, each s0.15. I and Q pass through identical logic.

=====================================  ========  ===================================
value                                  unit      format
=====================================  ========  ===================================
sample words on every data port        all       two s0.15
``delay``                              Farrow    u3.21 samples of 265.625 MS/s
delay register                         Farrow    ``delay[23:5]``, u3.16
mu                                     Farrow    u0.16, ``delay[20:5]``
mu6 (mu / 6)                           Farrow    17 bits unsigned, LSB 2\ :sup:`-19`
w1, w2, a2, a1, sum before saturation  Farrow    s4.15
w3                                     Farrow    s3.15
coefficients                           HB1, HB2  s0.17
folded pair of taps                    HB1, HB2  s1.15
accumulator                            HB1, HB2  36 bits, LSB 2\ :sup:`-32`
=====================================  ========  ===================================

Each requantization rounds half up by shift, as the model's ``fixed.round_shift`` does. *R*\ :sub:`k`\ (*v*)
adds 2\ :sup:`k-1` to *v* and shifts it right by *k*. Each unit output saturates to s0.15 (``fixed.saturate`` at 16 bits). The
Farrow's internal words are wide enough that they cannot overflow for any input, so they carry no saturation.

Valid, zero samples and reset
-----------------------------

Every unit takes a sample whose valid bit is low as zero and delays the valid bit by its latency. While
``out_valid`` is low the Farrow and the halfband filters still show their response to earlier samples on their
data outputs, and the next unit ignores it. Handoff 1 gives zero whenever its ``out_valid`` is low.

Every register has a synchronous reset to zero. One edge of a unit's own clock with ``reset`` high clears it, and
a unit leaves reset as if it had seen zero samples for ever. The lane holds ``reset`` for many ``clk_div4`` cycles,
so every divided-clock register sees it.

Farrow delay
------------

``prstx_lane_farrow`` runs on ``clk_div4``.

=============  =====  =====  ========================================================
port           dir    width  function
=============  =====  =====  ========================================================
``clk``        in     1      gated ``clk_div4``
``reset``      in     1      synchronous, active high
``in_data``    in     32     sample from the lane's input register
``in_valid``   in     1      sample valid, zero sample when low
``delay``      in     24     u3.21 delay from the delay register on ``clk_core``
``out_data``   out    32     delayed sample
``out_valid``  out    1      ``in_valid`` five cycles later
=============  =====  =====  ========================================================

The unit keeps the last 11 samples. Its delay register takes ``delay[23:5]`` on the same edge as the sample, so
every sample is interpolated with the delay that was presented with it. The integer part *D* = ``delay[23:21]``
selects the four taps *s*\ :sub:`j` = *x*\ [*n* - *D* - *j*], *j* = 0 to 3, and mu = ``delay[20:5]``. The output
is the cubic Lagrange interpolation through these taps at *n* - 1 - *D* - mu. The signal is therefore delayed by
1 + *D* + mu samples in addition to the five pipeline cycles. The five dropped bits of ``delay`` are below the
resolution of mu (2\ :sup:`-16` samples, 0.06 ps).

The Lagrange coefficients are used multiplied by six, which makes them exact integers. The sums
*w*\ :sub:`m` = sum over *j* of *C*\ [*m*][*j*] *s*\ :sub:`j` are exact.

==============  =====  =====  =====  =====
power of mu     s0     s1     s2     s3
==============  =====  =====  =====  =====
0 (*w0*)        0      6      0      0
1 (*w1*)        -2     -3     6      -1
2 (*w2*)        3      -6     3      0
3 (*w3*)        -1     3      -3     1
==============  =====  =====  =====  =====

The polynomial is evaluated in Horner form. The factor 1/6 is applied in the last step, through mu6, which is
*R*\ :sub:`14`\ (21845 mu) and approximates mu / 6 in units of 2\ :sup:`-19` with a relative error of
1.5 x 10\ :sup:`-5`.

| *a2* = *w2* + *R*\ :sub:`16`\ (mu *w3*)
| *a1* = *w1* + *R*\ :sub:`16`\ (mu *a2*)
| *y* = saturate(*s1* + *R*\ :sub:`19`\ (mu6 *a1*))

For inputs within s0.15, \|\ *w1*\ \| and \|\ *w2*\ \| stay below 12, \|\ *w3*\ \| below 8, \|\ *a2*\ \| at or
below 12 and \|\ *a1*\ \| at or below 13.5, all within s4.15. The output saturates because cubic Lagrange
interpolation overshoots up to 1.25 times the input's peak (at mu = 0.5).

=====  ==============================================  =====================================
edge   registers loaded                                logic before the edge
=====  ==============================================  =====================================
1      history, delay register, valid                  zero sample when ``in_valid`` is low
2      *w1*, *w2*, *w3*, *s1*, mu, mu6                 tap select, Lagrange sums, mu6
3      *a2*, *w1*, *s1*, mu, mu6                       one multiply and add
4      *a1*, *s1*, mu6                                 one multiply and add
5      ``out_data``, ``out_valid``                     one multiply and add, saturation
=====  ==============================================  =====================================

The delay register of the lane is on the ungated ``clk_core`` branch. The path from it into the Farrow's delay
register is a plain register-to-register path, timed from a ``clk_core`` edge to the next ``clk_div4`` edge.

HB1
---

``prstx_lane_hb1`` runs on ``clk_div4``. Its parameter ``TAPS`` is the length of the halfband prototype, 15, 19,
23 (default), 27 or 31. Other values are not supported.

=============  =====  =====  ========================================================
port           dir    width  function
=============  =====  =====  ========================================================
``clk``        in     1      gated ``clk_div4``
``reset``      in     1      synchronous, active high
``in_data``    in     32     sample from the Farrow
``in_valid``   in     1      sample valid, zero sample when low
``out_even``   out    32     earlier sample of the interpolated pair
``out_odd``    out    32     later sample of the interpolated pair
``out_valid``  out    1      ``in_valid`` two cycles later, for both samples
=============  =====  =====  ========================================================

With *k* = (``TAPS`` + 1) / 4, the unit gives for input sample *x*\ [*n*] the pair

| even = *x*\ [*n* - *k*]
| odd = saturate(*R*\ :sub:`17`\ (sum for *l* = 0 to *k* - 1 of *g*\ :sub:`l` (*x*\ [*n* - *l*] + *x*\ [*n* - 2\ *k* + 1 + *l*])))

The even sample is the centre-tap phase, exact, and the odd sample the FIR phase, folded around its centre. In
time order the even sample comes first. Both represent the input delayed by *k* samples, the odd one at the
half-sample point after the even one.

The FIR phase is a least-squares fit of a half-sample delay over 0 to 0.2 of the input rate (0 to 53.125 MHz,
which holds a 100 MHz carrier). The coefficients are rounded to 2\ :sup:`-17`, and the one next to the centre
takes the rounding residue, so that the FIR phase has a gain of exactly 1 at DC. Image rejection is the ratio of
the wanted tone to its image at the worst frequency of the band. Passband ripple is of the same size, because the
filter is a halfband.

====  =  ==============================================  =========  ===========
TAPS  k  coefficients from the outermost, 2\ :sup:`-17`  rejection  unquantized
====  =  ==============================================  =========  ===========
15    4  -613, 4335, -17587, 79401                       82.2 dB    81.3 dB
19    5  164, -1341, 5845, -19310, 80178                 99.1 dB    100.8 dB
23    6  -45, 423, -2057, 7044, -20535, 80706            106.4 dB   120.4 dB
27    7  13, -134, 729, -2720, 8012, -21451, 81087       101.7 dB   139.9 dB
31    8  -4, 43, -257, 1054, -3321, 8808, -22162, 81375  98.5 dB    159.4 dB
====  =  ==============================================  =========  ===========

Beyond 23 taps the 18-bit coefficients, not the length, limit the rejection.

The first edge loads the history of 2\ *k* samples and the valid bit. The second loads the outputs, so the
folding, the constant products, their sum, the rounding and the saturation share one ``clk_div4`` cycle.

Handoff 1
---------

``prstx_lane_handoff1`` runs on ``clk_div2`` and passes the pair that HB1 holds for a whole ``clk_div4`` cycle as
two ``clk_div2`` samples.

=============  =====  =====  ========================================================
port           dir    width  function
=============  =====  =====  ========================================================
``clk``        in     1      gated ``clk_div2``
``reset``      in     1      synchronous, active high
``div_count``  in     2      divider phase, a ``clk_core`` register of the clock unit
``in_even``    in     32     HB1 ``out_even``
``in_odd``     in     32     HB1 ``out_odd``
``in_valid``   in     1      HB1 ``out_valid``
``out_data``   out    32     one sample per ``clk_div2`` cycle, zero when ``out_valid`` is low
``out_valid``  out    1      ``in_valid`` of the pair
=============  =====  =====  ========================================================

``div_count`` is 0 in the ``clk_core`` cycle that starts at a ``clk_div4`` rising edge, and ``clk_div2`` rises
where it turns 0 and 2. The table lists what a ``clk_div2`` register samples at each of its edges, with HB1
launching pair *n* at ``clk_core`` edge 4\ *n*.

=================  ============  ============  ==================  ================  ===================
``clk_core`` edge  ``clk_div4``  ``clk_div2``  ``div_count`` seen  HB1 outputs seen  handoff 1 takes
=================  ============  ============  ==================  ================  ===================
4\ *n*             rises         rises         3                   pair *n* - 1      odd of pair *n* - 1
4\ *n* + 2         falls         rises         1                   pair *n*          even of pair *n*
4\ *n* + 4         rises         rises         3                   pair *n*          odd of pair *n*
=================  ============  ============  ==================  ================  ===================

The path from HB1's outputs is timed from the ``clk_div4`` edge 4\ *n* to the ``clk_div2`` edge 4\ *n* + 2 (one
``clk_div2`` period) for setup, and at edge 4\ *n* for hold. The path from ``div_count`` is timed over one
``clk_core`` period, from the edges 4\ *n* + 1 and 4\ *n* + 3. The select is high for even when ``div_count`` is
1 or 2 and low for odd when it is 3 or 0. In the circuit the sampled value is 1 or 3. The values after those
edges decode to the same sample, so a zero-delay simulation in which the divided clocks change after the
``clk_core`` registers also takes the right sample. Such a simulation sees a change of ``reset`` one
``clk_core`` cycle earlier than the circuit does.

The even sample of pair *n* is on ``out_data`` in the ``clk_div2`` cycle that starts at edge 4\ *n* + 2, and the
odd sample in the next one. The root gates close and open on a ``clk_div4`` edge, and the lane stops only after
zeros fill its pipeline. The first ``clk_div2`` edge after a restart therefore takes the odd sample of a pair with
valid low, and gives zero.

HB2
---

``prstx_lane_hb2`` runs on ``clk_div2``. Its ports are those of HB1 with ``clk`` the gated ``clk_div2``. It
is the structure of HB1 at a fixed length of 11 taps (*k* = 3). The FIR phase is fitted over the same 53.125 MHz,
which is 0.1 of its input rate.

====  =  ==============================================  =========  ===========
TAPS  k  coefficients from the outermost, 2\ :sup:`-17`  rejection  unquantized
====  =  ==============================================  =========  ===========
11    3  1719, -13324, 77141                             95.5 dB    99.2 dB
====  =  ==============================================  =========  ===========

The even output is the input delayed by three samples. The folding, products, sum, rounding and saturation fit in
one ``clk_div2`` cycle.

Latency
-------

Latency counts cycles of the unit's own clock from the edge that launches its input to the edge that launches its
output.

==========  ============  =======================  ===============================================
unit        clock         latency                  signal delay in input samples
==========  ============  =======================  ===============================================
Farrow      ``clk_div4``  5                        1 + *D* + mu
HB1         ``clk_div4``  2                        *k* = (``TAPS`` + 1) / 4, 6 at 23 taps
handoff 1   ``clk_div2``  1 (even), 2 (odd)        none
HB2         ``clk_div2``  2                        3
==========  ============  =======================  ===============================================

The model's ``front`` returns the HB2 pairs in order of the handoff 1 samples. Pair *m* is on the HB2 outputs in
``clk_div2`` cycle *m* + 17 (``FRONT_LATENCY_DIV2``), where ``clk_div2`` cycle 0 is the first half of the
``clk_div4`` cycle in which sample 0 is on the Farrow's input. The 17 cycles are 2 x (5 + 2) + 1 + 2.

Noise
-----

The model's ``noise_figures`` drives each unit with a complex tone at 13 dB below full scale and compares the
output with the same structure computed in floating point, with unquantized coefficients and the exact delay. The
figure is the ratio of signal to error power, worst over three tones (0.037, 0.112 and 0.188 of the input rate)
with a random delay. The error contains the output rounding, the internal roundings, the coefficient quantization
and the truncation of mu.

==============================  ========  ========  ========  ===========
``TAPS``                        Farrow    HB1       HB2       front end
==============================  ========  ========  ========  ===========
15                              84.6 dB   86.2 dB   88.0 dB   82.0 dB
19                              84.6 dB   87.9 dB   88.0 dB   82.1 dB
23                              84.6 dB   88.0 dB   88.0 dB   82.1 dB
27                              84.6 dB   87.8 dB   88.0 dB   82.1 dB
31                              84.6 dB   87.3 dB   88.0 dB   81.9 dB
==============================  ========  ========  ========  ===========

The lane must keep quantization noise at least 50 dB below the carrier, and the front end is held to at least
60 dB. It reaches 81.9 dB or more at every legal ``TAPS``.

Size
----

Each unit was synthesized alone against the ASAP7 RVT libraries at SS, 0.63 V and 100 C, with only its clock
constrained. The figures include neither scan, clock tree, hold buffers nor layout, and are estimates.

==================  ============  =======  =========
unit                period        cells    registers
==================  ============  =======  =========
Farrow              3,764 ps      5,973    825
HB1, 15 taps        3,764 ps      1,594    290
HB1, 19 taps        3,764 ps      1,881    354
HB1, 23 taps        3,764 ps      2,186    418
HB1, 27 taps        3,764 ps      2,607    482
HB1, 31 taps        3,764 ps      2,763    546
handoff 1           1,882 ps      69       33
HB2                 1,882 ps      1,901    226
==================  ============  =======  =========

At 23 taps the front end takes about 10,100 cells. When synthesized for speed, the longest paths take about
1.4 ns in the Farrow, 1.5 to 1.7 ns in HB1 and 1.1 ns in HB2.

Verification
------------

``tests/unit/lane_front/run.sh`` writes vectors from the model into ``build/lane_front/`` and runs one Verilator
bench per unit, which compares every output of every cycle with the model bit for bit. The stimulus mixes random
full-scale words, tones up to full scale, alternating full-scale extremes and constant segments, with valid
densities from 10% to 100%, random data on the bus while valid is low, and a second reset in mid-stream. The
Farrow's delay changes at random, every cycle at times, and includes 0, the largest value and integer parts at
both ends. The handoff 1 bench makes ``clk_core``, ``clk_div2``, ``clk_div4`` and ``div_count`` as the clock
unit defines them, releases reset at every phase of the divider, and runs a second time with the divided clocks
changing after the ``clk_core`` registers.

====================================  ===============================  ======
bench                                 length                           result
====================================  ===============================  ======
Farrow                                20,000 cycles                    pass
HB1 at 15, 19, 23, 27 and 31 taps     20,000 cycles each               pass
handoff 1                             40,000 ``clk_div2`` cycles       pass
handoff 1, late divided clocks        40,000 ``clk_div2`` cycles       pass
HB2                                   40,000 cycles                    pass
====================================  ===============================  ======

The runner was run with two seeds. A bench was seen to fail on a corrupted expected value, and each bench failed
on hand-made faults in its unit (rounding constant, saturation limit, tap index, coefficient, valid masking,
select decode). Gate-level simulation, timing after layout and any formal check have not been run on these units.
