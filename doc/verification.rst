Verification
============

The top-level testbench ``prstx_tb`` (``tb/prstx_tb.sv``) checks the whole block at its ports. It instantiates
``prstx`` as ``dut``, drives only the top's ports, and compares ``dac_valid`` and ``dac_data`` bit for bit with
the fixed-point model in every ``clk_core`` cycle of a case. The cases are written by ``tests/gen_cases.py`` from
the model (``prstx_model.top.simulate``) and kept in ``tests/cases``. The bench was written from the
specification sections and the model's interface, not from the RTL.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns`` (0.941 ns by default), split into whole picoseconds.
``pclk`` runs at 10 ns with a start offset drawn from ``+seed``, so it keeps no fixed relation to ``clk_core``.
``scan_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The L1 and the observation receiver in the bench keep their own ``clk_div4``, as the integration notes require of
a neighbour. Each is a count of ``clk_core`` edges that restarts on the edge that samples ``sync_in`` high, so its
next ``clk_div4`` edge is four edges later, and a sync in phase leaves its edges where they were. The phase after
power-up comes from ``+seed``. The bench never looks at the block's own divider, so after a core reset the block
and its neighbours are on unrelated phases until a sync. Every test sends a sync on a ``clk_div4`` edge of the
neighbours after every core reset and before any traffic, and checks ``STATUS.aligned`` before and after it.

A case runs on the neighbours' edges. Cycle *k* of a case starts at their *k*-th ``clk_div4`` edge from the case's
edge 0, and its inputs are driven on the falling edge after it, so that the block takes them on the next one.
Outputs are sampled three quarters into each ``clk_core`` cycle, and ``expect[j]`` is compared with the value
launched by edge *j* after edge 0.

Each carrier has a queue of beats. A beat offered in cycle *k* joins the queue, the head is driven with
``tvalid`` high, and it leaves the queue when ``tvalid`` and ``tready`` are both high just before a ``clk_div4``
edge of the neighbours. The queue outlives a case, so the L1 holds a beat over a sync fault as a real sender
would. The APB master is a single process with a lock, so operations run one at a time in the order of their
cycles, and every transfer has a limit of 400 ``pclk`` cycles. A global watchdog ends a run after 150 us of
simulated time.

Checks that run in every cycle, with *h* the first edge on which ``rst_n`` is low, *r* the first edge after it
rises, and *s* the edge that samples a sync:

- ``tready`` is low before every edge from *h* + 8, the first on which the core registers see the reset, up to
  and including *s* + 8 of the first sync sampled from *r* + 25 on, including the power-up reset. Every edge of
  that interval is checked, because the block's phase is unrelated to the neighbours' then. An unknown
  ``tready`` in a four-state run is counted and reported, not failed, because the dividers start unknown and
  only the reset sequence's sync sets them.
- After a sync fault ``tready`` is low from the block's edge *s* + 4 - *c* up to and including the edge on which
  the block resumes (section Sync runs below).
- ``dac_valid`` and ``dac_data`` are 0 from *h* + 12 to *r* + 25, because a closed combiner branch opens only on
  the next ``clk_div4`` edge, and after a sync fault from *s* + 4 until the restart case starts.
- ``dac_data`` is 0 whenever ``dac_valid`` is low, from *h* + 12 of the power-up reset on.
- ``tready`` changes only on a ``clk_div4`` edge of the neighbours, except over the intervals above and over the
  eight edges after a sync.
- ``apb_pready`` is never high with ``apb_psel`` while ``presetn`` is low, nor before the second ``pclk`` edge
  of its release.
- Every edge of both clocks lies on its period, which the crossing predictions below rely on.

Crossing edges
~~~~~~~~~~~~~~

Both clocks are periodic in the bench, so the time of every edge is known ahead. The bench predicts the exact edge
of each crossing step by the sampling rule of the section Interface (Crossing edges): a level is taken by the first
edge of the other clock strictly after the edge that launched it. An edge of the other clock at the same instant
is a coincidence that a zero-delay simulation may order either way. A prediction that meets one is reported and
not judged. ``reset_apb``, ``reset_handshake`` and ``reset_together`` print how many first accesses they judged
and fail if the pushes that they judged left in fewer than four quarters of a ``clk_core`` period.

.. list-table::
   :header-rows: 1

   * - after
     - access or transfer
     - predicted edge
   * - ``presetn`` alone
     - ``ID`` read started at the release
     - *B* + 3 of the push raised on *R* + 2
   * - ``presetn`` alone
     - ``STATUS`` read started at the release
     - *A* + 4 of its own request raised on *B* + 2 of the push
   * - ``rst_n`` alone
     - ``STATUS`` read whose setup phase ends on *F* + 2, with *F* the first ``pclk`` edge after *r* + 25
     - *A* + 4 of its own request raised on *B* + 2 of the configuration push, ``config_valid`` read as 1
   * - ``rst_n``
     - first beat of every carrier, ``tvalid`` held from before the release
     - *s* + 12 of the first sync from *r* + 25 on
   * - both resets
     - ``ID`` read set up in the first ``pclk`` cycle after ``presetn`` rises
     - *B* + 3 of the reset push raised on *R* + 2 and staged on the later of *C* + 2 and *r* + 25 (section Reset
       runs)
   * - both resets
     - ``STATUS`` read set up in the first ``pclk`` cycle after ``presetn`` rises
     - *A* + 4 of its own request raised on *B* + 2 of that push
   * - sync fault
     - ``STATUS`` clear of ``sync_error``, link idle
     - flag cleared on *C* + 3, first beat one ``clk_div4`` edge after the first edge after both *C* + 3 and *F*
   * - end of a run
     - out-of-phase sync, ``STATUS`` read after it
     - ``sync_error`` 1 for a sync on *e* + 265, 0 on *e* + 266 to *e* + 269

Lane clock check
~~~~~~~~~~~~~~~~

A stopped lane holds zeros in every data register and restarts as if it had been clocked with zero input (Lane,
section Run and stop), so whether its gated branches really stop shows at no port. The check in
``tb/prstx_lane_clock_check.sv`` is therefore bound into every instance of ``prstx_lane``. It reads the lane's
``run`` and reset port registers and its three gated branches, and judges each ``clk_core`` edge half a cycle after
it. With *R* and *S* the edges on which the ``run`` port register takes a rise and a fall, and *F* the first edge on
which the lane's reset register is low again:

- no gated branch passes an edge from *S* + 262, or from *F* + 6, up to and including *R* + 2
- the gated ``clk_core`` branch passes every edge from *R* + 6 while ``run`` is high, and on to *S* + 257
- the branches start together on a ``clk_div4`` edge, and every ``clk_div4`` edge is also a ``clk_div2`` and a
  ``clk_core`` edge
- consecutive ``clk_div4`` edges are at least four ``clk_core`` edges apart with exactly one ``clk_div2`` edge
  between them, and the branches stop only after such a whole period. A sync hold lengthens the period but adds
  no ``clk_div2`` edge.

The limits come from the table of Lane, section Run and stop, in which the branches start on a ``clk_div4`` edge
from *R* + 3 to *R* + 6 and stop on one from *S* + 258 to *S* + 261 or, after a reset, on the next one by *F* + 5,
and from Clocking, section Gate enables. The check does not read the divider count, so it holds each start and stop
to that range of four edges and not to the one ``clk_div4`` edge in it.

Nothing is judged while the lane's reset is asserted or before its first release. At the end of a run each instance
prints a line starting ``- lane clock check`` with the starts, stops and ``clk_div4`` periods that it judged and its
error count. ``make bench`` and the simulator's ``sim-bench`` fail a run unless all four lanes report no error, so a
build that leaves the check out fails too.

The check runs on the RTL, in those two targets only, and ``make signoff`` runs ``bench`` and ``bench-fail`` among
its own checks. The sign-off command refuses a bench that reaches inside the design by a hierarchical name or a
bind, so the bench files of the design descriptions hold ``tb/prstx_tb.sv`` alone, and the command's runs on the
RTL, on the netlists and on mutants go without the check. With the file added to the lane's description, the
command's design check fails on ``bench/inside`` at the bind. A netlist would not serve in any case. It keeps the
lane's ports, but not by name the registers and branches that the check reads, and the mutant check flattens the
design as Yosys reads it. The project's netlist checks (section Netlist checks) do not use it either. Verilator
builds a bench whose bind names an absent module without a warning, which is why the targets count the report lines.

Update gate check
~~~~~~~~~~~~~~~~~

The update register's fields and their per-lane copies run behind two clock gates of their own (Clocks, resets and
sync, table Gates of the update fields). The fields' gate opens on ``commit_load``, ``loop_load`` or ``reset_top``,
the copies' gate on ``update_load`` or ``reset_top``, and both take ``scan_en`` as test enable. The lanes take the
copies only with ``upd_strobe``, so a gate that passes too many edges shows at no port, and one that blocks an edge
shows only where a load is lost. The check in ``tests/checks/prstx_update_gate_check.sv`` is bound into ``prstx``
beside the testbench, which stays as locked. From the first reset on it judges every ``clk_core_free`` edge half a
cycle after it:

- the update register's fields change only on an edge that ends a cycle with ``commit_load``, ``loop_load`` or
  ``reset_top`` high
- ``upd_fcw``, ``upd_phase`` and ``upd_delay`` change only on an edge that sets all four bits of ``upd_strobe``, or
  in reset, and on such an edge outside reset they equal the fields from before it
- the fields' gate passes exactly the edges that end a cycle with ``commit_load``, ``loop_load``, ``reset_top`` or
  ``scan_en`` high, and the copies' gate exactly those with ``update_load``, ``reset_top`` or ``scan_en`` high

The check forms ``commit_load`` and ``loop_load`` itself from the occasion, the commit arm, the loop's update request
and ``div_count``, and does not read the register's own terms. ``scan_mode`` alone therefore opens neither gate, and
at idle, with no occasion and no loop update, the fields' gate must block every edge outside reset. At the end of a
run the check prints a line starting ``- update gate check`` with the edges and loads that it judged, the capture and
shift edges (0 in the testbench, which holds both scan inputs at 0) and its error count. ``make bench`` and the
simulator's ``sim-bench`` fail a run without that line or with an error.

Release 1.3 made this change by a patch to a copy of the RTL and ran the check, the unit bench and the side-by-side
test below on that copy (``make eco-bench`` and ``eco-unit``). Since release 1.4 the change is in ``rtl/``, and
these are the only versions.

Update register unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit bench of the update register (``tests/unit/top``, ``make unit-top``) builds the register with its gate and
the kit's cell model. It takes the case ``meet``, 1,500 ``clk_div4`` cycles with a commit and a loop update forced
onto one edge every tenth cycle and two resets of 12 ``clk_core`` cycles, the second at cycle 2,800 after many
loads. Every output is compared with the model on every edge. The fields' gate must pass an edge if and only if the
cycle before it has ``commit_load``, ``loop_load`` or ``reset`` high, and every field load of the model must land on
a passed edge. Eight shift cycles with ``scan_en`` high follow, in which every edge must pass and no field may
change. With ``scan_en`` low again, eight cycles without a request must pass no edge, and 16 cycles with a loop
update for each lane must load the fields.

Side-by-side test
~~~~~~~~~~~~~~~~~

The side-by-side test (``tests/unit/side_by_side``, ``make unit-side_by_side``) cuts the update section out of
``rtl/top/prstx.sv`` and builds it twice, once as it is and once with both gated clocks replaced by
``clk_core_free``, so that only the registers' own load enables hold them. Both copies are driven from the top's own
clock unit with the same stimulus. From the first reset on, the update fields, the load, commit and preset registers
and the lane update outputs of the two are compared on every edge, and the update gate check, instantiated in the
bench rather than bound, judges the gated copy. The stimulus starts with a directed part:

- a first reset with its sync, then re-phases while running, two of them three cycles apart
- resets of 1, 2, 3 and 64 cycles
- resets that meet a sync on their first and on their last cycle, just before and just after
- 105 cycles with ``scan_mode`` high and ``scan_en`` low, holding a re-phase and a reset
- a shift burst of 24 cycles

400 random segments of the same kinds follow, with random occasions, commits, loop updates and configuration
changes. Every register starts from a random state drawn from the seed. The target runs seeds 1, 2 and 3, and a
difference or an error of the gate check fails the seed. ``make unit`` runs it with the other unit benches, and so
does CI.

Faulty copies of the update gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bench-fail`` (``mk/bench.mk``) holds the three tests above to 19 faulty copies, each with one edit of the
RTL or of the update register alone, and passes only if every run fails with the message given.
``bench-fail-update-gates`` runs the testbench with the update gate check on a copy of ``rtl/``,
``bench-fail-update-fields`` the unit bench on a copy of the update register, and ``bench-fail-side-by-side`` the
side-by-side test (seed 1) with the faulty copy as the gated section and ``rtl/`` as the ungated one. The testbench
holds ``scan_en`` at 0, so the test enable faults are left to the unit bench and the side-by-side test.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - run
     - edit
     - must fail with
   * - ``gate_copy_reset_only``
     - copies' gate enable ``reset_top`` alone
     - ``updates`` (missed the update register's fields)
   * - ``gate_copy_open``
     - copies' gate enable tied to 1
     - ``updates`` (copy gate passed an edge that ends a cycle with update_load 0)
   * - ``gate_fields_count_one``
     - fields' gate enable ``div_count == 1 || reset``
     - ``updates`` (fields gate passed an edge that ends a cycle with commit_load 0)
   * - ``gate_fields_first_cycle``
     - fields' gate enable ``first_core_cycle || reset``, as in release 1.2
     - ``updates`` (fields gate passed an edge that ends a cycle with commit_load 0, loop_load 0, reset_top 0)
   * - ``gate_fields_no_reset``
     - fields' gate enable without ``reset``
     - ``updates`` (fields gate blocked an edge that ends a cycle with commit_load 0, loop_load 0, reset_top 1)
   * - ``gate_strobe_lost``
     - ``upd_strobe`` never set
     - ``updates`` (changed on an edge that left upd_strobe low)
   * - ``gate_loop_late``
     - fields on the free clock, loop update loaded one cycle late, gate unchanged
     - ``loop`` (update fields changed on an edge without a commit)
   * - ``fields_reset_only``
     - fields' gate enable ``reset`` alone
     - unit bench (a field load without a gated edge)
   * - ``fields_count_one``
     - fields' gate enable ``div_count == 1 || reset``
     - unit bench (passed an edge that ends a cycle with commit_load 0, loop_load 0, reset 0, div_count 1)
   * - ``fields_always_open``
     - fields' gate enable tied to 1
     - unit bench (the same with ``div_count`` 1, 2 or 3)
   * - ``fields_first_cycle``
     - fields' gate enable ``first_core_cycle || reset``, as in release 1.2
     - unit bench (the same with ``div_count`` 0)
   * - ``fields_no_reset``
     - fields' gate enable without ``reset``
     - unit bench (blocked an edge that ends a cycle with commit_load 0, loop_load 0, reset 1)
   * - ``fields_no_loop``
     - fields' gate enable without ``loop_load``
     - unit bench (a field load without a gated edge)
   * - ``fields_no_scan``
     - fields' gate test enable tied to 0
     - unit bench (fields gate blocked an edge with scan_en 1)
   * - ``side_fields_no_reset``
     - as ``gate_fields_no_reset``
     - side-by-side test (gated and ungated update fields differ)
   * - ``side_fields_no_loop``
     - fields' gate enable without ``loop_load``
     - side-by-side test (gated and ungated update fields differ)
   * - ``side_copy_reset_only``
     - as ``gate_copy_reset_only``
     - side-by-side test (gated and ungated lane update outputs differ)
   * - ``side_scan_mode``
     - both test enables and the register's ``scan_en`` on ``scan_mode``, as in release 1.2
     - side-by-side test (passed an edge that ends a cycle with commit_load 0, loop_load 0, reset_top 0, scan_mode 1,
       scan_en 0)
   * - ``side_copy_no_scan``
     - copies' gate test enable tied to 0
     - side-by-side test (copy gate blocked an edge that ends a cycle with update_load 0, reset_top 0, scan_mode 1,
       scan_en 1)

Control tests
~~~~~~~~~~~~~

The locked testbench stays as it is. The findings of the design review (sections Release 1.5 and Release 2.0)
have benches of their own beside it. ``tests/faults`` holds one patch for each finding that brings its fault back
on a copy of ``rtl/`` (``make finding-copies``, in ``build/findings``), and each finding's tests must pass on
``rtl/`` and fail on that copy.

``tests/control/prstx_control_tb.sv`` instantiates the top with the SRAM model and the lanes (as RTL, or as their
routed netlists in gate simulation) and checks the ports and the lanes' pins. Each test prints a line for each
case, marked as a fault case (one that the finding describes) or a bound case (one just outside it, or a
control), and ``tests/control/judge.sh`` judges a log: on ``rtl/`` every case must pass, and on the finding's
copy every fault case must fail with the test's message while every bound case passes.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - test
     - cases
     - message on the finding's copy
   * - ``e1_length_lead4``, ``e1_length_lead100``
     - an occasion with ``RUN_LENGTH`` 16 and a lead of 4 or 100, then ``RUN_LENGTH`` written to 0 in each cycle of
       the lead, the start edge's cycle included (12 and 99 fault cases); bound cases write it one cycle earlier
       or at the start edge; the next occasion with a length must start on time
     - where the occasion's run must be dropped
   * - ``e1_apb_reset_lead4``, ``e1_apb_reset_lead100``
     - ``presetn`` pulsed alone so that its push lands in each cycle of the lead
     - as above
   * - ``e2_first_sync``
     - ``rst_n`` pulsed, ``FB_CAPTURE`` read at once, the first sync out of phase with the reset's own sync at each
       of the four phases while the read is in flight (three fault cases, the in-phase one a bound case)
     - ``STATUS.sync_error`` set by the first sync after a core reset
   * - ``e4_apb_reset``
     - a commit armed across ``presetn`` alone; ``COMMIT`` must read not armed after the push, and the next occasion
       must load nothing
     - ``COMMIT`` read after the APB reset's push
   * - ``e4_commit_loads``, ``e4_fetch_push_after_id``
     - bound cases: an armed commit with no reset loads, and a commit written after ``rst_n`` alone that followed a
       read of ``ID`` arms and loads although the fetch push also has address 0
     - none, both pass on E4's copy
   * - ``f1_gain_issue``, ``f1_gain_short``, ``f1_gain_gap``
     - chains of runs on one lane, started as close as the run control allows (gaps of 0 to 6 ``clk_div4`` cycles
       between a run's end and the next occasion, fault cases) and 16 cycles apart (a bound case), with ``GAIN_n``
       written during a run or in the next run's lead, on each of the four lanes. Every ``dac_data`` word is
       compared with the same run in two reference chains, one at each gain, without the write. Runs of 1 and 2
       samples follow a run of 40 at once, because a lone run of one sample leaves only zero words at this input.
     - of run *n* is ..., ... in the runs without the write
   * - ``f2_zero_prompt``, ``f2_zero_prompt_windows``
     - windows of 1, 8 and 512 samples whose prompt sum is exactly zero, with ``LOOP_DELAY`` 150 and phase integral
       shifts of 0, 3, 4 and 14, on four carriers. ``ESTIMATE_n[15:0]`` must be 0, the delay error must follow the
       discriminator, and ``LOOP_PHASE_n``, ``LOOP_DELAY_n`` and every loop load at the lane pins must follow the
       filter equations. The capture registers show that the feedback met the intended reference samples. A window
       with one non-zero prompt sample must move the phase on both designs.
     - after windows whose prompt sum is zero, 0 expected

``make control-tests`` runs them on ``rtl/``, ``make control-tests-fail`` on the copies of E1, E2, E4, F1 and F2,
and ``make control-tests-final`` on the final netlists of both levels in gate simulation. ``make
control-reset-length`` drives the shortest ``rst_n`` at five offsets in each divider phase and counts the edges
on which every core register sees reset (19).

``tests/control/prstx_core_reset_tb.sv`` holds the table of the Interface, section Accesses during a core reset.
Its run ``table`` drives each access of the table while ``rst_n`` is held low and while a request is in flight as
``rst_n`` falls, and ``presetn`` during a core reset, and checks each access's outcome and completing edge.
``clock_stop`` does the same with ``clk_core`` stopped, with ``rst_n`` high (the access waits) and low (it
completes), ``software_bring_up`` follows a CPU that drives ``rst_n`` from a register on the same APB through 32
accesses, none of which may wait, and ``short_reset`` makes accesses just after the shortest ``rst_n`` at ten
places in a ``pclk`` period, each of which must be served (``make control-core-reset``). ``make
control-core-reset-fail`` runs it on E3's copy, where accesses must wait, and with one access listed in the wrong
row, and each must fail. ``short_reset`` failed on the RTL of commit 1f3499d, which withdrew a request after three
edges of a seen reset.

``tests/crossing`` tests the ``pclk`` and ``clk_core`` crossing itself, ``prstx_apb_regs`` and
``prstx_config_cdc`` with their synchronizers. Yosys flattens each side and turns its flops into ports
(``tests/crossing/flatten.ys``, ``tests/crossing/flops_to_ports.py``), so that each side is a function from its
state and inputs to its next state. On every edge the bench evaluates that function on the crossing inputs of
200 ps before the edge and of the edge itself, and every flop whose two next values differ takes one of them at
random, drawn for each flop. Trials land a core reset's clearing of the read answer on the edges that take and
judge a read (``read_reset``), an APB reset on the edges that take and judge a request staged after a short core
reset (``withdraw``) and on the edge that copies it (``withdraw_copy``), with random traffic and resets at any
phase. The bench checks at the APB port that ``apb_pready`` is high only in an access phase, that every access
completes once, that a read returns a word that its register held during the access or a slave error, and that
every access after the resets is served, and on the core side that each staged request takes effect fully or not
at all (copy, commit, release, sticky clear), that every copy is the configuration of one moment, and that the
loop's read handshake returns to idle. ``make crossing-tests`` runs the three tests on ``rtl/`` with two seeds,
and ``make crossing-tests-fail`` runs ``read_reset`` on F3's copy, ``withdraw`` on F4's and ``withdraw_copy`` on
F5's, where each must fail with its message. The checks of the bench's loop stand-in were not seen failing.

The unit benches of the clock unit and the update register take the rules of release 1.5 (``make unit``), and
``make unit-rules-fail`` runs them on E2's and E4's copies, where each must fail. CI runs all of these but the gate
simulation.

Case files
~~~~~~~~~~

Every file starts with a comment line naming its generator.

.. list-table::
   :header-rows: 1

   * - file
     - line
     - content
   * - ``meta.mem``
     - 32 bits
     - ``clk_div4`` cycles, ``clk_core`` cycles, APB operations
   * - ``stim.mem``
     - 296 bits
     - per ``clk_div4`` cycle: occasion, ``fb_valid``, ``fb_data``, and for carriers 3 to 0 a new offer and its
       beat. A restart case lists only the beats that the L1 has still to send.
   * - ``apb.mem``
     - 112 bits
     - cycle, kind, address, data, mask; cycle 0 writes are the setup
   * - ``expect.mem``
     - 36 bits
     - per ``clk_core`` cycle: ``dac_valid``, ``dac_data``
   * - ``probe.mem``
     - 64 bits
     - measurements for the figures and the cycle of a sync fault, ended by a zero line
   * - ``alt0.mem`` to ``alt3.mem``
     - 36 bits
     - ``updates`` only: 1,024 cycles of the same case without one lane's delay update

APB kinds 1 to 3 are write, read and compare under the mask, and poll until equal under the mask. Kinds 4 and 5
are a write and a read that must answer ``apb_pslverr``. The model applies a write made during traffic 64
``clk_div4`` cycles after its cycle, and the block applies it when the handshake completes, so the bench fails a
write that completes 64 cycles or more after its cycle. The generator refuses a write in the 64 cycles before an
occasion. It also refuses a write that may have to queue behind earlier operations past that margin, counting
8 ``pclk`` cycles for a write or a register read and 12 for a capture read (the longest access of the section
Interface, one cycle for the acknowledge to fall and one idle cycle), and it schedules the ``CAPTURE`` release
after the capture reads by the same count. Reads that only the bench makes (loop registers, captures) take their
expected values from the model's state at a cycle where that state holds still for 150 cycles, so their exact
completion time does not matter.

Runs
----

``make bench`` builds the bench with Verilator and runs every entry, each with a limit of 30 s. ``make cases``
regenerates the cases. It is deterministic, so a rerun leaves ``tests/cases`` unchanged. The same runs exist for
the project's four-state simulator (the ``sim-bench`` target in ``tools/``), where the random start of
``reset_random`` and ``reset_together`` comes from the simulator's own two-state option on the design.

.. list-table::
   :header-rows: 1

   * - run
     - content
     - covers
   * - ``workload``
     - four lanes at -150, -50, 50 and 150 MHz, 2,048 samples each, the source a beat a cycle and then every
       second cycle, the loop closed on carrier 0, then 1,024 idle ``clk_div4`` cycles
     - throughput, idle interval for the power figures
   * - ``updates``
     - DC inputs of 3\ :sup:`n` units and a quarter-turn ``fcw``: a commit while all lanes are stopped, a phase
       commit into running lanes, a delay commit into running lanes, a commit with lane 2 disabled, commits
       landing on the edge where the lanes take their first sample (4\ *S* + 12) and one ``clk_div4`` cycle
       before it; then two commits of complementary bit patterns into every phase and delay with all lanes
       disabled, each followed by reads of ``LOOP_PHASE_n``, ``LOOP_DELAY_n`` (the preset values) and
       ``ESTIMATE_n`` (0)
     - R2, R3, R4, S2; ``update_latency_cycles``, ``update_spread_cycles``
   * - ``loop``
     - the closed loop through the model's observation receiver on carrier 2 (+0.12 turns, 0.6 samples, prompt
       lag 37, 128-sample windows, integral shifts of 1, a delay proportional shift of 14 and no phase
       proportional term); then one-window bursts of constant feedback, six on carrier 0 (its phase
       state passes half a turn) and one on each other carrier, with a commit (lane 0 delay, lane 1 phase)
       loading on the edge of the second window's update. Each burst has its own angle, chosen so that the
       window's angle falls exactly on the half-up rounding point of the phase error. The windows are 63
       samples long, so the last capture word is half filled. After each window ``LOOP_PHASE_n``,
       ``LOOP_DELAY_n`` and ``ESTIMATE_n`` of the observed carrier are read against the model, and at the end
       the held captures of the first window (64 feedback and 16 reference words)
     - R1, R2, R15, S2, S4; ``loop_latency_div4_cycles``
   * - ``bursts``
     - carrier 0 a beat every cycle until ``tready`` holds it back, carrier 1 starved (underflow, owed samples
       discarded after the run), carrier 2 deep preload then bursts with pauses and no window open, carrier 3
       on time; a second occasion checks alignment; ``STATUS`` underflow flags read and cleared
     - R15, S1, S5
   * - ``sync``
     - a sync in phase in mid-run; syncs 2, 3, 0 and 1 edges off on the first four edges after a run on which
       the block is stopped, each followed by the case on the neighbours' new phase, and a sync 1 edge off on
       the last edge on which it runs, a fault; sync faults 1, 2 and 3 edges off in mid-run and, after a core
       reset each, in mid-burst with beats streaming and feedback in an open window, each followed by its
       restart case; a sync in phase in mid-burst, with the window's capture read back
     - R6, K1, S3
   * - ``apb``
     - every register's reset value, write and read-back with the specified limits, read-only and unmapped
       accesses, ``COMMIT`` read-back; then a closed-loop case whose held captures (512 feedback and 128
       reference words) are read back against the model at idle, and the release
     - R13, S4, S5
   * - ``reset_core``
     - ``rst_n`` at its minimum length in mid-traffic with a sync in flight, ``tvalid`` held, an APB read during
       the reset, then the case from the release; then ``rst_n`` released 0, 1, 2 and 3 edges after a
       ``clk_div4`` edge of the neighbours with the case's beats offered through the release. After each release
       the configuration fetch is timed by a ``STATUS`` read, the sync comes on the first edge of the
       neighbours from *r* + 25 on (*s* - *r* = 25 to 28, which is 0 to 3 edges off the block's own phase, and
       in one release after an ignored sync on *r* + 24), every carrier's first beat is taken on *s* + 12, and
       the case is compared whole with every beat taken once
     - R8, K2, R15, reset rules
   * - ``reset_apb``
     - ``presetn`` at its minimum length in mid-run with a read in flight, ``ID`` and ``CTRL`` read in the first
       cycle after the release, the run continuing unchanged, the APB side's reset values afterwards; then eight
       more releases placed so that the push leaves in each quarter of a ``clk_core`` period twice, each with
       its first access on the predicted ``pclk`` edge
     - reset rules, crossing edges
   * - ``reset_min``
     - both resets together at their minimum lengths, ``rst_n`` alone twice, ``presetn`` alone, then together,
       with the case compared after each core reset and its sync, and the first access after the APB reset on
       its predicted edge
     - reset rules, K2
   * - ``reset_random``
     - a random start state (``+verilator+rand+reset+2``, seed 5), both resets at their minimum, then the case
     - R8, reset rules
   * - ``reset_handshake``
     - a ``GAIN_0`` write with ``rst_n``, ``presetn`` or both asserted 0 to 47 ``clk_core`` cycles into the
       transfer; the write completes over a core reset and is abandoned by an APB reset, and the ``STATUS`` read
       after each APB reset alone completes on its predicted edge; then the case
     - reset rules, handshake, crossing edges
   * - ``reset_together``
     - a random start state (``+verilator+rand+reset+2``, seeds 7 and 11), then both resets at their minimum
       lengths released together and with ``presetn`` 1 to 10 ``clk_core`` periods before and after ``rst_n``,
       each release once with an ``ID`` and once with a ``STATUS`` first access; then both resets asserted on one
       ``clk_core`` edge in each cycle from *C* to the end of a ``GAIN_0`` write, a ``STATUS`` read, the push
       after an APB reset and the fetch after a core reset, once each held for its minimum and once released
       together; after every release the first access, every carrier's first beat and ``STATUS`` on their
       predicted edges and values; then the case
     - reset rules, handshake, crossing edges, K2

The cases of ``sync`` and of the six reset runs share one pattern. A delay commit gives every lane a delay of
5.2 to 7.99 samples before the first run, so the Farrow reads its oldest history words while they still hold
what the reset left. The gains sit next to the half-up rounding point of the effective gain (the section Lane
gives its formula), so an error of a few LSBs in it shows at ``dac_data``. Each lane in turn gets 16 samples of a
full-scale square wave on I and then on Q while the other lanes are silent, so that the interpolators saturate
at both rails without the combiner saturating the sum.

Sync runs
~~~~~~~~~

The neighbours restart on every sync that the bench sends, so a sync *c* edges off moves them and the block
together. While the block is stopped such a sync must be applied with no flag, and the case that follows is
compared whole on the new phase. The stopped syncs test the end of a run as the section Interface (Running)
gives it. The case's run ends on the ``clk_core`` edge *e*, *o* + max(``RUN_LEAD``, 4) + ``RUN_LENGTH`` + 2
``clk_div4`` edges, where *o* is the edge that samples the occasion. Every beat of the case has been taken long
before and no capture read is in flight, so the block is stopped from *e* + 266 on. The bench sends the four
stopped syncs on *e* + 266 to *e* + 269, one after each run, and reads ``STATUS.sync_error`` as 0 after each. A
fifth run has its sync on *e* + 265, 1 edge off, where the block still counts as running, so the flag must read
1. It is then cleared, with the flush end taken as *s* + 2, and read as 0. The bench takes the occasion,
``RUN_LEAD`` and ``RUN_LENGTH`` from the case files and fails a case that has no single run. A run control that
holds the run one ``clk_div4`` cycle too long fails on the first stopped sync.

While the block runs, the sync is a fault, and the bench checks at the ports:

- the faulted case bit for bit up to the outputs launched on *s* + 3, and ``dac_valid`` and ``dac_data`` at 0
  from *s* + 4 until the restart case starts
- ``STATUS.sync_error`` and ``STATUS.aligned`` both 1 after the fault
- ``tready`` low from the block's edge *s* + 4 - *c*, no beat taken until the block resumes, and, with ``tvalid``
  held, every carrier's first beat one ``clk_div4`` edge after the resume edge. The flag is cleared before the
  flush ends in five faults (the resume edge then follows *F* = *s* + 270 - *c*) and after it in the mid-burst
  fault 2 edges off (the resume edge then follows *C* + 3 of the clear).
- the restart case bit for bit, and every beat of the L1 taken once by its end

The restart case is the model's run over exactly what the specification keeps after a fault: the samples that the
buffers had accepted before *s* and that no lane had read, then the beats that the L1 still held, then fresh
beats. ``tests/gen_cases.py`` finds the first two by tracing the model's own buffers through the faulted case
(``buffer_trace``), with the lanes' last read on the block's edge *s* + 4 - *c*. A sample read and lost in
the lanes, or read twice, or a beat taken twice or lost at the buffer, moves every later sample and shows at
``dac_data``. In mid-burst the restart case also reads ``LOOP_PHASE_0``, ``LOOP_DELAY_0`` and ``ESTIMATE_0``
first, which must still hold their values from before the discarded window, and ``STATUS.capture_valid``, which
must be 0. It then closes a new window on fresh feedback whose capture (64 feedback and 16 reference words) and
loop registers are read against the model, so a feedback sample lost, doubled or corrupted after the fault shows
there. The in-phase sync in mid-burst reads back the capture of the window that the sync met in the same way.

After an APB reset alone the bench checks the reset values of the APB side's registers only. ``LOOP_PHASE_n``,
``LOOP_DELAY_n``, ``ESTIMATE_n``, ``COMMIT`` and the sticky ``STATUS`` flags belong to the core side, which keeps
its state.

Reset runs
~~~~~~~~~~

``reset_together`` drives ``rst_n`` and ``presetn`` at chosen instants rather than on clock edges, so that they
can rise together or at any offset. ``rst_n`` rises on a ``clk_core`` falling edge and ``presetn`` a whole number
of ``clk_core`` periods before or after it, so that the offsets from 0 to 10 periods in both orders cover every
``clk_core`` cycle within one ``pclk`` period. Each reset is low for its minimum length before its release. In the
transfers both fall on one ``clk_core`` falling edge, in the cycle that ends on *C* + *k* for every *k* from 0 to
the edge after *B* + 1 of the transfer. They are then released either each after its minimum (``rst_n`` about
18 ns before ``presetn``) or together after the minimum of ``presetn``, which holds ``rst_n`` for 20 ns.

After both resets the bench predicts the first access by two rules that the section Interface (Configuration
crossing) implies but does not state for this case:

- The request synchronizer is not cleared by a core reset (the section Resets counts three ``clk_core`` cycles for
  it to pass a cleared request), so the core side stages the reset push raised on *R* + 2 on the later of *C* + 2
  and *r* + 25, the first edge on which its registers run, and acts one edge later.
- The reset push carries the whole configuration, which the core side copies, so it answers the fetch that the core
  side raises on *r* + 25. No second push follows, and a waiting access is decoded on *B* + 2 of the reset push.

A first version of the run predicted a second push, served when the APB side became idle as the fetch rule of the
section Crossing edges reads. It failed from the first release on, each reported first access completing 6 or 7
``pclk`` edges before that prediction.

After every release the bench also checks that every carrier, offered one beat from *h* + 8 on, takes it on
*s* + 12 of the sync sent on the neighbours' first ``clk_div4`` edge from *r* + 25 on, that ``STATUS`` reads
``config_valid`` 1, ``aligned`` 1 when *s* + 4 lies before *C* + 3 of the read, and every sticky flag and
``capture_valid`` 0, and after a write that ``GAIN_0`` holds its reset value. The checks of every cycle apply
throughout. A core reset that finds the block still unaligned from an earlier one keeps that reset's *h*, so
``tready`` and ``dac_data`` are judged across both.

The reset runs against the requirements on resets:

.. list-table::
   :header-rows: 1

   * - requirement
     - runs
     - not covered
   * - the specification says what a reset of one domain alone does
     - Clocking (Resets) and Interface (Resets); ``reset_core`` keeps the configuration over ``rst_n``, and
       ``reset_apb`` and ``reset_min`` read the APB side's reset values after ``presetn`` alone
     -
   * - no port accepts a transfer while the logic behind it is in reset
     - the ``tready`` and ``apb_pready`` checks of every cycle in every run, and the exact first access and first
       beats after each reset
     - ``fb_valid`` and ``prs_occasion`` have no ready signal, so that they are not taken shows only through
       the case compared after each core reset
   * - each reset alone in mid-traffic
     - ``reset_core`` (``rst_n`` with beats streaming and a sync in flight), ``reset_apb`` (``presetn`` in
       mid-run with a read in flight)
     -
   * - an access in the first cycle after each reset ends
     - ``reset_apb``, ``reset_min`` and ``reset_handshake`` after ``presetn``, ``reset_core`` after ``rst_n``
       (beats offered through the release, ``STATUS`` read behind the fetch), ``reset_together`` after both
     - after ``rst_n`` alone, an APB access set up before *r* + 25 is not judged to its edge
   * - each reset's minimum length covers every clock, pipeline and handshake
     - Clocking (Resets) and Interface (Resets) derive it, and every reset run uses it
     - a derivation, not a measurement
   * - the resets at that length, alone and together
     - ``reset_min``, ``reset_handshake``, ``reset_together``
     - in ``reset_together`` the transfers released together hold ``rst_n`` for 20 ns, the minimum of
       ``presetn``, so that both fall on one edge and rise together
   * - from a random start state
     - ``reset_random`` (seed 5) and ``reset_together`` (seeds 7 and 11), both also in the four-state simulator;
       the sign-off command's netlist runs of every entry from three random states and all ones
     - only the first release of a run starts from a random state. The sign-off command runs seed 7 alone,
       since it takes twelve runs at most.
   * - in each cycle of a transfer between clocks
     - ``reset_handshake`` (a ``GAIN_0`` write, each reset alone and both, 0 to 47 cycles), ``reset_together``
       (both, every cycle of a ``GAIN_0`` write, a ``STATUS`` read, the push and the fetch)
     - a reset alone after cycle 47 of a write and in a read, push or fetch; ``COMMIT``, ``CAPTURE`` and
       ``STATUS`` clear writes and capture reads, and so the rule that a commit or release takes effect at most
       twice

Figures
-------

The lanes are seen only at ``dac_data``, so each figure is measured there and the pipeline depths of the
specification are subtracted.

.. list-table::
   :header-rows: 1

   * - figure
     - measurement
   * - ``samples_per_cycle``
     - ``dac_valid`` cycles over the span from the first to the last valid cycle of the ``workload`` run
   * - ``full_start_ns``, ``full_end_ns``
     - that span, in simulated time
   * - ``idle_start_ns``, ``idle_end_ns``
     - from 600 ``clk_core`` cycles after the last valid cycle, past the 255-cycle flush of the section Top
       control, to the end of the case
   * - ``update_latency_cycles``
     - largest count from the update register's load (edge 4\ *k* + 5 for an occasion in cycle *k*) to the
       landing in the NCO, taken as the first ``dac_data`` cycle that shows it less 23 (20 in the lane, 3 in the
       combiner)
   * - ``update_spread_cycles``
     - largest spread of one update's landing over the four lanes: the phase in running lanes from the edge on
       which each lane's symbol turns, the phase in stopped lanes modulo 4 from each lane's phase at the restart,
       and the delay from the first cycle at which the output leaves the model's run without that lane's delay
   * - ``loop_latency_div4_cycles``
     - ``clk_div4`` cycles from the cycle of a window's last feedback sample at the pins to the landing of the
       corrected phase; each burst of ``fb_valid`` is exactly one window

For the symbols, ``dac_data`` is turned back by the quarter turn an edge, divided by the unit, and split by
balanced ternary on I and on Q. Each lane's symbol is one of 1, j, -1 and -j, and it appears in exactly one of
them.

Results
-------

The runs below were made in Verilator on the RTL with the sync and reset rules of the section Interface (Sync and
alignment), with the cases of this generator, and repeated in the four-state simulator with the same outcome.
Every run passes.

.. list-table::
   :header-rows: 1

   * - run
     - compared
   * - ``workload``
     - 12,992 cycles
   * - ``updates``
     - 16,564 cycles, 24 loop register reads
   * - ``loop``
     - 10,304 and 12,544 cycles, 27 loop register reads, 80 capture words
   * - ``bursts``
     - 7,168 cycles
   * - ``sync``
     - 1,760 cycles six times and 2,600 once, six faulted cases up to their fault, three restarts of 1,632
       cycles and three of 1,776, 320 capture words, 21 loop register reads, resume edges on *s* + 268 to
       *s* + 272 after the flush and on *s* + 368 after a late clear
   * - ``apb``
     - 5,616 cycles, 640 capture words
   * - ``reset_core``
     - 2,720 cycles five times, five configuration fetches and 20 first beats on their edges
   * - ``reset_apb``
     - 2,720 cycles, nine first accesses on their edges, all four quarters
   * - ``reset_min``
     - 2,720 cycles four times, one first access on its edge
   * - ``reset_random``
     - 2,720 cycles
   * - ``reset_handshake``
     - 2,720 cycles, 48 first accesses on their edges, all four quarters
   * - ``reset_together``, seed 7
     - 2,720 cycles, 499 first accesses and 499 first beats on their edges, all four quarters
   * - ``reset_together``, seed 11
     - 2,720 cycles, 496 first accesses and 498 first beats on their edges, all four quarters, two first accesses
       at coincident edges not judged

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``samples_per_cycle``
     - 1.0000
     - at least 1.0
   * - ``update_latency_cycles``
     - 3
     - at most 4
   * - ``update_spread_cycles``
     - 0
     - 0
   * - ``loop_latency_div4_cycles``
     - 12
     - at most 26

The closed loop settles in the model. Carrier 2's states move by -43.18 degrees and -0.587 samples against an
analog error of +43.2 degrees and 0.6 samples, and the last 600 cycles stay within 0.65 degrees.

The rows of ``reset_together`` come from ``make bench`` at commit c4b8be3, where the thirteen runs took 14.4 s
together in Verilator (the two ``reset_together`` runs 5.5 s), after a build of about a minute on two threads.
``make sim-bench`` passed all thirteen runs at commit b99b7f4 and the two ``reset_together`` runs again at
c4b8be3, with 495 and 498 first accesses judged, since the four-state simulator draws another ``pclk`` phase from
the same seed.

Each check was seen to fail on a bad input: one flipped bit in ``expect.mem`` (one cycle reported), a wrong symbol
unit in ``probe.mem`` (the update figures fail to decode), a port stand-in kept outside the repository whose
``tready``, ``dac_valid`` and ``apb_pready`` stay high in reset (each reset check), and the reset check window
started at *h* + 3 (a ``tready`` high before edge 6 in the four-state random start, where the specification
allows it). A copy of the vectoring CORDIC with atan(2\ :sup:`-6`) one LSB low, built outside the repository,
fails the ``loop`` run at ``dac_data`` and at three ``ESTIMATE_0`` reads. The RTL from before the sync and reset
rules fails ``reset_core`` and ``reset_min`` (beats taken before the sync, the case differing after it), ``sync``
(outputs after a fault) and every other run at the ``STATUS.aligned`` read. The bench built without the lane clock
check fails every run of ``make bench``. ``make bench-fail`` keeps the other bad inputs, and each must fail with the
message named:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - failure
   * - ``bench-fail-skew``
     - ``+skew_edges=1``: every exact edge expected one edge later
     - ``reset_core`` at the first beats and at the configuration fetch, ``reset_apb`` at the first access,
       ``reset_together`` at the first access and at the first beats after both resets, ``sync`` at the faulted
       case's outputs on *s* + 4 and at the first beat after the resume. The ``sync`` log also shows the sync
       moved from *e* + 265 to *e* + 266 reading ``sync_error`` 0, a check that the target does not name.
   * - ``bench-fail-neighbour``
     - ``+neighbour_keeps_phase``: an L1 and observation receiver that ignore a sync, as the old bench did
     - ``sync`` at the case after the first out-of-phase sync
   * - ``bench-fail-restart``
     - restart cases built as if a fault let the lanes read one sample less (``--read-offset -1`` of the
       generator, written outside the repository)
     - ``sync`` at the first restart
   * - ``bench-fail-apb-release``
     - a copy of the RTL whose APB reset synchronizer keeps its first stage through ``presetn`` (mutant 11)
     - ``reset_apb`` at the first access, one ``pclk`` edge early, and ``reset_together`` at the first access
       after both resets wherever the reset push is staged on *C* + 2 rather than held to *r* + 25
   * - ``bench-fail-lane-clocks``
     - three copies of the RTL with one fault each in the lanes' clock gating: the open state held at 1 (lane
       mutant 98), a flush counter whose next value has bit 0 stuck at 0 (lane mutant 9), and no ``clk_div2``
       hold on a sync (top mutant 95, in every lane)
     - the lane clock check: ``workload`` at edge 37 (a stopped lane passed a gated edge), ``workload`` at the
       first flush (a flushing lane blocked a ``clk_core`` edge), and ``sync`` at the mid-run fault 2 edges off (a
       ``clk_div4`` period of 6 ``clk_core`` edges with 2 ``clk_div2`` edges between its ends)
   * - ``bench-fail-run-tail``
     - a copy of the RTL whose run tail lasts three ``clk_div4`` cycles (top mutant 12), so the block counts as
       running four edges longer
     - ``sync`` at the sync on *e* + 266, where the block must count as stopped
   * - ``bench-fail-update-gates``, ``bench-fail-update-fields``, ``bench-fail-side-by-side``
     - 19 faulty copies of the update gates (section Faulty copies of the update gates)
     - the update gate check, the unit bench of the update register and the side-by-side test, each with its own
       message

``make bench-fail`` holds 35 bad inputs in all.

Mutants
~~~~~~~

The sign-off command's mutant check runs the bench of the design description, ``tb/prstx_tb.sv`` without the lane
clock check, on the RTL as Yosys reads it, once for each mutant. CI runs it on both levels (``make
signoff-function``, with lock, design, bench and coverage), so a change that takes either level's score below its
bars fails CI. With these checks CI took 24 minutes on commit f4b79e7 on an idle machine, over its aim of 20, and 24
minutes on commit 4b403ef and 25 on commit bc40544, with ``make mutant-tests`` added, at the lowest priority beside
``make signoff``. The draw is fixed by the RTL, and with no mutant every run passes. The command tries to prove each
survivor equivalent to the RTL within a time limit, and replaces a proved one with a new draw. The table gives runs
``mutants_lane`` (4 minutes) and ``mutants_top`` (11 minutes), the check alone (``signoff run
signoff/prstx_lane.toml --only mutants -j 4`` and the same for ``signoff/prstx.toml``) on commit 38189f9, whose RTL,
bench files and cases are those of commit 35fc63b. Run ``make_signoff_rerun`` of commit 35fc63b caught the same
counts and left the same survivors, and so did run ``make_signoff_1_1`` of commit 2156b4d (release 1.1), whose bench
adds ``reset_together``.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught
     - proved equivalent and replaced
     - bar
   * - lane
     - all modules
     - 27 of 30
     - none
     - 26 of 30 (85%)
   * - lane
     - control logic
     - 18 of 20
     - 92, 100, 109, 112
     - 14 of 20 (70%)
   * - top
     - all modules
     - 26 of 30
     - 18, 29
     - 26 of 30 (85%)
   * - top
     - control logic
     - 17 of 20
     - 102, 106, and 92 set aside by rule
     - 14 of 20 (70%)

Run ``make_signoff_1_2`` (commit cb0020f, release 1.2, with the update fields' clock gates) catches 27 of 30 and
18 of 20 in the lane, the same survivors, and 26 of 30 and 18 of 20 at the top. At the top the survivors are 0,
16, 17 and 23 over all modules and 95 and 111 in control logic. Mutant 99 (``u_lane1.upd_strobe_q`` stuck at 1) is
proved equivalent there and replaced by a draw that the bench catches, because the copies of the update fields now
hold their values between strobes, so a lane that loads them on every edge loads the same values. A run of the
check alone on the same RTL on four cores left it a survivor (17 of 20), with 102 and 106 proved equivalent, so the
proof of 99 falls within the command's time limit in one run and not in the other. The only mutant drawn in the
changed RTL, 10 in ``prstx_update_register.sv``, is caught by ``workload``.

Run ``make_signoff_1_4`` (commit 7a60056, release 1.4) catches 27 of 30 and 18 of 20 in the lane and 26 of 30 and
17 of 20 at the top, with survivors 0, 16, 17 and 23 over all modules and 95, 102 and 111 in control logic. Mutant
102 (the reset value of ``u_config.cfg_loop_enable`` inverted) was proved equivalent and replaced in earlier runs and
in the release run ``release_1_4_top`` on the same layout, which caught 18 of 20. In ``make_signoff_1_4`` its proof
did not finish within the command's time limit, while the project's own checks ran beside it.

Run ``make_signoff_1_5`` (commit 267393a, release 1.5) catches 27 of 30 and 18 of 20 in the lane, and 26 of 30 and
18 of 20 on release 1.4's top (``prstx``), where 99 and 102 are proved equivalent and replaced. On the ECO top
(``prstx_eco``), whose mutants are drawn from the patched RTL, it catches 26 of 30 and 16 of 20, with survivors 0,
15, 17 and 23 over all modules (15 is the farrow's reset value that the other draws number 16) and 95, 99, 102 and
111 in control logic. Mutants 99 and 102 are the two whose proofs need close to the command's limit of processor
time: the same run proved both on release 1.4's top and left both undecided on the ECO top, and the release run
``release_1_5_eco`` left both undecided again, so the ECO top's figure repeated at 16 of 20 in this release's two
runs. The proof's processor time depends on its model and on the machine's speed at the moment, and not on a
setting of the project (``runs/release_1_5.rst``).

Runs ``make_signoff_2_0b`` (commit ea7175e) and ``make_signoff_2_0c`` (commit 4b403ef, release 2.0) draw from the
RTL of release 2.0, the same in both. Each catches 26 of 30 and 17 of 20 in the lane, and 26 of 30 and 16 of 20 at
the top, each level meeting its bars, the all-modules draws of both levels exactly. The lane's survivors are the
same in both runs. At the top, control mutant 100 survived in the first and was proved equivalent and replaced in
the second, whose replacement 113 survived. Lane mutants 29 and 112 lie in the gain queue, and top mutants 99 and
107 in the crossing logic of this release. Lane mutant 112 and top mutant 99 are caught by the project's own tests,
which ``make mutant-tests`` runs on a copy of ``rtl/`` with each mutant brought back (``tests/mutants``); the table
below answers every survivor of the two runs. Run ``make_signoff_2_1`` (commit bc40544, release 2.1) draws from the
same RTL and catches the same counts with the survivors of ``make_signoff_2_0c``. The release run
``release_2_1_top``, on the same RTL beside the own checks of ``make_signoff_2_1``, caught 26 of 30 and 15 of 20 at
the top, still above the control bar of 14: control mutants 100 and 104, which ``make_signoff_2_1`` proved
equivalent, survived there, and 113 was not drawn. Its lane run left the lane's survivors of ``make_signoff_2_1``.

The top's all-modules draw meets its bar exactly. Top mutant 12 (the run control's tail loaded with 3 instead of 2)
is caught by ``sync`` at the first stopped sync, which finds ``sync_error`` set, and ``make bench-fail-run-tail``
keeps a copy of it. Top mutant 5 (the delay proportional shift's bit 0 stuck at 1 in the test for a shift of 15) is
caught by ``loop``, whose closed loop uses a shift of 14, and top mutant 97 (bit 7 of the top's lane drain count
stuck at 0) by ``sync``.

Five survivors are faults of the lanes' idle gating. A stopped lane holds zeros whether its branches stop or not,
so they show at no port, and the lane clock check (section Lane clock check) catches each of them. The sign-off
command's figures stay as they are, because its runs go without that check.

.. list-table:: Survivors of ``make_signoff_2_0b`` and ``make_signoff_2_0c``
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - lane 9
     - bit 9 of ``mu_2`` times ``w3_2``, the product of the Farrow's innermost Horner step, I channel, inverted
     - none, no input reaches it. The product is rounded by adding 2\ :sup:`15` and keeping bits 16 and up, so the
       carry into bit 16 comes from bit 15 alone, and bits 0 to 14 of the product reach no register. The mutant
       is equivalent, but the command leaves its proof undecided.
   * - lane 10
     - bit 0 of the flush counter's next value stuck at 0. The count loads 254 and falls by 2, so the gates close
       about 128 cycles after ``run`` falls instead of 256.
     - caught by the lane clock check in every run (a flushing lane blocked a ``clk_core`` edge), kept in
       ``make bench-fail``. At the ports the half flush still outlasts the lane latency and the histories in
       every restart of the bench, whose cases match bit for bit.
   * - lane 22
     - the write enable of the Farrow's ``history[8]`` from ``history[7]`` stuck at 1. In reset that write comes
       after the clear and wins, so ``history[8]`` takes ``history[7]`` instead of 0.
     - none, no input reaches it. The lanes' reset spans at least two ``clk_div4`` edges with the gates open
       (*r* + 17 and *r* + 21 of the reset sequence, Clocking, section Resets), so ``history[7]`` is 0 after the
       first and ``history[8]`` after the second. A test would need a lane reset of a single ``clk_div4`` edge,
       which the reset sequence never gives. The same fault on another history word was proved equivalent in an
       earlier draw.
   * - lane 29
     - the reset value of the gain queue's copy of ``run`` inverted, so the queue leaves a reset with ``run_last``
       at 1
     - none, no input reaches it. The copy takes ``run`` on the first edge after the reset, because the queue's
       gate opens while ``run`` and its copy differ, so only a ``run`` that is high on the first edge after the
       lane's reset would lose its start. After a core reset the top holds ``run`` low at every lane pin until
       the configuration has been fetched and an occasion has been taken, many edges after the lanes' reset
       ends. A test would need the lane alone, with ``run`` high through its reset.
   * - lane 98 (control)
     - the open state of the lane clock unit stuck at 1, so the gated branches of a stopped lane never stop
     - caught by the lane clock check in every run, on edge 37 after the power-up reset (a stopped lane passed
       a gated edge), kept in ``make bench-fail``. No port shows it, because a stopped lane clocked with zero
       input holds the same zeros as one whose gates are closed. Only the idle power differs.
   * - lane 105 (control)
     - bit 5 of the flush count stuck at 1 in its decrement. The count falls from 255 to 223 and then returns to
       254, so after the first run the gates never close.
     - caught by the lane clock check in 9 of 11 runs (a stopped lane passed a gated edge after the first
       run). ``reset_random`` and ``reset_handshake`` never leave a lane stopped for 262 edges after a run. No
       port shows it, as for lane mutant 98.
   * - lane 112 (control)
     - the reset term of the gain queue's copy of ``run`` stuck at 1, so the copy stays 0 and every edge of a run
       is a start
     - caught by ``f1_gain_issue`` of the control tests (a gain written during a run reaches that run's last
       samples), kept in ``make mutant-tests``. The locked bench writes no gain during a run, so every start of
       a run loads the same gain.
   * - top 0
     - bit 2 of carrier buffer 0's fetch test, a sum of the queue count and ``arrive_q``
     - none, no input reaches it. The queue count is loaded only with 0, one valid bit or the sum of two, so it
       never exceeds 2, and with the one-bit ``arrive_q`` the sum never exceeds 3. A test would need a queue of
       three words, which no input sequence from a reset produces.
   * - top 15
     - reset value of lane 1's Farrow ``mu_2``, bit 8
     - none, no input reaches it. ``mu_2`` keeps its reset value until the first Farrow edge after a reset
       with ``reset`` low, which after the gates close at the first ``clk_div4`` edge past the release can be
       the first edge of the next run. The only product that reads ``mu_2`` multiplies it by ``w3_2``, which
       the same reset clears and the same edges load, so that product is 0 whenever ``mu_2`` holds its reset
       value, and ``mu_3`` takes the value on to a product with ``a2_3``, also 0 then. The command proved it
       equivalent in two earlier runs and leaves it undecided in these.
   * - top 17
     - atan(2\ :sup:`-6`) one LSB low in the vectoring CORDIC, only where the entry is subtracted
     - none, no input reaches it. Every vectoring operation adds or subtracts each of the sixteen table entries
       once, starting from 0 or half a turn, and eight entries are odd, so the angle before rounding is always
       even. The mutant raises it by one where the entry is subtracted, and rounding half up by 4 bits changes
       only from a remainder of 7 modulo 16, which an even angle never has. The same entry one LSB low where it
       is added lowers the angle from a remainder of 8, the point on which the open-loop windows of ``loop`` are
       placed (the CORDIC copy above).
   * - top 24
     - bit 5 inverted in the zero test that lets lane 2's flush counter count down. From 0 after a reset the
       count wraps to 255 and stops at 32, which the test for ``gate_open`` still sees as running, so lane 2's
       gates never close.
     - caught by the lane clock check in every run, on edge 37 after the power-up reset (a stopped lane passed
       a gated edge). No port shows it, as for lane mutant 98. The earlier answer, gates closing 32 cycles
       early, took the change in both zero tests, but the draw has it only in the one that guards the
       decrement.
   * - top 95 (control)
     - lane 1's ``clk_div2`` hold on a sync pulse removed, so a sync that finds the count at 1 with the gates
       open passes one more ``clk_div2`` edge
     - caught by the lane clock check in ``sync``, at the mid-run fault 2 edges off (a ``clk_div4`` period of 6
       ``clk_core`` edges with 2 ``clk_div2`` edges between its ends), kept in ``make bench-fail``. No port
       shows it. The extra edge needs an applied sync while the lane's gates are open, which the top always
       treats as a fault, because it counts the lanes as running until 264 cycles after ``run`` falls. The
       combiner then drops the lane outputs until the flush, which clears the repeated sample, has ended. The
       first sync after a core reset finds the gates closed, and the sync of the reset sequence comes while
       every register is held in reset.
   * - top 99 (control)
     - bit 0 of lane 0's ``DELAY`` in the reset values that the APB side loads with the push after a core reset
       set, so the push carries a delay of 1
     - caught by ``table`` of the core reset bench, which compares the core side's copy with the APB registers
       after each core reset ("the first at 0108 holds 00000001, written 00000000"), kept in ``make
       mutant-tests``. The locked bench never reads the copy back after a core reset.
   * - top 100 (control)
     - lane 1's update strobe port register stuck at 1, so the NCO and delay registers load the update port
       registers on every edge
     - none, no input reaches it. The update register, the per-lane update register and the lane's port
       registers move each value together with its strobe, so the update port registers change only on the
       edge on which the strobe rises with them, and loading on every edge gives the same values on the same
       edges. The command proved it equivalent in an earlier run and leaves it undecided in these.
   * - top 104 (control)
     - the reset value of ``u_config.cfg_loop_enable`` inverted, so the core side's copy of the loop enable is 1
       from a core reset until the copy after the fetch
     - none, no input reaches it. Until that copy no lane runs, because a run needs a commit and the core side
       serves a commit only after the copy, which loads the enable from the APB registers. The enable meets
       only ``lane_running`` and ``run_active``, both 0 then, and the cancel of the loop's work in flight, of
       which there is none after the reset. The command proved it equivalent in ``make_signoff_2_1`` and left it
       undecided in ``release_2_1_top``; release 1.4's draw held the same fault as mutant 102.
   * - top 107 (control)
     - the term ``(state == IDLE) && request`` of ``u_config.command_sample``'s enable inverted, so the core side
       takes its first take of the command on the staging edge, together with the second, instead of on the edge
       before
     - none in a zero-delay run, and no test yet. The two takes then agree on every command, so the compare
       guards nothing, but a request's fields are stable for two edges before the core side sees the request,
       and an APB reset that changes them after the first take also withdraws the request, after which the push
       of the reset values follows (Interface, section What each reset does). The loss shows only where the two
       registers take the same mix of a command that changes at the staging edge. In the crossing test each
       changing bit of the two takes agrees by chance, so such a mix needs every changing bit to agree, which
       the trials of ``withdraw`` did not reach on the copy (300 trials, seeds 1 and 2, all passed). The answer
       rests on that run and on this reasoning.
   * - top 113 (control)
     - ``update_request`` left out of the loop's busy term, so the loop branch can stop while the request is high
     - none at the ports. The input sequence that reaches it is a window whose last feedback sample comes so
       close to the end of the observed lane's run that its update is committed after the run has ended, with
       no capture, read or commit arm pending. The branch then stops with the request high, and in every
       ``clk_div4`` cycle the update register reloads that carrier's phase and delay with the values that it
       already holds, and the lanes reload an unchanged fcw, offset and delay. A commit needs an arm first,
       which opens the branch and clears the request before an occasion can load, and the block counts as
       running for 264 cycles after the run pins fall, far longer than the loop's latency, so the sync rule is
       unchanged too. Only the number of update strobes differs, which no port shows.

The five gating faults were applied by hand to copies of the RTL under ``build/bench/fail/``, top mutants 24 and 95
in every lane, and the eleven runs that the bench had before ``reset_together`` were run on each in Verilator. Lane mutants 10 and
98 and top mutant 95 are the copies of ``make bench-fail-lane-clocks``. The four-state simulator's ``sim-bench``
fails on the copies of lane mutant 98 (``workload``, ``sync``) and top mutant 95 (``sync``) as well.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs failed
     - first failure
   * - lane 10
     - 11 of 11
     - a flushing lane blocked a ``clk_core`` edge
   * - lane 98
     - 11 of 11
     - a stopped lane passed a gated edge, edge 37
   * - lane 105
     - 9 of 11
     - a stopped lane passed a gated edge, 262 edges after the first run
   * - top 24
     - 11 of 11
     - a stopped lane passed a gated edge, edge 37
   * - top 95
     - ``sync`` alone
     - a ``clk_div4`` period of 6 ``clk_core`` edges with 2 ``clk_div2`` edges

Top mutants 0 (in all four buffers) and 17 were applied by hand in earlier changes and passed every run. The
answers for lane mutants 9, 22 and 29 and top mutants 0, 15, 17, 100, 107 and 113 rest on those runs and on the
reasoning above, not on a finished proof. The draws of earlier releases numbered the same changes otherwise: lane
9, 10 and 22 were 8, 9 and 21, top 15, 24, 100 and 113 were 16, 23, 99 and 111, because the draw follows the RTL's
text.

Coverage
~~~~~~~~

The sign-off command's coverage check over all eleven runs passes with 98.2% of lines (1,378 of 1,403) and 96.9% of
branches (540 of 557) in run ``make_signoff_final`` (commit eda181e). With ``reset_together`` as a twelfth run it
gives 98.4% of lines (1,380 of 1,403) and 97.1% of branches (541 of 557) in run ``resets_top`` (commit c4b8be3,
the command's lock, design, bench and coverage checks alone), and the same in run ``make_signoff_1_1`` (commit
2156b4d). What is not reached there:

- the APB side's retry of a read answer that is not valid or not equal twice, and the default arms of its read
  and write decoders
- the core side's withdrawal of a capture read by a reset or by a falling request
- the core side's test for a command that changed after it was staged. The APB side changes a held command only
  on a ``pclk`` edge, and the next one after the request comes long after the core side has acted, unless the core
  side is held in reset while the request waits and an APB reset then clears the command within one ``clk_core``
  cycle of *r* + 25.
- the loop's clamp of ``cfg_loop_delay`` above 1,535, which the APB side never passes on
- the loop filter's saturation of the delay state at its top, and the reference path's positive saturation of a
  4-bit sample
- the second entry of the reference path's capture queue

Run ``make_signoff_1_2`` (commit cb0020f) gives 98.4% of lines (1,383 of 1,406) and 97.0% of branches (543 of
560), and adds one branch not reached: the load enable of the per-lane update copies (``else if (update_load)``
in ``prstx``). Their gate opens only with ``update_load`` or in reset, so the enable is
low on a passed edge only in scan mode, which the bench does not enter.

Cheap gains are a carrier at full scale while it is observed (4-bit saturation), a delay state pushed past
8 samples with the delay integral term on, and a ``GAIN_0`` write waiting for a core reset to end with
``presetn`` asserted so that its first ``pclk`` edge falls just after *r* + 25.

Netlist checks
--------------

The sign-off command runs every entry of this bench on the synthesized and on the final netlist of each level, from
three random start states and from all ones. All eleven entries pass on both netlists in the sign-off runs of both
levels (Sign-off, section Results, run ``make_signoff_final`` at commit eda181e), with the bench and the RTL of
that commit, so the bench with the sync and reset rules has run on both netlists. All twelve entries, ``reset_together``
among them, pass on both netlists of both levels in run ``make_signoff_1_1`` (commit 2156b4d, 24 of 24 items at
each level), and again in run ``make_signoff_1_2`` (commit cb0020f) with the update fields' clock gates.

The project's own netlist checks, a scan shift through every chain and a four-state reset run that judges
every control output, are described with their results in Sign-off, section Netlist simulation of scan and reset.
They are run by ``make check-sim``, and ``make signoff`` runs them after the sign-off command. The reset run
(``tb/reset``) sends a sync 28 edges after every release of ``rst_n``, so that with ``+offer`` ``tready`` follows
the buffers again. It passes on the RTL in the four-state simulator, with and without ``+offer``, and on the final
netlists in runs ``make_signoff_final`` and ``make_signoff_1_1``.

Scan capture check
~~~~~~~~~~~~~~~~~~

The update gates take ``scan_en`` as test enable, so that a scan test sees their enables in capture. ``make
check-capture`` (``mk/capture.mk``) shows that it does. It runs a capture on the top's final netlist with the lane's
final netlist, in scan mode with every functional input quiet, in five copies. One copy is fault-free. In the other
four the ``ENA`` pin of one gate's cell is forced, to 0 or to 1. ``scripts/capture_faults.py`` traces every chain of
the netlist from ``scan_out`` back to ``scan_in`` through buffers, inverters and lockup latches, checks the lengths
against the stitch logs, and writes two loads:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - load
     - registers
   * - open
     - a pending loop update for lane 0 (``update_request`` 1, ``update_carrier`` 0, ``update_phase`` and
       ``update_delay`` 0) in a cycle with ``div_count`` 0, ``load_q`` 1, ``reset_top`` and ``armed_q`` 0, every
       update field 1 and every copy 0. Both enables are 1, and each gated register that loads would take the
       complement of its loaded value.
   * - closed
     - the same with ``div_count`` 1 and ``load_q`` 0, so that no load condition holds and both enables are 0. A
       gate stuck at 1 then passes an edge on which every gated register must hold its value.

The bench (``tests/checks/capture``) shifts in the open load, applies one capture edge with ``scan_en`` low, shifts
the open capture out while the closed load goes in, applies the second capture edge and shifts that out. Every
unload bit of each faulty copy is compared with the fault-free copy, and the script maps each difference back to its
register. The verdict also requires the fault-free ``ENA`` of both gates to be 1 at the open capture edge and 0 at
the closed one, and no difference before either capture edge. The check passes when an enable stuck at 0 changes at
least one bit with no bit unknown, and an enable stuck at 1 changes none. The open load alone cannot show a gate
stuck at 1, because both enables are already 1 there. A broken pattern or a bench that does not finish fails the
check.

``make check-capture-fail`` runs two bad inputs, each of which must fail with its own fault:

- a copy of the netlist whose fields' gate has its test enable (``SE``) tied high, so that it passes the capture
  edge whatever its enable is, as both gates did with ``scan_mode`` as test enable in release 1.2
  (``fail_test_enable_high``). The stuck-at-0 fault of that gate must then leave every bit unchanged.
- a copy in which ``u_update.phase_q[0]`` and ``upd_phase[0]`` take their own ``QN`` as ``D`` and so toggle on every
  edge that reaches them, as if the gate alone decided their load (``fail_no_hold``), which must fail on the
  stuck-at-1 faults

.. list-table::
   :header-rows: 1

   * - scan capture, bits that differ
     - release 1.4 (run ``make_signoff_1_4``)
     - release 1.3, ECO netlist (run ``make_signoff_1_3``)
   * - fields' gate ``ENA`` stuck at 0
     - 56
     - 56 (``u_update.phase_q[31:0]`` and ``u_update.delay_q[23:0]``, lane 0's phase and delay)
   * - copies' gate ``ENA`` stuck at 0
     - 352
     - 352 (every bit of ``upd_fcw``, ``upd_phase`` and ``upd_delay``)
   * - either gate's ``ENA`` stuck at 1
     - 0
     - 0

The 56 bits are the only fields that the open load's loop update writes. The other 296 fields hold through their own
load enables and show no difference with the gate blocked either. Release 1.3 ran the same capture on its ECO netlist
and on release 1.2's (``make eco-capture``). Since release 1.4 it runs on the top's own netlist.

Layout checks
-------------

``make signoff`` also runs three checks of the project on the routed layouts. Each reads layouts that are already
built and never builds one.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - make target
     - check
   * - ``check-spares-prstx_lane``, ``check-spares-prstx``
     - every spare cell of the final layout against the plan of Floorplan and placement, section Spare cells
       (``mk/spares.mk``, ``scripts/check_spares.py``). It writes the level's list of spares (``spares.csv``) only
       when it passes. CI runs the same check on both placed levels with the floorplan check.
   * - ``check-spares-fail``
     - the 15 bad inputs below
   * - ``noise-scan``
     - the router's noise analysis on both routed levels at SS and FF, four runs (``mk/noise.mk``)
   * - ``noise-scan-fail``
     - the lane's run at FF without its extraction, which must fail on the missing file
   * - ``sram-hold-trace``
     - the hold paths into every SRAM input of the routed top at FF (``scripts/sram_hold_trace.tcl``)

The spare check fails on a spare output that is connected, an input that is not on its cluster's tie net at the
planned level, a spare on a scan chain or named in the stitch log, a missing cluster or a changed mix, a cell more
than 8 um from its cluster's centre, a register or clock gate farther from every cluster than the plan allows (20 um
in the lane, 35 um at the top), and spare cells outside 1% to 2% of the placed cells. A file that cannot be read, a
missing section or a line that cannot be parsed fails it too. The bad inputs are edited copies of the lane's final
layout and stitch log. Each must fail with its own fault, which the unedited layout must not show.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - case
     - edit
     - must fail with
   * - ``output``
     - the output of ``spare_01_invx2_0`` joined to net ``run``
     - ``spare_01_invx2_0/Y drives net run``
   * - ``input``
     - input ``A`` of ``spare_01_nand2x1_0`` taken off its tie net
     - ``spare_01_nand2x1_0/A is not connected, planned on spare_01_high``
   * - ``chain``
     - ``D`` of ``spare_01_dffhqnx1_0`` moved to the first net that reaches a scan input
     - ``spare_01_dffhqnx1_0/D is on scan chain net``
   * - ``chain_log``
     - a stitch log line that puts ``spare_01_dffhqnx1_0`` on chain 0
     - ``stitch log line N names spare_01_dffhqnx1_0``
   * - ``cluster``
     - every cell and both tie nets of ``spare_02`` removed
     - ``cluster spare_02 is missing``
   * - ``moved``
     - every cell of ``spare_04``, which serves the lane's south-east corner, moved to its south-west corner
     - ``N of M registers are farther than`` the planned distance
   * - ``spread``
     - ``spare_00_tie_low`` moved to the lane's south-west corner
     - ``spare_00_tie_low lies N um from the centre of spare_00``
   * - ``other_tie``
     - input ``A`` of ``spare_01_nor2x1_0`` moved to the low tie net of ``spare_02``
     - ``tie net spare_02_low reaches spare_01_nor2x1_0/A outside cluster spare_02``
   * - ``level``
     - input ``B`` of ``spare_01_nand2x1_1`` moved to the low tie net of its own cluster
     - ``spare_01_nand2x1_1/B is on net spare_01_low, planned on spare_01_high``
   * - ``tie``
     - ``spare_01_tie_high`` removed
     - ``tie cell spare_01_tie_high is missing``
   * - ``mix``
     - ``spare_01_bufx4_0`` made a ``BUFx2``
     - ``cluster spare_01 differs from the plan``
   * - ``share``
     - limits of 0.1% to 0.2% in place of 1% to 2%
     - ``spare cells are N % of the placed cells, outside 0.1 % to 0.2 %``
   * - ``line``
     - a spare component whose placement cannot be parsed
     - ``component spare_99_nand2x1_0 at line N has a placement that cannot be parsed``
   * - ``section``
     - the ``NETS`` section removed
     - ``has no NETS section``
   * - ``file``
     - a stitch log that does not exist
     - ``cannot read stitch log``

Each noise scan run works on a scratch copy of a routed level's database with the extraction of its eco stage. It
tries the router's repair against switching neighbours and takes it back, so the copy is never written, and it is
deleted afterwards. The kit's extraction rules hold one corner, so the flow writes one extraction of each level, and
the runs at SS and FF read the same one. A run names every net that a neighbour could flip, with its driver, length,
coupling and the pins that it reaches, and the lane's ports count as block pins there. The summary of the four runs
fails when a net is named ahead of a set or reset pin, a clock gate enable or a block pin, or when the router counts
such nets without naming them. A run fails as well when its extraction is missing, a section of the report is absent
or a line of the repair cannot be parsed. The sign-off command times without crosstalk.

The SRAM hold trace sorts every SRAM input pin of the routed top by class (address, write data, write enable, chip
enable, byte mask) and gives its worst hold path at FF with the launching register, that register's clock arrival
against the SRAM's clock pin, its distance and the hold cells on the way. It reads the final database and the
extraction of the top's sign-off run. It is a report and judges no limit. It fails only where a pin cannot be traced
(an input of no class, no hold path at FF, a path captured by another clock or started elsewhere than at a
register), and it has no bad input.

Not checked
-----------

- Only carrier 2 is observed in the closed loop. The open-loop bursts observe all four carriers and drive carrier
  0's phase state through half a turn.
- The landing edge of a delay update is seen only through the Farrow, so ``update_latency_cycles`` comes from
  the phase. A stopped lane's landing is measured modulo 4.
- The exact ``pclk`` timing of APB accesses other than the first after each reset and the clear of a sync fault.
- ``scan_shift`` and the scan chains, which the netlist checks above cover.
- A sync sampled during a core reset before edge *r* + 24, or on the edge of the ``rst_n`` release itself.
- An occasion or feedback sample driven on the neighbours' last edge before a sync, which the specification
  loses, a window whose last sample came before a fault, an armed commit over a fault, a second sync or fault
  while ``sync_error`` is set, and a clear that meets a new fault.
- A reset alone in each cycle of a read, a push or a fetch, and either reset or both in each cycle of a
  ``COMMIT``, ``CAPTURE`` or ``STATUS`` clear write or a capture read, so the rule that a commit or release
  takes effect at most twice.
- A write, commit, release or clear in flight across a core reset that answers the configuration fetch in place of
  a push (Interface, section Crossing edges). ``reset_together`` covers the reset push that answers it.
- Seed 11 of ``reset_together`` in the sign-off command's runs, which take at most twelve entries.
