Top: functional ECO of release 1.3
==================================

Release 1.3 changes the two gates of the update fields on the routed top of release 1.2 (commit cb0020f) without
building the top again. The fields' gate takes the fields' own load condition as its enable, and both gates take
``scan_en`` as test enable (Clocks, resets and sync, table Gates of the update fields). The RTL, constraints and
flow of release 1.2 stay as they are, and ``make`` still builds the release 1.2 databases from them. This record
follows the ECO run ``eco_1_3_first``, which ``make eco-route`` made with the scripts of commit c92b8f1 on
the release 1.2 databases of ``make_signoff_1_2``.

Steps
-----

``eco/rtl.patch`` is applied to a copy of ``rtl/``, and the copy is synthesized with the top's own settings (28,599
cells, one more than release 1.2's synthesis). Synthesis does not keep its gates or nets from one run to the next,
so the changed logic is found by function. ``eco/cone.py`` simulates both synthesized netlists on 512 random
values at every register output, macro output and input port, drawn from their names, and compares the values at
every register, clock gate, macro and output pin. Three inputs differ::

    changed inputs 3
      u_update.u_fields_clockgate.u_icg/ENA
      u_update.u_fields_clockgate.u_icg/SE
      u_update_clockgate.u_icg/SE

The new netlist's cone of each changed input is copied back to registers and ports, through buffers and inverter
pairs. The fields' enable takes 12 cells (five inverters, two AND2, one AND3, one OR2, one OR3) from eight
registers: ``div_count[1:0]``, ``update_request`` of the loop filter, the two occasion registers, ``armed_q`` and
``reset_top``. Each copied cell takes the smallest size of its function and flavour, since it drives one or two pins
close by. The test enables need no cell.

``eco/functional.tcl`` then works on the routed database of release 1.2 (``final.odb``, timed on its extraction
``eco.spef``):

- takes out the fill, and notes every cell's master, place and orientation and every net's pins
- makes the 12 cells and their nets, and connects their inputs to the registers' output nets as placed
- connects each test enable to the copy of ``scan_en`` whose driver lies nearest (``net255`` and ``net107``, two
  leaves of the ``scan_en`` buffer tree)
- places each new cell at the mean of its pins, and legalizes with every released cell locked
- removes a cell whose output then drives nothing, back along its inputs (none did: the old enable, ``u_update._0379_``,
  also feeds an inverter elsewhere, and both old test-enable nets feed other pins)
- destroys the wires of every net whose pins changed and routes them again, globally and in detail
- extracts, times every scene, and fails if a check falls below its target and below where it was, if a limit gains a
  pin, or if the router or the antenna check leaves a fault

The flow's own fill and final stages and the GDS merge follow, as for the released top.

Results
-------

From ``functional.rpt`` (the router's timer, slack in ps)::

    corner     check      before      after
    slow       setup       95.25      95.21
    slow       hold        35.20      35.22
    fast       setup      238.32     238.26
    fast       hold        11.99      11.99
    shift_slow setup      163.62     163.72
    shift_fast hold        11.06       11.1

    u_update.u_fields_clockgate.u_icg/ENA   slow  setup   350.5    432.4
    u_update.u_fields_clockgate.u_icg/ENA   fast  hold    166.5    139.2

    cells added 12, resized 0, removed 0, moved 0
    nets with new pins 24
    router drc 0
    antenna violations 0

The round took 12 s, and the whole of ``make eco-route``, fill, final stage and GDS included, about two minutes on
eight threads. No second round was needed. The new enable has 82 ps more setup slack than the old one at SS, and 139 ps of hold at FF. The test enables are held
by case analysis in both modes, so no path ends at them.

The sign-off command's run of the ECO configuration on this layout (``prstx_eco_try1``, without ``--record``) passed
every check but ``record``, which had no row yet, with these figures of its ``frozen`` check::

    cells_added 12
    cells_removed 0
    cells_resized 0
    cells_moved 0
    nets_rerouted 24

and ``frozen`` kept ports, pins, pin order, outline, placement and the clock tree (6 of 6 items). Its slacks equal
release 1.2's: setup +97.8 ps at SS and hold +11.6 ps at FF.

One figure moved. The wire of the new net from ``armed_q`` (``u_update._0374_``, 0.85 fF before, 5.15 fF after)
runs beside the root net of the carrier buffers' clock branch, ``clknet_0__0780_``, whose wires did not change: a
comparison of the two final DEFs finds only the ECO's 24 nets with new wiring. Its extracted capacitance rises from
11.57 to 14.17 fF, and the branch's clock arrives 4.9 ps later at SS (``clock_arrival_clk_core_buf_scan_shift_SS_ns``
0.3314 before, 0.3363 after). The flat timing of the own checks gives no credit for the common clock path to a port's
input delay, and in ``scan_shift`` the carrier inputs are timed against ``clk_core_free``, whose arrival did not
move. The worst flat hold of the branch in ``scan_shift`` at FF is now the input ``s3_axis_tdata[2]`` into
``g_buffer[3].u_buffer.in_word_q[2]`` at +9.0 ps, above the 5 ps kept for the release; in release 1.2 the branch's
worst was +12.2 ps, at an SRAM data pin. In ``func`` the same input, timed against the branch itself, holds +11.1 ps
(+11.4 before). The skew within the top on ``clk_div4`` rises from 24.5 to 29.6 ps at SS, under its 60 ps. The sign-off
command's hold at FF is +11.6 ps, as before.

Noise analysis
--------------

The router's noise analysis on the released top named no net that a switching neighbour could flip
(``runs/top_noise_1_2.rst``), so the ECO round cures none. Sign-off times without crosstalk.

Not done
--------

- The cone comparison is a simulation of 512 random values, so a changed input whose new function differs from the
  old one on very few values could be missed. The proof of the ECO's netlist against the patched RTL would then fail,
  so such a miss cannot pass unseen.
- The proof of the patched synthesis against the patched RTL covers the update register and the top's own logic;
  the top's other units rest on the sign-off command's ``rtl`` check, as in release 1.2.
