Top: hold cells ahead of the SRAM pins
======================================

Release 1.2's top added 718 hold buffers ahead of SRAM input pins, and release 1.3 kept that layout. The SRAM's
timing view is typical only and asks 50 ps of hold on every input at every corner. This record traces those cells
on release 1.2's layout, names the causes, and gives the count of release 1.4 after the changes that the flow made.

Trace
-----

``make sram-hold-trace`` (``scripts/sram_hold_trace.tcl``) reads a routed top with the sign-off's SS and FF
extraction and, for every SRAM input pin, the FF hold path, its launching register, the hold cells in the buffer
chain ahead of the pin, both clock arrivals at FF and SS, and the register's distance from the pin. It runs in the
router's timer, as the flat timing checks do, because the kit's stock Liberty of the clock gates gives OpenROAD's
own timer no rising edge through the root gates under the functional case analysis. Run ``sram_hold_1_2`` traced
release 1.2's top of run ``make_signoff_1_2`` (commit cb0020f) with that run's extraction. It found the same 718 cells
as the cell classes of that run, and its FF slacks equal the sign-off's within 1 ps on 686 of the 740 pins and lie
up to 9.8 ps lower on the rest.

=============  ====  ==========  ======  ================  ============  ==============
class          pins  hold cells  padded  SRAM clock later  distance      slack without
                                         than register     mean / max    the cells, mean
=============  ====  ==========  ======  ================  ============  ==============
address        80    66          38      2.5 ps            18.0 / 60 um  +7.2 ps
write data     640   647         557     2.3 ps            25.7 / 66 um  +0.6 ps
write enable   10    5           5       2.6 ps            23.0 / 57 um  +20.5 ps
chip enable    10    0           0       2.4 ps            21.6 / 60 um  +18.6 ps
=============  ====  ==========  ======  ================  ============  ==============

Clock arrivals at FF; the slack without the cells subtracts their delays from the routed path and is an estimate.
522 of the 718 cells came in at the clock tree stage and 196 at global route, 425 ``BUFx2`` and 293 ``BUFx4``.

Causes
------

The SRAM clock pins hang on the branch trees at the depth of the registers that feed them, and arrive 2.3 ps after
them on average, so the tree is not the cause. A register beside the pins gives 44 to 60 ps of delay with its wire,
against about 67 ps needed (the 50 ps, 8 ps of hold uncertainty and the clock difference that the check sees).
Carriers 0 and 3 kept their input word registers (``in_word_q``) in the channel beside their SRAMs, 2.5 to 10 um
from the pins, and needed 174 and 175 cells, while carriers 1 and 2 kept them in the row gaps that the floorplan plans
for them, 45 to 48 um away, and needed 84 and 83. Each ``BUFx2`` adds about 17 ps, so a pin beside its register
takes three. The hold repair also pads every pin to its 12 ps margin over the estimated wires: 257 of the 600 padded
pins would meet hold without a cell.

Trials
------

Each trial built the top from synthesis to its final database on the working tree of this release, on the source of
commit 6641db7 with the spares stage, at eight threads, and was judged by the cell classes and the trace on the
flow's own extraction (not the sign-off's).

=====================================================  ==============  ============  ==============================
trial                                                  hold cells      placed cells  other effect
                                                       ahead of SRAMs  with spares
=====================================================  ==============  ============  ==============================
no change (``spares_first``)                           597             34,126        over the 34,000 goal
SRAM clock pins one tree buffer earlier                158             33,849        ``clk_div4`` skew within the
(``sram_lift_trial``)                                                                 top 31.9 to 58.7 ps
input word registers held to the row gaps              495             34,077        write data 25.7 to 37.8 um
(``gap_fence_trial``)                                                                 from their pins on average
row gaps and delay cells in hold repair                587             33,434        hold cells 2,683 to 2,382 in
(``delay_cell_trial``)                                                               all, HB1 to HB4
=====================================================  ==============  ============  ==============================

Clocking the SRAMs earlier cuts most of the cells, but the skew within the top would come within 1.3 ps of the 60 ps
that the release keeps, so it is not used. The flow keeps the row-gap placement, which puts the registers where the
floorplan plans them, and the delay cells, which take the hold of every path in fewer cells. With delay cells the
smallest step of the repair is larger than most SRAM pins need, so the count ahead of the SRAMs stays near 590,
and the trace gives a mean FF slack of about 34 ps at those pins.

Release 1.4
-----------

Run ``make_signoff_1_4`` (commit 7a60056) traced its routed top with its sign-off extraction
(``make sram-hold-trace``)::

    class          pins  hold cells  padded  FF diff mean/max  distance mean/max  FF slack mean/min  unpadded mean/min
    address          80          62      61      2.5 / 4.5       20.0 / 58.1 um     29.5 / 15.8 ps     4.2 / -10.2 ps
    write data      640         520     569      2.0 / 10.3      37.8 / 68.8 um     32.7 / 10.4 ps     5.0 / -15.4 ps
    write enable     10           9       8      3.1 / 4.6       18.2 / 56.7 um     38.2 / 23.5 ps    11.9 / -10.1 ps
    chip enable      10           9       8      3.3 / 4.6       21.7 / 86.8 um     30.8 / 20.6 ps     4.3 / -13.8 ps
    total           740         600     646      2.1 / 10.3      35.4 / 86.8 um     32.4 / 10.4 ps     5.0 / -15.4 ps

=============  ====  ===========  ===========
class          pins  release 1.2  release 1.4
=============  ====  ===========  ===========
address        80    66           62
write data     640   647          520
write enable   10    5            9
chip enable    10    0            9
all            740   718          600
=============  ====  ===========  ===========

The write-data registers now sit 37.8 um from their pins on average, against 25.7 um, and the slack without the
cells rose from +0.6 to +5.0 ps on average, so the wire gives part of the hold. The count fell by 118 (16%). The
repair still pads 646 of the 740 pins to its 12 ps margin, and the smallest delay cell gives more than most of them
need, which leaves a mean FF slack of 32.4 ps at the SRAM pins. The SRAM enables took 18 cells against 5, because their paths
came out shorter in the new layout (slack without the cells +4.3 and +11.9 ps on average, against +18.6 and +20.5). Smaller cells ahead of the SRAMs
would need a repair that pads a pin to its margin without overshooting, which the router's hold repair does not
offer, or earlier SRAM clocks, which the skew margin rules out (above).
