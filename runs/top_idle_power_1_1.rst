Top: where the standard-cell power goes at idle and at full load, release 1.1
=============================================================================

The idle check of release 1.1 gives the chip's standard cells 32.719 mW at full load and 4.727 mW at idle, a ratio
of 14.45% against the specification's 15%. The top's own cells take 4.916 mW and 2.123 mW of these, and the four
lanes about 0.65 mW each at idle. This record splits the top's share by clock branch, by unit and by cell class,
explains why leakage is higher at idle than at full load, and estimates what each candidate fix would save. The
RTL and the flow were not changed.

Inputs and method
-----------------

Every figure comes from the release 1.1 sign-off outputs (run ``make_signoff_1_1``, commit 2156b4d): the top's
routed netlist and SS extraction, the lane's routed netlist and SS extraction, the lane's SS timing view, the SRAM
model, the synthesized top netlist, and the two activity files of the idle check's netlist simulation. The
full-load window is 7,708.7 ns (8,192 ``clk_core`` cycles) and the idle window 3,519.3 ns (3,740 cycles).

The timer (``sta``, four threads) was set up as in the idle check: the SS libraries of the three thresholds, the
lane and SRAM views, the routed netlist with its extraction, the same driving cell and load, and no clock, each
window read from its SAIF file at the top's scope. The power of every cell came from the timer's instance power
(internal, switching and leakage), and the toggles and time high at each cell's output and clock pin from the
annotated activity. The lanes were measured in a second session on the lane netlist, one scope a lane. The
commands, with the inputs named in general terms::

    LEVEL=prstx NETLIST=<top netlist> SPEF=<top SS extraction> MACRO_LIBS="<SRAM model> <lane SS view>" \
      SAIF_DIR=<idle check folder> SYNTH_NETLIST=<synthesized top> FLOW_DIR=flow LANE_VIEWS_DIR=<lane views> \
      OUT_DIR=<tables> sta -threads 4 -no_splash -exit scripts/top_power_groups.tcl
    LEVEL=prstx_lane NETLIST=<lane netlist> SPEF=<lane SS extraction> MACRO_LIBS= \
      SCOPES="u_lane0 u_lane1 u_lane2 u_lane3" SAIF_DIR=<idle check folder> OUT_DIR=<tables> \
      sta -threads 4 -no_splash -exit scripts/lane_power_cells.tcl
    python3 scripts/top_power_tables.py <tables> <idle check folder>

The cells add up to the check's figures. The idle sum equals the timer's design figure (2.1233 mW). At full
load the cells add up to 4.9165 mW against 4.9158 mW, and the timer's own groups in that session add up to the
cells' sum as well, so the 0.7 uW lies in the rounding of its design total. Each lane matches the check to the
last digit (for example ``u_lane0`` 7.1631 and 0.6683 mW).

A cell's branch is found as follows. Cells on a clock tree are traced forward from the ``clk_core`` port and from
each root (``u_clocks.u_gate_*.u_icg`` and ``u_clocks.u_mux_pclk.u_mux``) through buffers and synthesis clock
gates, and a register takes the branch of the tree that reaches its clock pin. The port tree is split into the
cells that reach only the lanes' clock pins, those that reach only the roots, and the two shared cells. Other
logic takes the branch of the registers that it feeds, or, where these belong to several branches or are ports or
lanes, the branch of the registers that drive it. A cell's unit is the first part of its name (``u_loop``
split by its parts). Cells that the layout steps added take the unit of the first named cell that they feed.
Their class follows the name rules of the cell class report, and the counts agree with that report of the same
run (3,512 hold buffers, 4,594 slew and load buffers, 2,381 rebuffers, 38 balance buffers, 390 tree buffers,
28,314 synthesized cells kept). That report was read from the run's outputs and not run again.

By clock branch
---------------

==================  ======  =======  =======  =======  =======  =======  =======  =======  =======
\                           full load (mW)                      idle (mW)
--------------------------  ----------------------------------  ----------------------------------
branch               cells     int.  switch.    leak.    total     int.  switch.    leak.    total
==================  ======  =======  =======  =======  =======  =======  =======  =======  =======
``clk_core_free``    6,995    1.337    0.400    0.032    1.769    1.294    0.383    0.033    1.709
``clk_core_comb``    1,045    0.482    0.240    0.003    0.725    0.001    0.000    0.005    0.005
``clk_div4_free``    1,297    0.083    0.031    0.004    0.118    0.065    0.021    0.005    0.091
``clk_div4_buf``     8,830    0.607    0.392    0.021    1.020    0.000    0.000    0.029    0.029
``clk_div4_loop``   17,568    0.682    0.328    0.048    1.058    0.000    0.000    0.064    0.065
``pclk_muxed``       3,593    0.064    0.017    0.010    0.090    0.062    0.016    0.010    0.088
port tree to lanes      22    0.046    0.015    0.000    0.062    0.046    0.015    0.000    0.062
port tree to roots      19    0.036    0.011    0.000    0.047    0.036    0.011    0.000    0.047
port tree, shared        2    0.013    0.009    0.000    0.022    0.013    0.009    0.000    0.022
other                  520    0.002    0.001    0.004    0.006    0.000    0.000    0.004    0.004
top cells           39,891    3.351    1.443    0.122    4.917    1.517    0.456    0.150    2.123
==================  ======  =======  =======  =======  =======  =======  =======  =======  =======

"Other" holds logic that feeds only ports or lanes, a few cells fed by ports or by several branches, and the
enable logic of the root gates. The gated branches stop at idle, and ``clk_core_free`` carries 80% of the top's
idle power. Its parts:

================================  ======  =======  =======  =======  =======  =======  =======  =======  =======
\                                         full load (mW)                      idle (mW)
----------------------------------------  ----------------------------------  ----------------------------------
part of ``clk_core_free``          cells     int.  switch.    leak.    total     int.  switch.    leak.    total
================================  ======  =======  =======  =======  =======  =======  =======  =======  =======
root gate and tree buffers            98    0.331    0.367    0.002    0.701    0.331    0.367    0.002    0.701
lane-pin and update registers        776    0.787    0.000    0.003    0.789    0.792    0.000    0.003    0.795
other registers, ungated             131    0.141    0.003    0.001    0.144    0.140    0.002    0.001    0.143
synthesis clock gates                 48    0.022    0.002    0.002    0.026    0.021    0.000    0.002    0.022
tree behind synthesis gates           64    0.010    0.004    0.005    0.020    0.000    0.000    0.006    0.006
registers behind synthesis gates     555    0.018    0.000    0.002    0.020    0.000    0.000    0.002    0.002
logic, hold and repair cells       5,323    0.029    0.023    0.018    0.069    0.010    0.013    0.018    0.041
================================  ======  =======  =======  =======  =======  =======  =======  =======  =======

The lane-pin and update registers are the top's registers behind the lanes' update, gain and run pins
(``upd_phase``, ``upd_fcw``, ``upd_delay``, ``upd_strobe``, ``gain_pin`` and ``run_pin``, 424 bits that load on
every edge in the RTL) and the update register's fields (``u_update``'s ``phase_q``, ``fcw_q`` and ``delay_q``, 352
bits that have load conditions but got no clock gate from synthesis). Their outputs change 248 times in the whole
full-load window and never at idle, yet each clock pin costs about 1.02 uW at 1.0625 GHz. The 555 bits behind the 48
synthesis gates draw 2 uW at idle, so that gating works as intended. The other ungated registers are the divider,
sync and reset registers, which must run, and 73 bits of ``u_config`` (``answer``, ``commit_select_q``,
``read_index_q``, ``sticky``, ``state`` and single flags) that hold their values at idle.

By unit
-------

=======================  ======  =======  =======  =======  =======  =======  =======  =======  =======
\                                full load (mW)                      idle (mW)
-------------------------------  ----------------------------------  ----------------------------------
unit                      cells     int.  switch.    leak.    total     int.  switch.    leak.    total
=======================  ======  =======  =======  =======  =======  =======  =======  =======  =======
``u_config``              2,890    0.095    0.000    0.010    0.105    0.094    0.000    0.010    0.104
``u_update``              1,418    0.369    0.000    0.004    0.374    0.372    0.000    0.004    0.376
``u_run``                   827    0.033    0.001    0.003    0.036    0.031    0.000    0.003    0.034
``u_combiner``              994    0.418    0.152    0.003    0.574    0.000    0.000    0.004    0.004
``u_loop``, own cells       892    0.038    0.002    0.004    0.044    0.000    0.000    0.005    0.005
``u_loop.u_reference``    2,575    0.144    0.038    0.008    0.190    0.000    0.000    0.009    0.009
``u_loop.u_correlator``   4,284    0.200    0.111    0.009    0.320    0.000    0.000    0.013    0.013
``u_loop.u_estimator``    6,418    0.084    0.019    0.015    0.118    0.000    0.000    0.023    0.023
``u_loop.u_filter``       3,204    0.142    0.006    0.008    0.157    0.000    0.000    0.009    0.009
``g_buffer[0..3]``        8,168    0.476    0.229    0.017    0.722    0.000    0.000    0.023    0.023
``u_clocks``                 89    0.032    0.012    0.001    0.044    0.023    0.007    0.001    0.031
``u_sync``                   70    0.019    0.003    0.001    0.022    0.016    0.002    0.001    0.018
``u_reset``                  98    0.025    0.002    0.000    0.027    0.020    0.000    0.000    0.020
``u_apb``                 3,602    0.056    0.001    0.009    0.066    0.055    0.000    0.009    0.064
top module                3,076    0.554    0.064    0.010    0.627    0.451    0.008    0.011    0.470
clock trees                 429    0.650    0.778    0.017    1.445    0.455    0.440    0.020    0.914
cells into lane pins        675    0.003    0.007    0.003    0.013    0.000    0.000    0.003    0.004
port buffers                182    0.012    0.018    0.001    0.032    0.000    0.000    0.001    0.001
=======================  ======  =======  =======  =======  =======  =======  =======  =======  =======

"Top module" is the cells of ``prstx`` itself, mostly the 424 lane-pin registers above. "Clock trees" holds the tree
and balance buffers that the clock stage built, while the root gates and synthesis gates stay in their units. The
four carrier buffers take 0.178 to 0.184 mW each at full load.

By class
--------

===========================  ======  =======  =======  =======  =======  =======  =======  =======  =======
\                                    full load (mW)                      idle (mW)
-----------------------------------  ----------------------------------  ----------------------------------
class                         cells     int.  switch.    leak.    total     int.  switch.    leak.    total
===========================  ======  =======  =======  =======  =======  =======  =======  =======  =======
root gates and pclk mux           6    0.005    0.004    0.000    0.010    0.003    0.002    0.000    0.005
port root buffer                  1    0.007    0.002    0.000    0.008    0.007    0.002    0.000    0.008
tree buffers                    326    0.565    0.756    0.011    1.332    0.380    0.422    0.014    0.816
balance buffers                  38    0.069    0.016    0.000    0.085    0.069    0.016    0.000    0.085
synthesis clock gates            48    0.022    0.002    0.002    0.026    0.021    0.000    0.002    0.022
tree behind synthesis gates      64    0.010    0.004    0.005    0.020    0.000    0.000    0.006    0.006
registers                     5,579    2.252    0.092    0.020    2.364    1.028    0.002    0.020    1.050
hold, scan shift paths        1,341    0.023    0.006    0.003    0.032    0.000    0.000    0.003    0.003
hold, functional paths        2,171    0.049    0.035    0.004    0.088    0.000    0.000    0.006    0.006
slew and load repair          4,594    0.075    0.158    0.011    0.244    0.001    0.001    0.013    0.015
rebuffering                   2,381    0.041    0.100    0.020    0.161    0.004    0.007    0.023    0.034
rebuilt logic                   258    0.006    0.005    0.002    0.012    0.000    0.000    0.002    0.002
wire length repair                1    0.000    0.000    0.000    0.000    0.000    0.000    0.000    0.000
input port buffers              283    0.009    0.017    0.001    0.028    0.000    0.000    0.002    0.002
output port buffers              79    0.007    0.005    0.000    0.012    0.000    0.000    0.000    0.000
lockup latches                    8    0.001    0.000    0.000    0.001    0.000    0.000    0.000    0.000
lane scan-input gates            32    0.000    0.000    0.000    0.000    0.000    0.000    0.000    0.000
synthesized logic            22,681    0.211    0.240    0.043    0.494    0.005    0.005    0.059    0.069
===========================  ======  =======  =======  =======  =======  =======  =======  =======  =======

A hold buffer counts as on a scan shift path when every load behind it is a scan input. The cells that the
layout added (hold, repair and port classes) take 0.58 mW at full load and 0.06 mW at idle, mostly leakage. Only
one hold buffer toggles at idle (``hold11451``, 1,870 toggles, 0.3 uW). At full load 91 hold buffers sit on nets
that toggle every second to fourth cycle and draw 0.037 mW. 53 of them are on scan shift paths, whose scan inputs
follow the functional data.

What runs at idle
-----------------

The enables of the root gates were read from the activity at their ``ENA`` pins:

============================== ================= ============== ============== ==============
root                           branch            enable high,   output         output
                                                 full / idle    toggles, full  toggles, idle
============================== ================= ============== ============== ==============
``u_clocks.u_gate_free``       ``clk_core_free`` 1.000 / 1.000  16,384         7,480
``u_clocks.u_gate_comb``       ``clk_core_comb`` 1.000 / 0.000  16,384         0
``u_clocks.u_gate_div4_free``  ``clk_div4_free`` 0.250 / 0.250  4,096          1,870
``u_clocks.u_gate_buf``        ``clk_div4_buf``  0.248 / 0.000  4,066          0
``u_clocks.u_gate_loop``       ``clk_div4_loop`` 0.248 / 0.000  4,068          0
``u_clocks.u_mux_pclk``        ``pclk_muxed``    not a gate     1,541          704
============================== ================= ============== ============== ==============

The combiner, carrier buffer and loop gates are closed for the whole idle window, and all 48 synthesis gates are
closed too (enable never high, no output toggle). What toggles at idle, with its power:

========================================================  =====  ==============  =========
group                                                     cells  toggles a cell  idle (mW)
========================================================  =====  ==============  =========
``clk_core_free`` root gate and tree buffers                 98  7,480               0.701
``clk_core_free`` registers, clock pins (7 change state)    907  7,480               0.938
synthesis clock gates, clock pins only                       48  7,480               0.022
divider and sync logic and its repair buffers                27  1,870 to 3,740      0.023
port tree to the lanes' clock pins                           22  7,480               0.062
port tree to the roots                                       19  7,480               0.047
port tree, shared                                             2  7,480               0.022
``clk_div4_free`` root gate and tree buffers                 16  1,870               0.046
``clk_div4_free`` registers and latches, clock pins         162  1,870               0.042
``pclk_muxed`` mux and tree buffers                          14  704                 0.024
``pclk_muxed`` registers (``u_apb``), clock pins            573  704                 0.056
========================================================  =====  ==============  =========

Of the 907 ungated ``clk_core_free`` registers only seven change state at idle (``div_count``, ``target``,
``divider_phase`` and ``div4_free_enable``). The ``clk_div4_free`` and ``pclk_muxed`` registers keep their values
through the window. The rest of the idle power, 0.14 mW, is the leakage of the stopped cells. The port tree to the
lanes runs by design, since idle lanes stop their clocks at their own divider outputs and need ``clk_core``. Its
20 balance buffers and the 18 on the way to the roots draw 2.23 uW each.

Leakage at idle and at full load
--------------------------------

The timer takes a cell's leakage from the library's state conditions, and weights each state by the product of
its pins' shares of time high as if the pins were independent. Most combinational cells list only the states
that their function allows, with the output among the pins. For a net that toggles, the weights then add up to
less than one, and part of the leakage is lost. In the idle window nearly every net stands still, each weight is
0 or 1, and the figure is that of the state the cell is parked in. One hold buffer of the top:

::

    hold6035 (BUFx4_ASAP7_75t_R), full load: output high 50.3% of the time, leakage 1.645 nW
    library states: input high 2.454 nW, input low 4.147 nW, mean 3.300 nW
    timer: 0.503^2 x 2.454 + 0.497^2 x 4.147 = 1.645 nW
    idle: output high, leakage 2.454 nW

This formula gives the timer's figure for all 1,663 ``BUFx4_ASAP7_75t_R`` cells of the top, within the 0.1% that the
rounding of the written duty allows. Registers list all 32 combinations of ``CLK``, ``D``, ``SE``, ``SI`` and
``QN``, so their weights add up to one, and their leakage is nearly the same in both windows. The table compares
each group with the libraries' mean over states (the condition-free leakage value of each cell):

=========== =================================== ====== ========= ========= =============
level       cells                               count  full (mW) idle (mW) library mean
=========== =================================== ====== ========= ========= =============
top         toggling at full, static at idle    23,075 0.056     0.083     0.080
top         toggling in both windows               207 0.005     0.005     0.008
top         static in both windows              16,609 0.061     0.062     0.060
top         all                                 39,891 0.122     0.150     0.149
four lanes  toggling at full, static at idle    72,821 0.169     0.318     0.310
four lanes  toggling in both windows             1,656 0.007     0.007     0.013
four lanes  static in both windows              16,267 0.057     0.058     0.059
four lanes  all                                 90,744 0.233     0.383     0.381
=========== =================================== ====== ========= ========= =============

The rise at idle is therefore the weighting at full load, not a real change. The cells that toggle at full load
are counted at 0.061 mW instead of their mean of 0.089 mW in the top, and at 0.176 mW instead of 0.322 mW in the
four lanes. The top's registers leak 0.0201 mW at full load and 0.0198 mW at idle. A small real effect remains in
the parked states. The trees of the closed gates park low, and a buffer with its input low leaks more than its
mean (4.147 against 3.300 nW for ``BUFx4_ASAP7_75t_R``). The 200 tree cells of ``clk_core_comb``,
``clk_div4_buf`` and ``clk_div4_loop`` leak 0.0097 mW at idle against a mean of 0.0082 mW. Over the whole top the
parked states come to 0.004 mW above the mean. By library means the chip's full-load leakage is 0.530 mW rather
than 0.355 mW, which would put full load at 32.894 mW and the ratio at 14.37%. The check is slightly pessimistic
on this count.

Leakage by threshold is uneven. The 4,134 low-threshold cells (10% of the top's cells) leak 0.073 mW at idle,
half of the top's 0.150 mW. They include every clock tree cell but the five root gates (478 cells), since the
clock stage uses low-threshold buffers and the 48 synthesis gates are ``ICGx2_ASAP7_75t_L``.

Candidate fixes
---------------

The savings below are estimates from the measured cells. Gating a set of registers saves the registers' own
power and that of the tree buffers that clock nothing else (low figure), or each tree buffer's share by the
registers that it clocks (high figure). One new gate per 32 bits is charged at the measured cost of a closed
synthesis gate (0.46 uW on ``clk_core``, scaled to the registers' clock). Removing a class saves the whole
class's power, an upper bound. The chip ratio is the check's 4.727 mW and 32.719 mW less the savings.

=================================================  =====  ================  ================  ================
candidate                                          cells  idle saving (mW)  full saving (mW)  chip ratio after
=================================================  =====  ================  ================  ================
gate the lane-pin and update registers (25 gates)    776  1.143 to 1.266    1.136 to 1.258    11.00 to 11.35%
gate the 73 ``u_config`` registers left ungated       73  0.100 to 0.133    0.100 to 0.133    14.10 to 14.18%
gate the APB registers by their write enables        567  0.073 to 0.090    0.073 to 0.090    14.21 to 14.26%
first three together                               1,416  1.317 to 1.489    1.309 to 1.481    10.37 to 10.86%
stop the ``clk_div4_free`` registers at idle         160  0.072 to 0.095    0.077 to 0.101    14.20 to 14.26%
remove the balance buffers                            38  0.085             0.085             14.22%
remove the hold buffers of scan shift paths        1,341  0.003             0.032             14.45%
remove the functional hold buffers                 2,171  0.006             0.088             14.47%
remove the slew and load buffers                   4,594  0.015             0.244             14.51%
remove the rebuffers                               2,381  0.034             0.161             14.41%
regular threshold for every low-threshold cell     4,134  0.062             0.062             14.28%
regular threshold for the clock tree cells           478  0.020             0.020             14.40%
=================================================  =====  ================  ================  ================

Gating the lane-pin and update registers is the only change that moves the ratio by more than a few tenths. The
top's lane-pin registers would need a load enable in the RTL, high in the cycle after their sources change and
in reset, and ``u_update``'s fields would need their load conditions taken as gate enables. The gates must pass
the edge at which these registers load today, so that an update still lands on the same ``clk_core`` edge in
every lane. The ``clk_div4_free`` figure is an upper bound, because the run control must keep sampling
``prs_occasion`` and the AXI valid inputs at idle to wake the top. Removing hold or repair buffers saves mostly at
full load and so raises the ratio slightly. The threshold swaps save leakage in both windows, and are limited by
setup slack and, for the clock tree, by insertion delay and skew.

Not checked
-----------

No estimate was built or timed. The tree savings assume that the clock stage would keep the rest of each tree as
it is, and the new gates' enable logic is not counted. Only the SS corner was measured, as in the check. The
activity comes from a zero-delay netlist simulation, so glitch power is not included. The lanes were measured for
leakage and totals only, and the SRAMs not at all.
