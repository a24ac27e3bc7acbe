Top: idle power over its limit, and the fix
===========================================

The first run of ``make check-idle-power`` on the signed-off layouts (top run ``top_signoff``, commit 8ec42ef;
lane run ``lane_signoff``) gave 18.12% of full-load standard-cell power at idle, against the specification's 15%:

::

    standard-cell power at full load 33.306 mW, idle 6.036 mW, ratio 18.12% (limit 15%)
    FAIL idle ratio 18.12% is over 15%

The lanes idle at 9.36% of their own load, so the excess was the top's, whose cells kept 3.43 of their 5.50 mW at
idle. Power of the top's instances over the idle window, from the same activity, put it in three places:

=======================================================  ===========  =================================
part of the top                                          idle (mW)    state at idle
=======================================================  ===========  =================================
clock tree, mostly the ungated ``clk_core`` branch       1.13         running
reference, correlator, estimator and filter              0.50         loop gate open
configuration copy (``u_config``)                        0.62         clocked at 1.0625 GHz
update register (``u_update``) and the lanes' update     0.75         clocked at 1.0625 GHz
registers at the top
=======================================================  ===========  =================================

The loop branch's gate passed every ``clk_div4`` edge through the idle interval. ``loop_open`` took the registered
``fb_valid`` as a wake term, and the observation receiver streams ``fb_valid`` while the chip is idle, as the
bench's feedback model does. The loop takes feedback only in an open window, and an open window keeps the branch
open already, so the term was removed (RTL change, with the bench and the top's unit benches passing). The
configuration copy and the update registers hold their values at idle but sat on the ungated branch. Synthesis
now gives registers of the top that share an enable a kit clock gate (48 gates for 555 bits), the stitch stage
ties each gate's test enable to ``scan_en``, and the clock stage builds a tree behind each.

=============================  ===============  ===============
figure                         before (8ec42ef)  after (trial)
=============================  ===============  ===============
top cells, full load           5.503 mW          4.918 mW
top cells, idle                3.432 mW          1.986 mW
four lanes, idle               2.604 mW          2.604 mW
chip ratio                     18.12%            14.03%
setup slack after route, SS    +42.6 ps          +42.2 ps
hold slack after route, FF     +6.8 ps           +5.2 ps
=============================  ===============  ===============

The trial figures come from a build of the same files in a scratch folder, timed on the route stage's own
extraction. That build and its reports were not kept, so these figures rest on this record alone; the check on the
sign-off run of the rebuilt top is recorded in the runs table.
