Release 2.1
===========

Release 2.1 changes the top's sign-off configuration and three passages of the specification. ``rtl/``, the
constraints, the flow and the bench are those of release 2.0, so both levels are rebuilt to release 2.0's layouts.

- The top's sign-off goal ``placed_cells`` is at most 34,000 again, as in releases 1.2 to 1.5, in
  ``signoff/prstx.toml`` and in the README's table of targets.
- Interface, section Accesses during a core reset: a push in flight is withdrawn like any request, on the edge after
  the fifth that sees the reset, and a push that a shorter reset meets is answered after it.
- Integration notes, section Resets: ``clk_core`` may stop while ``rst_n`` is low, and runs for at least the minimum
  low time of ``rst_n`` before it rises and from then on.
- The top's crossing reason for the APB side's request fields and configuration words
  (``signoff/prstx_crossings.toml``) says which of them an APB reset can change on any ``pclk`` edge and why the
  configuration holds when the core side copies it.

Run
---

``make signoff`` ran from a clean clone of commit bc40544 with the locked limits beside it (record
``make_signoff_2_1``, 148 minutes; beside a CI run at the lowest priority for its first 25 minutes, and beside the
release runs for an hour of its own checks). The rebuilt layouts equal release 2.0's byte for byte:

====================  ==================  ==================
file                  lane                top
====================  ==================  ==================
final DEF (SHA-256)   d1525dce0aa863c1... 3c2c166ea475b846...
GDS (SHA-256)         329ed55eb7626ede... cbf530d4ba6617b8...
====================  ==================  ==================

The sign-off command gave::

    SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ``lock`` passed in both. The top's ``goals`` item for the restored goal reads::

    placed_cells: 33827 (at most 34000)

``--record`` wrote both levels' figures to ``runs/signoff.csv``, which did not change: every figure equals release
2.0's. All 33 lines of ``build/signoff/results.txt`` passed: the two verdicts, every own check and every bad
input, the findings' tests and the mutant tests among them. Each own check's log equals that of ``make_signoff_2_0c``
but for run times, the order of commands and the commit named in the hand-off notes, so every figure of the own
checks is release 2.0's too, and the reports of the timing checks (``build/timing_checks/signoff``) equal those of
``make_signoff_2_0c`` byte for byte. From the logs of ``check-timing`` and ``check-power``::

    flat timing func SS: PASS
    flat timing func FF: PASS
    flat timing scan_shift SS: PASS
    flat timing scan_shift FF: PASS
    standard-cell power at full load 32.250 mW, idle 3.855 mW, ratio 11.95% (limit 15%, target 12.5%)
    PASS idle power

The mutant draws are those of release 2.0, and the survivors are the same as in ``make_signoff_2_0c``: lane 9, 10,
22, 29, 98, 105 and 112, top 0, 15, 17, 24, 95, 99, 107 and 113. The command's proofs ran under the same limits of
processor time as before, seen in their command lines: 20 s, and 11 s in the lane and 27 s at the top for the second
kind of proof.

Release runs
------------

Both release runs ran on the layouts of ``make_signoff_2_1`` in its build folder, one after the other, beside its own
checks::

    signoff run signoff/prstx_lane.toml --release -j 6 --out build/signoff/release_2_1_lane
    signoff run signoff/prstx.toml --release -j 6 --out build/signoff/release_2_1_top

======================  ==========  ==============================================================
run                     time        last line
======================  ==========  ==============================================================
``release_2_1_lane``    22 minutes  SIGNOFF PASS prstx_lane: 28 passed; not applicable: frozen,
                                    macros, antenna, rebuilt, levels, faults
``release_2_1_top``     39 minutes  SIGNOFF PASS prstx: 30 passed; not applicable: frozen, antenna,
                                    rebuilt, faults
======================  ==========  ==============================================================

``lock`` passed in both runs, ``record`` with 22 of 22 figures of the lane and 23 of 23 of the top within 2% of
``runs/signoff.csv``, and the top's run passed ``levels`` and ``goals`` (6 of 6, ``placed_cells: 33827 (at most
34000)``).

The lane's release run left the survivors of ``make_signoff_2_1`` (26 of 30, 17 of 20). The top's caught 26 of 30
and 15 of 20, above the control bar of 14: control mutants 100 and 104, which ``make_signoff_2_1`` proved equivalent
on the same RTL, survived there, so their replacements were not drawn. The command decides them by proofs under its
fixed limit of processor time, and the release run ran beside the own checks (Verification, section Mutants).

Open items
----------

Those of release 2.0: review findings G2, H2, P11 and P12 (Design review), top control mutant 107 and lane mutant 29
without a catching test, and the sign-off command's limit of processor time for mutant proofs (README, section Closed
and open).
