R9: cell and power recovery
===========================

R7, the layout of releases 1.0 and 1.1, holds 100,376 placed standard cells
against 83,104 in R4 and the plan's 85,000, and draws 78.6 mW on the
workload against R4's 76.2 mW. This record counts where R7's cells and power
go, tries each candidate cause in a run of its own, and gives the flow that
followed (R9).

Where R7's cells go
-------------------

``scripts/cell_breakdown.py`` compares the synthesized netlist with the DEF
of each stage and groups the cells by the name that the step which added
them gives. Taps, edge cells, fill and macros are left aside, as in the
placed-cell count. On R7's databases::

    stage           cells   added  removed  added by origin
    synthesis       73198
    floorplan       73331     190       57  rebuffer 189, scan_tie_low 1
    place           92713   20071      689  rebuffer 16105, load_slew 1765, scan_enable_leaf_buffer 660,
                                            synthesis 659, input 541, output 253, scan_enable_buffer 31, ...
    cts             99512   12007     5208  rebuffer 7453, remap 1980, hold 1837, clock tree 683, ...
                                            removed: rebuffer 2989, synthesis 1782, load_slew 297, ...
    grt            100376     864        0  hold 862, load_slew 2
    final          100376       0        0

.. list-table:: Cells that each step of R7 added, net of those it removed
   :header-rows: 1

   * - Step
     - Cells
     - Cause
   * - Timing-driven placement, its kept buffering (``rebuffer``)
     - +16,105, -126
     - transition, load and fanout limits and setup, on the nets that
       select among the queue entries (41,000 AO32 loads)
   * - Repair after placement (``load_slew``)
     - +1,765
     - transition (1,157 nets) and capacitance (5 nets)
   * - Port buffers (``input``, ``output``, ``port_buffer``)
     - +818
     - every port buffered
   * - Scan enable tree and scan port buffers
     - +724
     - scan enable fanout of 24
   * - Tie cells and other cells named like the netlist's
     - +659, -562
     - ties spread for load and wire; netlist buffers taken out
   * - Clock tree, macro clock buffers, tclk balance
     - +737
     - the trees
   * - Setup repair after the tree (``rebuffer``, ``remap``)
     - +9,433, -4,771
     - setup: 11 to 20 endpoints missing, then buffering for margin
   * - Hold repair after the tree and after global routing
     - +2,699
     - hold, by endpoint below
   * - Repair after global routing
     - +2
     - transition

The 2,699 hold cells of R7 by the endpoint that each chain delays
(``scripts/hold_endpoints.tcl``):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - Chains
     - Cells
   * - Paths from input ports
     - 542
     - 1,198 (mesh_wdata_data 669, dfi_rddata 320, apb_pwdata 142, others 67)
   * - Register outputs into logic
     - 576
     - 782
   * - Register to register
     - 107
     - 254
   * - Scan inputs of registers
     - 238
     - 241
   * - Macro inputs
     - 152
     - 224

The port paths bind in different modes. At FF on R7's extraction, the
mesh_wdata_data inputs have 17.4 ps of hold slack in func and 23.1 ps in
shift, so func needs their cells, while dfi_rddata has 19.8 ps in func and
14.7 ps in shift (118 of 161 ports under 20 ps), so shift needs theirs. The
tclk arrival that cost a mesh input 250 ps of delay cells in R4 is gone since
R5: the balance stage puts the mean tclk arrivals of the mclk and fclk trees
within 3.3 ps at FF. What remains is the port budget itself, a minimum input
delay of 0 at the mean clock arrival, plus the register's hold time, the
8 ps uncertainty and the repair's margin.

The closure record (R6) said that the transition limits cost
17,500 cells. No run had counted it. The count above gives 17,870 cells of
placement repair, of which the limits alone account for about 8,400: run R9d
(below), placed without timing-driven buffering, needed 8,356 buffers for
5,107 transition and 15 capacitance misses. The other 9,500 or so were kept
by the timing-driven placement for setup. A further 4,662 came from setup
repair after the tree and 2,699 from hold repair.

Where R7's power goes
---------------------

The sign-off power run of R7 (func at TT, the workload test, typical macro
views) split by the same groups (``scripts/cell_breakdown.py --power``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share
   * - Macros (the power view's 1.5 mW each, estimate)
     - 24
     - 36.05
     - 45.9%
   * - Registers
     - 15,863
     - 24.04
     - 30.6%
   * - Clock tree and gates
     - 748
     - 10.58
     - 13.5%
   * - Repair and port buffers
     - 23,504
     - 5.39
     - 6.9%
   * - Other logic
     - 57,562
     - 1.88
     - 2.4%
   * - Hold cells
     - 2,699
     - 0.64
     - 0.8%
   * - Total
     - 100,400
     - 78.57
     -

The registers' clock pins and the tree take 44% of the power, and the flow
does not change either. The repair buffers are the part that the count can
recover.

Candidates, one run each
------------------------

Runs R9a to R9h start from R7's synthesized netlist and floorplan with the
flow of commit 7b8e23b, change one setting each, and run at 4 threads (R7
ran at 8, so R9a repeats R7 at 4 to give the baseline).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed cells
     - After the tree
     - Finding
   * - R9a
     - none (R7 at 4 threads)
     - 92,288
     - 98,334, setup +9.3 ps estimated
     - baseline
   * - R9b
     - no fanout limit
     - 92,370
     - not run
     - the limit costs no cells: kept, and derived in the plan
   * - R9c
     - repairs aim at the limits, not 10% inside
     - 92,321
     - not run
     - the margins cost no cells: kept
   * - R9d
     - placement not timing-driven
     - 84,179
     - 94,285, setup -20.9 ps
     - the limits alone need 8,356 buffers; setup is lost
   * - R9e
     - timing-driven placement keeps none of its buffering
     - 84,944
     - 95,841, setup +9.0 ps
     - the tree's setup repair then buffers 8,152 cells
   * - R9f
     - R9a, setup repair with the moves unbuffer, sizeup, swap and vt_swap
     - 92,288
     - 96,500
     - its unbuffer round still buffers
   * - R9g
     - R9e, setup repair with the moves of R9f, stopping at the estimate's
       zero; hold margin 4 ps
     - 84,944
     - 87,360, setup +9.7 ps, hold +5.7 ps estimated
     - the buffering round is taken back
   * - R9h
     - timing-driven placement keeps only its second repair pass
     - 90,768
     - not run
     - the second pass redoes most of the first

R9e and R9g left the placement's setup misses to the repair after the tree,
so the placed slack read -181 ps. Three more runs found where the
repair's buffering comes from:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R9i
     - setup repair on R9e's placement, before the tree, with the moves
       unbuffer, sizeup, swap and vt_swap: with the margin below zero and
       buffering skipped, with one pass only, and with the router's own
       option that keeps the repair to the cells of failing paths
     - the first two buffered 4,800 to 6,900 cells in their second round,
       and the third left -190 ps
   * - R9j
     - the tree's repair on R9's first placement with the same moves and
       margins of -1, -5 and -15 ps, or a lower price of area
     - each round after sizing removed 1,000 to 1,400 buffers and inserted
       6,800 to 8,000
   * - R9k
     - the same with the moves sizeup, swap and vt_swap
     - no buffer inserted, setup +13.7 ps estimated after the tree; with
       swap and vt_swap alone, -48 ps

The router takes the unbuffer move as leave to buffer nets anew, and in R7
that round was where the tree's setup repair spent its 4,662 cells. Without
it, sizing closes setup both on the placement and after the tree.

Rejected, with the count:

- The fanout limit of 32 and the repairs' 10% margins cost no cells in R7's
  flow (R9b, R9c). The limit is now derived in the plan (Timing budgets).
  In R9's flow, where placement keeps no buffering, the repair after
  placement found 586 fanout misses beside 6,054 transition and 74
  capacitance misses; how many of those nets would be buffered for the
  transition limit alone was not counted.
- Upsizing drivers before buffering is what the repair after placement
  already does (3,279 cells resized against 9,684 buffers in R9).
- Hold cells at the macro inputs are 224 of 2,699. Tapping the macro clocks
  earlier would trade them for setup into the macros, where R6's worst path
  lay, and was not tried.
- The shift-mode port hold is the port budget itself, since the tclk
  arrival is already balanced (above).

R9: the rebuild
---------------

R9 takes these settings and the fclk floorplan of review finding E-2:

- Timing-driven placement keeps none of its own buffering
  (``GPL_KEEP_OVERFLOW = 0``).
- Setup is repaired after the placement's repair for the limits, and again
  after the tree, by sizing, pin swaps and threshold swaps
  (``SETUP_MOVE_SEQUENCE = sizeup,swap,vt_swap``, from R9k).
- Hold repair aims 4 ps past the 8 ps uncertainty (``HOLD_SLACK_MARGIN``,
  10 before). R7's routed hold read 1 ps under the flow's estimate at FF.
- The fclk pin, its controller and the 77 non-data mesh pins stand over the
  middle channel of the write-buffer row, and the 60 registers that these
  pins reach first are kept in that channel and up to 8 um under the row.

The first layout with these settings had 88,791 cells, but the own
clock-tree check, which now reads every tree pin (E-3), found it over the
60 ps clock-path limit: the tclk trunk to the moved fclk controller read
94.6 ps at SS, and leaf nets and macro clock taps of mclk and fclk up to
66 ps. Four fixes followed, each read with the same check:

- tclk repeaters (BUFx12f) every 100 um on the way to a far test gate.
  Repeaters every 50 um had put the shift insertion at 402.9 ps (mclk),
  over the 380 ps budget.
- BUFx16f in the tree's buffer list. The nets above the leaves, a BUFx12f
  driving about 20 leaf buffers, read up to 77 ps once the tree was built
  to 50 ps instead of 60, so that setting was dropped again.
- After the repairs on the global routes, a clock net with a pin over 45 ps
  gets the next larger buffer, or a copy of its BUFx16f driver that takes
  the western half of the loads (182 nets in R9), and hold is repaired again
  (497 cells). An aim of 54 ps left pins at 65 ps once routed.
- After detailed routing, the driver of a routed clock net with a pin over
  56 ps at SS takes the SLVT buffer of the same size, which keeps its
  footprint and wires (2 nets in R9, at 63.0 and 65.0 ps).

Results
-------

``scripts/cell_breakdown.py`` on R9::

    stage           cells   added  removed  added by origin
    synthesis       73198
    floorplan       73331     190       57  rebuffer 189, scan_tie_low 1
    place           85150   12199      380  load_slew 9682, scan_enable_leaf_buffer 660, synthesis 658,
                                            input 563, output 563, scan_enable_buffer 31, ...
    cts             87636    2486        0  hold 1819, clock tree 610, macro_clock_buffer 44, ...
    grt             89708    2072        0  hold 1790, load_slew 274, clock tree 8
    final           89708       0        0

R9's 3,615 hold cells by endpoint: 1,534 on input-port paths, 1,125 after
register outputs into logic, 412 register to register, 466 at scan inputs
and 78 at macro inputs. Hold grew by 916 cells over R7: the repair buffers
that R7 kept on the queue selects also delayed short paths, sizing for setup
made paths faster, and the clock repair on the global routes moved arrivals.

.. list-table:: R7 against R9
   :header-rows: 1

   * - Figure
     - R7
     - R9
     - Source
   * - Placed standard cells
     - 100,376
     - 89,708 (target 89,000)
     - own layout-area check
   * - Repair and port buffers after placement
     - 20,071 added
     - 12,199 added
     - cell breakdown
   * - Setup repair after the tree
     - +9,433, -4,771
     - none added (sizing only)
     - cell breakdown
   * - Hold cells
     - 2,699
     - 3,615
     - cell breakdown
   * - Setup at SS, func and capture
     - +43.5 ps
     - +24.7 ps (target +20 ps)
     - sign-off slack
   * - Hold, worst of SS, TT and FF
     - +9.0 ps
     - +8.0 ps (FF)
     - sign-off slack
   * - Electrical (transition, capacitance, fanout)
     - 28 of 28
     - 28 of 28
     - sign-off electrical
   * - Clock slew, every tree pin, SS
     - 59.3 ps (fclk)
     - 59.7 ps (fclk), 58.7 ps (mclk), 41.6 ps (pclk), 32.7 ps (tclk)
     - own clock-tree check
   * - Insertion, func at SS (mclk / fclk)
     - 286.1 / 282.7 ps
     - 283.0 / 265.1 ps
     - own clock-tree check
   * - Insertion, shift at SS (mclk / fclk)
     - 340.2 / 329.9 ps
     - 347.6 / 340.1 ps
     - own clock-tree check
   * - Skew at SS (mclk / fclk)
     - 21.2 / 26.0 ps
     - 34.9 / 27.6 ps
     - own clock-tree check
   * - Mean fclk insertion, func (SS / TT / FF)
     - 240.2 / 180.0 / 146.6 ps
     - 213.5 / 160.6 / 131.2 ps
     - hand-off figures
   * - Farthest mesh control pin from its nearest register
     - 196.8 um (mesh_req_valid)
     - 46.4 um (mesh_req_valid)
     - own floorplan check
   * - Setup from the mesh control inputs, func at SS
     - +65.4 ps
     - +45.7 ps
     - timing session of the router on the hand-off SPEF
   * - Setup from the mesh data inputs, func at SS
     - +57.0 ps
     - +39.3 ps
     - same
   * - SLVT share
     - 6.2%
     - 6.4%
     - own SLVT check
   * - Router DRC
     - 0
     - 0
     - router
   * - Power on the workload, func at TT
     - 78.6 mW
     - about 79.2 mW (see below)
     - sign-off power

The fclk insertion fell by 15 to 27 ps with the pin and controller over the
fclk logic, and the mesh control pins now lie within 46.4 um of their first
registers. The setup slack of the mesh inputs fell by 18 to 20 ps all the
same; its cause was not traced here (it is traced in record Release 1.2,
section Mesh input setup slack). Skew on mclk rose with the stronger clock
drivers, within its 60 ps limit.

The sign-off command's slack and electrical checks, run alone on R9
(``signoff run --only slack,electrical``, SIGNOFF PARTIAL), passed 54 of
54 slack items and 28 of 28 electrical items. The worst setup path at SS
and the worst hold paths at FF run register to register, so no macro model
enters them::

    Startpoint: u_command_path.u_bank_state.group_write_timer[0][7][0]$_DFF_P_
    Endpoint: u_command_path.u_write_queue.u_core.bank_column_ready[23]$_DFF_P_
                                            0.0247   slack (MET)          func, SS

    Startpoint: u_command_path.u_bank_state.precharge_timer[49][1]$_DFF_P_
    Endpoint: u_command_path.u_bank_state.precharge_timer[50][0]$_DFF_P_
                                            0.0080   slack (MET)          func, FF

    figures: period_ns=0.833 setup_slack_ns=0.024676 hold_slack_ns=0.007953

The worst transition pin of the data paths is a mesh output at 97.3 ps
against 100 (``mesh_rret_data[169]``, func at SS).

A whole sign-off run of R9 was started on commit 821c609 and had not ended
when this record was written. Its power check passed, and its instance
table, split by ``scripts/cell_breakdown.py --power``, gives 43.14 mW in the
standard cells against 42.52 mW in R7's, so with the macros' 36.05 mW the
workload draws about 79.2 mW, above R7's 78.6 and the aim of 77.0:

.. list-table::
   :header-rows: 1

   * - Group
     - R7 cells
     - R7 mW
     - R9 cells
     - R9 mW
   * - Registers
     - 15,863
     - 24.04
     - 15,863
     - 24.13
   * - Clock tree and gates
     - 748
     - 10.58
     - 727
     - 10.66
   * - Repair and port buffers
     - 23,504
     - 5.39
     - 11,915
     - 5.57
   * - Other logic
     - 57,562
     - 1.88
     - 57,588
     - 2.14
   * - Hold cells
     - 2,699
     - 0.64
     - 3,615
     - 0.63

The likely cause, by reasoning and not yet traced cell by cell: most of the
buffers that R9 no longer has sat on the queue-select nets, which switch
rarely, while sizing for setup made the busy logic and its remaining
buffers larger. Halving the repair buffers saved no power, and the power
target is missed on this first attempt.

What is open
------------

- The placed-cell target is missed by 708 cells (0.8%), after this first
  attempt: the clock slew repair added 190 buffers and 497 hold cells, and
  hold cells as a whole grew by 916. ``signoff/pending`` lists it under
  ``layout-area``.
- The power target of 77.0 mW is missed (about 79.2 mW, above).
- No whole sign-off run of R9 had ended when this record was written. The
  one started on commit 821c609 ended with SIGNOFF FAIL, 29 checks passed:
  the project's own fault capture_setup_miss no longer failed the placed
  slack check, since its 60 ps of mclk uncertainty replaced the 25 ps of
  the constraints and R9's placement leaves about 37 ps. Record R10 takes
  it up. Release 1.1 stays the signed-off release.
- The runs R9a to R9k started from R7's netlist and floorplan in a scratch
  copy of the flow with one setting changed each; their figures come from
  the logs of those runs, and the runs themselves are not part of
  ``make``.

