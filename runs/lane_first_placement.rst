Lane: first synthesis and placement
===================================

The lane RTL was synthesized at the slow corner with the lane's functional constraints and taken through the
flow to a legal placement (``make lane-place``), with HB1 at its default of 23 taps. This run fixed the lane
outline and the first cell counts. A second run with ``SYNTHESIS_PARAMETERS=HB1_TAPS=31`` measured the cost of the
interpolator's taps.

Cell counts at the first synthesis
----------------------------------

From ``build/prstx_lane/synth/cell_usage.rpt``, HB1 at 23 taps:

=========================  ========  ==============
unit                       cells     area (um²)
=========================  ========  ==============
``prstx_lane_farrow``      6,239     914.6
``prstx_lane_cordic``      5,005     717.2
``prstx_lane_gain``        2,448     343.2
``prstx_lane_hb1``         2,375     377.1
``prstx_lane_hb2``         1,682     243.8
``prstx_lane_nco``         467       76.6
``prstx_lane`` (ports)     372       63.9
``prstx_lane_handoff1``    68        14.6
``prstx_lane_handoff2``    68        14.6
``prstx_lane_control``     32        4.9
``prstx_lane_clocks``      26        4.0
``prstx_clock_gate`` (4)   8         1.5
total                      18,790    2,776.1
=========================  ========  ==============

Of these, 3,096 are registers, all of which become scan flops. Placement adds 748 taps and end caps and about
1,200 buffers from timing-driven placement and repair, which gives 20,023 placed cells besides the taps.

HB1 size
--------

==========  =================  ===============  ===============  ================================
HB1 taps    synthesized cells  HB1 cells        placed cells     worst slack, ``clk_core_gated``
==========  =================  ===============  ===============  ================================
23          18,790             2,375            20,023           +57.9 ps
31          19,365             2,894            20,605           +43.1 ps
==========  =================  ===============  ===============  ================================

Each tap costs about 65 cells. Even at 31 taps, the largest count accepted, the lane stays about 3,400
placed cells under the planned 24,000, so 31 taps bring the lane nearest to its plan. The difference is in the size
of the other units, not in HB1.

Outline
-------

::

    outline: cells 2776.1 um2, scan growth 225.7 um2, macros 0.0 um2, lanes 0.0 um2
    outline: die 104.976 x 52.380 um, core 102.816 x 50.220 um

The starting utilization is 58.1%, and the floorplan check reads 60.7% on the legal placement.

Timing at placement
-------------------

Every functional clock meets at the slow corner with 5% on-chip variation and the setup uncertainty:

===================  ==================  ======================================================================
clock                worst slack         path
===================  ==================  ======================================================================
``clk_core_gated``   +57.9 ps            ``u_cordic.z[2][17]`` to ``u_cordic.z[3][16]``, depth 24
``clk_core_free``    +168.8 ps           ``u_nco.fcw[3]`` to ``u_nco.phase[3]``, depth 20
``clk_div2``         +183.4 ps           ``u_hb2.history[0][16]`` to ``u_hb2.out_odd[27]``, depth 33
``clk_div4``         +234.1 ps           ``u_hb1.history[4][16]`` to ``scan_lockup_7/D``
===================  ==================  ======================================================================

The worst slack of the level is -166.4 ps, on ``scan_lockup_0/Q`` to ``scan_out[0]`` (``clk_core_free``); all
eight scan outputs miss by 122 to 166 ps and make up the TNS of -1,163 ps. A lockup latch opens at the falling
edge, so it cannot meet the functional output budget of half a ``clk_core`` period. The path carries data only in
``scan_shift``, which has 4 ns of output budget in a 10 ns period. The functional constraints should leave the
scan outputs to the ``scan_shift`` mode; the layout cannot close this path in ``func``.

Not run
-------

Clock tree, routing, hold and IR drop.
