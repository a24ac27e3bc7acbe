Hilda-PRSTX specification
=========================

Hilda-PRSTX upconverts four PRS carriers and sums them into one 1.0625 GS/s stream for the adjacent DAC transport
block. Each carrier passes through its own lane, which delays it by a fraction of a sample, interpolates it by four
and rotates it to its carrier frequency. The top buffers the carriers, combines the lanes and closes a phase and
delay loop for each carrier through the observation receiver, so that the four carriers stay coherent. A user
equipment aggregates the PRS of adjacent carriers into one wideband positioning signal only if their phases and
delays match. The radio unit's front-end ASIC carries eight copies of the block, one per transmit path.

The block is built in ASAP7 at 1.0625 GHz. It is split into two levels, and the lane is hardened once and placed
four times.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Routing layers
   * - lane partition
     - ``prstx_lane``
     - ``u_lane0`` (south) to ``u_lane3`` (north)
     - 24,000
     - M1 to M6
   * - top
     - ``prstx``
     - the block
     - 16,000 and ten SRAMs
     - M1 to M7

M8 and M9 carry power only.

Data flow
---------

A carrier arrives on its AXI4-Stream input at the west edge, two 16-bit I/Q samples a beat on ``clk_div4``. The
carrier buffer (two 256x64 SRAMs, 1,024 samples) absorbs bursty delivery from the L1. While the carrier's lane runs,
the buffer gives it one sample a ``clk_div4`` cycle. The lane applies the cubic Farrow fractional delay, the two
halfband interpolators (HB1 on ``clk_div4`` to ``clk_div2``, HB2 on ``clk_div2`` to ``clk_core``), the NCO with its
32-bit phase accumulator, the pipelined CORDIC rotator and the real gain trim. It delivers one sample a ``clk_core``
cycle. The combiner sums the four lanes with saturation and drives the east pins to the DAC transport block.

The observation receiver returns the observed carrier at 265.625 MS/s on the south edge. The loop correlates it
with the same carrier's samples as read from its buffer before the lane, quantized to 4 bits, at early, prompt and
late lags. The estimator turns the correlation sums of a window into a phase and a delay error, and the loop filter
integrates them into the carrier's phase offset and delay. The update register then loads the new values, and a
fixed pipeline lands them in all four NCOs and delay registers on the same ``clk_core`` edge, three cycles after the
load. Software sets frequencies, offsets, delays and gains through the APB registers and commits them at the next
PRS occasion.

Arithmetic is two's complement with sign, integer and fraction fields, as "A Fixed-Point Type for Octave"
(section 2.1) defines the type, and every amplitude saturates where it is requantized. Phases are turns held modulo
2\ :sup:`32`, and only they wrap. The model in ``model/`` holds the quantization noise of a lane 78.4 dB below one
carrier at 13 dB back-off, against the required 50 dB, and the RTL matches the model bit for bit.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk_core``
     - pin, mid-east, from the radio's synthesizer
     - 941 ps (1.0625 GHz)
   * - ``clk_div2``
     - divide by 2 in each level's clock unit
     - 1,882 ps
   * - ``clk_div4``
     - divide by 4 in each level's clock unit
     - 3,764 ps
   * - ``pclk``
     - pin, top only, asynchronous to all
     - 10 ns

Paths between the three ratios are timed as single-cycle paths, and only ``pclk`` crossings are asynchronous. A
``sync_in`` pulse aligns the five dividers of the block with those of the neighbouring blocks. Every sync is
followed at once: one that finds the dividers out of phase lengthens a divided cycle in all five clock units and
restarts the NCOs, and one that comes while the block runs is also a fault, which stops the block's traffic until
software clears ``STATUS.sync_error``. After a core reset the block takes no traffic until a sync has aligned it
(``STATUS.aligned``). The section Interface gives the exact edges. The block has two
modes: ``func``, and ``scan_shift`` at 100 MHz on the ``clk_core`` pin with the dividers and root gates bypassed.
Idle lanes stop their clocks at the divider outputs, and the top stops the branches that have nothing to do, so that
the idle standard-cell power stays within 15% of full load.

Sections
--------

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - Clocks, resets and sync
     - clock units, sync rule, reset sequence and minimum lengths, idle gating, constraints
   * - Lane, and Lane front end
     - the lane's pipeline, formats, coefficients, latencies, run and stop, update landing
   * - Top control
     - carrier buffers, run control, combiner, update register and its distribution
   * - Phase and delay loop
     - reference path, correlator, estimator, loop filter, captures, loop latency
   * - Interface
     - ports and registers of both levels, and the outcome wherever requests meet
   * - Floorplan and placement
     - outlines, macro and pin placement, power grid, scan chains, the flow's stages to the routed layout
   * - Verification
     - the testbench, its runs and figures
   * - Sign-off
     - the sign-off runs of both levels, and the project's own checks of scan, reset, flat timing, clock figures,
       hand-off, power and area
   * - Integration notes
     - what chip integration receives and must keep: clocks, resets, scan, supplies, hand-off views
   * - Design review
     - the review findings and the test or run that covers each
   * - Release notes
     - what release 1.0 contains, its sign-off runs and its known limits
