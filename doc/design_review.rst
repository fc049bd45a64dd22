Rigaudon-LTA design review
==========================

Before design work the plan was checked by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Every fault below was shown with its failing case, and the plan was changed to fix
it. No requirement was eased. A second round on the changed plan found S1 to S4.

The tests are the testbench runs (``test=...``), the formal proof of the lane, the model tests under
``model/``, our own sign-off scripts and the flow checks. An entry is closed when its test passes in a full
run. The final state is that of the final sign-off run (``make signoff`` from a clean checkout of sources
f0b2c56, runs record "Final sign-off run") for the testbench, sign-off and the own checks, and of CI on the
release commit, whose sources differ only in documents, for the model tests, the lane proof and the
floorplan check. Every entry's test passes there.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 28 18 8

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - final state
   * - R1
     - high
     - A receiver that raises ``rec_tready`` only after it sees ``rec_tvalid`` (legal AXI4-Stream)
       deadlocks a normalizer that stalls on a registered copy of ``rec_tready``, because the first record
       never reaches the empty output register. A one-entry output register also loses a record when
       ``rec_tready`` first falls.
     - Two-entry skid slice. The normalizer advances on the slice's own full flag, and the drain reads
       only against credits for the record FIFO.
     - ``test=tvalid_wait``, ``test=backpressure``, every record compared with the model
     - passes
   * - R2
     - high
     - A zero sum with a nonzero count (the imaginary sum of every autocorrelation cell) has a leading-zero
       count of 24, which gives an exponent of 122 or 123 and a field of 0.03125 or 0.0625 instead of +0.
     - A zero flag from the normalize stage forces the field to +0. The result range is stated as 0 or
       2\ :sup:`-16` to 2\ :sup:`23`.
     - ``test=autocorrelation``, model tests (zero sums)
     - passes
   * - R3
     - medium
     - Quotient bits with no sticky bit: sum 1, count 3 rounds a false tie to even and gives
       ``0x3EAAAAAA`` instead of ``0x3EAAAAAB``, about one record in eight one unit low.
     - A sticky bit from the final remainder, rounding to nearest even, and the no-tie argument stated in
       the interface note. The quotient width is set by S3.
     - model tests (listed quotients and 200,000 random pairs against integer rounding), ``test=workload``
       compares records bit for bit
     - passes
   * - R4
     - medium
     - Event counters clocked by ``csr_clk`` see every other ``clk`` edge, so a dump of 512 records counts
       256, and the product and overrun counts are halved.
     - Counters run on ``clk`` in ``lta_counters`` beside their sources, and the register block only reads
       them.
     - ``test=counters``, ``test=workload`` counter reads against the model
     - passes
   * - R5
     - high
     - The Yosys ``clockgate`` pass skips a flop whose synchronous reset has priority over its enable, so
       with a reset on every flop nothing is gated. Coding the reset inside the enable then leaves a control
       register at its power-up value through ``rst_csr_n``. Inferred gates have their test pin tied to 0,
       which stops shift for a flop whose enable is low.
     - Only control state has a reset. Gated control flops use enable = en or reset. A script after
       synthesis connects every gate's test pin to ``scan_en``.
     - ``test=resets``, four-state start-up simulation, scan flush simulation through every chain (with a
       gate whose enable is low), share of gated flops in the synthesis report
     - passes
   * - R6
     - high
     - ``rec_tready`` low for 600 cycles during a dump is legal. The dump then ends near cycle 1,136, a legal
       tag at 1,024 is accepted, and its sum is written about 117 cycles after acceptance against the limit
       of six.
     - Overrun hold: ``prod_ready`` falls shortly before ``INT_LENGTH`` while the previous dump is
       unfinished, and the cycles are counted. Only an illegal short integration holds a beat.
     - ``test=backpressure`` (no loss, no doubling, ``OVERRUN_CYCLES`` checked), ``formal/lta_lane``
       (acceptance to write at most six cycles)
     - passes
   * - R7
     - high
     - A north-to-south stack of four upright lane blocks needs 146 um with halos. A core of 98 x 137 um
       (5,000 um\ :sup:`2` of cells) cannot hold it, and the macros cannot be placed.
     - The arrangement is chosen by a rule from the measured core, and the cell area comes from the first
       synthesis.
     - floorplan check at the chosen ``NUM_LANES`` (five lanes placed in three rows, check passes)
     - passes
   * - R8
     - medium
     - A channel of 16 um leaves 403 um\ :sup:`2` of rows after the 2 um halos, against 315 to 700
       um\ :sup:`2` that a lane's accumulate logic, scan flops and macro hold buffers need.
     - Channel width from the lane's synthesized area at 60% row density plus the halos.
     - floorplan check (channel width), channel utilization in the placement run record
     - passes
   * - R9
     - high
     - A bank clock behind its own small ICG and connected after the tree is built leaves 50 fF on the gate
       (46 fF allowed, about 385 ps of slew against 60 ps at the clock pin), puts the macro clock about
       125 ps late, and needs about ten hold buffers on each of 640 macro inputs.
     - Bank clocks are not gated. An idle bank is held by ``ren_in`` and ``wen_in``, and each bank's clock
       pins hang on the lane's register tree through one strong leaf buffer counted in the tree plan.
     - sign-off timing (clock-pin slew and skew at the macros), hold buffers per macro in the run record
     - passes
   * - R10
     - medium
     - With the tag read only on valid beats, parity 0, then a whole integration of tag 1 with nothing
       valid, then tag 0, gives no swap: integration 8 is added into integration 6 and the numbering slips.
     - ``prod_tag`` is sampled in every slot, and an empty integration gives a full dump of zero-count
       records.
     - ``test=empty_integration``, model tests (empty integration)
     - passes
   * - R11
     - medium
     - Saturating 32-bit rate counters stop after 4 s at one product per cycle, and only a reset clears
       them.
     - Rate counters wrap, error counters saturate, and ``COUNTER_CLEAR`` clears all.
     - ``test=counters`` (a rate counter loaded near the top wraps, an error counter saturates), model tests
     - passes
   * - R12
     - low
     - Scan outputs have a budget only in shift mode, so in ``func`` the last flop of each chain drives an
       unconstrained output.
     - Scan outputs get an output delay in ``func`` too.
     - ``signoff --early``, sign-off timing (constrained check in ``func``)
     - passes
   * - R13
     - medium
     - ``csr_clk_phase`` at 755 ps against ``clk`` leaves about 160 ps inside the block, too little for a
       flop, a buffer and its wire with clock offset.
     - Timed against ``clk`` with the 613 ps budget of ``prod_ready``, from a flop at the pin.
     - sign-off timing (port budgets in ``func``)
     - passes
   * - S1
     - high
     - The divider's phase and gate were reset by the register reset, so a register reset of the block
       alone stopped ``csr_clk_phase`` and froze the clock enable of an interconnect that was not in reset.
     - The phase is held at 0 and the gate held open only while both synchronized resets are asserted.
       Each reset alone leaves the phase toggling.
     - ``test=resets`` (each reset alone and both, in mid-traffic, with an access in the first cycle after
       each)
     - passes
   * - S2
     - high
     - With the ``csr_*`` port delays referenced to the gate output, the tree latency after the gate is not
       counted, so a hold miss at the register flops on an AXI4-Lite input path is hidden.
     - The SDC sets the ``csr_*`` delays with ``at_mean_arrival`` against the mean arrival at the register
       flops, not at the gate output. The first full sign-off run shows it on an input hold path
       (``csr_wdata[16]``: input delay taken at 291 ps at SS, the flop's clock at 320 ps) and on an
       output path against the same reference (runs record "First full sign-off run").
     - sign-off timing (port budgets and hold in ``func``)
     - passes
   * - S3
     - medium
     - 25 quotient bits (weights 2\ :sup:`0` to 2\ :sup:`-24`) leave no round bit when the quotient is
       below 1. 1/3 must round up to ``0x3EAAAAAB`` and 9/11 must round down to ``0x3F51745D``, yet both
       show the same significand pattern with the sticky bit set, so no rule can round both right.
     - 26 quotient bits and a sticky bit.
     - model tests (1/3, 9/11 and the random set)
     - passes
   * - S4
     - high
     - At five lanes neither arrangement fits: a stack of five upright blocks needs 184 um with halos, and
       a row of three lane blocks is wider than the core.
     - The floorplan script checks both row width and stack height of each arrangement and adds a
       three-row arrangement. Which arrangement is used follows from the measured core at the chosen
       ``NUM_LANES``.
     - floorplan check at the chosen ``NUM_LANES`` (five lanes placed in three rows, check passes)
     - passes
   * - S5
     - medium
     - The register port's ready outputs were formed from the register reset synchronizer, a ``clk``
       flop, so the path to the pins had one ``clk`` period against a 755 ps output budget, about 160 ps
       inside the block.
     - The register block keeps its own copy of the synchronized reset, taken at every csr edge, and forces
       its readies, valids and responses inactive from that copy. Every path to its pins starts on
       ``csr_clk``. The interface note states the one-csr-edge delay.
     - ``test=resets`` (reset copy model, transfers at the setting edge), sign-off timing (port budgets)
     - passes
   * - S6
     - medium
     - Sign-off on the routed block showed the accumulate loop as the worst setup path: the registered
       forward select drove all 64 operand bits through an inverter and one BUFx3 at fanout 29, about
       400 ps of the 943 ps cycle, on the loop that is the block's main timing risk.
     - The select is registered once per field (real, imaginary, count), and synthesis keeps the copies.
     - lane proof, lane unit test, testbench, mutants and coverage on the new RTL; runs record "Forward
       select per field"
     - passes
   * - S7
     - medium
     - The Liberty view of release 1.0 put the hold requirement of ``csr_araddr[6:0]`` 2.2 to 4.3 ps below
       the block's, against its 2 ps tolerance, and a chip timed with it would not see a hold miss of
       that size. Placement had left these pins' buffers 38 um from the pins, and the view lumps the
       pin net (6.3 to 7.9 fF) onto the driver.
     - A bound of 3.4 fF on every pin net (specification, "Port buffers"), met on release 1.1 by a
       boundary ECO on release 1.0's database that moves the 14 buffers over it beside their pins.
     - ``make views-check`` on the ECO database, ``make eco-check``; runs record "Boundary ECO"
     - passes on release 1.1

Release 1.2 plan
----------------

The plan of release 1.2 (specification, "Power and area recovery") was checked against the records of
releases 1.0 and 1.1 and the installed flow scripts before work began. Each finding below names the run or
test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - P1
     - high
     - Delaying the early gate of each lane's input registers to close their transfers into the fetch
       registers delays the product port registers too, by up to 50 ps at FF, so ``prod_*`` hold falls as
       much and the port registers can leave the 47.2 ps bar. In the normalizer one enable gates a whole
       stage, so delaying it costs setup on that stage's subtract.
     - Late branches are made earlier before early ones are delayed, and a delay is kept only if SS setup
       on every path its branch launches stays above the floor. The port-register gates are left out, and
       the port registers keep a margin inside the bar (40 ps).
     - per-gate latency before and after, runs record "Power and area recovery"; sign-off ``clocks``
     - passes: no branch delay kept; product registers 34.6 ps from the mean at SS
   * - P2
     - high
     - The flow passes one hold margin and repairs with SS and FF loaded together. Release 1.0's flat
       10 ps left ``scan_in[0]`` at +0.1 ps at SS, and only the ECO's hold cell met the 2 ps port floor.
       The kit's hold cells are on its dont-use list.
     - One margin, from the flow's measured gap to sign-off (9 ps). Port paths are repaired to 2 ps plus
       that margin by a flow step that times one corner per session. No ``HB*`` cells.
     - ``make r12-check`` (port hold per mode and corner on the 1.2 database); sign-off hold
     - passes: every port path at least 8.39 ps; sign-off hold +7.0 ps
   * - P3
     - high
     - A recovery floor of the setup goal plus the mean stage optimism leaves many paths where the
       global-route spread (8.2 ps) puts the worst under the goal. Recovery after placement lowers the
       worst endpoints against an unchanged placement database and raises the placement optimism past the
       25 ps bar.
     - Floor at the goal plus three standard deviations of the stage's estimate error: 63.0 ps on the
       placement estimate in the clock-tree stage, 46.5 ps on the global-route estimate. Recovery runs in
       both stages, each time ahead of the database that the stage-margin check reads for that stage, and
       that check passing is its exit gate. On the first clean run recovery ran at global route only, and
       the clock-tree stage read +61.9 ps.
     - ``checks/stage_margins.py`` on the 1.2 run; sign-off setup against the goal
     - passes: placement +5.5, clock tree +11.2, global route -39.5 ps; sign-off setup +38.0 ps
   * - P4
     - high
     - The flow's power recovery runs after the global-route repair with no hold repair after it, while a
       downsized cell speeds its driver's other loads and FF hold is +2.7 ps. On a routed database a
       resized cell changes footprint, and rerouting touched the whole block and missed corner spacing.
     - Recovery runs before the stage's last slew, setup and hold repair, and no recovery runs on the
       routed database.
     - sign-off hold at SS and FF in both modes; router violations and sign-off ``routing`` on the 1.2 run
     - passes: sign-off hold +7.0 ps at FF, +16.5 ps at SS; no router violation, routing passes
   * - P5
     - high
     - A flow variant only renames result folders. Changing the shared configuration, hooks, margin file
       or platform for 1.2 would change the base build, and the boundary ECO would no longer apply to it.
     - Release 1.2 has its own configuration, hooks, margin file and platform folder in ``flow/r12``.
       Release 1.1's inputs stay as released, and a CI step fails when one differs.
     - CI step ``release_inputs`` (``base_inputs`` up to release 1.2); ``make signoff-1.1`` builds release
       1.1 with its ECO. Both are outside the build and CI from 1787206 on, since the lane-enable fix
       changes the RTL of every release, and they run at 1772475.
     - passes: the CI step on every landing of this release; ``make signoff-1.1`` in a clean checkout of 106b54e gave SIGNOFF PASS for release 1.0 (29 checks) and its ECO (30 checks), ``make eco-check`` and the own checks 9 of 9, and ``make views-check`` on release 1.1's views

Four-lane derivative plan
-------------------------

The plan of the four-lane derivative (specification, "Four-lane derivative") was checked against the
project at release 1.2, and the plan was changed to fix each finding. The check also worked through the
floorplan rule at four lanes (a core of about 91 x 127 um rejects the stack and takes two rows), the 162
west pins, the hook scripts' name patterns under a wrapper top and the workload's count at four products
per cycle, and found no fault there. No requirement was eased. Each finding below names the run or test
that covers it. The results are from the release run of release 1.3 (runs record "Four-lane derivative").

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - D1
     - high
     - The testbench fixed five lanes and the ``rigaudon_lta`` top, was locked for the recovery work and
       was an input of release 1.1 in CI's release-input step. The bench define that the derivative needs
       would fail the lock and that step on its first landing.
     - The testbench takes the lane count and the top from bench defines, with five lanes and
       ``rigaudon_lta`` as the default. Its lock is lifted, since the recovery work is released, and the
       testbench and model leave the release inputs. The five-lane bench, coverage and mutants keep running
       on release 1.2's configuration, which shows that the five-lane runs are unchanged.
     - CI steps ``r12_signoff_function`` (``signoff/rigaudon_lta_r12.toml``) and ``l4_signoff_function``
       (``signoff/rigaudon_lta_l4.toml``), each with lock, design, bench, mutants and coverage
     - passed: both CI steps in a dry run of 2422be3, and both sign-off runs of the release run (four lanes 30 of 30 and 20 of 20 mutants, five-lane figures unchanged)
   * - D2
     - high
     - The release-input step failed on any file added under ``rtl/``, ``flow/scripts``, ``flow/synth``
       or ``flow/constraints``, so ``rtl/rigaudon_lta_l4.sv`` alone would fail CI although no five-lane
       file changes.
     - The step checks the files that the builds of releases 1.1 and 1.2 read (their RTL list,
       constraints, flow configuration, kit set-up, synthesis and hook scripts) against their releases. A
       changed file still fails, and the step is seen to fail once on a changed file.
     - CI step ``release_inputs`` (``tests/release_inputs.py``) on every landing up to 1772475, and its
       failing case recorded once
     - passed: the step fails on a changed release file and passes with unrelated files added (runs record "Four-lane derivative")
   * - D3
     - medium
     - The start-up and scan-flush benches instantiate ``rigaudon_lta``, the GDS read-back expects that top
       cell, the view scripts fix the block's name, and the two products' views would share file names. The
       derivative's own checks and views would fail or carry the wrong name.
     - Checks, surveys and view scripts take the top's name from the product. Each product has its own
       views folder, with the LEF macro and the Liberty cell named after its top.
     - own checks and ``make l4-views-check`` on the derivative's database; the same scripts on release
       1.2's database, with its results unchanged
     - passed: 9 of 9 and views-check on the derivative's release run, and release 1.2's database with its results unchanged
   * - D4
     - high
     - Every sign-off design entry sits in ``signoff/rigaudon_lta.design.toml``, which names the
       five-lane design JSON and cannot be overridden. Under the wrapper the crossing targets
       ``u_core_reset.stage1`` and ``u_csr_reset.stage1`` match nothing, and ``rec_tdata[89]`` is a
       constant output that is not allowed.
     - The derivative has a design file of its own, with its design JSON, the crossing targets under
       ``u_core.``, ``rec_tdata[89]`` on the constant-output list with its reason, and feed points from its
       own layout.
     - ``signoff run signoff/rigaudon_lta_l4.toml`` (crossings, structure, ir)
     - passed: SIGNOFF PASS on the derivative's release run
   * - D5
     - medium
     - ``checks/run_all.sh`` fixes the results folder to ``rigaudon_lta/$VARIANT`` and gives a database,
       platform and margin file of their own only to ``eco`` and ``r12``. For another product the RC and
       stage-margin checks fall back to release 1.0's layout and report its figures.
     - The results folder, platform and margin file are passed per product, and each check fails when the
       database that it reads is not the run under test.
     - own checks on the derivative's run, and once on a mismatched database, where they must fail
     - passed: 9 of 9 on the derivative's release run, 0 of 9 on release 1.2's database given as the derivative's
   * - D6
     - medium
     - The derivative's outline has no goal in its locked limits, although the outline joins the limits at
       RTL freeze.
     - Its sign-off configuration carries the goal ``die_area_um2`` at most 12,516 um\ :sup:`2`, derived in
       the specification from its first synthesis, until the outline joins the locked limits.
     - ``goals`` in the derivative's sign-off
     - passed: goals 5 of 5, die 12,516 um\ :sup:`2`

Spare-cell and metal-only change plan
-------------------------------------

The plan of revisions A0 and A1 (specification, "Spare cells" and "Revision A1") was checked against the
project at release 1.3 and the sign-off command's notes on frozen layouts and ECOs, and the plan was
changed to fix each finding. No requirement was eased. Each finding below names the run or test that
covers it. The results are from A0's run ``l4a0_run1``, A1's stage and sign-off on it, CI on 654d949 and
the rebuild of release 1.3 from that commit (runs record "Spare cells").

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - E1
     - high
     - Spare flops added after scan stitching, with their scan input and enable tied, are reported by
       the floorplan check (scan input from a tie cell, not on ``scan_en``, on no chain) and by the scan
       flush, so A0's CI flow step fails and the own checks give 8 of 9. A fix that used such a flop
       would leave a functional flop out of scan.
     - The spare flops are created before the chains are stitched, with D tied low and SE on the swapped
       flops' scan enable net, and the stitching puts them into the eight chains like every other flop.
     - CI's floorplan check on A0's placement (``make l4a0-ci-flow``); scan flush through every chain on
       A0 and A1 (own checks)
     - passed: floorplan check 0 misses on A0's placement in CI (``l4a0_flow``); scan flush through the 8
       chains of 799 flops on A0 and A1
   * - E2
     - high
     - Holding every spare with ``dont_touch`` stops the tree builder on the first spare flop
       (ODB-0370), so A0 stops at its clock-tree stage.
     - ``dont_touch`` on the spare gates and tie cells only. The spare flops stay free, since no repair
       step removes a flop, and hang on ``clk`` as sinks of the ungated tree.
     - A0's clock-tree stage; sign-off ``clocks`` on A0
     - passed: A0's tree stage ran with the spare flops on ``clk``; ``clocks`` 13 of 13 on A0 and A1
   * - E3
     - high
     - Mapping the difference in the changed registers' fan-in from a resynthesized netlist takes whole
       cones, since gate and net names do not match. The cone of the 18 field bits is all of the
       rounding logic, about 300 cells of types that no group holds. At a 15 um pitch only about 35
       groups (1.2% of instances) fit, with one OR2 each, so 18 ORs would take nearly every group in the
       normalizer's band and spread the zero-count flag across the die.
     - The edit is an explicit list of 18 OR functions after the record register ``record_data``,
       mapped by function onto the nearest free spares, and the RTL patch puts the OR at the same point.
       The resynthesized netlist serves only as the equivalence reference. The pitch is 12 um (58
       groups), with two OR2 and two NOR2 in each group.
     - A1's ``equiv`` and ``rtl``; the spare-use table (function, spare, distance) in the runs record
       "Spare cells"; A1's setup and hold
     - passed: A1's ``equiv`` 6 of 6 and ``rtl`` 7 of 7; 18 functions on 33 spares in 10 groups, at most
       19.6 um away; A1 at +33.3 ps setup and +5.6 ps hold
   * - E4
     - medium
     - The boundary ECO's scripts route on the flow's M2 to M7 and free any flagged held net onto its old
       guides, M6 and M7 included, so a long flag net or a freed neighbour changes wires that A1's
       ``[frozen]`` table keeps. Limiting those scripts instead fails the release-input step.
     - A1 has its own route script on M1 to M5, which stops rather than free a held net or touch a wire
       on M6 or above, and first checks that no net that the fix changes has wires on M6 or above in A0.
     - ``frozen`` (layers) in A1's sign-off; the route script's stop on a net with M6 wires
       (``make l4a1-route-stop-test``)
     - passed: ``frozen`` 13 of 13 on A1 (V5 and M6 to M9 unchanged); the stop seen on ``_00202_``
   * - E5
     - medium
     - A0's own folders and spare step need changes to files that release 1.3 reads (its ECO stage's
       fixed results folder, the list of placement-stage scripts), which the release-input step fails.
       Used unchanged, A0 and release 1.3 write the same database, and the run guard (top, die, banks)
       cannot tell them apart, so A1 could start from a layout with no spares.
     - A0 and its ECO stage have their own variants (``a0`` and ``a0_eco``). A file that release 1.3
       reads may change only if release 1.3 rebuilt from it gives the same routed layout. The run guard
       also compares the count of spare gates and flops (0 for release 1.3, 870 for A0 and A1).
     - CI's release-input step for releases 1.1, 1.2 and 1.3 up to 1772475; the run guard seen to fail
       on release 1.3's database given as A0; release 1.3 rebuilt with its released layout
     - passed: release inputs of 1.1, 1.2 and 1.3 in CI; the guard failed on release 1.3's databases
       given 870 spares; release 1.3 rebuilt from 654d949 to the released ``6_final.def``

Threshold recovery on the routed database
-----------------------------------------

The step that moves the five-lane block's cells from LVT to RVT on its routed database (specification,
"Power and area recovery") was tried on the routed database of ``r12_held`` before it joined the final
stage, and each finding below changed the step. No requirement was eased. The results are from run
``r12_vt`` (runs record "Threshold recovery on the routed database").

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - result
   * - V1
     - high
     - Finding P4 keeps power recovery off the routed database, because a resized cell changes its
       footprint and the reroute touched the whole block.
     - The step changes the threshold alone. Each of the kit's 212 cells and its RVT twin have the same
       outline, pins and metal, and differ only in the threshold layers of their blockages, so no wire
       changes and the final stage streams the GDS again.
     - sign-off ``routing``, ``drc`` and ``lvs`` on ``r12_vt``
     - passed: routing 6 of 6, drc 3 of 3, lvs 7 of 7
   * - V2
     - high
     - OpenRCX rewrites the database's wires in memory as it extracts. A trial that wrote its database
       from the session that had extracted left 2,639 corner-spacing markers on M2 to M5, 7,342 V1
       enclosures and six wires missing from the GDS.
     - The swap session writes only its list of cells, and an apply step moves them on the routed
       database read afresh.
     - sign-off ``routing``, ``drc`` and ``lvs`` on ``r12_vt``
     - passed, as V1
   * - V3
     - high
     - A weaker RVT driver gives its net a slower edge. The same trial left 97 pins over the 320 ps slew
       limit at SS.
     - A move is kept only while every pin of the cell's output net stays within 90% of the limit or no
       slower than before, and the step fails if slew violations rise.
     - sign-off ``electrical``; the step without the take-back
     - passed: electrical 13 of 13; the copy without it failed (0 to 97)
   * - V4
     - medium
     - A cell that no ``func`` path times, on the scan-enable tree or a scan link, passes any setup floor.
       Moved, it left the flow's own final report, whose SDC leaves ``scan_en`` free at 943 ps, at
       -58.1 ps at SS. Sign-off times ``scan_en`` only in ``shift``.
     - Cells that no ``func`` path times stay in LVT.
     - the flow's final report on ``r12_vt``
     - passed: +31.9 ps at SS
   * - V5
     - medium
     - Moves near the worst paths lower sign-off's setup on the 500 endpoints that the stage-margin check
       compares with the flow's estimates, which it reads as stage optimism. A moved register's lighter
       clock pin shifts its leaf's arrival, which the watched pins miss.
     - A floor of 90 ps, above the 500 worst endpoints of ``r12_held`` (32.4 to 88.0 ps). The worst setup
       may move by 1 ps at most, or the step fails.
     - own check ``stage_margins``; the step's setup check
     - passed: worst setup +32.40 to +31.86 ps; stage margins placement +18.8, tree +16.3, global
       route -43.1 ps (25 ps bar)
   * - V6
     - medium
     - Hold can fall through a register's own hold time or a lighter clock pin.
     - The worst hold at FF in both modes is timed before and after the move, and the step fails where it
       fell by more than 0.5 ps and lies under the 9 ps hold margin.
     - the step's hold sessions, and one given a worst hold of 30 ps before; sign-off hold
     - passed: 6.04 to 8.07 ps in both modes; the test failed as it should
   * - V7
     - medium
     - Every reader of the final database loaded only the LVT and SLVT libraries, so the port timing, the
       own checks and the views would leave RVT cells untimed.
     - The readers load RVT too: the port-timing file list, ``checks/run_all.sh --vt``, the views' file
       list (``VIEW_VT``) and the layout picture's LEFs.
     - ``make r12-check`` (block slacks within 1 ps of sign-off), own checks, ``make views-check``
     - passed: port hold and block slacks within 1 ps of sign-off, own checks 9 of 9, views-check PASS

Control mutant of the bank read enable
--------------------------------------

The control mutant that holds ``pipe_read`` of lane 0's ping bank at 1 (``lta_lane``, bank port select)
survived the first testbench. It adds a read of bank 0 at an edge where a beat issues to bank 1 and no
drain reads bank 0, and no port shows it. It breaks the rule that an idle bank is held with its read and
write enables low, so the bank model now logs every read that is not followed by the write of the same
word three edges later (a beat's read-modify-write) or by its clearing write one edge later (a drain
read), and the testbench fails on each logged read that the core reset did not cut short. The mutant is
now caught by ``test=empty_integration``, and the sign-off mutant run kills 30 of 30 mutants and 20 of 20
control mutants.
