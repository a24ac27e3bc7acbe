Lane: equivalence check without a verdict
=========================================

``make ci-flow`` ends with the equivalence checker comparing the lane's stitched netlist with its RTL, with
``scan_en`` and ``scan_mode`` held at 0 and the scan outputs removed from both sides. On the lane it reaches no
verdict, so the target fails.

What was run
------------

=====================================================  ==========  ===========================================
netlist and job                                        budget      result
=====================================================  ==========  ===========================================
stitched netlist, 4 threads                            1,800 s     no verdict, 256 compare points open
synthesized netlist, 4 threads                         300 s       no verdict, 362 points open
same, synthesis without its hardest rewrites           300 s       no verdict, 1,106 points open, and the
                                                                   netlist grew from 18,142 to 25,768 cells
same, reference written by the synthesis run itself    300 s       no verdict, 1,228 points open
same, both designs compared after a reset of 6 cycles  300 s       no verdict, 854 points open
=====================================================  ==========  ===========================================

The open points are the outputs of arithmetic cones of about 9,500 gates over some 60 inputs and registers each
(the checker's own lines are kept with the tools). The first is ``u_farrow.out_data[15:0]``; the others are ``u_gain.out_data``, ``u_hb1.out_odd`` and registers of
``u_gain`` that synthesis dropped as constant (``product_x_low[7:0]``, ``product_y_low[7:0]``). The staged
netlists of synthesis are read as hints and close most of the ladder, but not these cones.

The same job proves the lane's flow on a small test design equal in 7 s, and reports a difference (exit 1) on a
copy of that netlist with one AND gate replaced by an OR gate, so the job itself works. The synthesis that leaves
out the hardest rewrites was dropped again because of its size. The reference is now written by the synthesis run,
so that its names meet those of the staged netlists.

Open
----

No verdict for the lane. The next attempts are a proof unit by unit (Farrow, HB1, gain) on a netlist with the
hierarchy kept, and a longer budget outside CI.
