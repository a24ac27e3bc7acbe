Design review
=============

The plan was read against the requirements by reviewers who had no part in it, who worked concrete cases through
it and reported the faults they could show. A second set of cases came from a later reading of the plan and the
requirements, in which nothing was run. Every finding of the first three reviews was fixed in the plan or in the
specification. The review of the update fields' clock gates (release 1.2) left four findings open, as its table
says. Release 1.3 closes three of them (G3, G4 and G8) and leaves G2 open. Release 1.4 adds the review of the
spare plan (section Spare cells, findings P1 to P12), and release 1.5 the faults that its ECO fixes or leaves to
software (section Release 1.5). The last column names the test or run in this repository that covers it. Bench
runs are those of the top-level testbench (``+test=NAME``), and unit benches are under ``tests/unit``. Sign-off
runs and the project's own checks are those of the section Sign-off, named by their make target or run folder and
the commit of the layout.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference was taken after the combiner, so each window measured the unchanged analog error and the
       integrators ramped until they wrapped. Decimating the 1.0625 GS/s sum also folded all four carriers onto
       one band.
     - critical
     - The reference is the observed carrier's buffer output before its lane, quantized to 4 bits. One carrier is
       observed per window, and a window never spans an update.
     - bench run ``loop`` (analog phase and delay offsets converge and hold); model convergence figures in the
       loop section of the specification
   * - R2
     - Phases saturated like amplitudes, so an accumulator near the top of its range plus an offset clamped
       45 degrees off, and a loop drifting through 180 degrees stuck.
     - critical
     - Every phase is held modulo 2^32 turns with the carry dropped. Only amplitudes saturate. The accumulator
       and the offset add are one three-input add in one cycle.
     - lane-back unit bench vectors with the accumulator at 0x7FFFFF00 and a +90 degree offset; bench runs
       ``loop`` and ``updates`` compared bit for bit
   * - R3
     - The delay register and the update port registers sat behind the lane's gated clock, so an update to a
       stopped lane was lost and the four lanes landed it on different edges.
     - major
     - Each lane has an ungated clk_core branch for the NCO, the port registers of rst_n, run, sync_in and upd_*,
       and the delay register. Landing is defined at these registers.
     - bench run ``updates`` (one lane disabled, all lanes idle, an update on a lane's start edge), figure
       ``update_spread_cycles``
   * - R4
     - An APB commit reached the update register through synchronizers, so its landing cycle moved with the pclk
       phase and the gate-level result differed from the RTL.
     - major
     - A commit only arms the update register, which loads at the next prs_occasion.
     - bench run ``updates`` on RTL; every bench run on the synthesized and final netlists of both levels from
       three random starts and from all ones (sign-off gate simulation, runs ``lane_signoff_repeat`` at commit
       b653453 and ``top_signoff_final`` at commit 6dabaaa)
   * - R5
     - Four lanes of 57.5 um with 8 um channels fill the core's height, yet the first sketch also had a south row
       of SRAMs, which did not fit without lowering the top's utilization below 52%.
     - critical
     - No south row. The lanes fill the height. The ten SRAMs stand in two west columns of five. The outline is
       derived from the geometry.
     - CI floorplan check (utilization by the plan's definition), first placed layout of the top
   * - R6
     - A sync reset the dividers whenever it came, which shortened a clk_div4 cycle below its timed period and
       made the handoffs repeat or drop samples.
     - major
     - A sync out of phase while anything runs only set a sticky flag and was applied once all were stopped (since
       replaced by K1 below: every sync is followed at once, and one that finds the block running is a fault). A
       re-phase only lengthens a cycle. Handoff selects come from the divider state.
     - bench run ``sync``; clock unit bench
   * - R7
     - pclk flops were on the scan chains with no clock in scan_shift, and scan_en was registered at the lane
       boundary, where a chain flop drove it.
     - major
     - pclk is muxed to clk_core in scan_shift. Scan ports are only buffered, with a buffer tree on scan_en.
     - sign-off early constraint check in ``scan_shift`` (CI); sign-off timing in ``scan_shift`` of the routed
       lane (run ``lane_signoff``) and of the routed top (run ``top_signoff_final``, commit 6dabaaa); scan shift
       simulation through every chain of both final netlists (``make check-sim``, commit 6dabaaa)
   * - R8
     - The core reset reached the lanes two cycles after the top, so a sync in flight at reset entry left the
       five dividers out of phase, and a reset from a random state left five random phases.
     - major
     - The core reset reaches the five clock units and every core register through equal-depth register paths,
       and a sync is part of the reset sequence. The block then stays unaligned until a sync from ``sync_in``
       (K2 below).
     - bench reset runs from a random start and in mid-traffic; clock unit bench
   * - R9
     - The timing views relate every arc to clk_core, so an integrator timing the top from them sees the AXI
       ports captured 941 ps after launch and fails the 1,700 ps budget.
     - major
     - Each level's constraints time divided-clock ports on the divided clock. The hand-off constraints state the
       clk_div4 capture with its reason.
     - hand-off read-in test in a fresh timing session, which passes at SS and FF and fails without the clk_div4
       relation (``make handoff-check``, commit 6dabaaa); flat timing across the hierarchy, which passes in both
       modes at SS and FF (``make check-timing``, commit 6dabaaa)
   * - R10
     - Ten SRAMs at 3 mW in the west region draw about 2.4 W/mm2, which drops 2 to 4% on the top's grid against a
       2% share.
     - major
     - The limit is shared as 2.5% for the top and 0.5% within a lane. M8 and M9 are denser over the SRAMs. The
       top is fed at bump footprints.
     - sign-off IR drop of the lane (0.26% against 0.5%, run ``lane_signoff``) and of the top (2.27% against
       2.5%, run ``top_signoff_final``, commit 6dabaaa); the script that adds them (2.53% against 3%, same
       runs)
   * - R11
     - The lanes' supply pins are M6 straps and M8 also runs east to west, so one M8 pattern met some lanes and
       missed others.
     - major
     - M7 straps over each lane, as a macro grid, join its M6 pins to M8.
     - sign-off grid check at the top, which passes (run ``top_signoff_final``, commit 6dabaaa)
   * - R12
     - M7 runs north to south, so about 650 signals sent from west to east across the lanes had no layer.
     - major
     - Every signal from the top's logic enters a lane on its west edge. Only the outputs, clk_core, sync_in and
       rst_n use the east edge.
     - pin placement script and CI floorplan check (pin sides); global route of the top with no overflow (run
       ``top_first_route``, and the build of commit 6dabaaa)
   * - R13
     - A 12-bit APB address covers only the two captures, leaving no room for registers.
     - minor
     - apb_paddr is 16 bits.
     - bench run ``apb``
   * - R14
     - The matched delay stayed in the clk_core branch in scan_shift, where the dividers are bypassed, so the
       divided roots led by a clock-to-output.
     - minor
     - The fix of the plan was a matched delay on every mux's test input. Since the change C1 below, every root
       is a clock gate fed from the pin whose test enable bypasses division, so every root passes the same cell in
       both modes and no matched delay is needed.
     - clock skew in ``scan_shift`` from the top's pin (``make check-clock-tree``, commit 6dabaaa): 61.4 ps within
       the top, 28.8 ps within each lane, 61.4 ps across the hierarchy
   * - R15
     - A window with no feedback divided zero by zero. The platform's SRAM model ORs writes and gives X after an
       idle cycle. tready registered a cycle early accepted a beat on the reset edge.
     - minor
     - The estimate is kept and a flag set. The project's simulations use a correct SRAM model behind the
       wrapper, and read data is used only after a read. tready is low from the first reset edge.
     - bench runs ``loop``, ``bursts`` and the reset runs
   * - R16
     - About 850 clk_core and 3,200 clk_div4 flops at the top stayed clocked at idle, near 12% of full load.
     - minor
     - The top gates its combiner, buffer, reference and correlator branches when they have nothing to do. The
       idle power check then found the loop branch woken by feedback samples alone and the configuration copy and
       update registers clocked on the ungated branch. Feedback alone no longer opens the loop branch, and
       synthesis gives the top's registers that share an enable clock gates.
     - idle power script on the final netlists (``make check-power``): 18.12% of full load against 15% on the
       layouts of run ``top_signoff`` (commit 8ec42ef), 14.47% on those of run ``top_signoff_final`` (commit
       6dabaaa)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A buffer underflow sends a zero, after which every later sample of that carrier plays one cycle late, in
       this and the next occasion. The reference carries the same slip, so the loop cannot see it.
     - major
     - Each underflow counts a sample owed, and that many late samples are discarded on arrival, also after the
       run ends.
     - bench run ``bursts`` (alignment after an underflow within the run and in the next occasion); buffer unit
       bench
   * - S2
     - A commit loads every field of every lane, so committing one carrier's fcw zeroes the loop's phase and
       delay corrections of the others, or the loop undoes a committed phase.
     - major
     - The commit carries a select bit for each field. Unselected fields keep the loop's latest value. A selected
       phase or delay also presets the loop filter. Selected fields win when both load on one edge.
     - bench run ``updates``; update register unit bench
   * - S3
     - The sync pipeline's depth moved this block's clk_div4 edges three clk_core cycles from a neighbour's, while
       the hand-off constraints assumed coincident edges.
     - major
     - The specification fixes the clk_core edge on which clk_div4 rises after a sampled sync, and every divider is
       preset to cancel its sync pipeline depth.
     - bench run ``sync`` against an independent divider; clock unit bench
   * - S4
     - The circular delay line overwrote the window's reference before software could read it, so the two
       captures belonged to different times.
     - major
     - 64 words of the reference SRAM hold the window's 512 prompt reference samples. The other 192 words are the
       delay line. Both captures are held until software releases them.
     - bench run ``apb`` (captures read back against the model)
   * - S5
     - Idle gating stopped the buffer branch while lanes still read it during a delivery pause, and stopped the
       capture SRAMs while software read them, which hung the APB bus.
     - major
     - The buffer, reference and correlator branches stay clocked while any lane runs or an APB access to them
       is pending. Request synchronizers and wake logic are ungated.
     - bench runs ``bursts`` (a delivery pause with no window open) and ``apb`` (capture reads at idle)

Changes to the plan
-------------------

The change below was made during the design, after the reviews. Its review is the next section.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan divides clk_core with divider flops. In a zero-delay simulation (the RTL, and the sign-off command's
       gate-level runs of netlists without delays) a divided clock made by a flop rises after the clk_core registers
       have loaded on the same edge, so every register on a divided branch took the new value of a clk_core
       register where timing and silicon take the old one. A clk_div4 probe flop reading the divider count took 0
       at the clk_div4 rise instead of 3, and the lane and top needed workarounds on every clk_core to divided-clock
       path.
     - major
     - Every branch root is a clock gate fed from the clk_core pin, and a divided clock is clk_core with pulses
       swallowed by the gate's enable, which the divider count drives. The gate's test enable bypasses division in
       scan_shift. The workarounds were removed.
     - clock unit bench (its probe check fails on the flop divider), lane unit bench, every top-level bench run

Review of the clock units as built
----------------------------------

The clock units as built (change C1) were read against the requirements, the clocking, interface and integration
documents, the constraints and the clock-unit RTL, with cases worked through them. The units themselves held in
every case (re-phase from each phase, gate enable timing, pulse width, scan bypass, skew and insertion). Three
faults lay at the block boundary, and they changed the plan's sync rule (R6) and reset rule (R8).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - An out-of-phase sync while a lane ran or a buffer streamed was held pending, so the block stayed 1 to 3
       clk_core edges off the L1 and the observation receiver, which restart on the sampled sync. At SS the carrier
       inputs then missed by up to 1,519.5 ps and the feedback by 1,637.6 ps for the rest of the run, and the loop
       wrote estimates from corrupted feedback into all four NCOs. The bench's sender followed the block's internal
       phase, which no port shows, so it passed.
     - critical
     - Every sampled sync is followed at once, and a re-phase only lengthens a divided cycle. An out-of-phase sync
       while the block runs is a sync fault: STATUS.sync_error is set, every tready falls, the open window is
       discarded, the lanes are stopped and their flushed samples blanked, and nothing is taken until software
       clears the flag. The divided edges between the sampling edge and the re-phase take nothing.
     - bench run ``sync`` with neighbours that restart on the sampled sync alone: offsets 1 to 3 while stopped,
       mid-run and mid-burst, every accepted beat and feedback sample counted, bit-exact restart after the clear;
       ``make bench-fail`` (neighbours on the old rule fail); hand-off ``handoff-chip-moved-1``, ``-2``, ``-3``
       (the neighbour's clk_div4 moved by 1, 2 and 3 periods fails the read-in)
   * - K2
     - A core reset released the dividers on an edge set by the asynchronous rst_n release, so three times in four
       the block came out off the neighbours' phase, and a pending sync was dropped. With the L1 offering data at
       once, the busy buffer deferred the corrective sync and the misaligned stream ran until the buffer filled.
       The bench's reset runs took their sender's phase from the block's internal release edge.
     - critical
     - After every core reset the block is unaligned (STATUS.aligned low): every tready stays low and feedback
       samples, occasions and runs are ignored until a sync sampled 25 or more edges after the release has been
       applied. The integration notes require a sync after every core reset.
     - bench run ``reset_core``: rst_n released at each of the four phases of the neighbours' own clk_div4 with
       tvalid offered from the release, tready low to s+8, first beat exactly on s+12, none lost or doubled;
       ``STATUS.aligned`` read in every run
   * - K3
     - In zero-delay simulation the block's gated clk_div4 rises in the same step as clk_core, so tready changes
       before a neighbour clocked by a flop-made clk_div4 samples it. The review expected a beat written twice
       when tready falls and one lost when it rises.
     - major
     - The integration notes state the rule: in simulation a neighbour's clk_div4 is made by gating clk_core, or
       the neighbour takes the block's outputs through a unit delay. Timing and silicon are not affected.
     - unit bench ``tests/unit/neighbour``: with a flop-made clk_div4 the first beat of every burst is lost (32 of
       1,536 beats), and no beat is doubled, because tready is a register that also needs tvalid in the cycle
       before; with a gated clk_div4, or a unit delay on the capture, all 1,536 beats arrive exactly once

The review also asked whether the timer leaves out the free branch's gate delay. One hold path into each level's
free branch at FF on the final layout (``make handoff-hold-path``) shows the gate's delay at launch and capture
(14.0 and 16.5 ps at the top, 21.0 and 26.4 ps in the lane), so it does not, and the clocking section says so.

Review of the update fields' clock gates
----------------------------------------

Release 1.2 puts the update register's fields and their per-lane copies behind two clock gates of their own
(Clocks, resets and sync, table Gates of the update fields). The changed plan and RTL were read once more for faults
between the parts, at mode changes, resets and syncs, and against the skew and insertion limits. The reading ran
small probes on the synthesized netlist of commit f6230a9 and on the layout of release 1.1: a side-by-side run of
the gated and the ungated update register and copies behind the real reset, sync and clock units (three seeds in
two states with 28 to 48 resets and 639 to 703 loads each, one random and one power-up run in four states, no
difference on any lane pin or preset, and a failure on each of two faulty copies), and timing sessions in
``scan_shift``. Cases that showed no fault: every load on a passed edge, including the first edge after reset,
re-phases that hold the count, a sync during reset and X at power-up; ``scan_mode`` switched while running; the
presets to the loop unchanged.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The update register's unit bench no longer built: it had no ``scan_mode`` and lacked the gate's wrapper and
       cell model, so ``make unit`` and CI failed.
     - major
     - The unit bench builds the register with its gate and the kit's cell model, and judges the gate's edges.
     - ``make unit-top`` (6,000 cycles, 1,527 gated edges, 439 field loads); CI
   * - G2
     - In ``scan_shift`` the gates' test enable is held at 1, and a plain session of the open timer passes no edge
       through them, so their 704 registers and the 352 lane pins of the copies are untimed there. The registers
       behind the 48 synthesis gates are in the same state.
     - minor
     - Open. The plan now says which timers time these registers (the router's, the flat timing and the sign-off
       command). Generated clocks at every gate output in the shift constraints are not written in this release.
     - sign-off command, ``scan_shift`` slack of both levels; ``make check-flat-timing``, run ``make_signoff_1_2``
   * - G3
     - With ``scan_mode`` as test enable both gates are open in scan capture, so a stuck enable (no update would
       reach a lane) cannot be seen by a scan test.
     - minor
     - Open in release 1.2. Fixed in release 1.3, whose gates take ``scan_en`` as test enable (H1).
     - release 1.2: not covered. Release 1.3: ``make eco-capture`` (H1). Since release 1.4: ``make
       check-capture`` on the top's own netlist
   * - G4
     - The fields' gate opens in one cycle in four while the chip idles (about 0.09 mW, an estimate).
     - minor
     - Open in release 1.2. Fixed in release 1.3, whose fields' gate takes the fields' own load condition (H3).
     - ``make check-idle-power``, run ``make_signoff_1_2`` (12.09% with the gate as it is); release 1.3: H3
   * - G5
     - Each gate drives 352 sinks, so the inner trees add depth to the free branch, which can raise the lanes'
       insertion and the top's skew and take setup from the update paths into the lanes.
     - minor
     - The inner trees are built first, as for the synthesis gates, and the branch trees balance them. The clock
       figures of the new layout are compared with release 1.1 (Release notes, section 1.2).
     - ``make check-clock-tree`` and ``make check-flat-timing``, run ``make_signoff_1_2``: insertion at the lane
       flops 354.8 ps on ``clk_core`` and 370.0 ps on the divided clocks at SS (404.5 and 419.8 ps in release
       1.1), ``clk_core`` skew 31.5 ps within the top and 37.0 ps across the hierarchy, flat setup +36.6 ps
   * - G6
     - The plan said the update registers ran ungated (Lane, section Updates), gave a wrong reason why synthesis
       did not gate them, spoke only of gates of synthesis in the clock balancing, and its new Interface sentence
       ignored a second load on a re-phase that holds the count.
     - minor
     - The sentences are corrected in Lane, Clocks, resets and sync, Floorplan and placement and Interface.
       Verification lists the new checks.
     - reading of the plan
   * - G7
     - The reset term of the fields' gate decides no edge in the block, because ``reset_top`` spans more than one
       count of 0, so a mutant that removes it survives the top-level bench.
     - minor
     - The term is kept for the first edges of reset, and the plan says so.
     - unit bench ``tests/unit/top`` on the copy without the term (``make bench-fail``, ``fields_no_reset``); the
       sign-off command's mutant draw did not pick the term
   * - G8
     - No committed check compares the gated registers with the ungated ones across re-phases, resets of every
       length, syncs in reset and changes of ``scan_mode``.
     - minor
     - Partly open in release 1.2. The update gate check of every bench run compares the copies with the fields on
       every strobe and holds every change to a passed edge. Release 1.3 commits the side-by-side run.
     - ``make bench`` (update gate check, 13 runs) and ``make bench-fail`` (five faulty copies); release 1.3:
       ``make eco-unit`` (side-by-side run) and ``make eco-bench-fail`` (its faulty copies). Since release 1.4:
       ``make unit-side_by_side`` on ``rtl/`` and ``make bench-fail`` (``bench-fail-side-by-side``)

Review of the update gates of release 1.3
-----------------------------------------

Release 1.3 changes the two gates of the update fields by a patch to a copy of the frozen RTL (Clocks, resets and
sync, table Gates of the update fields): the fields' gate opens on its registers' own load condition, and both gates
take ``scan_en`` as test enable. The patched RTL of the update register, the top and its clock unit and the
constraints of both modes were read, and cases were worked through them cycle by cycle. Two small probes were run and
are not committed: a simulation of the patched register with a behavioural gate, and a timing session on the release
1.2 layout at SS with the parasitics of its hand-off set. Since then the locked testbench has run on the patched
RTL (13 runs, ``make eco-bench``), and the ECO layout has been timed by the sign-off command's run of the ECO
configuration. Since release 1.4 the change is in ``rtl/``, and ``make bench`` runs the testbench on it.

Cases that showed no fault:

- Every load of the fields implies the new enable (a commit, a loop hit or reset), and every load of the copies
  implies theirs, so in function the gated registers follow the ungated ones. An edge passed without a load
  reloads each register's own value.
- A re-phase that holds the count at 0 gives two or more cycles with ``div_count`` 0. ``loop_load`` is high in
  each while a loop update is pending, and the gate passes every such edge, as release 1.2 did. ``commit_load``
  cannot repeat there, because the occasion registers were last clocked on the old-phase edge *s* + 4 - *c*, which
  sees ``traffic_hold``.
- Resets of one cycle, of the minimum length and longer, and resets that meet a sync: the reset sequence makes
  every reset at least 23 cycles long at the registers, and the reset term opens the gate on each of them. The
  count's jump in reset falls inside that span. The first edge after the release (*r* + 25) ends a cycle with
  count 3 and the load conditions low, and passes nothing, as before.
- Enable timing at ``clk_core``. No term comes from ``pclk``. In the timing session the load conditions settle
  about 560 ps (``loop_load``, from ``update_request`` on ``clk_div4_loop``) and 625 to 680 ps (``commit_load``,
  from the occasion registers on ``clk_div4_free``) after the launching edge. The clock reaches the fields' gate
  205.4 ps after an edge, 109 ps ahead of the fields' registers, so its enable is required about 1,082 ps after the
  launching edge, and the new enable is estimated at about 300 ps of setup slack (350.5 ps for the release 1.2
  enable, from ``reset_top``). Its launching registers are clocked about 150 ps after the gate's clock pin at SS,
  which is the main part of the hold margin. Hold at FF was not read.
- ``scan_mode`` switching with ``scan_en`` low no longer reaches these gates, and they follow their enables
  throughout. ``scan_en`` high in function is no mode: it also turns every scan flop to its scan input.
- Shift to capture: in the last shift cycle the gate's latch holds 1. ``scan_en`` falls while ``clk_core`` is low,
  the latch is open and takes the enable decoded from the loaded state, and the capture edge passes only if that
  enable is 1. ``scan_en`` rising after the capture, while the clock is low or high, cannot make a pulse, because
  the latch is closed while the clock is high and the gate's output is low while it is low.
- ``scan_en`` to the gates' test pins is held by case analysis in both modes (1 in ``scan_shift``, 0 in func), so no
  path through it is timed. A test must settle ``scan_en`` at every test pin before the capture edge, as it must at
  the scan flops and the 48 synthesis gates, and capture is timed by no view (integration notes). The patch adds two
  such pins and no new condition.
- G2 and G5 are unchanged by the patch, because ``scan_en`` is held at 1 in ``scan_shift`` as ``scan_mode`` was and
  the trees behind the gates are the same. The side-by-side run of the patched RTL (``make eco-unit``, since release
  1.4 ``make unit-side_by_side``) answers the open part of G8.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - G3 in release 1.2: with the fields' gate enable stuck at 0, a capture with ``reset_top`` loaded high and a
       field bit loaded 1 still clears the bit, because ``scan_mode`` holds the gate open, so no scan output
       changes. The same holds for the copies' gate with ``update_load`` loaded high.
     - minor
     - Fixed by the patch for an enable stuck at 0. With ``scan_en`` low in capture the stuck gate blocks the edge,
       the bit stays 1 and the unload differs. H2 gives the stuck-at-1 case.
     - ``make eco-capture``, run of commit 8cd442f: with either enable pin forced to 0, 56 and 352 bits differ on
       the ECO netlist, none on 1.2's. The capture loads a loop update and ``load_q`` rather than ``reset_top``.
       ``make eco-capture-fail`` fails on each netlist judged as the other. Since release 1.4: ``make
       check-capture`` on the top's own netlist, and ``make check-capture-fail`` on a copy whose fields' gate has
       its test enable tied high (Verification, section Scan capture check)
   * - H2
     - An enable of either gate stuck at 1 (the enable pin, or any term of the fields' enable) changes no captured
       bit on either netlist: with the load condition low the registers' own load enables hold them, so the extra
       edge reloads the same value. In function it costs only power.
     - minor
     - None. Removing the load enables would let the gates decide the function, and the fault that loses updates
       (stuck at 0) is covered by H1. A gate stuck open clocks its 352 registers on every edge.
     - ``make eco-capture``, run of commit 8cd442f: with either enable pin forced to 1, no bit differs on either
       netlist, in the capture with both enables 1 and in one with both 0. ``make eco-capture-fail`` fails on a
       copy of the ECO netlist in which one register behind each gate lost its hold (one bit differs for each
       gate). Since release 1.4: ``make check-capture``, and ``make check-capture-fail`` on the same kind of copy
       of the top's own netlist (``fail_no_hold``)
   * - H3
     - G4 in release 1.2: the fields' gate passed the edge after every cycle with ``div_count`` 0, one in four, while
       the chip idled.
     - minor
     - Fixed by the patch. With no occasion and no loop update, ``commit_load`` and ``loop_load`` are 0, and the
       gate passes no edge outside reset.
     - update gate check and unit bench of the patched RTL (no edge at idle, and failure of the copy with the
       release 1.2 enable): ``make eco-bench`` (13 runs) and ``make eco-unit`` pass on the patched RTL, run of
       commit 8cd442f, and the copy with the release 1.2 enable was seen failing both (``make eco-bench-fail``);
       ``make check-idle-power`` on the ECO top in run ``make_signoff_1_3``: chip idle ratio 11.74% against
       release 1.2's 12.09%, the top's idle power 1.107 mW against 1.235 mW. Since release 1.4: ``make bench``
       and ``make unit-top`` on ``rtl/``, and ``make bench-fail`` on the copies with the release 1.2 enable
       (``gate_fields_first_cycle``, ``fields_first_cycle``)
   * - H4
     - G7 is reversed. With the new enable the reset term is the only one that opens the fields' gate in a reset,
       because ``armed_q`` and ``update_request`` are cleared on its first edges. A patched copy without the term,
       loaded by a loop update with lane 1's phase 0x12345678 and delay 0x00ABCD, keeps both through a 23-cycle
       reset where the patch clears them (probe simulation). The first strobe after the reset, for a commit of lane
       0's fcw alone, would then give lane 1 its phase and delay from before the reset.
     - minor
     - The term stays, and the specification now says it decides every reset edge of the fields. A mutant that
       removes it must now be caught.
     - unit bench and update gate check of the patched RTL on the copy without the term (a reset after non-zero
       fields must leave zeros): ``make eco-bench-fail`` on that copy (``no_reset``), seen failing in the update
       gate check, the unit bench and the side-by-side test. The patched RTL passes all three (``make eco-bench``
       and ``make eco-unit``, run of commit 8cd442f). Since release 1.4: ``make bench-fail``
       (``gate_fields_no_reset``, ``fields_no_reset``, ``side_fields_no_reset``), and ``make bench``, ``make
       unit-top`` and ``make unit-side_by_side`` on ``rtl/``
   * - H5
     - The release 1.2 update gate check and unit bench judge the old enable and ``scan_mode``. Bound to the
       patched top, the check reports a blocked edge at the first idle cycle with ``div_count`` 0. The unit bench
       connects the register by name and has no ``scan_en`` for its new port, so it does not build (read, not
       run).
     - minor
     - They stay with the frozen RTL. The patched copy gets its own versions with the new rules. Since release 1.4
       those versions are the only ones and run on ``rtl/`` (Verification, section Update gate check).
     - the patched versions of both checks and the side-by-side test: ``make eco-bench`` (update gate check in 13
       runs, no error) and ``make eco-unit`` (unit bench, side-by-side test with seeds 1 to 3) pass, run of commit
       8cd442f. ``make eco-bench-fail`` (nine faulty copies) was seen failing on every copy. Since release 1.4:
       ``make bench``, ``make unit-top`` and ``make unit-side_by_side``, and ``make bench-fail`` with 19 faulty
       copies of the update gates

Spare cells
-----------

The spare plan of release 1.4 (Floorplan and placement, sections Spare cells and Decap and fill) was read against
the first routed layouts of both levels that carried spares, the ``spares`` stage, its settings and the spare check.
No layout was built for the reading and no timing was run on those layouts. The spare check and its bad inputs, and
the floorplan check, were run on them. The findings below aim at the plan's faults. Those marked fixed were mended
in the flow or the checks before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The floorplan and scan check faults every sequential cell that is on no chain, and so every spare flop (32 in
       the lane and 48 at the top, ``scan: spare_00_dffhqnx1_0 (DFFHQNx1_ASAP7_75t_R) is on no chain``). CI runs
       it on both placed levels, so CI could not pass.
     - critical
     - Fixed. The check leaves out the flops named by the spare prefix, and faults a spare flop that is on a chain.
       The clock-tree and flat timing sessions leave the spare clock pins out too, and count them.
     - ``make check-floorplan-prstx_lane`` and ``check-floorplan-prstx`` in CI and in ``make signoff``, which also
       run the spare check. Bad input of the spare check ``chain`` (a spare flop's ``D`` on a chain net).
   * - P2
     - No target ran the spare check: neither CI nor ``make signoff`` named it, and no hand-off rule copied the
       list of spares.
     - major
     - Fixed. CI's floorplan check runs the spare check on both placed levels, ``make signoff`` runs it on both
       final layouts with its bad inputs, and the list of each level joins its hand-off set.
     - results table of ``make signoff`` (``check-spares-prstx_lane``, ``check-spares-prstx``,
       ``check-spares-fail``) and the hand-off manifests
   * - P3
     - At the top the first clusters of ``apb`` and ``run`` were placed at the mean of their registers, (42.8,
       204.4) and (41.2, 205.7) um, both over the SRAM of carrier 3's bank 1. The legalizer moved the gates east of
       the SRAM and one tie cell 20.1 um west of it, and that tie net crossed the SRAM on M6 for 18.5 um.
     - major
     - Fixed. A control group's first cluster is centred on the group's register nearest the group's mean, which
       lies in a row.
     - ``spares.log`` of each level names the centres; the spare check's spread limit (P4) faults a scattered
       cluster.
   * - P4
     - The check took a cluster's place as the centre of its cells' bounding box and never judged the spread. In a
       copy of the lane's layout with both tie cells of ``spare_00`` moved 25 and 27 um from its gates, it passed.
     - major
     - Fixed. The check faults any cell of a cluster more than 8 um (``spare_cluster_spread``) from the cluster's
       centre.
     - ``make check-spares-fail``, bad input ``spread`` (one tie cell moved 25 um away)
   * - P5
     - No script maps a change onto the spares. The project's ECO script creates new cells from the synthesized
       cone, so the plan's purpose, a fix in the metal layers alone, is not exercised in this release.
     - major
     - Closed in release 1.5. ``eco/spares.tcl`` puts each gate of a change on the nearest free spare of its
       function, frees its inputs from the tie net one at a time, and fails if a cell is added, removed, moved or
       resized. The changed nets are routed with every other wire held (``runs/eco_1_5.rst``).
     - ``prstx_eco`` (goals ``cells_added`` to ``cells_resized`` 0, ``nets_rerouted`` at most 40),
       ``make eco-spares-fail``
   * - P6
     - Most clusters serve the datapath. In the lane 10 of the 16 clusters are nearest to no control register, and
       at the top 6 of 24.
     - minor
     - Kept. The plan bounds the distance from every register of a level to its nearest cluster, datapath
       included, and the first clusters go to the control groups. A fix in the datapath's pipeline registers (a
       held valid bit, an inverted select) needs a gate or two as well.
     - spare check: every register and clock gate within the planned distance
   * - P7
     - The top's ``update`` cluster stood 45.7 um from the fields' clock gate ``u_update.u_fields_clockgate.u_icg``
       and its enable gate, over the 35 um planned. One more term in that enable needs an ``OR2x2``, and two
       clusters were within 35 um only because datapath registers had drawn them there.
     - minor
     - Fixed. The distance bound and the farthest-point placement count the clock gates with the registers
       (``spare_cover_masters``), so every clock gate, the fields' gate included, has a cluster within the plan.
     - spare check on both final layouts
   * - P8
     - A cluster holds one plain flop and one flop with asynchronous set and reset. A new register bit with reset
       and enable takes the cluster's ``DFFHQNx1``, its ``AOI22x1``, both ``INVx2`` and a ``NOR2x1``, so a two-bit
       field needs two clusters. Both levels reset their datapath and control synchronously, and the top's own
       ``DFFASRHQNx1`` are the reset synchronizer stages.
     - minor
     - Kept. The ``DFFASRHQNx1`` serves the asynchronous reset and APB reset paths, and otherwise a plain bit with
       set and reset held off. A new flop is a non-scan flop, so its scan coverage is lost.
     - Floorplan and placement, section Spare cells
   * - P9
     - The first-metal inputs of a cluster take their vias from shared M2 segments of the tie net, and each
       ``TIELOx1`` drives 33 inputs, so repair reports every spare tie output as overloaded (``RSZ-9918``).
     - minor
     - Kept, and the plan now says how an input is freed: by removing its via to M2, or by cutting the M2 wire next
       to a pin drawn on M2. The repair message is expected for the held tie nets.
     - Floorplan and placement, section Spare cells
   * - P10
     - The spare clock gate was the RVT ``ICGx2``, while the top's own gates end as ``ICGx2_ASAP7_75t_L`` and the
       lane's are ``ICGx4_ASAP7_75t_R``. At SS the RVT gate is 15 to 23 ps slower from clock to gated clock, most
       of the tree's 25 ps skew target for a new branch.
     - minor
     - Fixed. Each level's clusters take the level's own gate.
     - spare check, mix against the settings
   * - P11
     - Three lane clusters stand in the lane's densest 10 um bins (cell density 0.99 to 1.24 against a median of
       0.66), and two top clusters at the mouth of the channel to ``u_lane3``, where M4 to M6 are more used than
       in most bins clear of the blocks. A later change there finds fewer free tracks.
     - minor
     - Open. The stage places clusters by distance alone.
     - not covered in release 1.4
   * - P12
     - The kit has no Liberty view of its decap cells, so the power figures count no leakage for them (10,289 in
       each lane and 23,026 at the top in the first layouts). The spare cells add 36.6 nW a cluster at SS, 3.2 uW
       for the chip.
     - minor
     - Open. The power section and the Known limits say that decap leakage is not counted.
     - README, section Power

Release 1.5
-----------

Release 1.5 is a metal-only ECO on the top of release 1.4, made in its spare cells. The RTL change is a patch in
``eco/`` that make applies to a copy of the frozen RTL, and the ECO has its own sign-off configuration, ``prstx_eco``.
The findings below are faults of release 1.4, each with its failing case. The patch fixes E1, E2 and E4. E3 needs
logic that no metal change can add, so it stays open and the documents give the rule for software instead.
``make control-tests`` runs the tests on the patched RTL, and ``make control-tests-gates`` runs them on the ECO's
final netlist. ``make control-tests-fail`` runs each test of a fixed finding on the RTL of release 1.4 as a bad
input, on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An occasion taken with ``RUN_LEAD`` = 100 and ``RUN_LENGTH`` = 16, and then a write of ``RUN_LENGTH`` = 0
       before the start edge, started a run of 2\ :sup:`24` slots. The run control tested the length when it took
       the occasion but loaded ``length_left`` from the live ``cfg_run_length`` at the start edge, and a count from 0
       stops only after it wraps. ``presetn`` alone during the lead does the same, because its push brings the reset
       value 0. The lanes then ran for about 63 ms, and no occasion in that time started a run.
     - major
     - Fixed. The start edge also needs ``cfg_run_length`` not zero, so such a run is dropped there with no slot (no
       ``lane_run``, no ``dac_valid``), and the next occasion with a length starts normally (Top control, section
       Run control).
     - ``make control-tests`` on the patched RTL, ``make control-tests-fail`` (fails on the RTL of release 1.4),
       ``make control-tests-gates`` on the ECO's final netlist; sign-off configuration ``prstx_eco``
   * - E2
     - ``rst_n`` pulsed while an ``FB_CAPTURE`` read was in flight. The core side takes the read again after the
       release, so the loop is busy and the block counts as running, and the first ``sync_in``, out of phase with
       the reset's own sync, set ``STATUS.sync_error``. The block then took no transfer until software cleared the
       flag, although the Interface section (Requests that meet) applies the first sync after a core reset with no
       fault.
     - minor
     - Fixed. ``sync_error_set`` also needs ``aligned``, so every sync that finds the block not aligned is applied
       at once with no fault (Clocks, resets and sync, section Divider phase and sync).
     - ``make control-tests`` on the patched RTL, ``make control-tests-fail`` (fails on the RTL of release 1.4),
       ``make control-tests-gates`` on the ECO's final netlist; sign-off configuration ``prstx_eco``
   * - E3
     - An APB access that needs the core side waits with ``apb_pready`` low while the core side is in reset, so for
       as long as ``rst_n`` is low, and for ever if ``clk_core`` stops. A CPU that drives ``rst_n`` from a register
       on the same APB and then reads ``STATUS``, or writes a configuration register, before it releases ``rst_n``
       deadlocks, because the write that would release ``rst_n`` cannot pass.
     - major
     - Fixed in release 2.0 (section Release 2.0 below). Release 1.5 could not fix it, because a fix needs a
       synchronizer of the core reset on ``pclk`` and no metal change can give one.
     - the rule for software in the documents; ``make control-core-reset`` checks every access of the Interface's
       table during a core reset and with ``clk_core`` stopped, and a bring-up that keeps to the rule, on the
       patched RTL and on release 1.4's (``make control-core-reset-release``); ``make control-core-reset-fail``
       moves one access to the other row of the table and must fail
   * - E4
     - ``presetn`` alone while a commit was armed. The commit stayed armed and the push then brought the reset
       values, so the next occasion loaded fcw, phase and delay 0 into every selected field. A lane whose fcw was
       selected lost its carrier frequency, a selected phase or delay preset its loop filter to 0, and ``COMMIT``
       still read armed until then.
     - minor
     - Fixed. The push after an APB reset (operation CONFIG with address field 0, which no access sends, because
       word 0, ``ID``, is read-only) disarms the update register. ``COMMIT`` reads not armed after it, and the next
       occasion loads nothing until ``COMMIT`` is written again (Top control, section Update register).
     - ``make control-tests`` on the patched RTL, ``make control-tests-fail`` (fails on the RTL of release 1.4),
       ``make control-tests-gates`` on the ECO's final netlist; sign-off configuration ``prstx_eco``

The documents gave a core reset of at least 23 ``clk_core`` cycles at the registers, and the review above of the
update gates took that figure. ``make control-reset-length`` drives the shortest ``rst_n`` (two ``clk_core``
periods) at five offsets from a clock edge in each of the four divider phases, and every core register sees reset on
19 edges (*h* + 8 to *r* + 24 with *r* = *h* + 2), still more than the 14 that the crossing needs. Clocks, resets
and sync, and the Interface now give 19. The APB unit bench passes with a 19-cycle core reset.

Reading of the change and its mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the release run, the patch, the change in the spares' functions, the mapping onto the spares as
``make eco-route`` first made it, the ECO scripts and both final netlists and DEFs were read against the findings and
the documents. Small scripts compared the two netlists and the two final DEFs; no proof, sign-off run, routing or
simulation was part of the reading. Timing figures in the rows come from the sign-off command's tables of release
1.4 and of the first mapping. The second mapping and the changes named in the rows followed the reading.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Id
     - Case worked
     - Severity
     - Action
     - Covered by
   * - M1
     - E1, every use of the start term ``u_run._0153_``. Its loads are the AO32 ``u_run._0680_``, which forms the
       next state of ``reading`` and ``lane_read``, and the OR4 ``u_run._0703_``, which forms ``lane_run``; both now
       read ``eco_start_run``. The other loads are the pending clear and the ``length_left`` load, which the patch
       leaves on the start term. The three OR5 sums that the new term reads are those that the occasion test uses
       for ``cfg_run_length`` not zero.
     - none
     - none
     - the ECO's equivalence proof; ``make eco-control-tests-gates``
   * - M2
     - E2, every use of ``sync_error_set``. The released net (``net1261``) feeds the sticky flag, the fault flush
       and the traffic hold. In the traffic hold the new term is redundant, because it also holds while not
       aligned. No other gate forms the old function.
     - none
     - none
     - the ECO's equivalence proof; ``make eco-control-tests-gates``
   * - M3
     - E4, the next state of ``armed_q``. The AO32 ``u_update._1644_`` is its only next-state logic. The new term
       reaches only its hold product, the commit event stays ungated, so arming keeps priority, and the other nine
       loads of ``commit_load``'s complement keep the plain term.
     - none
     - none
     - the ECO's equivalence proof; ``e4_apb_reset`` in ``make eco-control-tests-gates``
   * - M4
     - Reachability of the push decode. A push carries the word address of the last access, so the fetch push after
       a core reset also has address 0 after a read of ``ID``, a write to it, a misaligned address or an unmapped
       alias at word 0. A core reset clears ``armed_q`` first, and a ``COMMIT`` served before that push ends the
       fetch, so the decode fires only after ``presetn`` or with nothing armed.
     - none
     - A test pins it: ``e4_fetch_push_after_id`` reads ``ID``, pulses ``rst_n`` and writes ``COMMIT`` at eight
       offsets after the release; the commit arms and loads in every case.
     - ``make control-tests``, on both RTLs
   * - M5
     - E1 and E2 against the documents. E1 drops a run only when the length is 0 in the start cycle. While
       ``aligned`` is low the traffic hold is high and no lane runs, so E2 hides no fault that the fault flush
       would have to blank, a second sync on edges 1 to 3 of the first included.
     - none
     - none
     - the ``e1`` and ``e2`` cases of ``make control-tests`` and ``make control-tests-fail``
   * - M6
     - The AOI21 whose third input stays tied low works as a NAND2. The script took a ``tie`` input on a tie net of
       either level, and a high one would hold the output at 0, which only the proof would find.
     - minor
     - Done: the change names the level (``low`` or ``high``), and the script stops unless the input is on its
       cluster's tie net of that level.
     - ``make eco-spares-fail`` (an input left on the wrong tie net)
   * - M7
     - Drive and load of the nets that gained pins. ``net2880`` grows from 36.6 to 51.1 um of wire, and the two
       ``command_staged`` nets that are also scan links grow to about 21 um with one NAND2 input each; their hold
       only grows. ``armed_q`` loses 68 ps of setup and ``reading`` 47 ps, and both keep over 260 ps.
     - minor
     - none; the record gives the endpoints that moved
     - ``prstx_eco`` timing and electrical at SS and FF in both modes; ``make eco-check-sim``
   * - M8
     - The first mapping put an OR2 and about 30 um of wire ahead of the released ``sync_error_set`` inverter, so
       the traffic hold, where the new term is redundant, took them too. The ``tready`` registers of the carrier
       buffers lost 46 ps of setup (+223.4 to +177.2 ps).
     - minor
     - Done: the second mapping puts an AND2 of the released net and ``aligned`` on the sticky flag's and the fault
       flush's loads alone, with the same 33 nets.
     - ``prstx_eco`` setup at SS; ``runs/eco_1_5.rst``
   * - M9
     - The count of nets routed again: 13 new nets, 16 existing nets that gain a spare input (the nets of the moved
       load pins among them) and 4 tie nets that lose pins, 33 in all. Both netlists and both DEFs differ in
       exactly these nets.
     - minor (document)
     - Done: the Release notes derive the figure.
     - goal ``nets_rerouted`` (at most 40) of ``prstx_eco``
   * - M10
     - The DEF round trip. VIAS, the spacing rules, COMPONENTS with the fill and decap, PINS, BLOCKAGES and
       SPECIALNETS of the final DEF equal release 1.4's; NETS differs in the 33 entries alone.
     - none
     - none
     - ``frozen`` of ``prstx_eco``
   * - M11
     - Clock proximity. Every changed net keeps at least 54 nm from the 156 clock nets with the tree's spacing rule,
       which the sign-off command holds only to the LEF's spacing. Some changed nets now run at the LEF's spacing
       beside leaf clock nets that have no such rule, for 3 to 5 um (``net2843`` beside ``clknet_leaf_19__0780_``).
     - minor
     - Run the noise scan on the ECO top at SS and FF, and route again with more spacing any net that it names.
       Done: in ``make_signoff_1_5`` it names no net and counts no flip net at either corner.
     - ``make eco-noise-scan``
   * - M12
     - The scratch routing's report lists about 39,000 violations between the held nets' special shapes, none on a
       changed net, and the script read none of it, so a real fault could be buried there.
     - minor
     - Done: ``eco/changed_violations.py`` fails on any violation that names a changed net; the spliced layout is
       checked whole when it is read back.
     - ``make eco-violations-fail``; ``drc`` and ``routing`` of ``prstx_eco``
   * - M13
     - The spares' dont_touch marks did not survive the read-back from DEF, so a later change could start from a
       database whose spares repair may touch.
     - minor
     - Done: the read-back marks the spares and their tie nets dont_touch again.
     - none; a query of the final database before the next change
   * - M14
     - The spare list names the 13 used spares with their gates. Cluster 16 has no free NAND2, NOR2, OR2, AND2,
       AOI21 or OAI21 left, so little logic is left beside the configuration and update logic.
     - none
     - The next change near that logic must allow for it (Floorplan and placement, section Spare cells).
     - ``make eco-check-spares-prstx``


Release 2.0
-----------

Release 2.0 is a new layout of both levels from ``rtl/``, which holds the change of release 1.5 and the fixes
below. The findings F1 to F5 are faults of release 1.5, each with its failing case, and E3 is the open finding of
release 1.5. ``tests/faults`` holds a patch for each finding that brings its fault back on a copy of ``rtl/``
(``make finding-copies``), and each finding's tests must fail on that copy and pass on ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One lane enabled, ``GAIN_n`` = 0x8000, ``RUN_LEAD`` = 4, ``RUN_LENGTH`` = 40, a constant carrier (12000,
       -9000). ``GAIN_n`` written 0x4000 during the run, and a second occasion in the first cycle in which the run
       control is idle. The second run raised ``run`` at the lane 16 ``clk_core`` edges after the first run's
       ``run`` fell, and the last 34 ``dac_data`` words of the first run came out at the new gain (6000, -4500).
       The lane's gain hold loaded ``cfg_gain`` on every edge with ``run`` high, while up to 56 cycles of the
       previous run's samples were still in the rotator and the gain trim.
     - major
     - Fixed. A gain queue on the lane's ungated branch takes each run's gain on the edge after ``run`` rises at
       the port register and loads the hold 50 cycles later, 6 edges or more before the run's first output and
       after the last output of the run before it (Lane, section Gain trim). The model follows. The queue's
       registers sit behind a clock gate that passes only the edges on which they can change, so the lane idles
       as before.
     - ``make control-tests`` (tests ``f1_*`` at the top's ports), ``make control-tests-fail`` on F1's copy;
       ``make mutant-tests`` (lane mutant 112, the queue's copy of ``run`` held at 0, fails ``f1_gain_issue``);
       the idle ratio of ``make check-power``
   * - F2
     - ``LOOP_WINDOW`` = 1, ``LOOP_DELAY`` = 150, the loop enabled, every second sample of the observed carrier
       below 1000 in I and Q so that its reference is 0, and ``fb_valid`` only in cycles whose prompt reference is
       such a sample. Every window had P = 0, and each gave the phase error 18183 (99.9 degrees), which moved
       ``LOOP_PHASE_n`` and reached the NCO. The estimator normalized P = 0 to (0, 0), and the vectoring CORDIC
       then turned the same way in all 16 steps.
     - major
     - Fixed. A window whose prompt sum is exactly zero gives a phase error of 0, and its delay error is used as
       usual (Phase and delay loop, section Estimator). The model follows. The delay discriminator's divider was
       already guarded: its denominator is zero only when E and L are both zero.
     - ``make control-tests`` (tests ``f2_*``), ``make control-tests-fail`` on F2's copy
   * - F3
     - A core reset from outside the APB, timed so that the clearing of the core side's answer falls at the
       ``pclk`` edge that ends state ``CHECK`` of the APB side. ``ready`` and the three ``state`` flops all took
       their next value from a compare of ``link_read_data`` and ``link_read_valid``, ``clk_core`` registers that
       changed at that edge, so they could split into ``RETRY`` (or ``IDLE``, or code 5) with ``ready`` high.
       ``apb_pready`` then stayed high, and later accesses completed without being served. No zero-delay run shows
       it.
     - major
     - Fixed. The answer is taken on the edge before the synchronized acknowledge is seen and on the edge that
       sees it, and ``CHECK`` compares the two registers (Interface, section Crossing edges). The crossing's
       reason for ``u_config.answer`` now says that a core reset can clear the word on any edge.
     - ``make crossing-tests`` (each flop that samples a changing crossing signal takes either value, drawn for
       each flop), ``make crossing-tests-fail`` on F3's copy
   * - F4
     - A capture read that waited through a core reset, staged on *r* + 25, and ``presetn`` asserted so that the
       APB side's request fields took their reset values in the one ``clk_core`` cycle of ``CHECK`` on the core
       side. ``state``, ``acknowledge``, ``read_request_q``, ``copy`` and the events took their next value from a
       live compare of those fields, and could mix: ``ACKED`` with a loop read raised (no capture read ever
       answered again), or ``LOOP_READ`` with the acknowledge high (no access ever completed), until the next
       ``rst_n``.
     - major
     - Fixed. The command is taken on the edge before the request is staged and again on the staging edge, and
       ``CHECK`` acts only when the two registers agree. The first take keeps to the crossing's bound of one
       ``clk_core`` period, because the fields change on the ``pclk`` edge that raises the request. The crossing's
       reason for the ``u_apb`` fields now says that an APB reset can clear them on any edge.
     - ``make crossing-tests``, ``make crossing-tests-fail`` on F4's copy
   * - F5
     - Found by the crossing test of F4. A request staged after a short core reset, acted on, and an APB reset whose
       clearing of the APB side's configuration fell at the ``clk_core`` edge that copies it (*C* + 4). Each
       ``cfg_*`` flop took the old value or the reset value, so the core side held a mix of two configurations
       until the push of the reset values. 221 of 225 such trials gave a mix on the RTL of release 1.5.
     - major
     - Fixed. The APB side's configuration keeps its values through ``presetn`` and takes its reset values on the
       edge that raises the push of them, at least 20 ns after any copy of a request from before the reset.
     - ``make crossing-tests`` (``withdraw_copy``), ``make crossing-tests-fail`` on F5's copy
   * - E3
     - See section Release 1.5. An access that needs the core side waited for as long as ``rst_n`` was low, so a CPU
       that drives ``rst_n`` from a register on the same APB could deadlock.
     - major
     - Fixed. ``rst_n`` clears a two-flop synchronizer on ``pclk``, and a second pair takes its output onto
       ``pclk``. While the APB side sees the reset, an access that needs the core side waits up to five edges,
       is served if the reset ends first, and otherwise completes: a configuration write with no error and a push
       after the reset, every other access with a slave error. A request in flight is withdrawn after five edges
       of the reset (Interface, section Accesses during a core reset; Integration notes, section Software and the
       core reset).
     - ``make control-core-reset``, ``make control-core-reset-fail`` (E3's copy and wrongly listed accesses)

The tests also showed two faults of the first version of the E3 fix, which never reached a release. A pulse of
``rst_n`` shorter than a ``pclk`` period but spanning one of its edges was seen on three edges, so a request
decoded just before it was withdrawn with a slave error although the core side served it after the pulse; the
APB side now withdraws only after five edges. A push withdrawn in a core reset was raised again with the last
access's word address, so it no longer disarmed the update register, which the core reset had already disarmed;
it now keeps address 0. ``short_reset`` of ``make control-core-reset`` failed on the RTL of commit 1f3499d.

Two weaknesses remain and are listed in the Release notes. A commit, release or clear whose request the APB side
withdraws in a core reset ends with a slave error even where the core side acted on it on one side of the
reset, so the error means "not known to be done". The crossing test's loop stand-in checks its own handshake, and
those checks were not seen failing on a bad input.
