Checks seen to fail
===================

Each check of the flow was run once on an input made bad on purpose, and failed.

Floorplan and scan check
------------------------

A copy of a placed lane's DEF was edited: the pin ``in_data[0]`` moved from M4 to M5, and the ``SI`` pin of
``u_gain.out_data[1]`` taken off its chain. ``scripts/check_floorplan.tcl`` with ``LAYOUT_DEF`` pointing at the
copy exited with 1::

    FAIL pins: in_data[0] is on M5, not M4
    FAIL scan: chain 0 does not reach scan_out[0]
    FAIL scan: chain 0 leaves the level without a lockup latch
    FAIL scan: in_data_q\[10\]$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) is on no chain

The unchanged DEF passes. The first top run also failed the check, on real faults that were then mended: cells
in the lane channels and in macro halos (the check had been run on the global placement, which keeps to neither,
and the channels then had only a soft blockage), and supply pins held to the signal layers.

Stitch stage checks
-------------------

A copy of the lane's functional constraints with one line added, an input delay on a port that does not exist,
stopped the stitch stage with one failed flow check (the constraint's warning, quoted in the tools' log excerpts).
A stand-in set of constraints without the divided clocks stopped it on 3,249 unconstrained endpoints.

Equivalence job
---------------

On a small test design the job proved the stitched netlist equal to its RTL. On a copy with one ``AND2x2``
replaced by an ``OR2x2`` it reported a difference and exited with 1.

Bump feed points
----------------

``scripts/bump_sources.py`` on a copy of the top's final DEF whose M9 straps were renamed M8 stopped with ``no bump
of VDD lands on an M9 strap`` and exit 1. ``make check-bumps`` compares the drawn feed points with
``signoff/prstx_bumps.toml``; a copy of that file with one coordinate changed made the comparison fail (exit 1).

Netlist simulations, flat timing, clock figures and hand-off read-in
--------------------------------------------------------------------

These checks keep their bad inputs as make targets that pass only if each bad input fails: ``make check-sim-fail``
(a lane netlist with two flops' scan inputs swapped, a chain length off by one, a top netlist with one scan input
left open, ``dac_valid``'s buffer driven unknown), ``make check-timing-fail`` (a missing sign-off folder, the
lane's resistors scaled by 50, the lane's parasitics cut short, a false path to a pin that does not exist, a
clock-path slew limit of 20 ps) and ``make handoff-readin-bad`` (the hand-off constraints without the ``clk_div4``
relation, which fail the carrier ports' setup by up to 1,434.8 ps at SS). The Sign-off document gives each outcome.

Scan links and reset cones
--------------------------

The step that joins a scan input behind a clock-class cell to its chain driver again (``rejoin_scan_inputs``) was
run on the placed and the final databases of the top of ``make_signoff_2_0``, whose floorplan check had failed
on chain 5. It joined the scan input of ``u_loop.wait_count[3]`` to net ``u_loop._0128_`` in both and removed one
cell, and the floorplan check of the rejoined placed database then traced all eight chains (5,637 flops). The step
stops the stage on a link with an odd count of inverters; no such link was met, so that stop was not seen.

The walk from a reset port to its set and reset pins (``reset_cone``) stops the stage where a port reaches a block,
a register pin that is not a set or reset pin, or no such pin at all. None of these was provoked on purpose.

Mutant tests
------------

``make mutant-tests`` requires each mutant's test to end in BENCH FAIL with its own error. Run with a wrong
expected error for top mutant 99 (``MUTANT_99_MESSAGE``) and then for lane mutant 112 (``MUTANT_112_MESSAGE``), it
failed each time, naming the mutant and its log (working tree of commit c0b8f62).

Not shown
---------

The failure on an unconnected supply and on an illegal macro were not provoked on purpose. The first was seen
in the development of the stitch stage, where cells taken off the rows by global placement showed as cut off from
the grid, which is why the stage now checks each cell's supply pins and the grid apart from the cells.
