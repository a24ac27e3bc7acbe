make signoff again, on the fixed make files
===========================================

Run ``make_signoff_final`` had reported ``check-timing-fail`` as passed without running its bad inputs, because a
make macro of the power checks replaced the timing checks' macro of the same name (record ``make_signoff_final``).
After the fix (commit 63885b7) ``make signoff`` ran whole again from a clean clone of commit 35fc63b, with the
locked limits beside it, in 75 minutes 13 seconds (276 minutes of CPU, with a CI run beside it for its first 15
minutes). ``build/signoff/results.txt``:

::

    prstx_lane PASS
    prstx PASS
    check-bumps PASS
    check-sim PASS
    check-sim-fail PASS
    check-timing PASS
    check-timing-fail PASS
    check-power PASS
    check-power-fail PASS
    handoff-check PASS
    cell-classes PASS

This time the timing bad inputs ran, and each failed for its reason::

    missing: failed as expected (FAIL missing input)
    resistors: failed as expected (FAIL setup slack)
    clock_resistors: failed as expected (FAIL clk_core insertion)
    cut: failed as expected (FAIL u_lane0 parasitics)
    unbound: failed as expected (FAIL constraints)
    slew: failed as expected (clock pins over the clock-path slew limit)

Both levels rebuilt into the GDS of ``make_signoff_final`` byte for byte (lane SHA-256 45c2671e..., top
a60671a7...). Both sign-off reports end in SIGNOFF PASS with the same figures, which therefore left
``runs/signoff.csv`` unchanged, and the cell classes, the idle power table and the flat timing table are equal to
those of ``make_signoff_final``. Every figure of that record holds for this run.
