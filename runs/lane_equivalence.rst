Lane: equivalence check unit by unit
====================================

``make ci-flow`` ends with the equivalence checker proving the lane's stitched netlist equal to its RTL. Until
this run the checker took the whole lane in one job and reached no verdict, so the target failed. It now passes
from a clean build in 105 s on 8 threads, with HB1 at 31 taps.

Cause
-----

The open compare points were the outputs of arithmetic cones of 9,500 to 22,000 gates: ``u_farrow.out_data``,
``u_gain.out_data`` and ``u_hb1.out_odd``. Synthesis optimised logic across the unit borders, so no unit could be
checked alone, and the staged netlists of the run did not close these cones as hints. The registers named as
dropped constants (``u_gain.product_x_low[7:0]``, ``product_y_low[7:0]``) are unread, not constant: their bits
lie below the lowest bit that the rounded sum keeps and carry nothing into it. Every register was already kept,
so the removal of constant and equal registers was not the cause.

Unit by unit, the Farrow, the gain trim and the CORDIC are proved in 1 to 15 s. The two halfband filters are
not. Each output register takes the filter sum, its rounding and its saturation in one cone, and neither unit was
decided in 600 s, with or without the staged netlists of a build of the unit alone. The checker proved the sum
bits above the rounding point equal on their own (38 of 38 bits), and the rest with those bits taken as equal,
but its own cut hints did not carry that over to the output registers.

Fix
---

Synthesis keeps every module with the ports of its source and builds it in place, with the timing of the whole
lane, so that no logic crosses a unit border. The netlist for layout is still flat. A hierarchical copy from
the same run feeds the check, which runs as separate jobs that must all pass:

=================  ============================================  ================================================
job                golden                                        candidate
=================  ============================================  ================================================
layout             synthesized netlist, hierarchical             stitched netlist
glue               lane RTL with the nine units as black boxes   synthesized lane without the units' modules
unit (nine)        RTL of the unit                               the unit's module in the synthesized netlist
=================  ============================================  ================================================

The clock unit stays inside the glue job, because its outputs clock every other register. The layout and glue
jobs hold ``scan_en`` and ``scan_mode`` at 0 and leave out ``scan_out``. The two filter sums
(``gen_channel[c].total``) are kept whole in synthesis, and both designs of the HB1 and HB2 jobs are cut at bits
35 to 17 of each sum: the driver goes to an added output and the readers take an added free input, so one job
proves the sum and the logic behind it apart.

Results
-------

=============================  ==============================  ==================================
quantity (HB1 at 31 taps)      before                          after
=============================  ==============================  ==================================
verdict                        no verdict, exit 2              EQUIVALENT, exit 0 in all 11 jobs
check time                     600 s budget spent              70 s (HB1, the longest job)
``make ci-flow``, clean        fails                           104.8 s wall, 8 threads
synthesized cells              19,353                          21,062
registers                      3,224                           3,235
synthesized area               2,864.9 um²                     2,961.8 um²
placed utilization             not kept                        60.4%, outline 108.000 x 54.000 um
worst setup at placement       +43.1 ps, ``clk_core_gated``    +53.1 ps, ``clk_core_gated``
=============================  ==============================  ==================================

Job times of the clean run: layout 10 s, glue 1 s, Farrow 14 s, HB2 52 s, HB1 70 s, the other six units 1 s
or less each. The glue job compares 451 pins of the nine boxes and the 33 lane outputs, and each halfband job
the unit's 65 outputs and 38 cut bits. The synthesized area rises by 3.4% (8.8% more cells), from keeping the
modules' ports and the filter sums whole. The HB1 job takes the lane's ``HB1_TAPS`` as the unit's ``TAPS``,
because the module's own default is 23. The first runs of this fix, at 23 taps, gave the same verdicts with 20,041
cells and a 95 s clean ``make ci-flow``.

A copy of the stitched netlist with one AND gate of the gain trim replaced by an OR gate fails the layout job
(NOT-EQUIVALENT, exit 1), and a copy of the synthesized netlist with one AND gate of HB1 replaced by an OR gate
fails the HB1 job, so the target fails (exit 1) in both cases. A job that does not run, or ends in no verdict,
counts as a failure.

Open
----

Only the functional mode is proved. The scan path (``scan_en`` at 1) and the clock muxes in ``scan_mode`` are not
compared, and glitches on clocks and resets are not looked for. The unit proofs rest on the unit list and the
cut nets of the flow, which must follow the RTL: a wrong list makes a job fail, never pass.

``make top-equivalence`` runs the same script on the top's synthesized netlist, with the lane as a black box and
the top in one job. It gave no verdict (exit 2) after 335 s of a 400 s budget on 8 threads: the checker found no
relation between the registers and asks for the resets (``rst_n``, ``presetn``) to be named. The top's units are
not yet listed for a proof apart, and CI does not run this target.
