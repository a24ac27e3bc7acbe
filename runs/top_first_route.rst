Top: first route to GDS
=======================

The top went from its placement through the clock tree, global route, detailed route, fill and the GDS merge
on the views of the routed lane. Three faults stopped the first attempts, each read from the router's reports.

Overflow at a channel mouth
---------------------------

Global route overflowed by one track on three gcell edges of M2, M4 and M6 at the west mouth of the channel
between ``u_lane2`` and ``u_lane3``:

::

    violation type: Horizontal congestion
        comment: capacity:22 usage:23 congestion:1
        bbox = (66.6900, 186.9600) - (67.2600, 187.5300) on Layer -

A list of the nets whose routes ran through that channel gave 363 of them, mostly update, APB and loop nets.
The placer had spread the correlator (611 cells), estimator (440), update register (346), configuration (327)
and APB logic (151) into the east strip beside the combiner, so their nets crossed the lanes in the channels.
Global placement now runs with a fence over the east strip that holds the combiner, clock unit, sync and reset
logic, and keeps all other cells out; the fence is removed after global placement, so buffers that later stages
add go where their nets need them. A density cap of 40% over the last 6 um before each channel mouth keeps room
for the lanes' west pins. A first fence over the west part, without the SRAMs cut out of it, put cells over the
SRAMs and overflowed a third of the die; it was not kept.

SRAM pins without access
------------------------

Detailed routing stopped at once: 1,112 pins had no access point, exactly the pins of the eight buffer SRAMs.
Their M4 pins lie on the M4 track grid only when the SRAM's origin is on a 48 nm multiple, and their rows were
snapped to the 270 nm row grid alone. The rows now go on the 2.16 um grid that both keep; the capture pair at
the south edge was already on it.

Via spacing in a channel
------------------------

Detailed routing then left 40 cut spacing markers on V6, all on VDD in the channel above ``u_lane0``. pdngen had
put a short M6 to M7 via array on top of a full one where a core M7 strap, trimmed by the lane grid's halo,
ended on the bottom edge of an M6 strap. The power stage now removes the shorter of two overlapping M6 to M7 via
arrays (20 removed at the top, none in the lane). Detailed routing then closed with no violation.

Figures
-------

=============================  ==============================  ==============================
figure                         global route                    detailed route, extracted
=============================  ==============================  ==============================
setup, SS (func)               +70.1 ps                        +70.9 ps
hold, SS                       +33.5 ps                        +16.5 ps
setup, FF                      +222.4 ps                       +223.2 ps
hold, FF                       +12.0 ps                        +0.7 ps
overflow                       none                            not applicable
router violations              not applicable                  0
antenna violations             0                               0
=============================  ==============================  ==============================

The tree builder put the lanes' clock pins at 178 to 207 ps (SS, estimated) behind the port and the top's own
registers at 333 to 394 ps. These figures come from the flow's own timing in the functional mode only; the
sign-off run of the top gives both modes and the corners' own extraction.
