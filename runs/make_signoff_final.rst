make signoff from a clean checkout: both levels signed off
==========================================================

``make signoff`` ran from a clean clone of commit eda181e, with the locked limits beside it, in 65 minutes
51 seconds (256 minutes of CPU). It built both levels from their sources to GDS, wrote the hand-off sets, ran the
sign-off command with ``--record`` on the lane and then on the top (six jobs each), and then every own check with
its bad inputs. ``build/signoff/results.txt``:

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

The lane's report ends ``SIGNOFF PASS prstx_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults, record``, and the top's ``SIGNOFF PASS prstx: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``. From the top's report:

::

    PASS  slack        45 of 45 items passed, 227 s
    PASS  ir           2 of 2 items passed, 675 s
    PASS  clocks       40 of 40 items passed, 815 s
    PASS  drc          3 of 3 items passed, 1196 s
            note: 46006 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1459 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared

The figures it wrote are committed in ``runs/signoff.csv``.

==============================  ==================  ==================
figure                          lane                top
==============================  ==================  ==================
setup SS, func / scan_shift     +36.6 / +499.1 ps   +69.4 / +158.9 ps
hold FF, both modes             +11.7 ps            +6.8 ps
hold SS, both modes             +35.7 ps            +15.8 ps
IR drop VDD / VSS               0.26% / 0.26%       2.27% / 1.98%
clock skew (command)            9.5 ps              28.7 ps
power, workload run             4.26 mW             56.1 mW
synthesized / placed cells      21,062 / 22,686     28,771 / 39,891
die                             108.0 x 54.0 um     190.944 x 246.240 um
mutants, all / control          27 / 18 of 30 / 20  26 / 17 of 30 / 20
coverage, lines / branches      100% / 100%         98.2% / 96.9%
==============================  ==================  ==================

The own checks gave: flat timing +36.6 ps setup at SS and +6.8 ps hold at FF in both modes; insertion at the
lanes' flops 404.5 ps (``clk_core``) and 419.8 ps (divided), skew 36.3 ps within the top and across the hierarchy,
the five ``clk_div4`` sets 12.3 ps apart; idle power 14.45% of full load; the levels' drops adding to 2.53% on VDD
and 2.24% on VSS; SLVT 0%; utilization 61.0% and 56.3%; the hand-off read-in, chip, flat and layout checks with
every bad input failing as it must; 11,577 cells added by the top's layout.

What this run did not show: its ``check-timing-fail`` passed without running its bad inputs. The power checks' make
include defined a macro of the same name as the timing checks' one, and the later definition replaced the earlier,
so each timing bad input was run as a shell word that does not exist, in a folder that a clean build had not made
yet. The log shows it::

    /bin/sh: 1: cannot create build/power_checks/fail_check-flat-timing.log: Directory nonexistent
    grep: build/power_checks/fail_check-flat-timing.log: No such file or directory
    timing checks: each failed on its bad input

The power macro also passed a bad input that failed without a ``FAIL`` line. Both macros now have names of their
own and the power one requires the line. The bad inputs of the timing checks were then run on this run's layouts
(record ``make_signoff_rerun`` gives the whole run again on the fixed files).

Against the layout of RTL freeze (run ``make_signoff_clean``), the clock insertion rose by about 50 ps, the skew
within the top by 4.7 ps, the spread of the ``clk_div4`` sets by 7.9 ps and the command's clock skew by 1.2 ps,
and the VSS drop by 0.01 point. All come from the tree and placement that the flow built for the changed netlist,
and each stays far inside its limit. Setup, hold, idle power and the skew across the hierarchy improved.
