Design review
=============

The plan was checked against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundary and the corners, the clock and power plans, and the design's own
hazards. Each row below is a fault that was shown with a failing case, the fix
that went into the plan or the specification, and the test or run that covers
it. Test names are the bench runs (``+case=NAME``) and the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The CQ map has one port and no write mask. A CQ create for CQ 9 and a
       register write for CQ 10 of the same row, each a read-modify-write,
       interleave so that the second restores the old byte and CQ 9 never
       interrupts again. Events every cycle also lose a slot.
     - The slice's event pipeline is the map's only user. The top merges CQ
       create and delete writes and register map accesses into the event
       stream and holds ``evt_ready`` low for their slots. A map write reads in
       its own slot and writes in the empty slot after it, so a later access
       to the row sees it.
     - bench ``map_row``: a CQ create and a register map write on one row while
       completions arrive every cycle, every completion checked against the
       model; link checker rule that no event follows a map write.
   * - R2
     - medium
     - With ``vec_ready`` low from cycle 2 to 120 and a mask event at cycle 10,
       a held message left at cycle 122 on a masked vector and nothing stayed
       pending.
     - A message counts as sent only at its ``vec`` transfer. The top withdraws
       any held message that a mask-set matches and returns it to its slice,
       which sets the pending bit again.
     - bench ``mask_window``: mask while ``vec_ready`` is held low, unmask, exactly
       one message.
   * - R3
     - high
     - Base 1000 and size 40 with the first extent 30 gives index 1030, which
       wraps into another namespace's extents. Function 133 folds onto
       function 5, SQ IDs of 64 and above fold onto lower ones.
     - Commands with base plus last extent at or above 1,024, function 128 and
       above, or SQ ID 64 and above are rejected, and attach writes with base
       plus size above 1,024 are refused.
     - bench ``boundaries`` (index 1023 and 1024, function 127 and 128, SQ ID 63
       and 64, NSID 0, 16 and 17, refused attach write); model property test
       that no translated extent leaves the function's attach range.
   * - R4
     - high
     - Mask flops behind a clock gate opened only by mask writes never see the
       synchronous reset, so after reset the scanner sends vectors that
       nobody set up.
     - The clock-gate wrapper opens the gate while its domain's reset is
       asserted. The minimum reset length covers the gate's latch.
     - Four-state simulation after reset with no traffic; gate-level runs of
       sign-off from random and all-ones starts.
   * - R5
     - medium
     - Holding ``scan_en`` at 1 in ``shift`` stops OpenSTA's edges through every
       clock gate, so gated registers are untimed in shift and ``scan_en`` is
       constant in every mode.
     - ``shift`` holds only ``scan_mode`` at 1 and gives ``scan_en`` a port budget
       of 40% of the shift period.
     - ``signoff run`` in mode ``shift`` at both corners; scan shift simulation
       through every chain.
   * - R6
     - medium
     - The top holds about 3,500 ``core_clk`` flops, which one chain of at most
       1,500 cannot hold.
     - Four ``core_clk`` chains and one ``reg_clk`` chain at the top, with a scan
       port pair for each.
     - Chain report of the placed top in the floorplan check; scan shift
       simulation.
   * - R7
     - medium
     - The plan's own figures need 12,649 um2 at 53%, more than its 103 x 122 um
       core, before scan and repair growth.
     - The slice core is sized with 25% growth and recomputed from the first
       scan netlist.
     - Floorplan check of the placed slice (utilization and aspect); run
       records.
   * - R8
     - medium
     - The locked cell ceilings are twice the estimates, so a slice at three
       times its estimate would pass the size check.
     - None in the limits, which are a ceiling. The count against 24,000,
       14,000 and 206,000 cells is held by the cell report of each synthesis
       and placement, and ``NSRM_VECTORS`` is chosen from it.
     - Cell counts in the run records.
   * - S1
     - high
     - A command translated to extent P waits in the completion buffer with
       ``cmd_out_ready`` low. A register write invalidates the entry and is
       acknowledged, P is given to another function, and the old command then
       leaves with P, outside its partition.
     - A table access is acknowledged only after every command dispatched
       before it has completed its ``cmd_out`` transfer.
     - bench ``ordering``: a table write behind commands held by
       ``cmd_out_ready`` low, with the acknowledge checked against the last
       older ``cmd_out`` transfer.
   * - S2
     - high
     - A mask-set event is compared at the top while a message for the same
       vector is still between the slice's scanner and the top. The message
       arrives after the comparison and fires on a masked vector.
     - The top keeps each mask-set until its slice confirms it, and the slice
       sends the confirmation only after every message chosen while the mask
       was clear. ``evt_ready`` is low while four are tracked.
     - bench ``mask_window`` (mask-set against messages in flight) and the
       bench's mask-window assertion; link checker rule on confirmations.

The changes made after routing (the scan ports gated by ``scan_en`` at the
top, and the arbiter freeing a taken slot one cycle later) were reviewed the
same way, with a bounded proof and random runs of the arbiter and a
simulation of the top's event port. No fault was found in their logic. The
faults below were found against what the changes were meant to achieve.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - medium
     - With the slot logic moved off ``vec_ready``, the routed top still
       misses setup from ``vec_ready`` into ``vec_data[8]``: 383 ps of wire,
       ``out_free``, ``out_load`` and its fanout buffers and the final select,
       against a capture register clocked about 90 ps before the SDC's
       reference register.
     - The output stage registers whether it loaded and which slice it
       granted, and the slots and the round-robin mask read those registers a
       cycle later, so ``vec_ready`` steers only the 23 registers of the
       output stage. The ``vec`` pins moved beside ``core_clk`` in the middle
       of the north edge, over the arbiter (undone by Q1, which puts them back
       in the front-end's order). The slots and the mask behave cycle for
       cycle as before.
     - the whole bench, unchanged, and sign-off ``slack`` of the rebuilt top,
       where no path from ``vec_ready`` misses (``runs/top_rebuild.rst``).
   * - P2
     - medium
     - Four mask-sets to one slice are accepted in cycles 0 to 3, and
       ``evt_ready`` rises again at cycle 7. The specification says when
       ``evt_ready`` is low but not when a tracked mask-set is released, so a
       bench written from it cannot require cycle 7, and an ``evt_ready`` that
       never rose again would also meet the text.
     - The specification now says that ``evt_ready`` is low only for its listed
       reasons, and that a well-formed mask-set event is tracked for at most
       the six cycles after its transfer, so one accepted in cycle ``t`` no
       longer holds ``evt_ready`` low from cycle ``t + 7``. The release does
       not wait for ``vec_ready``, other events or CQ map accesses, and
       ``rst_n`` ends all tracking.
     - bench assertion ``MASK_RELEASE`` in every run, and bench
       ``mask_window`` (twelve mask-sets on four slices with ``vec_ready``
       held low, ``rst_n`` while four are tracked, eight more after the
       sweep), which fails if it never reaches four tracked. Checked once on a
       copy with the slice's confirm one cycle later (that copy is not kept).
   * - P3
     - low
     - The floorplan check followed a chain only through buffers and
       inverters, so every slice chain stopped at the top's ``scan_en`` AND
       gate and the check failed on a correct netlist.
     - The check follows an AND gate whose other input is ``scan_en`` or a
       buffered copy of it, and still fails on a gate held by another net.
     - ``check_floorplan.py`` on the final top, and once on a copy with one
       gate's other input moved to ``scan_mode`` (that copy is not kept).

Review at RTL freeze
--------------------

The second review worked the frozen RTL, the pin file and the first full
layout through the same kind of cases. Its findings and the misses of that
layout that needed a change of structure are below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - Q1
     - high
     - The rebuilt top's north edge ran ``cmd_in``, ``cmd_out``,
       ``core_clk``, ``vec``, ``evt``, ``q_req``, ``q_resp``. The front-end's
       order puts ``q_req``, ``q_resp``, ``evt`` and ``vec`` east of the
       commands, so three buses met the front-end in the wrong places.
     - The pins are back in the front-end's order, with ``core_clk`` between
       ``cmd_out`` and ``q_req`` at the middle of the edge. ``vec_ready`` is
       met by a placement region at the ``vec`` pins that holds the 23
       output-stage registers and their enable cells, found by query from
       ``vec_ready``.
     - ``check_floorplan.py pins`` on the pin file (CI) and
       ``check_floorplan.py nsrm_top`` on the final top; the check rejects
       ``tests/cases/floorplan/vec_beside_clock.pins``. Sign-off ``slack`` of
       the rebuilt top (``runs/top_closure.rst``).
   * - Q2
     - high
     - Reset assertion reached synchronous-reset flops and clock-gate enables
       straight from the synchronizer's asynchronous clear. With ``rst_n``
       falling 20 ps before a ``reg_clk`` edge at which the register port's
       done level is 1, the state register and ``reg_ack`` see the reset copy
       differently: the state goes to wait for release with ``reg_ack`` low,
       the master waits for the acknowledge and the port hangs.
     - Two plain flops after every synchronizer drive every synchronous reset,
       clock-gate enable and the ``reg_clk`` copy of ``rst_n``, so assertion
       is timed as well. The synchronizer output only masks the port
       handshakes. Minimum lengths are 20 ``core_clk`` and 10 ``reg_clk``
       cycles. The register port's answer and field gates stay shut during
       reset.
     - bench ``reset_core``, ``reset_reg``, ``reset_both`` (assertion
       ``REG_ACK_IN_RESET`` with its three-edge allowance), ``reset_x.py``,
       sign-off ``crossings``
   * - Q3
     - high
     - After ``reg_rst_n`` alone, a table read still waiting behind commands
       held by ``cmd_out_ready`` could, by its done level, acknowledge the
       next request to another address with the old data.
     - None needed in the RTL: the register port takes a new request only
       once the core side's busy and done levels are both low. The
       specification now says that the new request waits for the old access.
     - bench ``reset_reg`` (six accesses after a cut table read, each checked
       for its own data) and assertion ``REG_RESET_ORDER``; seen to fail on a
       copy without the guard, which is not kept
   * - Q4
     - medium
     - "Cleared when the message is handed on" allowed either the pick or the
       ``vec`` transfer, so with ``vec_ready`` low a second completion gave
       two messages under one reading and one under the other, and what a
       cancel does was not stated.
     - The bit clears at the pick. A completion two or more cycles after the
       first gets its own message, and one in the next cycle may merge. A
       cancel sets the bit again unless the vector was freed. The
       specification and the model say so; the RTL already did it.
     - bench ``mask_window`` (a second completion in every cycle between pick
       and transfer, a pending read while the message waits, a double
       withdraw) and three model tests
   * - Q5
     - low
     - The flow mode's multicycle of 10 (hold 9) from ``scan_en`` rested on a
       rule that was neither stated nor checked.
     - The plan states the rule: 0 in ``func``, changed only with
       ``scan_mode`` at 1, at least 10 ns before the next edge that must see
       it.
     - assertions ``SCAN_EN_FUNC``, ``SCAN_EN_MODE`` and ``SCAN_EN_SETTLE`` in
       every bench run, the ``scan_en`` check of ``scan_shift.py``, and the
       bad inputs ``scan_en_late`` and ``--scan-en-lead 6``
   * - Q6
     - medium
     - ``evt_data[0]`` passed the malformed decode into
       ``u_event_router.input_malformed``: setup -5.4 ps at SS at sign-off
       and hold -27.5 ps at global route on the same endpoint, so margin on
       either side breaks the other.
     - A plain register takes the event port at the pins, the decode reads
       the registered copy, and ``evt_ready`` is a select of two registers.
       Port behaviour is cycle for cycle unchanged.
     - the whole bench unchanged, assertion ``MASK_RELEASE`` in every run,
       and sign-off ``slack`` of the rebuilt top
   * - Q7
     - medium
     - With the ``vec`` output stage in the north-east corner, stitching by
       location ended the top's chain 3 there, and ``scan_out[3]`` on the
       west edge missed its 450 ps ``func`` budget by 27 ps at global route.
     - A flow stage after stitching puts an AND gate with ``scan_en`` ahead of
       each of the top's ``scan_out`` ports, as for the slices' chains, so
       ``func`` sees a constant and ``shift`` times the wire at 10 ns.
     - assertion ``SCAN_OUT_QUIET`` on every ``scan_out``, ``scan_shift.py``
       through every chain of the final netlist, sign-off ``slack``

   * - Q8
     - medium
     - The previous top held 7,422 cells named ``hold<N>`` while its two hold
       repairs reported 297 (RSZ-0032), 12.9% of the top's own area, so
       neither the count nor the share was known.
     - The tree stage's repair inserted 5,202 of them and global route 2,220.
       Repair's count restarts at every rollback that its journal makes, so
       every repair call now records the instances that it adds, and the
       hold area is measured from that record, flat and per level. On the
       previous top 59% of the hold cells served scan hops, 9% the 8:1 merge,
       4% the register port and none the dispatch. The merge's stations are
       clocked after the slice flops that launch into them at FF, because the
       trunk is balanced at SS. On the top of ``runs/top_feed.rst`` the far
       groups of the return stations are clocked from the trunk node of their
       slice's branch through copies of their clock gate, and the merge's hold
       cells fell from 971 to 267 (3.5% of the top's hold area); the stations
       are still balanced at SS only (listed as open).
     - ``cell_mix.py`` (``hold_buffer_records``, ``hold_buffer_area``) and
       ``scripts/hold_report.py`` on the final top, both seen to fail on a
       missing record; path classes in ``runs/top_closure.rst`` and
       ``runs/top_feed.rst``
   * - Q9
     - medium
     - The top of ``runs/top_feed.rst`` signed off, but flat timing gave
       106.3 ps of ``core_clk`` skew at SS and missed hold on ``scan_in[1]``
       (-0.9 ps SS) and ``evt_data[4]`` (-1.5 ps FF), which the top's own
       timing passed. The slices' registers sat earlier than the top's as a
       group (late-rise means 488.9 against 517.9 ps at SS), so the mean clock
       arrival that port budgets count from lay 23 ps earlier flat than in
       the top's session; and the hold ECO, with both corners in one session,
       took a reference register 7.1 ps later at FF than a session of one
       corner does.
     - The top's hold ECO stage first delays every slice's clock by one more
       BUFx2 in front of its pin driver, on extracted timing, and chooses the
       hold cells after it (``doc/plan.rst``, routing and timing ECO). The
       reference-register difference is left to the 15 ps port margin and
       listed in the README.
     - own check ``flat_timing`` (skew 88.5 ps SS, hold +6.5 ps SS and
       +4.6 ps FF) and sign-off ``slack`` of the top in
       ``runs/top_clock_eco.rst``
   * - V1
     - high
     - In the review of the release 1.1 change: a top chain of about 1,184
       registers with two ``DLLx1`` lockups shifts in 1,184 edges, since a
       latch adds no edge, and a chain report or shift simulation that
       counts 1,186 fails on every chain with a latch and gives the tester
       the wrong depth.
     - A latch is a lockup on its hop, not a scan cell. The chain report's
       header gives each chain's clock, register count (its shift depth) and
       lockups, and lists each lockup on a line of its own between the two
       registers of its hop. ``scan_shift`` takes the register count as the
       depth and counts no edge and no inversion for a latch.
     - own checks ``scan_shift_top`` on the final top, whose chain 2 holds
       ``scan_lockup_0``, and ``check_floorplan_top`` (``chain_lockups``,
       ``chain_report``); the kept bad input
       ``tests/cases/scan_shift/lockup_chain.v``, whose report counts a latch
       as a register and fails (``make signoff-bad-inputs``)
   * - V2
     - high
     - The routed slice is (2,564 + 4,257) / 12,854 = 53.07%, and the
       floorplan check's floor is 52.5%, so it can lose only about 73 um2.
       Delay cells at twice the delay per um2 would save about 131 um2 of its
       240 um2 of hold cells and land it near 52.05% in an outline that the
       locked die-area goal fixes.
     - The change applies to the top. The slice's layout stays as released,
       and its hold cells are only classed.
     - every slice stage up to date on the release 1.1 flow files (the
       slice's stage hashes are those of release 1.0), SIGNOFF PASS of the
       slice on that build, and the slice's hold-class table in
       ``runs/release_1_1_baseline.rst``
   * - V3
     - medium
     - The top's ``reg_clk`` side holds about 100 registers. Holding all
       five chains within 10% would put about 790 ``core_clk`` registers on
       the ``reg_clk`` chain, a hop with no hold check and no fixed phase in
       shift.
     - Chains are balanced only among those of one clock, and no chain
       mixes clocks. The ``reg_clk`` chain holds its 97 registers alone.
     - chain report of the final top (1,209, 1,209, 1,209 and 1,208
       ``core_clk`` registers, 97 ``reg_clk``) and ``check_floorplan_top``
       (``chain_clocks``, ``chain_balance``), which fails on the kept chain
       file ``tests/cases/floorplan/bad_chains_top.txt``
   * - V4
     - medium
     - Ordering hops so that launch is no later than capture subtracts each
       hop's skew from hold. Between leaves of ``u_slice0``'s and
       ``u_slice6``'s branches the difference is 7.2 ps at SS but 30.4 ps at
       FF, so an SS-only latch rule puts about 65 ps of delay cells on such a
       hop, and a ``DLLx1`` (0.2187 um2) costs as much as three ``BUFx2``.
     - Leaves are ordered by falling arrival at FF, and a latch goes only
       where the hold slack at SS or FF, with the shared clock path
       credited, is below -30 ps after stitching.
     - the stitch stage's histogram of scan-input hold slack (123 of 4,932
       hops under 8 ps at FF, 1 below -30 ps at SS), the top's hold-class
       table before and after in ``runs/top_1_1.rst``, and flat hold at SS
       and FF (own check ``flat_timing``)
   * - V5
     - low
     - The structure check rejects any latch that ``[[allow]]`` does not
       list, and the top's configuration allowed only constant outputs.
     - ``signoff/nsrm_top.toml`` lists the lockup latches under ``[[allow]]``
       with their reason, and its ``[[inserted]]`` reason says where the
       chains are stitched.
     - sign-off ``structure`` of the final top
   * - W1
     - medium
     - In the review of release 1.0: flat setup was +1.0 ps at SS on the
       enable of the clock gate of the event router's ``g_station[4]``. The
       gate's clock pin led its 21 registers by 62 ps (its own 21.6 ps and
       two buffer levels that the tree builder put below it), and the enable
       is timed at that pin.
     - The stations' clock gates of the event router, the dispatch and the
       merge drive their registers directly, in groups of at most 16 by
       distance, the first on the gate and every other on a copy of it, each
       beside its group.
     - the ten worst flat setup paths before and after in
       ``runs/top_1_1.rst``, and own check ``flat_timing``
   * - W2
     - low
     - Yosys merges the nine RTL copies of the timed ``core_clk`` reset (the
       top's and one per slice) into one register, unlike the plan.
     - The plan (section "Clock gating and reset") states that one register
       serves the top and all eight slices, with its fanout and its flat
       timing on the release 1.0 layouts (setup +62.9 ps SS, hold +17.7 ps
       FF at its worst endpoint).
     - own checks ``reset_x_rtl`` and ``reset_x_netlist``, bench
       ``reset_core`` and ``reset_both``
   * - W3
     - low
     - ``flat_timing`` printed SKIP for flat clock slew on every run, since
       neither SDC limits clock-path slew.
     - The item is gone: with no limit in the constraints there is nothing
       to judge, and clock-pin slew is judged per level by the sign-off
       command's clocks check.
     - ``flat_timing`` on the final layouts (no SKIP), and its kept bad
       input, which still fails on setup, hold, insertion and skew
   * - W4
     - medium
     - The hold ECO timed both corners in one session, where the port
       budgets' reference register is not the one that sign-off, one corner
       a session, takes (7.1 ps later at FF on a release 1.0 layout).
     - The ECO lists its misses in one session a corner, and the session
       that chooses the cells, with both corners loaded, judges each cell
       only by the change in slack that it makes at each corner.
     - stage ``8_2_hold`` of the final top (88 endpoints listed at FF, 1 at
       SS), sign-off ``slack`` of the top, and own check ``flat_timing``
   * - W5
     - high
     - Found by the sign-off command on the first 1.1 build: with the station
       gates driving their registers directly, 31 register clock pins were
       over the 60 ps slew limit at TT (at most 69.0 ps), on gates of
       synthesis's ``ICGx2`` with up to 16 registers over up to 34 um.
     - The tree stage gives each direct-drive gate and its copies
       ``ICGx4``, whose clock pin is the same 2.27 fF; smaller groups split
       ahead of the tree builder were tried and not kept (they doubled the
       tree's delay cells).
     - sign-off ``clocks`` of the top in ``runs/top_1_1b.rst`` (41.1 ps,
       0 of 4,938 pins over), and the trial on the first build's routed
       wires there

Review of the release 1.2 change
--------------------------------

The change of release 1.2 was worked through the budgets and limits by
reading, before it was built: the slice's chains stitched on its tree, its
hold repair with delay cells, and the outlines that follow from the smaller
cell area. Rows X1 to X4 are that review's findings. Rows Y1 to Y6 are what
the builds of the change found.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Finding
     - Resolution
     - Covered by
   * - X1
     - high
     - The slice's locked die-area goal of 13,100 to 13,500 um2 excluded the
       outline that the band gives once about 200 um2 of hold cells go: the
       smallest die that it admitted at the planned shape filled only
       52.45%.
     - The locked goal is 12,700 to 13,500 um2. The derived outline is
       104.382 by 123.93 um (12,936 um2).
     - sign-off ``goals`` of the 1.2 slice and ``check_floorplan_slice``
       (``utilization`` of the routed slice), ``runs/slice_1_2.rst``, and
       again under the release bars in ``runs/release_1_2.rst``
   * - X2
     - medium
     - A checkout of an earlier release holds that release's copy of the
       slice limits, which no longer equals the lock, so its lock check
       fails.
     - An earlier release is rebuilt with a lock folder filled from its own
       checkout's copies of the locked files, and the README's table of
       releases says so.
     - ``signoff lock`` in a clean checkout of 0a02d93, passing with its own
       copies and failing with the current lock (``runs/lock_release_1_1.rst``)
   * - X3
     - medium
     - For a core of about 12,480 um2 the die area hardly changes with
       shape, so the smallest die is a square, which makes the subsystem
       about 515 um wide, over the top's locked area.
     - The width comes first: the smallest site-grid width at which the
       height that fills 53% keeps the strip at 32.5 um
       (``19.5 + 2.5w - 2h``), then the smallest row-grid height
       (``scripts/slice_outline.py``).
     - the derivation in the plan (section "Floorplan") and in
       ``runs/slice_1_2_measure.rst``, and the floorplan check of both
       levels (``aspect``, ``outline``, ``channels``, ``strip``), whose
       ``strip`` item fails on the kept top ``short_strip_top.def``
   * - X4
     - low
     - The top's free area (die less slices) falls by about 1%, so its
       density rises by as much.
     - None beyond stating it in the plan, since the top's own cells fill
       under 10% of that area.
     - the top's placed density and global-route overflow beside release
       1.1's in ``runs/top_1_2.rst``
   * - Y1
     - medium
     - Clock gates' ``CLK`` pins were held to no limit. On release 1.1 nine
       ``g_entry`` result gates 23.5 um from their leaf driver read 75.9 ps
       at TT, and twelve request gates on a ``BUFx4f`` 61.5 ps.
     - A group of a leaf net moves to a buffer of its own when its reach
       times its clock-pin load passes 200 um fF, and that buffer is sized
       by the load.
     - own check ``clock_report`` (``clock_gate_slew_tt``) on the final
       top, which fails on release 1.1 and on the kept case
       ``tests/cases/clock_slew``
   * - Y2
     - medium
     - Found by the new clock report on release 1.1: every slice's SRAM
       clock pins read 77.6 to 79.0 ps at TT, driven by the last ``BUFx2``
       of their delay chain. The sign-off command does not read them.
     - The delay buffers stand ahead of each SRAM's leaf buffer, which
       drives the clock pin.
     - own check ``clock_report`` (``memory_clock_slew_tt``) on the final
       layouts
   * - Y3
     - medium
     - The tree stage read its long feeds with the M5 estimate: on the 1.1
       tree the estimate spread the top's registers over 87 ps against
       extraction, and a post-route clock trim had to swap nine clock cells.
     - The tree stage balances the top's registers on global routes, which
       read them within about 31 ps of each other against extraction. The
       trim is gone.
     - the tree stage's comparison on the 1.1 tree (plan, section
       "Clock"), flat insertion and skew of the final top (own checks
       ``flat_timing`` and ``clock_report``)
   * - Y4
     - medium
     - At global route a path from ``cmd_out_ready`` that the flow's repair
       had closed read -11.4 ps in a session at SS alone: with both corners
       loaded the port delays' reference register lay 13.8 ps earlier.
     - The flow mode of the top's constraints gives every ``core_clk`` port
       budget 15 ps more. The gates of the command skid drive their
       registers directly, which answers the ``cmd_in_valid`` path.
     - the top's clock report at global route (``global_clock_SS.rpt``) in
       ``runs/top_1_2.rst``
   * - Y5
     - medium
     - Found by the flat clock report on the first routed 1.2 top: six of
       the merge's gates on ``clknet_near_16`` read up to 64.8 ps at TT. The
       tree sized that group's buffer on its 26.8 fF of clock pins and not
       on its 20.4 fF of wire over 68 um.
     - The clock part of a slew ECO after detailed routing moves the driver
       of each clock net with a pin over 57 ps at TT one size up, and the hold ECO's
       router routes the resized cells' nets. Sizing the tree's buffers on
       their wire is left open.
     - own check ``clock_report`` (``clock_gate_slew_tt``) on the final top,
       and the stage's log in ``runs/top_1_2.rst``
   * - Y6
     - high
     - Found by sign-off on the first complete 1.2 top: five repeaters in the
       channel between the slice rows read 327 to 365 ps of input slew
       (limit 320 ps). Their nets cross a slice from the strip, where the
       repair's 100 um cap cannot split them, and the router took them over
       the slice for about twice their span.
     - The signal part of the slew ECO drives every pin that its wire takes
       over 288 ps at SS through a new buffer at the point in the rows that
       halves the longer span, in the column beside the slice, and routes
       the split nets again. A first form, a rule of twice the width and
       spacing on M4 to M7, did not route (``Rect Only`` markers on M4 to
       M6). On the second complete top sign-off ``electrical`` passes 13 of 13,
       and that top is at SIGNOFF PASS.
     - sign-off ``electrical`` on the top, ``runs/top_1_2.rst``
   * - Z1
     - high
     - Found at the ports of release 1.2: with ``cmd_out_ready`` low, 19 read
       commands accepted, then a write to their extent entry. When
       ``cmd_out_ready`` rose, the 18th command, accepted long before the
       register request, left with the new physical extent, and the
       acknowledge came before the 18th and 19th had left. Dispatch gave a
       pending token priority over the command at the skid buffer output.
     - A token waits at dispatch for the commands that the skid buffer held
       when it arrived (at most two) and then goes ahead of later commands,
       so in a full-rate stream it still takes the place of one command.
     - directed bench ``token_order``
   * - Z2
     - medium
     - Found at the ports of release 1.2: in a full-rate stream each table
       access cost two output slots, and after ten register reads the latency
       stood at 17 to 19 cycles for 3,000 cycles with nothing competing. The
       completion buffer retired a token only once the ``cmd_out`` register
       was empty, a cycle after the transfer ahead of it.
     - The token retires in the cycle in which the ``cmd_out`` register frees,
       so an access costs one slot in and one out and the latency returns
       to 11.
     - directed bench ``token_slots``
   * - Z3
     - medium
     - Found at the ports of release 1.2: function 73, vector 0 masked and
       pending, vector 1 unmasked. Completions on vector 1 and vector 0 three
       cycles apart and a mask-clear of vector 0 in the next cycle gave two
       messages for vector 0. Mask events reached the bits from the event
       pipeline's input register, completions two cycles later, so the
       clear overtook the completion and the vector was picked between them.
     - Mask-clears travel the pipeline's two stages with the completions,
       and a mask-set, which still acts from the input register for its
       ``t + 1`` and ``t + 7`` rules, drops a clear of its vector that is
       still on its way.
     - directed bench ``mask_merge``; bench ``mask_window`` and
       ``interrupts``
   * - Z4
     - high
     - Found at the ports of release 1.2: ``rst_n`` alone, falling 50 ps
       before a ``core_clk`` edge while ``cmd_out_valid`` was high, dropped
       that output at once. The seven handshake outputs were masked by the
       synchronizer's second stage, which the pin clears asynchronously, so
       either reset alone changed them at any time in the receiver's cycle,
       while the integration notes said that the chip's reset needs no
       timing.
     - The outputs are masked by the timed synchronizer flop, so they change
       only on an edge of their own clock, at the second or third edge after
       the pin falls and before the registers behind the port are reset. The
       reset section of the specification gives that edge.
     - directed bench ``reset_edges``; bench assertions ``RESET_QUIET`` and
       ``REG_RESET_IDLE`` (from the fourth edge)
