Top: first synthesis and placement
==================================

The top RTL was synthesized with ``prstx_lane`` as a black box and the placed lane's slow-corner view, then laid
out with the lanes as hard macros (``make top-place``). This run fixed the top outline and showed that the top is
much larger than planned.

Cell counts at the first synthesis
----------------------------------

From ``build/prstx/synth/cell_usage.rpt`` (``prstx`` counts the four lanes as one cell each, and
``prstx_sram`` the ten SRAMs and their wrappers' gates):

===========================  ==========  ========  ==============
unit                         instances   cells     area (um²)
===========================  ==========  ========  ==============
``prstx_carrier_buffer``     4           5,476     694.1
``prstx_loop_filter``        1           3,563     447.5
``prstx_correlator``         1           3,292     447.9
``prstx`` (own logic)        1           3,104
``prstx_loop_divider``       1           2,280     296.3
``prstx_config_cdc``         1           1,785     294.1
``prstx_apb_regs``           1           1,667     293.4
``prstx_vector_cordic``      1           1,622     200.5
``prstx_reference``          1           1,599     245.5
``prstx_loop``               1           1,213     123.2
``prstx_update_register``    1           1,137     186.4
``prstx_estimator``          1           1,127     138.5
``prstx_combiner``           1           716       122.9
``prstx_run_control``        1           459       69.8
``prstx_sram``               10          323       6,912.2
``prstx_reset_control``      1           40        6.7
``prstx_sync_control``       1           39        6.1
``prstx_top_clocks``         1           38        5.1
``prstx_sync2``              5           14        3.0
clock gates and mux          3           5         0.9
total                                    29,509
===========================  ==========  ========  ==============

The plan counts 16,000 cells for the top. The synthesized top is 1.8 times that, with 5,548 registers, and
placement takes it to 41,195 cells besides the 5,018 taps, over the specification's ceiling of 32,000. Global
placement alone added 24% of the cell area (1,061 um²) in buffers and larger cells for slew, load and timing over
the long wires of a 190 um core, and the repair of the detail stage another 1,467 buffers on 803 nets.

Most of the growth is in the loop (filter, divider, correlator, CORDIC) and the four carrier buffers. The
RTL owners were given the table above.

Outline
-------

::

    outline: cells 3934.2 um2, scan growth 403.7 um2, macros 7022.4 um2, lanes 21994.6 um2
    outline: die 192.240 x 238.140 um, core 187.920 x 233.820 um

The lane pitch of 60.48 um leaves channels of 8.10 um. The five SRAM rows fit the 233.8 um core with gaps of
about 6 um. The floorplan check reads 58.1% on the legal placement, against 52% at the start.

Timing-driven placement kept
----------------------------

A second run placed the top without timing drive, to see whether the buffers could be saved:

==========================  ==================  ==================
figure                      timing driven       without
==========================  ==================  ==================
placed cells (no taps)      41,525              39,252
``clk_div4_loop`` slack     +65.9 ps            -214.9 ps
``clk_core_comb`` slack     +149.6 ps           +126.5 ps
==========================  ==================  ==================

Repair after a plain placement put in more buffers (16,459 against 10,330) and still missed, so the
flow keeps timing-driven placement.

Timing at placement
-------------------

After an RTL update of the loop, with the chains banded across the south edge that holds the scan pins:

=====================  ===========  =========================================================================
clock                  slack        path
=====================  ===========  =========================================================================
``clk_div4_loop``      -81.2 ps     ``u_config.cfg_loop_gain[5]`` to ``u_loop.u_filter.new_phase[31]``,
                                    depth 24, timed at one ``clk_core`` period because it starts on the
                                    configuration's clock
``clk_core``           +117.4 ps    ``u_reset.reset_top`` to ``u_sync.pending``, depth 17
``clk_core_comb``      +133.4 ps    ``u_combiner.lane_data_q[49]`` to ``u_combiner.pair_q_q[0][15]``, depth 22
``clk_div4_free``      +278.0 ps    ``feedback_data[19]`` to ``scan_lockup_0/D``
``clk_div4_buf``       +366.7 ps    ``u_reset.reset_top`` to ``g_buffer[3].u_buffer.queue_count[1]``
``pclk``               +4,968.9 ps  ``apb_paddr[10]`` to ``u_apb.read_data[11]``, depth 23
=====================  ===========  =========================================================================

A later run on the next RTL update (``top_snapshot`` in the table of runs) met this clock by 34.1 ps on
``u_config.cfg_loop_gain[13]`` to ``u_loop.u_filter.new_delay[23]``, depth 25, so the path sits at the edge of what
repair reaches. The loop filter's shift by the configured gain starts on a register of the configuration copy and ends on a
``clk_div4_loop`` register, so it gets one ``clk_core`` period. Twenty endpoints of ``new_phase`` miss by up to
81 ps, beyond the aim of -47 ps. A register of the gain fields on the loop's own clock, or a shift decoded ahead,
would give it a ``clk_div4`` period.

The worst slack of the level is -391.1 ps, on ``u_lane3/scan_out[0]`` to ``scan_out[0]``: the chains leave
``u_lane3`` at the north and cross the core to the scan pins at the south-west. As in the lane, these are shift
paths held to a functional budget.

Not run
-------

Clock tree, routing, hold, IR drop and the flat timing across the hierarchy. The lane's timing view is that of a
placed lane with ideal clocks.
