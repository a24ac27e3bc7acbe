Release notes
=============

Release 1.0 hands Hilda-PRSTX to chip integration: the four-carrier PRS transmit upconverter in ASAP7 at
1.0625 GHz, with its lane partition and its top hardened to GDS. The release is commit 35fc63b. Both levels are
signed off by one ``make signoff`` from a clean checkout of that commit (run ``make_signoff_rerun``), and the
sign-off command's release runs on the same layouts are recorded in ``runs/release_1_0.rst``. The design files are
those of commit eda181e, whose clean run (``make_signoff_final``) gave the same GDS and figures.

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
   * - ``make_signoff_rerun``
     - 35fc63b
     - lane SIGNOFF PASS, top SIGNOFF PASS, every own check and its bad inputs PASS
   * - ``make_signoff_final``
     - eda181e
     - the same verdicts, GDS and figures, but its timing bad inputs did not run (a fault of the make files, see
       the run record), so it was repeated
   * - ``release_1_0_lane``, ``release_1_0_top``
     - 35fc63b
     - the command's release bars on the layouts of ``make_signoff_rerun``

Changes since the layouts of RTL freeze
---------------------------------------

- The sync fault and the alignment after a core reset (design review rows K1 and K2; Interface, section Sync and
  alignment). ``STATUS`` gains the ``aligned`` bit (bit 10), and ``STATUS.sync_error`` is cleared by writing 1 to
  bit 4. A sync is required after every core reset before traffic.
- The GDS writer names the via cells under each level's name.
- The top's die is 0.864 um narrower (190.944 by 246.240 um), because the floorplan derives it from the smaller
  synthesized netlist.

Open items
----------

None: ``signoff/pending`` is removed. The top's mutant score is 26 of 30 over all modules, exactly the bar, and
four survivors stay, each answered in Verification, section Mutants.

Known limits
------------

- The kit's ``fakeram_256x64`` has a typical-only timing view and no layout. Timing through the SRAMs carries twice
  the derate of the other cells, and their power is their Liberty figure plus the specification's 3 mW, so those
  slacks (the top's worst setup path among them), the top's power and its static drop are estimates. Their cells
  are empty in the GDS, and DRC and LVS take them as their LEF pins. The platform's simulation model of the SRAM is
  replaced by the project's own, because the former ORs a write into the old word.
- The kit has no LVS deck. LVS traces the metal and vias to the cells' pins, and extracts no device.
- The DRC deck ran on 100 of the top's 500 windows and 36 of the lane's 66, and the markers in rules that stock
  blocks also break are not judged.
- One set of RC rules serves every corner.
- The equivalence of each final netlist with the RTL rests 167 of 18,159 compare points at the top and 419 of 9,705
  in the lane on 20,000 random cycles.
- Power counts no glitches, because the workload runs without cell delays, and the idle ratio was measured at SS
  alone.
- The LEF shows the M9 straps over the SRAM columns not as pins, although the top's static drop was judged with
  bumps on them.
- The constraints of each level, and so the lane's constraints in its hand-off set, take the mean clock arrival at
  the port registers from a helper of the sign-off command (``/opt/signoff/sdc.tcl``). The top's hand-off
  constraints hold the measured arrivals and read nothing else.
- In a simulation without delays, a neighbour clocked by a flop-made ``clk_div4`` loses the first beat of every
  burst. The Integration notes give the remedy.
- No test patterns are handed over, the clock figures were not taken at TT, and no chip-level read-in was made in
  ``scan_shift``.
