Top: metal-only ECO of release 1.5
===================================

Release 1.5 changes the top's control logic on the routed top of release 1.4 (commit 7a60056) in the metal layers
alone, on the spare cells that release 1.4 placed. The base layers, every cell and its place, the pins and the
clock tree stay as released. The fixes are E1 (a run whose ``RUN_LENGTH`` is 0 at its start edge), E2 (no sync
fault before the block is aligned) and E4 (the APB reset's configuration push disarms the update register), given
in Design review, section Release 1.5. This record follows the ECO as ``make eco-route`` builds it and as run
``make_signoff_1_5`` rebuilt it from a clean clone; ``runs/release_1_5.rst`` holds that run's verdicts.

The change in the spares' functions
-----------------------------------

``eco/rtl.patch`` is the change in the RTL, applied by make to a copy of ``rtl/``. ``eco/spare_change.tcl`` gives the
same change as gates of the functions that every spare cluster holds, with their inputs on nets of the routed
release 1.4 top, and the load pins that move onto the new nets. It was written by reading the release netlist around
the registers that the patch changes:

- E1. The start term ``u_run._0153_`` feeds the next state of ``reading`` (``u_run._0680_/B1``) and, because
  synthesis formed ``lane_run`` from the start term directly, the OR4 ``u_run._0703_``. Both move to
  ``start && cfg_run_length != 0``, built from the three OR5 sums that the occasion test already forms
  (``u_run._0263_``, ``_0265_``, ``_0267_``) by an OR2, an OAI21 and an inverter.
- E2. The released ``sync_error_set`` (``net1261``) feeds the sticky flag, the fault flush and the traffic hold. An
  AND2 with ``aligned`` (``net1047``) takes over the first two loads. The traffic hold keeps the released net,
  because its own not-aligned term already covers the new one.
- E4. The push decode (``copy`` and operation 0 and address 0, from the ``command_staged`` flops and the existing
  decode of address bits 10 to 4, ``u_config._0741_``) takes two NAND2, two NOR2, an OR2, an AND2 and an AOI21
  whose third input stays on its low tie net. An OAI21 and an inverter put it into the hold term of ``armed_q``'s
  next state (``u_update._1644_/A2``), beside the commit load.

The mapping
-----------

``eco/spares.tcl`` reads the released ``final.odb``, takes each gate in turn and puts it on the nearest free spare
of its function, measured from the mean place of the drivers and loads that the gate meets. It frees the spare's
inputs from the tie net one at a time, connects them and its output, moves the listed load pins, and stops if a
cell was added, removed, moved or resized, or if a net of the change lacks one driver and a load. Every nearest
cluster held the function asked for (distance in um, Manhattan, from the pins' mean place)::

    gate                  function  finding  spare                 distance
    eco_run_length_low    OR2       E1       spare_20_or2x2_0        22.1
    eco_start_run_n       OAI21     E1       spare_20_oai21x1_0      16.6
    eco_start_run         INV       E1       spare_20_invx2_1        14.3
    eco_sync_error_set    AND2      E2       spare_04_and2x2_0       16.2
    eco_push_a3_op0       NAND2     E4       spare_16_nand2x1_0      18.2
    eco_push_op1_copy     NAND2     E4       spare_16_nand2x1_1      16.7
    eco_push_a0_a1        NOR2      E4       spare_16_nor2x1_0        3.8
    eco_push_a2_op2       NOR2      E4       spare_16_nor2x1_1        4.1
    eco_push_other        OR2       E4       spare_16_or2x2_0         2.1
    eco_push_low          AND2      E4       spare_16_and2x2_0        1.5
    eco_push_address_n    AOI21     E4       spare_16_aoi21x1_0       8.7
    eco_armed_keep_n      OAI21     E4       spare_16_oai21x1_0      15.8
    eco_armed_keep        INV       E4       spare_16_invx2_1         6.3

13 spares of 432 free logic spares are used, in clusters 20 (run control), 04 (sync and reset) and 16
(configuration). Cluster 16 now has no free NAND2, NOR2, OR2, AND2, AOI21 or OAI21 left, which the next change near
the configuration logic must allow for. The hand-off's spare list names the gate that each used spare carries.

Nets routed again
-----------------

A net is routed again when its pins changed. The change makes 13 new nets, adds a spare input to 16 existing nets
(the nets of the moved load pins among them) and takes pins off 4 tie nets (``spare_04_high``, ``spare_16_high``,
``spare_16_low``, ``spare_20_low``), 33 in all. The sign-off goal bounds them at 40.

``eco/route_changed.tcl`` routes them in a scratch session read from the patched DEF. Every other net becomes a
special net whose wires and vias are special shapes, so that the router holds them as fixed metal; for the clock
nets with the tree's spacing rule the shapes are drawn wider by the rule's extra spacing, since special shapes carry
no rule of their own. Global routing took 0.4 s and detailed routing 3.4 s on eight threads, 465 um of wire and 460
vias. The router's last pass lists 39,141 violations, all between held shapes (the held nets' own special shapes
break rules that their regular wires do not), and none names a changed net, which ``eco/changed_violations.py``
checks. ``eco/splice_routes.py`` puts the 33 routed nets into the patched DEF, and ``eco/read_routed.tcl`` reads it
back, runs the router's DRC check on the whole layout (0 violations) and the antenna check (0), marks the spares
and tie nets dont_touch again, and extracts the layout for the checks that read it.

The final DEF differs from release 1.4's in the 33 nets' entries and the NETS count alone; components, fill and
decap, pins, special nets, vias and the spacing rules are byte for byte the same. The first trial left 9 places where
a changed net ran at the LEF's spacing beside a clock net with the tree's double-spacing rule; drawing that spacing
into the held shapes cleared them, and the nearest changed net now lies 54 nm from such a clock net.

The sign-off command's ``frozen`` check compares the layout with release 1.4's final DEF and keeps ports, pins, pin
order, outline, placement, base layers and the clock tree::

    PASS  frozen       7 of 7 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 33

Timing before and after
-----------------------

The main slacks equal release 1.4's: setup +91.6 ps at SS in ``func`` and +222.6 ps in ``scan_shift``, hold +9.1 ps
at FF in both modes. ``scripts/slack_changes.py`` compares the endpoint slacks of the two sign-off runs
(``prstx`` and ``prstx_eco`` of ``make_signoff_1_5``, release 1.4's top and the ECO top in the same run). In ``func`` at SS, 133 of 12,587 endpoints
moved by 1 ps or more, all of them in the run, sync, configuration and update logic and none below +184 ps
(``u_config.answer[9]``, from a ``command_staged`` flop whose net now reaches a spare)::

    endpoint                                  release 1.4   ECO     change (ps)
    u_update.armed_q/D                          433.4       365.4     -68.1
    u_config.cfg_phase[37]/SI                   695.2       653.1     -42.1
    u_config.command_staged[21]/SI              749.1       708.0     -41.1
    u_run.lane_mask[0]/D                        288.5       259.1     -29.4
    u_run.lead_left[5]/D                        266.8       237.5     -29.4

The scan links out of ``command_staged[23]`` and ``[24]`` lose setup and gain hold from the spare inputs that their
nets now reach. At FF, 63 endpoints moved by 1 ps or more, the largest ``u_lane2/in_data[10]`` from +93.0 to +86.7
ps; the worst hold stays +9.1 ps.

First mapping
-------------

The first mapping (run ``eco_1_5_first``, sign-off without ``--record``, SIGNOFF PASS with the same 33 nets) put E2
on an OR2 ahead of the released ``sync_error_set`` inverter, which gave the traffic hold the new term as well. The
``tready`` registers of the carrier buffers lost 46 ps of setup there (``g_buffer[1].u_buffer.tready_q`` +223.4 to
+177.2 ps). The reading of the change noted it (Design review, row M8), and the second mapping moves only the sticky
flag's and the fault flush's loads onto an AND2, which gives those paths back their slack for the same number of
nets.

Checks of the ECO top
---------------------

On the ECO top, ``make signoff`` runs the equivalence proof against the patched RTL and a mutated copy that must
fail, the directed tests in gate simulation (``make eco-control-tests-gates``), the scan shift and four-state
netlist simulations, the scan capture check, the spare check with the change's mapping, flat timing and the clock
tree figures, the idle and IR figures, the hand-off set and its checks, and the noise scan at SS and FF.

In ``make_signoff_1_5`` every one of these passed. The noise scan of the ECO top names no net and counts no flip
net at SS or FF, so the changed nets that now run at the LEF's spacing beside leaf clock nets (Design review, row
M11) need no cure. The router's slow-edge warning gives 32 pins at SS and 625 at FF among the hardened blocks (41 and
549 on release 1.4's top), with the examples ``wire2397/A`` (450 ps at SS) and ``wire325/A`` (91.4 ps at FF), neither in the routed netlist; as on
release 1.4 these are buffers of the scan's own trial repair, read on its wire estimate against its own aim for
those edges (``runs/noise_1_4.rst``), and the sign-off command's slew limit holds on every routed net.

Not run: no dynamic drop analysis, and the noise scan reads the ECO's one extraction at both corners, as for
release 1.4.
