Release notes
=============

Release 1.0 hands Hilda-PRSTX to chip integration: the four-carrier PRS transmit upconverter in ASAP7 at
1.0625 GHz, with its lane partition and its top hardened to GDS. The release has no commit of its own yet. This page
describes the state from which it is prepared, and the top is not signed off.

Contents
--------

.. list-table::
   :header-rows: 1

   * - part
     - where
   * - RTL of both levels, one module per file, with the SRAMs, clock gates and synchronizers behind wrappers
     - ``rtl/common``, ``rtl/lane``, ``rtl/top``
   * - fixed-point reference model, which writes the test cases and the noise figure
     - ``model/``, ``tests/cases/``
   * - self-checking top-level testbench and the unit benches
     - ``tb/``, ``tests/unit/``
   * - constraints of each level in ``func`` and ``scan_shift``, and the hand-off constraints
     - ``constraints/``
   * - flow from synthesis to GDS, one script a stage, with the settings of each level
     - ``flow/``, ``mk/``, ``tools/``
   * - sign-off configurations and the specification's limits
     - ``signoff/``
   * - hand-off views of both levels (GDS, LEF, Liberty of both modes at SS, TT and FF, netlists, SPEF,
       constraints, manifest), written by ``make handoff``
     - ``build/handoff/``
   * - documents and run records
     - ``doc/``, ``runs/``

The Integration notes give the hand-off views and what the chip must provide around the block.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - result
   * - ``lane_signoff_repeat``
     - b653453 (lane layout of dc23b87)
     - SIGNOFF PASS
   * - ``top_signoff_final``
     - 6dabaaa
     - 27 checks pass, ``mutants`` fails, ``sdc`` open
   * - ``make_signoff_clean``
     - bebbec4
     - both levels rebuilt from a clean checkout into the same GDS, lane PASS, top OPEN, every own check and its bad
       inputs pass

The RTL gained the sync fault and the alignment after a core reset (Interface, section Sync and alignment) after
these layouts were built, so the runs of the release replace them.

Open items
----------

``signoff/pending`` holds two items of the top, so the top is not signed off.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - mutant score over all modules
     - 25 of 30 caught, against 26 (control logic 16 of 20 against 14)
     - One survivor, a reset value of a Farrow pipeline register that its valid bit hides, was proved equivalent in
       earlier runs, but its proof now runs past the command's time limit. The other four change nothing that a
       port shows.
   * - the specification's ``clk_div2*`` clock entry at the top
     - binds no clock, in the whole run and in the early run
     - The top's own logic has no ``clk_div2`` domain. The lanes' ``clk_div2`` lies inside their views.

Known limits
------------

- The kit's ``fakeram_256x64`` has a typical-only timing view and no layout. Timing through the SRAMs carries twice
  the derate of the other cells, and their power is their Liberty figure plus the specification's 3 mW, so those
  slacks, the top's power and its static drop are estimates. Their cells are empty in the GDS, and DRC and LVS
  take them as their LEF pins. The platform's simulation model of the SRAM is replaced by the project's own,
  because the former ORs a write into the old word.
- The kit has no LVS deck. LVS traces the metal and vias to the cells' pins, and extracts no device.
- The DRC deck ran on 100 of the top's 500 windows and 36 of the lane's 66, and the markers in rules that stock
  blocks also break are not judged.
- One set of RC rules serves every corner.
- The equivalence of each final netlist with the RTL rests 168 of 18,156 compare points at the top and 419 of 9,705
  in the lane on 20,000 random cycles.
- Power counts no glitches, because the workload runs without cell delays, and the idle ratio was measured at SS
  alone.
- The timing views carry no credit for clock reconvergence pessimism, which leaves 2.8 ps of FF hold on the carrier
  inputs at the block's pins.
- The LEF shows the M9 straps over the SRAM columns not as pins, although the top's static drop was judged with
  bumps on them.
- In a simulation without delays, a neighbour clocked by a flop-made ``clk_div4`` loses the first beat of every
  burst. The Integration notes give the remedy.
- No test patterns are handed over, and the clock figures were not taken at TT.
