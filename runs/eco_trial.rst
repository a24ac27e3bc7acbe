ECO stage: trials on the routed lane
====================================

The ``eco`` stage (``flow/eco.tcl``) was run on copies of the routed databases and their extractions
(``route.odb`` and ``route.spef``) through ``mk/eco.mk``, on four threads, each case in a folder of its own under
``build/eco/``. The routed lane meets timing, so the cases that must repair something change the constraints or
the extraction of the copy. Each time is that of the whole stage, loading included, over two or three runs. The
commit of these trials was not written down; the top's cases match the routed top of run ``top_first_route``
(commit bb1f782) in their figures, and the lane's the routed lane of that time.

===========================  ==========================================================  =========  ==========
case (make target)           input                                                       outcome    time
===========================  ==========================================================  =========  ==========
``eco-lane``                 the routed lane as it is                                    unchanged  3 to 4 s
``eco-lane-hold``            lane, hold uncertainty 22 ps in place of 8 ps               repaired   7 to 10 s
``eco-fail-extraction``      lane, the route stage's extraction deleted                  failed     2 to 3 s
``eco-fail-timing``          lane, extraction at half its values, setup uncertainty      failed     7 to 9 s
                             35 ps higher, hold uncertainty 22 ps
``eco-fail-drc``             lane, hold uncertainty 22 ps, routing held to M3            failed     397 to 456 s
``eco-top``                  the routed top as it is                                     unchanged  7 s
``eco-top-hold``             top, hold uncertainty 22 ps                                 repaired   18 to 21 s
===========================  ==========================================================  =========  ==========

Nothing to repair
-----------------

On the lane as routed, no endpoint has negative slack at either corner and no pin breaks a slew or capacitance
limit. The stage read the database, timed it and saved it. ``eco.odb`` is identical to ``route.odb`` byte for
byte, and ``eco.def`` to ``route.def``. The fast-corner hold slack of +10.80 ps lies under the lane's hold margin
of 12 ps, but the stage repairs only what misses sign-off's limit of 0, because each repair costs a new detailed
route. The routed top behaved the same way (fast hold +0.74 ps).

Hold repair
-----------

With the hold uncertainty at 22 ps, 33 endpoints of the lane miss hold at the fast corner, the worst by 3.2 ps.
The stage repaired them and routed the changed nets again. The repair works to the lane's hold margin, so every
endpoint under +12 ps (2,034 of them) was padded, which is why so many buffers were added for 33 failing
endpoints. From the report::

    changed cells 2395 (added 2308, resized 26, removed 0, moved 61)
    nets routed again 4745
    router drc 0
    antenna violations 0

=========  =======  ==============  ==============  ==============
corner     check    before (ps)     after (ps)      target (ps)
=========  =======  ==============  ==============  ==============
slow       setup    +29.68          +29.98          0
slow       hold     +22.19          +55.30          12
fast       setup    +270.03         +248.65         0
fast       hold     -3.20           +12.75          12
=========  =======  ==============  ==============  ==============

The router closed the incremental route in four iterations, with no fault left. The 61 moved cells are
original cells that the timing repair shifted. They were legalized with the new cells while every other cell
stayed locked. The repaired database then went through the fill and final stages (69,771 fillers, both supply
nets connected).

Sign-off was run on that final DEF with the lane's own constraints (hold uncertainty 8 ps) and only the checks
placement, routing, antenna, parasitics, slack and electrical. All passed (antenna does not apply to the kit):

===============================  ======================  ======================
figure (sign-off)                routed lane             after the hold ECO
===============================  ======================  ======================
setup slack, SS                  +36.6 ps                +36.9 ps
hold slack, FF                   +11.7 ps                +26.1 ps
hold slack, SS                   +35.7 ps                +69.1 ps
placed cells                     22,686                  24,994
cell area                        3,348.7 um²             3,523.4 um²
utilization                      61.4%                   64.6%
router violations                0                       0
===============================  ======================  ======================

On the routed top the same change failed 42 endpoints (worst -13.26 ps). The stage added 6,328 buffers, resized 375
cells and rerouted 13,099 nets in 18 to 21 s, with no router fault. Fast hold ended at +12.16 ps and slow setup
fell from +70.90 to +61.98 ps.

Failures
--------

Each failure rule was seen to stop the stage with a non-zero exit. In each case no ``eco.odb`` was left for the
fill stage, and the database stays as ``eco_failed.odb``.

- Without ``route.spef`` the stage stops before any change, because the routed database cannot be timed.
- With every resistance and capacitance of ``route.spef`` halved, the slow-corner setup slack read +16.10 ps
  before the ECO, where the real wires give -5.09 ps under 35 ps more setup uncertainty. The stage repaired hold
  only, and its own extraction afterwards showed the miss: ``fault: slow setup slack fell from 16.10 to -5.09 ps``.
- With the top routing layer lowered to M3 in a copy of the settings, the nets with wire above M3 had to be
  routed again. The router gave up after 46 rounds with 99 faults, 93 of them on M2: 57 end-of-line spacing, 32
  shorts, 6 metal spacing, 3 opens and 1 minimum area. The extraction refused the shorts, so no timing was read
  after, and the stage failed with ``fault: the router leaves 99 drc faults``.

Not run
-------

Whole sign-off was not run on a repaired database, and the repaired lane was not taken to a GDS. Three parts of
the stage were not reached by these cases: a delay buffer for an endpoint that hold repair leaves (tried by hand
once, on one endpoint of the lane), the router's restart after it stops, and the antenna repair. Only the
functional mode is timed, as in the route stage.
