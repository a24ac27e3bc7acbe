Top: mutant check alone on the machine
======================================

Survivor 16 of the all-modules draw (bit 8 of the reset value of lane 1's Farrow register ``mu_2``) had been
proved equivalent in the runs ``top_signoff_second`` and ``top_signoff`` and left undecided in
``top_signoff_final``, which ran while other jobs loaded the machine. The mutant check was therefore run again on
the same RTL (commit 676bc03, the RTL of 6dabaaa) with nothing else running, on a pinned count of eight cores::

    signoff run signoff/prstx.toml --only mutants -j 8 --out build/signoff/mutants_alone

It took 7 minutes 4 seconds (35 minutes of CPU) and gave the same result as ``top_signoff_final``: 25 of 30
caught over all modules, 16 of 20 in control logic, and the same survivors (1, 13, 16, 17 and 23; 95, 98, 100
and 112 in control logic).

The proof of mutant 16 still does not finish. The command gives each survivor two attempts, each under a fixed
limit of CPU time, which the load of the machine does not change: an induction proof under 20 s, whose log stayed
empty, and a property-directed reachability run under 26 s, which was at its 15th frame after 22 s when it was
stopped. The earlier proofs were made before synthesis added clock gates to the top, which changed the logic
around the lanes' enables.

A second run with ``patience = 30`` in a copy of the configuration (``mutants_patience30``, on a loaded machine,
11 minutes) used the same limits of 20 s and 26 s and left mutant 16 undecided again. The ``patience`` setting
scales the command's time-outs of whole tools, not these proof limits, so a higher setting cannot decide this
proof, and the configuration keeps ``patience = 10``.

================================  ===============  ================  ==================
run                               machine          wall time         mutant 16
================================  ===============  ================  ==================
``top_signoff_final``             loaded           part of 18 min    undecided (CPU limit)
``mutants_alone``                 alone, 8 cores   7 min 4 s         undecided (CPU limit)
``mutants_patience30``            loaded, 4 cores  10 min 58 s       undecided (same limits)
================================  ===============  ================  ==================

What no run did: the proof was not attempted outside the command, and no time beyond the command's limits was
tried, so whether it finishes with more time is not known.

Later runs
----------

The RTL change for the sync fault and the alignment after a core reset moved the draw (record
``top_sync_change``). On that RTL, with the bench's exact crossing edges and run-end syncs, the mutant check alone on
eight cores (``top_mutants_head``, commit a12c6ad, 6 minutes 44 seconds) caught 26 of 30 over all modules, so the
bar is met without survivor 16, which stays undecided at the same limits.
