Top: rows cut out of the lane channels
======================================

The first CI trial ran the early sign-off check on the top's stitched placement and failed on taps:

::

    FAIL  placement    0 of 2 items passed
            fail tapped_rows: 12.175 % (at most 2), of the rows lie over 30 um from a tap, as a row at (79.654, 57.24)
            fail taps: 54 cells lie over 30 um from a tap: rebuffer10456 at (154.059, 60.21), ...

The three 8.1 um channels between the lanes carry a hard placement blockage, and the power stage removed the
taps under it, but the rows stayed. Those rows are 12% of the top's rows. The stitched placement is not yet
legalized, so repair buffers of global placement also sat in the channels and over the lanes.

The macro stage now cuts every row back to the sides of each channel, so no cell can be placed there and no tap
is owed, and the power stage no longer removes taps. The early check runs on the legalized placement
(``detail.def``), and the floorplan check still passes.

=====================  ======================  ======================
figure                 before (top_units_kept)  after (top_channel_rows)
=====================  ======================  ======================
early check, taps      12.2% of rows untapped   pass
placed cells           39,254                   32,530
worst setup slack      +109.5 ps                +149.0 ps
=====================  ======================  ======================

The channels had drawn buffers whose wires then ran across the lanes' blockages, so the repair of the detail stage
added fewer buffers once they were gone. Hold and routing are not run yet.
