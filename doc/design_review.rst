=========================
Hooghly-MCS design review
=========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings DR-1 to DR-14 come from the first review
and R2-1 to R2-5 from a second review of the plan. L-1 onwards were found
later by the models, the testbench and the layout runs, C-1 to C-10 by a
review of the first whole sign-off run (R4), E-1 to E-5 by a review of
release 1.1, CG-1 to CG-4 by a review of the plan to gate the clocks of
the load-enabled registers (release 1.3), D-1 to D-10 by simulation of
the design through its ports at queue depths 24 and 48, after release 1.2,
and P-1 to P-9 by a review of the plan for batch writes and for refresh
through an mclk reset.
Each row gives the failing
case, its severity, the fix now in Hooghly-MCS specification or Hooghly-MCS
interface, and the test or run that covers it. The Murphi models run under
``make model``, and their counterexamples C1 to C12 are listed in Hooghly-MCS
specification, section Model checking.

.. list-table::
   :header-rows: 1
   :widths: 7 35 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An mclk reset alone clears the read pointer of the request FIFO while
       fclk keeps its write pointer and goes on accepting. After release the
       entries already issued are issued again. An fclk reset alone makes the
       read buffer replay old lines with old tags.
     - High
     - Traffic reset. Each fast reset is synchronized into both domains, both
       sides of every crossing are cleared together and released only after
       both resets end, and ``mesh_link_up`` is low meanwhile.
     - Bench runs reset_mclk, reset_fclk and reset_min
   * - DR-2
     - With 30 writes holding slots, an mclk reset alone drops the writes but
       keeps their slots, so two resets stop write data for good. An fclk
       reset alone frees every slot while mclk still drains 30 lines, and the
       next write overwrites one of them.
     - High
     - The free list, the slot release FIFO and the queues are cleared
       together by the traffic reset.
     - Bench runs reset_mclk and reset_fclk (30 writes, reset, 200 writes read
       back)
   * - DR-3
     - An fclk reset drops a write request whose data arrives after the reset.
       The next write takes that data, and every later write carries the data
       of the one before.
     - Medium
     - While ``mesh_link_up`` is low the mesh zeroes its credits and abandons
       every transfer in progress, so both ends restart the pairing together.
     - Bench run reset_fclk, with the reset in each cycle of a write
   * - DR-4
     - On a change from shift to functional mode the test gate passes tclk
       until its falling edge while the functional gate opens on mclk. The
       root is low for about 20 ps before the next mclk edge, under the
       flops' minimum pulse width. ``test_mode`` also reaches the gate
       unsynchronized.
     - High
     - ``test_mode`` and ``test_scan_en`` are synchronized on the functional
       clock, each gate opens only after the other's enable has been seen low,
       and tclk is held low across every mode change.
     - Clock controller simulation on RTL and netlist
   * - DR-5
     - Nothing writes the predictor SRAMs after reset. The first lookup reads
       X, the keep-open decision and the precharge on ``dfi_address_p0`` go X,
       and X + 1 is written back.
     - High
     - The four SRAMs are cleared in 256 mclk cycles after every mclk reset and
       read as no reuse until then.
     - Four-state check with X-filled SRAMs and a read in the first cycle after
       reset
   * - DR-6
     - A RD on rank 0, an ACT on rank 1 in the next cycle, and a second RD on
       rank 0 one cycle later whose readiness predates the first. The two RDs
       are two cycles apart and their bursts overlap. The same lag allows a
       second ACT inside tRC or a WR two cycles after a RD.
     - High
     - The lag is stated (three picks), and every entry that conflicts with a
       grant inside it is masked by timing relation. The column mask covers
       the four-cycle data bus occupancy.
     - Bench runs hazards and random, with the DDR5 protocol checker on the
       DFI, Murphi pick pipeline model (C9, C12)
   * - DR-7
     - A drain ends only at the low watermark. With a low watermark of 1, a
       read waits for an ACT while the only write waits on that read, and
       neither moves. A write stream at the mesh rate also holds the queue at
       the high watermark and keeps a read to a closed row waiting.
     - High
     - A drain also ends when no write is ready, after ``DRAIN_WRITES``
       writes, or when the oldest read passes ``DRAIN_READ_AGE``. A read that a
       write waits on is promoted during a drain.
     - Murphi ordering and drain model (C7), bench run drain
   * - DR-8
     - A write's data arrives six fclk cycles after its request, and a read to
       the same line one cycle after the write reaches the read queue before
       the write enters the FIFO. The read finds no match and returns the old
       line.
     - High
     - Write requests enter the FIFO in arrival order with the slot allocated
       at arrival, and a write entry is ready only when the crossed count of
       completed lines has passed it.
     - Murphi ordering and drain model (C8, C1), bench run hazards (delayed
       write data, then random delays)
   * - DR-9
     - A read records a dependency on a write entry that is granted in the
       same cycle. The entry is freed and taken by a second write to the same
       line, which records the read, and the two wait on each other.
     - Medium
     - A dependency is cleared by the registered column grant, and a match
       against an entry granted in the arrival cycle is cleared by the same
       registered grant.
     - Murphi pick pipeline model (C10), bench run hazards
   * - DR-10
     - W1, R1 and W2 to one line. R1 records W1 and W2 records W1, so W2 may
       follow W1 in a drain before R1, and R1 returns W2's data.
     - High
     - Every request records the youngest older request to its line in either
       queue, found by a last-arrival flag, so requests to one line issue in
       arrival order.
     - Murphi models (C11), bench runs hazards and random
   * - DR-11
     - The west 40% of the first floorplan holds 48,000 cells at about 97%
       density, while ten 64x64 macros with their tap channels need 153.6 um
       against an east share of 141.6 um.
     - High
     - Buffer rows against the north and south edges with 14 um channels,
       predictor SRAMs at their west ends, control logic in the full-width
       middle band, and no region above 70%.
     - Floorplan check, trial synthesis and placement
   * - DR-12
     - The pick loop has 641 ps of logic. Compare, mask, age select, command
       select, grant fanout and age update take about 690 ps in RVT at SS, and
       writing the bank timers back adds about 240 ps.
     - High
     - The grant clears the valid bit at its edge, the timers load from the
       registered grant a cycle later with the setting less 4, the mask covers
       the lag, and the loop's logic is LVT.
     - Trial synthesis and placement at ``QUEUE_DEPTH`` 48, bench run hazards
       (back-to-back commands to one bank and rank)
   * - DR-13
     - The cell target counted synthesized cells and left out hold at the
       macros. 2,368 macro inputs need 50 ps of hold each, so 85,000
       synthesized cells place as 94,000 to 101,000, and the opening
       utilization rises to about 68%.
     - Medium
     - The target is about 85,000 placed cells and about 70,000 synthesized,
       hold is repaired with HB cells, and the outline is sized from the area
       after the scan swap.
     - Trial synthesis and placement with tree and hold repair
   * - DR-14
     - With macro m holding bits 64m to 64m + 63, bit 0 of a DFI slice
       gathers bits from macros 0, 2, 5 and 7, up to 92 um apart, and one
       channel is crossed by 640 nets.
     - Medium
     - Pair p holds positions 32p to 32p + 31 of every slice, the even macro
       slices 0 and 1 and the odd macro slices 2 and 3.
     - Trial synthesis and placement, with layer usage over the rows read
       from global routing
   * - R2-1
     - Nothing issues refresh and no port lets another block do it. A line
       written and then left longer than the retention time decays, and a
       later read returns wrong data.
     - High
     - Per-rank refresh in the scheduler with ``T_REFI`` and ``T_RFC``,
       PREab before REFab, and priority over every command once four
       refreshes have been postponed.
     - Bench run refresh
   * - R2-2
     - A write's data is late and a read to its line waits on it. The read
       starts a drain as a dependency, and when it reaches the drain's read
       age it ends the drain. The write needs a drain to issue, so both hang.
       A single write below the low watermark, or one whose row is closed,
       ends the drain the same way.
     - High
     - A dependency drain starts only when the write's data is complete and
       lasts until every such write has been granted. Reads that wait on a
       write are left out of the read age.
     - Murphi ordering and drain model (C6), bench run drain
   * - R2-3
     - After an fclk reset alone, a read burst issued before the reset
       arrives after a new read has been issued and is returned with the new
       read's tag. A granted write can fetch its data from a slot already
       given to a new write, and after an mclk reset the first precharge can
       cut a write recovery short.
     - High
     - After either reset a guard of 256 mclk cycles issues no command, drops
       read data and keeps the link down. Granted writes complete after an
       fclk-only reset, and the programming rules keep every burst inside the
       guard.
     - Bench runs reset_fclk and reset_mclk
   * - R2-4
     - The reset synchronizer asserts asynchronously into logic with
       synchronous reset. A reset pin that falls just before the edge at which
       the DFI registers load a READ can clear CA4 alone, and the DRAM sees a
       WRITE without data.
     - High
     - The synchronizers assert and release through three plain flops on each
       destination clock, so the reset nets are timed like data, and the
       minimum reset lengths include the stages.
     - Sign-off setup and hold on the reset nets, bench runs reset_mclk and
       reset_min
   * - R2-5
     - A stream of row hits to bank 0 keeps reloading tRTP, so the precharge
       that an older read to another row needs is never ready. The pick always
       takes a younger hit, and the read's age ends only drains, so it waits
       as long as the stream lasts.
     - High
     - Once an entry has waited more than ``STARVE_AGE`` cycles, the oldest
       such entry of its queue blocks younger column commands of that queue
       to its bank until it issues, and its bank's precharge is no longer held
       for row hits, in read mode and in a drain.
     - Murphi ordering and drain model (C5, C3, C2), bench run starve
   * - L-1
     - A write waits while younger writes to other lines complete. The count
       of completed lines passes its sequence number by more than the
       modulus resolves, so the compare calls it incomplete again and the
       write hangs with a read behind it.
     - High
     - The complete flag is set once and never cleared.
     - Murphi ordering and drain model (C1), bench run hazards (sequence
       wrap vector)
   * - L-2
     - With the starvation hold across both queues, a starved read that is
       not picked in a drain holds back the write that the dependency drain
       waits for. With only column commands held, a younger entry to another
       row closes the starved entry's row.
     - Medium
     - The oldest starved entry of both queues, once its dependency is
       clear, holds every command of every other entry to its bank and
       issues in either mode.
     - Murphi ordering and drain model (C2, C3), bench run starve
   * - L-3
     - A write burst issued ``T_RTW`` after a RD meets the read burst on the
       data bus when ``T_RDDATA_EN`` exceeds ``T_WRDATA_EN`` by more than
       ``T_RTW`` less 4.
     - Medium
     - Programming rule: ``T_RTW`` + ``T_WRDATA_EN`` is at least
       ``T_RDDATA_EN`` + 4.
     - Bench runs apb and random, with the protocol checker's data bus check
   * - L-4
     - With every read-buffer line reserved, the grant still saw free space
       for the RD already on the outputs, because the space was registered
       twice. The full-queue run issued 70 RDs against 64 lines and held back
       return credits.
     - High
     - The RD on the outputs is counted into the used lines in its own
       cycle, so the next possible read pick, four cycles later, sees it.
     - Bench run full
   * - L-5
     - After an APPLY of ``T_RCD`` 23 and ``T_RAS`` 21, the precharge that an
       entry to another row needs is ready before the column command of the
       entry whose activate opened the row. One bank alternated ACT and PREpb
       every 21 cycles, and the waiting read never issued.
     - High
     - A row opened by an activate is held for its opener until a column
       command uses it. The hold lapses outside the opener's mode and at the
       starved bank.
     - Bench run apb
   * - L-6
     - A drain that ended while the next one would start at once left one
       cycle with no write eligible, and the workload run measured 4.005 mclk
       cycles a line against 4.0 (no report of that run survives).
     - Medium
     - Such a drain carries on with its count cleared. After the write
       limit, waiting reads still get their turn first.
     - Bench run workload (``bench_mclk_per_line``)
   * - L-7
     - Static IR drop was 2.44% on VDD and 2.63% on VSS against 2%, with the
       block fed only where the chip's straps cross its M9 straps (no
       report of that run survives).
     - Medium
     - M5 straps every 21 rail periods, and the macro grids tied to M8.
     - Sign-off ir
   * - L-8
     - A tie cell's net was named after the port ``test_scan_out[0]`` and
       drove it as well, so every gate-level run saw chip select low on p1.
     - Medium
     - The tie net is renamed, and the port keeps its own driver.
     - Equivalence of the final netlist, sign-off gatesim
   * - L-9
     - The flow's port buffering skips inputs under case analysis
       (``test_mode``) and some others (``mesh_wdata_valid``), and later
       repairs removed some port buffers, against the rule that every
       digital port has a buffer.
     - Low
     - Missing port buffers are inserted after global placement, and the
       port nets are kept from then on.
     - Sign-off electrical
   * - L-10
     - The testbench failed the hazards run when only writes had waited 300
       mclk cycles with nothing issued. Two writes whose data completed after
       their rank's refresh fell due waited through PREab, ``T_RP`` and
       ``T_RFC`` (354 cycles), as the refresh rules require.
     - Low (testbench)
     - The testbench's stall window includes ``T_WR``, ``T_RP`` and ``T_RFC``.
       No design change.
     - Bench run hazards
   * - L-11
     - Read for synthesis, the row predictor's byte update through a
       variable part-select lost the new count in lanes other than 0. Stale
       counts closed pages early, and the hazards run hung with 23 writes to
       rows 700 to 702 of one bank, while the RTL simulation passed.
     - High
     - The updated word is one 2:1 mux per byte lane.
     - Sign-off mutants (every run with no mutant on), bench run hazards
   * - L-12
     - The port-buffer hook marked the supply nets dont_touch, so the filler,
       decap and late buffer cells were left off the supplies (174,060 pins).
     - High
     - The hook leaves the supply nets alone.
     - Sign-off grid and ir
   * - L-13
     - With a random start state the mclk controller's gate can start
       closed, so the reset reaches the DFI registers a few cycles later. The
       testbench judged the DFI before that and failed every gate-level run
       of the final netlist at 5.215 ns. In shift mode the DFI registers
       carry scan data, which the testbench took as traffic.
     - Low (testbench)
     - The testbench allows the controllers' 10 settling cycles at power-up
       and takes no DFI traffic from the first shift edge until the mclk
       reset has been low in functional mode for 16 edges. No design change.
     - Sign-off gatesim of the final netlist
   * - L-14
     - The reset_min run writes an APPLY in shift mode. On the final netlist
       the APB registers are scan flops, so no APB transfer can complete in
       shift and the run fails. It passes on the RTL and the synthesized
       netlist.
     - Low (testbench)
     - The step moved to capture mode (C-3).
     - Sign-off gatesim of the final netlist
   * - C-1
     - The flow's own slack check read the functional constraints alone, with
       setup paths only, so a hold miss in shift (R1's -65.1 ps from
       ``test_scan_in[15]``) would have passed CI.
     - High
     - Each stage's check times func, shift and capture in a session of
       its own, setup at SS at placement, setup and hold at SS and FF on
       the routed layout, max_delay groups included, and fails on any
       negative slack that the pending list does not name. On R4 it came
       within 10.4 ps of sign-off.
     - CI (place-slack, route-slack); sign-off fault scan_in_hold_miss
       (a planted shift-mode min delay fails it at -64.8 ps SS, -118.2 ps FF)
   * - C-2
     - The die (242.244 um) was not a whole number of M7 pitches from the
       first track, and the reserved set was counted from the west edge, so
       a mirrored copy put the block's wires on the mesh's tracks.
     - High
     - The die is 242.272 um, so both edges lie 0.016 um from the outer
       tracks, and the reserved phase is track 1 of every 3, a set that maps
       onto itself under MY. The integration notes give the placement grid
       (0.192 um) and the legal orientations (R0, MY).
     - Floorplan check items "die on the mesh grid" and "reserved tracks
       symmetric" (both fail on R4's DEF, pass on R5)
   * - C-3
     - The reset_min run wrote an APB APPLY in shift mode, where the APB
       registers are on the chains and no transfer can complete, so the
       gate-level run of the final netlist failed.
     - Low (testbench)
     - The APPLY runs in capture mode, where the APB domain takes tclk and
       the mclk side moves on capture pulses. Hooghly-MCS interface, section
       Ports in test mode, states what each port does in shift and capture.
       The shift-mode resets that catch mutants 22 and 98 stay in the run.
     - Sign-off gatesim (all 96 gate-level runs pass on the synthesized and
       final netlists), sign-off mutants
   * - C-4
     - No transition or fanout limit was set. At SS 6,172 drivers of R4 were
       over 100 ps and 51 clock-tree pins over 60 ps, and the tree's clusters
       were unbounded, so leaves drove up to 64 registers.
     - Medium
     - 100 ps on data, 60 ps on clock paths and a fanout of 32 in the SDC of
       every mode, derived in Hooghly-MCS specification, section Timing
       budgets. The tree clusters at most 30 sinks, and the repairs aim 10%
       inside the limits. The scan port buffers stand at
       their pins.
     - Sign-off electrical and clocks; own clock-tree check at every corner
       and mode
   * - C-5
     - Setup fell from +38.2 ps (R3) to +2.8 ps (R4). The worst paths were
       mesh_wdata_data inputs carrying 250 ps of delay cells at SS, put in
       for shift-mode hold: under tclk the fclk tree's registers arrived up
       to 40 ps after the tclk mean at FF, against which the port budgets
       count.
     - Medium
     - The clustered tree and tclk's own tree brought the two fast trees'
       tclk means within 3 ps at FF, and a stage after the tree puts buffers
       ahead of the earlier tree's test gate if they part. From R7 on, tclk
       is rebuilt after the tree as one trunk with a buffer beside each test
       gate, and the stage balances the APB tree too (8 buffers, means
       within 3.3 ps at FF). Global routing ended with no overflow in R5a,
       one edge over in R6 and five edges one track over in R7, each with
       free tracks, and detailed routing was clean in every run.
     - Runs R5 to R7 (see Hooghly-MCS runs, record Closure after the review
       of R4)
   * - C-6
     - Run records and the README held figures that no run gives (R3's own
       skew, the grid commit's IR figures, skew for every corner from SS
       alone, standard-cell power called unmeasured).
     - Low
     - Corrected from the runs that give them, or marked as backed by no
       surviving report. The R4 record carries the own checks' lines per
       mode and corner.
     - Run records R4 and R5
   * - C-7
     - The project's own checks were never seen to fail.
     - Medium
     - Five faults of the sign-off configuration (planted hold miss, capture
       setup miss, moved cell under the router DRC check, read command two
       cycles late, controller passing three pulses), and make signoff runs
       the demos of the final checks, the X-check injection, the floorplan
       check on an unmirrored macro and the scan capture's two bad
       netlists.
     - Sign-off faults; make signoff
   * - C-8
     - The IR drop was fed at points chosen to pass, with VDD and VSS fed at
       the same heights, which no strap pattern gives, and one VDD strap
       left unfed.
     - Medium
     - The chip's grid is stated as a requirement: horizontal straps over
       the block alternating VDD and VSS every 10 um, joined to each M9
       strap of their rail where they cross. Sign-off feeds exactly those
       points.
     - Sign-off ir
   * - C-9
     - The mutant bar stood at 25 of 30 against 26, with survivor 11 called
       equivalent without proof.
     - Medium
     - Three further tests: the urgent refresh of one rank ahead of the
       other's owed ones (catches control mutant 105, now 18 of 20), the
       APPLY in capture mode, and the mesh outputs in shift mode. The whole
       draw stays at 25 of 30. Survivor 11 flips hash bit 0 alike for the
       lookup and both updates, so it relabels counters that reset clears
       (traces identical, not proved by a tool); the interface then gave no
       response to a write-data beat without a credit (9); 5 and 8 change
       only when the odd write-buffer macros are read, never a port; 15
       needs three slot releases in flight, where two at most occur. A
       fourth attempt, a testbench check of the write-buffer macros' read
       enables and read edge against the read schedule of Hooghly-MCS
       specification, section Data paths, caught 5 and 8 (27 of 30 in a
       run of bench, coverage and mutants), but it binds a monitor inside
       the design, which the sign-off design check fails (bench/inside), so
       it is not kept. A fifth attempt answers survivor 9 at the ports: the
       interface specification, section Write data, now states the response
       that the RTL has given since the freeze to a write-data beat without a
       credit while no write awaits data (dropped, with later beats still
       paired into lines), and the hazards run presents such beats and checks
       the writes and reads that follow. The mutated RTL of survivor 9 then
       fails the hazards run on the data of the next write, and run R8a
       caught 26 of 30 (18 of 20 in control logic), which meets the bar.
       Survivors 5, 8, 11 and 15 stand, for the reasons above. No design or
       draw change.
     - Sign-off mutants (R8a)
   * - C-10
     - Shift mode of the fclk domain was not exercised by the testbench.
     - Low (testbench)
     - reset_min shifts with the fast resets released, so the fclk domain
       really moves on tclk, and the testbench checks that the mesh outputs
       change only after a tclk edge, as it does for the DFI.
     - Sign-off bench and gatesim
   * - E-1
     - The placed-cell count had no check that could fail. The layout-area
       check failed only on unplaced instances, while the README named it as
       the check of the placed cells.
     - Medium (checks)
     - The layout-area check fails when the placed standard cells (taps,
       edge cells, fill, decap and macros aside) exceed 89,000, within 5% of
       the planned 85,000. A demonstration adds 89,001 placed buffers to the
       final DEF and must see the check fail on the count alone. R7's
       layout fails the bound at 100,376 and R9's at 89,708; R10's passes
       at 87,439.
     - Own layout-area check and its demonstration under make signoff
       (R9, R10)
   * - E-2
     - The fclk pin, its controller and every non-data mesh pin stood at
       about x = 60 um on the north edge, while the fclk registers lay at
       about x = 185 to 240 um. The fclk trunk ran about 150 um, and the
       mesh request and credit inputs travelled as far to their registers
       (up to 197 um from a pin to the nearest register it reaches, in R7).
     - Medium (layout)
     - The fclk pin, its controller and the 77 non-data mesh pins stand over
       the middle channel of the write-buffer row, whose write ports the fclk
       logic drives, and the 60 registers that these pins reach first are
       kept in that channel and up to 8 um under the row. The floorplan
       check asserts at most 50 um from each mesh control pin to the nearest
       register it reaches; R7's placement fails it, and R9's passes at
       46.4 um (R10's at 46.1 um). The mean fclk insertion fell by 15 to 27 ps; the setup slack
       of the mesh inputs fell by about 20 ps (+45.7 ps on the control
       inputs at SS), since the short input paths took hold delay cells
       (traced in the record of release 1.2); in R10 they stand above
       R7's. The pin table of the
       integration notes and the LEF follow the new pins.
     - Own floorplan check (R9), the fclk insertion and the mesh input
       slack in R9's record
   * - E-3
     - The clock-slew part of the own clock-tree check read the mclk and
       fclk trees only, while the SDC limits every clock's path to 60 ps, so
       the pclk and tclk trees, the APB clock mux and the test trunk were
       never read.
     - Medium (checks)
     - The check walks the tree of every clock of each mode's SDC,
       generated clocks included, reads the slew at every pin at SS, TT and
       FF in func, shift and capture, fails on any pin over the clock's
       limit and on a clock whose tree yields no pin, and names each
       clock's worst pin. The demonstration also sets a 30 ps limit on tclk
       and must see a tclk pin fail. The check found the tclk trunk and
       leaf nets of mclk and fclk over the limit in R9's first layouts,
       which the flow then repaired.
     - Own clock-tree check and its demonstration under make signoff
       (R9)
   * - E-4
     - The README called release 1.1 the commit tagged v1.1, but only the
       main branch lands, and no tag is in the repository.
     - Low (documents)
     - The README's release table and the run records identify each release
       by its commit on the main branch and claim no tag.
     - README, section Releases, and the records of releases 1.0, 1.1 and
       1.2
   * - E-5
     - Figures that rest on the macros' typical-only views were not all
       marked: setup and hold were given without saying that the macro paths
       are estimates, R7's worst paths were given in prose without report
       lines, and the power split in the integration notes was R4's.
     - Low (documents)
     - The README marks every figure through a macro as an estimate, and
       R9's and R10's records quote the worst paths from their sign-off
       reports. The integration notes give the power split of R10's
       sign-off run, counted by group, beside R7's, in place of R4's.
     - README, the records of R9 and R10, integration notes (section
       Power)
   * - CG-1
     - A write W to line L sits in write entry 2 and a read R to L is
       written into read entry 0, recording entry 2. W is picked in cycle t,
       and R's dependency valid bit clears at edge t+2, in a cycle with no
       queue write. With the entry's fields behind a gate opened only by the
       queue write, the bit stays set, R never becomes ready and the hazard
       runs hang.
     - High
     - Only the fields written at the queue write and nowhere else are
       gated (line, bank copy, payload, arrival time, the dependency's entry
       number). The dependency valid bit and the other per-entry flags stay
       on the free clock (Hooghly-MCS specification, section Clock gating).
     - Bench runs hazards, workload and the DR-9 and write-read-write cases
       on the gated RTL and netlists; the gated netlist proved equal to the
       RTL frozen at 233b179 (make equivalence-frozen)
   * - CG-2
     - A gate of the kit's smallest size reaches the 60 ps clock slew at SS
       with about four flops, so gating some 8,000 flops takes about 1,800
       gates and one more buffered level, which puts the shift insertion
       past 380 ps, or the mclk skew past 60 ps if the level is added only
       above the gates.
     - High
     - The gates stand at the leaf level in place of leaf buffers, with
       the tree's depth kept. The tree is built with every register on the
       free clock, then each gate's registers are split by location into
       parts of at most 10 with a gate of their own fed from the net above
       the nearest leaf buffer. Slow nets above them get stronger or second
       drivers, and every buffer above the leaves is then sized up. A trial
       tree gives the shift insertion of both fast trees before the layout
       goes further. The clock-tree check, the slew check and the tree
       scripts walk through the gates.
     - Trial trees of the gated netlist at the tree stage (record R13), the
       own clock-tree check on the routed layout and its slew demonstration,
       which must see gate pins fail under a 40 ps limit
   * - CG-3
     - The write-data beat (320 fclk flops) and the DFI read slice (160
       mclk flops) load in every cycle from a port, and only the port's
       valid input marks a beat before its capturing edge. An enable
       registered from a flop opens the gate one edge late and loses a
       line's first beat; the port itself as the enable puts a 360 ps input
       onto some 80 gate enables.
     - Medium
     - These registers stay ungated; they have no hold multiplexer and are
       not among the 10,830.
     - Bench runs workload and hazards; the enable list of the
       specification, section Clock gating
   * - CG-4
     - A closed gate still draws its internal energy and the charge of its
       clock pin in the tree at every edge. Left out of the break-even,
       every group is gated, groups busy 72 to 87% of cycles included, and
       about 1,800 small gates cost 3.4 to 4.5 mW.
     - Medium
     - The break-even counts each gate's internal energy, its clock pin and
       its share of the tree above it (1.2 to 3.4 flops a gate at the
       measured activities), and the expected saving was written down
       before the RTL changed (65.0 mW against the aim of 70.0 mW). The
       first gated layout showed the DC gates' 5.7 fF clock pins costing
       1.7 mW in the level above, so the gates are the plain ones with
       2.1 fF.
     - Record of the activity and break-even study; the power check of the
       closing run (record R13)
   * - D-1
     - The command table put RD and WR with CA10 (AP) low, WR with CA11
       (WR_Partial) low and the column on CA5:0, and PREab as 5'b11011 with
       CA13 set. A DDR5 device closes the row after every RD and WR, takes
       every WR as masked, aliases lines that differ in address bit 6, and
       reads the PREab as PREpb of bank 0 of group 0.
     - High
     - The command table follows the JESD79-5 truth table (Hooghly-MCS
       interface, section Commands): column on CA7:2, CA10 high on RD and
       WR, CA11 high on WR, PREab 5'b01011 with CA10 low.
     - The bench's decoder, checker and DRAM model in every run; the
       hazards run's first step (column 9, lines apart in bit 6)
   * - D-2
     - An mclk reset right after a REFab cleared the rank's tRFC count, and
       the 256-cycle guard let the first PREab out 283 cycles after the
       REFab at T_RFC 354.
     - High
     - The T_RFC count runs through an mclk reset unless
       ``dfi_init_complete`` is low (Hooghly-MCS specification, section
       Refresh).
     - The checker's tRFC across mclk resets; the refresh run's step at
       T_RFC 354 and 600; command-path run refresh_mclk_reset
   * - D-3
     - Refresh waited for the traffic path to be ready, so no REFab went out
       while ``fclk_rst_n`` was held low or pulsed within the guard, and the
       owed count stopped at seven.
     - High
     - Refresh runs through an fclk reset and its guard, and an interval
       that ends with seven owed waits (Hooghly-MCS specification, section
       Refresh).
     - The checker's refresh rate through fclk resets; the refresh run's
       steps; command-path runs refresh_fclk_held and refresh_fclk_pulses
   * - D-4
     - The starvation hold covered only the starved entry's bank. Under a
       stream of RDs to other banks a starved WR (needing T_RTW), a starved
       RD of the other rank (T_RANK) or a starved ACT never found a free
       slot.
     - High
     - The kept starved entry holds every other entry's commands at every
       bank, refresh and page close excepted, and a starved read is offered
       only while the read buffer has room (Hooghly-MCS specification,
       section Starvation).
     - The scoreboard's bound of a row cycle in every run; the starve run's
       streams; command-path runs starve_*
   * - D-5
     - R, R, W, R to one line: only the read that the write waits on was
       promoted, so the first read could not issue in the dependency drain,
       and every other read waited until it starved.
     - High
     - Every read of a queued write's dependency chain is promoted
       (Hooghly-MCS specification, section Read mode and write drain).
     - The drain run's chain step (bound 482 cycles); command-path run
       chain; Murphi variant promote_direct_only
   * - D-6
     - Reads stuck behind a full read buffer counted for the drain rules: they
       aged past DRAIN_READ_AGE and kept the read queue non-empty, so no WR
       issued while the mesh withheld read-return credits.
     - High
     - Reads count for no drain rule while the read buffer has no room
       (Hooghly-MCS specification, section Read mode and write drain).
     - The full run's withheld-credit step; command-path run full_buffer;
       Murphi variants full_buffer_counts and starve_full_buffer
   * - D-7
     - A beat without a credit in the cycle after its write request was
       dropped, and every later line was paired one beat off.
     - Medium
     - A write request awaits data from the cycle after it is accepted
       (Hooghly-MCS interface, section Write data).
     - The hazards run's last step
   * - D-8
     - The requirements have the row predictors choose write-drain batches;
       the predictor feeds only the page close and the reuse mark, and the
       write queue offers its oldest ready write.
     - Medium
     - Batch writes: a write whose row counter is at or above
       ``KEEP_OPEN_THRESHOLD`` goes ahead of older writes in each kind of
       command (Hooghly-MCS specification, section Read mode and write
       drain). Reviewed as P-1 to P-9.
     - The drain run's batch-write step
   * - D-9
     - Two checks had been eased: the pending hold row matched a whole
       launch and capture row with no bound on its figures, and the floorplan
       utilization bound had become one-sided.
     - Medium
     - The hold row is gone, since the layout meets hold. The utilization
       bound is 62% within a point, or a pending row that states the figure
       within half a point, from 57% up.
     - Routed slack check and the fault scan_in_hold_miss; floorplan check
       and its demonstration
   * - D-10
     - An mclk reset with ``dfi_init_complete`` high cleared each rank's
       refresh interval and owed counts while the DRAM ran on. Resets of 16
       cycles every 2,000 to 4,000 cycles gave rank 0 no REFab at all, and a
       reset while rank 0 owed four let a read stream postpone four more.
     - High
     - The interval and owed counts are kept and run on through an mclk reset
       unless ``dfi_init_complete`` is low during it, as the ``T_RFC`` count
       is (Hooghly-MCS specification, section Refresh).
     - The checker's refresh rate through mclk resets; the refresh run's
       steps with repeated mclk resets and with a reset while rank 0 owes
       four
   * - P-1
     - A rank can owe five from the start of an interval while ``T_RFC``
       after its last REFab, or a write's recovery, holds it back. An mclk
       reset that falls then and lasts ``T_REFI`` - 300 cycles (the first
       bound) delays its REFab past the interval's end, six owed.
     - High
     - The bound is ``T_REFI`` - max(``T_RFC``, 250) - 320 cycles (4,006 at
       the reset values), stated in Hooghly-MCS specification, section
       Refresh, and Hooghly-MCS integration notes, section DFI and PHY.
     - The refresh run's longest-reset step (a reset of ``T_REFI`` - 300
       cycles entered owing five, on a rank that ``T_RFC`` no longer holds).
       The case held by ``T_RFC`` rests on the derivation alone
   * - P-2
     - If refresh waited for the traffic guard, an fclk reset held low past
       the end of an mclk reset would stop refresh for as long as it lasts.
     - High
     - Refresh waits only for its own guard, 256 cycles from the release of
       the mclk reset, which an fclk reset does not start or lengthen
       (Hooghly-MCS specification, section Refresh).
     - The refresh run's steps with ``fclk_rst_n`` held low and pulsed;
       command-path run refresh_fclk_held. An mclk reset inside a long fclk
       reset is not run
   * - P-3
     - An mclk reset returns the mclk copies of the settings to their reset
       values, and refresh resumes 256 cycles later at those values. A DRAM
       that needs a longer ``T_RFC`` or ``T_RP`` or a shorter ``T_REFI`` is
       then refreshed out of its timing before an APPLY can follow.
     - High
     - Not changed in the design. The PHY must hold ``dfi_init_complete`` low
       through every mclk reset for such a DRAM, so that it is initialized
       again (Hooghly-MCS integration notes, section DFI and PHY).
     - None; a rule of the integration notes
   * - P-4
     - A REFab in the command register when the mclk reset asserts is
       cleared from the DFI outputs, but the kept owed count would still take
       it as issued, and one refresh would be lost.
     - Medium
     - The owed count ignores a REFab at the edge at which the reset clears
       the DFI outputs (Hooghly-MCS specification, section Refresh).
     - No directed case reaches that edge; the checker's refresh rate in the
       refresh and reset runs
   * - P-5
     - "While ``dfi_init_complete`` is high" did not say which copy. The
       registered copy reads low during every reset, so counts kept by it
       would be cleared by every mclk reset.
     - Low
     - The counts follow the pin through a register that the reset does not
       clear (Hooghly-MCS specification, section Refresh).
     - The refresh run's step with repeated mclk resets
   * - P-6
     - Writes that are not batch writes wait while hot-row writes keep
       arriving. At depth 24, six cold writes outlast every watermark drain,
       which ends at ``WRITE_LOW`` with the same six queued, and each leaves
       only as the starved entry after ``STARVE_AGE``.
     - Medium
     - A write still queued when a drain ends, a restart without a gap
       included, is a batch write from then on (Hooghly-MCS specification,
       section Read mode and write drain).
     - The drain run's passed-over step, which fails on a copy of the RTL
       without the rule
   * - P-7
     - The lookup of a write's counter has the SRAM port last, so under a
       drain to the same pair of bank groups about half the lookups are
       dropped, and a value read once goes stale while the write waits.
     - Medium
     - Every counter read after a command sets or clears the marks of all
       queued writes to the same bank and row hash, and a lookup that meets
       an update of the same counter in flight is dropped, that update's
       result setting the mark instead (Hooghly-MCS specification, section
       Page policy and row predictor).
     - The drain run's step in which reads raise a waiting write's counter,
       which fails on a copy of the RTL without those marks, its class-order
       rounds, which mark a write in every entry so, and its rounds of
       lookups beside an update. A mark cleared by a falling counter is not
       tested
   * - P-8
     - A lookup result could land on a write entry that was freed and
       written again while the lookup was in flight.
     - Low
     - A result is discarded if its entry is written at the edge that would
       load it. A write entry is picked at E4 at the earliest and written
       again at E5, after the result, so no earlier reuse exists.
     - The derivation and the comment in the RTL; no run reaches the case
   * - P-9
     - The batch rule could not be checked at the ports without the SRAM's
       schedule, and the predictor has no say in when a drain starts or
       ends, or in its size.
     - Medium
     - The specification gives the edges of the lookup, its drop rules and
       the edge at which marks load. The drain's start and end rules stay as
       they are, for read latency and the liveness of DR-7; the predictor
       chooses which queued writes a drain takes and in what order.
     - The drain run's batch-write steps, directed so that the outcome does
       not hang on a dropped lookup, and its full-queue rounds, which check
       the whole order of a drain over all 24 entries; the counters are not
       modelled from the DFI in general
