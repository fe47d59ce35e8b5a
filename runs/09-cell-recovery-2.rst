R10: second attempt at the cell and power targets
=================================================

R9 left the layout at 89,708 placed standard cells against the bound of
89,000 and the workload at about 79.2 mW against the aim of 77.0 mW. This
record finds where R9's placement repair still spends cells, tries each
cause on R9's own databases, and gives the flow that followed (R10), its
sign-off run and the power attempts made on it.

Where R9's repair buffers go
----------------------------

R9's placement repair added 9,682 buffers for the transition, capacitance
and fanout limits, and the repair on the global routes 274 more. Traced
through the buffer trees of R9's final netlist to the pins they reach:

- 1,098 buffers drive macro data or mask pins, 718 of them one pin each.
  The read buffer's write masks reach 320 macro pins a net and each
  write-data bit 4 pins, in columns 0.096 um apart on the macros' edges.
  The repair gave nearly every mask pin a BUFx2 of its own and fed them
  through chains of small buffers: the path from ``buffer_write_low`` to
  one mask pin passed an inverter and ten buffers. On R9's global placement
  the repair left 716 macro data and mask pins behind a buffer of their
  own.
- 640 TIEHI cells each hold one write-mask pin of the write buffer, which
  is tied high: the repair splits any tie net of many pins.
- 939 buffers drive scan enable pins directly. The enable leaves grouped 24
  flops along a chain, whose runs jump between bands and domains, and the
  levels above grouped the leaves in list order, so that the upper nets
  spanned the die. On R9's placement the second level read 388 ps at its
  leaves, the leaf pins 146 to 148 ps, and the repair split the leaf nets.
- The other 7,647 lie on 4,401 nets that reach neither macro nor scan
  enable pins: 3,118 of those nets have one buffer, 605 two, and 216 five
  or more.

Candidates, one run each
------------------------

Runs R10a to R10f repeat R9's placement repair on R9's global placement
with one change each (a scratch script around the flow's repair, at 4
threads); R10g and R10h run the flow's placement stage from R9's
floorplan, which R10 keeps, at 8 threads. The counts are of the placement
repair alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Repair buffers
     - Finding
   * - R10a
     - none (R9's repair again)
     - 9,684; 716 macro pins behind a buffer of their own; 967 buffers on
       scan enable pins
     - baseline, as R9 (9,682)
   * - R10b
     - one buffer for each group of macro input pins of a net within
       16 um of one another, at least 3 pins, sized for the group
     - 9,100; 76 macro pins behind their own buffer
     - kept
   * - R10c
     - R10b, and one tie cell for each 32 tied pins of a macro, kept from
       the repair
     - 9,100; 20 tie cells in place of 640
     - kept: 1,034 cells fewer than R10a
   * - R10d
     - R10c with the scan enable leaves made BUFx8
     - 8,944; 868 on enable pins
     - the leaves' drive is not the cause
   * - R10e
     - R10c with the levels above the leaves made BUFx12f
     - 8,939; 802 on enable pins
     - nor the upper drivers alone
   * - R10f
     - R10c with BUFx8 leaves and BUFx16f above
     - 8,680; 608 on enable pins
     - the upper nets' length remains
   * - R10g
     - R10c, and the enable tree built by location: each level halved
       across its wider side down to 32 loads; BUFx8 leaves, BUFx16f above
     - 8,569; 559 on enable pins
     - the top net, 16 loads over the die, read 450 ps; the leaves' median
       82 ps, near the repair's aim of 90 ps
   * - R10h
     - R10g with BUFx12f leaves and 8 loads a net above them
     - 8,184; 219 on enable pins
     - kept (R10)

Also tried and not kept: the repair without its margin on limits tighter
than the cells' own (the router's option for it) cut 1,300 buffers from
R10a, but the margin of 10% under the 100 ps limit stands for the routed
wires, as R9's record says.

R10: the rebuild
----------------

R10 takes R10h's settings:

- Before the placement's repair, the macro input pins of each net are
  grouped by distance (16 um), so that the two macros of a pair, whose pins
  face one another across their channel, share a group. A group of at
  least 3 pins gets one buffer at its centre, sized for 5 fF a pin (170
  buffers for 1,280 pins).
- Each macro's tied write-mask pins get one tie cell for each 32 of them,
  the plan's fanout limit, and those nets are kept from the repairs (20
  tie cells for 640 pins). A tie output has no timing arc, so no transition
  is timed on them.
- The scan enable tree is built by location: the scan flops are halved
  across their wider side down to groups of 32 (492 leaves, BUFx12f), and
  the leaves likewise in groups of 8 (BUFx16f, 71 buffers in three levels).

Results
-------

``scripts/cell_breakdown.py`` on R10::

    stage           cells   added  removed  added by origin
    synthesis       73198
    floorplan       73331     190       57  rebuffer 189, scan_tie_low 1
    place           83072   10121      380  load_slew 8182, input 563, output 563, scan_enable_leaf_buffer 492,
                                            macro_input_buffer 170, scan_enable_buffer 71, macro_tie 20, ...
    cts             85403    2331        0  hold 1667, clock tree 607, macro_clock_buffer 44, ...
    grt             87439    2036        0  hold 1707, load_slew 318, clock tree 9, wire 2
    final           87439       0        0

R10's 3,380 hold cells by endpoint (``scripts/hold_endpoints.tcl``): 1,234
on input-port paths (1,534 in R9), 1,302 after register outputs into logic
(1,125), 313 register to register (412), 457 at scan inputs (466) and 74 at
macro inputs (78).

.. list-table:: R7, R9 and R10
   :header-rows: 1

   * - Figure
     - R7
     - R9
     - R10
     - Source
   * - Placed standard cells
     - 100,376
     - 89,708
     - 87,439 (bound 89,000)
     - own layout-area check
   * - Added by the placement's repair and port buffers
     - 20,071
     - 12,199
     - 10,121
     - cell breakdown
   * - Hold cells
     - 2,699
     - 3,615
     - 3,380
     - cell breakdown
   * - Setup at SS, func and capture
     - +43.5 ps
     - +24.7 ps
     - +32.4 ps (aim +20 ps)
     - sign-off slack
   * - Setup at SS, shift
     - +219.0 ps
     - +254.6 ps
     - +257.0 ps
     - sign-off slack
   * - Hold, worst of SS, TT and FF
     - +9.0 ps (FF)
     - +8.0 ps (FF)
     - +6.6 ps (FF)
     - sign-off slack
   * - Electrical (transition, capacitance, fanout)
     - 28 of 28
     - 28 of 28
     - 28 of 28; worst data transition 99.0 ps of 100
     - sign-off electrical
   * - Clock slew, every tree pin, SS
     - 59.3 ps (fclk)
     - 59.7 ps (fclk)
     - 58.5 ps (mclk), 58.1 ps (fclk), 28.1 ps (pclk), 34.9 ps (tclk)
     - own clock-tree check
   * - Insertion, func at SS (mclk / fclk)
     - 286.1 / 282.7 ps
     - 283.0 / 265.1 ps
     - 302.2 / 236.0 ps
     - own clock-tree check
   * - Insertion, shift at SS (mclk / fclk)
     - 340.2 / 329.9 ps
     - 347.6 / 340.1 ps
     - 371.8 / 337.7 ps (budget 380)
     - own clock-tree check
   * - Skew at SS (mclk / fclk)
     - 21.2 / 26.0 ps
     - 34.9 / 27.6 ps
     - 40.5 / 27.1 ps
     - own clock-tree check
   * - Mean fclk insertion, func (SS / TT / FF)
     - 240.2 / 180.0 / 146.6 ps
     - 213.5 / 160.6 / 131.2 ps
     - 198.1 / 147.9 / 120.0 ps
     - hand-off figures
   * - Farthest mesh control pin from its nearest register
     - 196.8 um
     - 46.4 um
     - 46.1 um
     - own floorplan check
   * - SLVT share
     - 6.2%
     - 6.4%
     - 7.3%
     - own SLVT check
   * - Static IR drop, VDD / VSS (estimate)
     - 1.25% / 1.59%
     - 1.39% / 1.60%
     - 1.39% / 1.56%
     - sign-off ir
   * - Power on the workload, func at TT (estimate)
     - 78.57 mW
     - 79.18 mW
     - 79.06 mW (aim 77.0)
     - sign-off power
   * - Routed wire
     - 602,902 um
     - 628,120 um
     - 615,645 um
     - sign-off routing
   * - Router and sign-off DRC
     - 0 and 0
     - 0 and 0
     - 0 and 0
     - router, sign-off drc

The whole sign-off run of R10 (``signoff run signoff/hooghly_mcs.toml
--record``, on commit 74cee7a with R10's hand-off views and an empty
pending list in the working copy, 97 minutes at seven jobs) gave::

    SIGNOFF PASS hooghly_mcs: 30 passed; not applicable: frozen, antenna, levels, record

with 54 of 54 slack items, 28 of 28 electrical items, 27 of 27 clock items,
24 of 24 gate-level runs, 5 of 5 faults (the injected capture-mode
uncertainty of fault capture_setup_miss raised to 100 ps in commit 74cee7a,
since R9's whole run found 60 ps no longer enough), coverage 100% of lines and branches and mutants 26 of 30 (18 of 20
in the control logic). The record check is not applicable in a run that
writes the record; ``runs/signoff.csv`` holds R10's figures from this run.
Its worst paths at SS and FF run register to register in the bank state, so
no macro model enters them::

    setup/func/SS  0.032425 ns, u_command_path.u_bank_state.activate_timer[3][5]$_DFF_P_/QN
                   to u_command_path.u_bank_state.activate_timer[45][2]$_DFF_P_/D
    hold/func/FF   0.006647 ns, u_command_path.u_bank_state.precharge_timer[19][1]$_DFF_P_/QN
                   to u_command_path.u_bank_state.activate_timer[17][3]$_DFF_P_/SI

The own checks passed on R10: clock tree at every corner and mode, SLVT
share, layout area, scan shift of all 16 chains, the clock controllers cut
from the netlist without delays and with the routed delays (12 runs), and
the floorplan check. A clean clone of commit 74cee7a ran ``.ci/run`` with an
empty HOME in 33 minutes and passed, with the same final DEF as R10, byte
for byte.

The mclk insertion rose by 19 ps at SS over R9 and its skew by 5.6 ps, and
the shift insertion of mclk now stands 8.2 ps under its 380 ps budget; the
cause was not traced here (it is traced in record Release 1.2, section The
mclk insertion of R10). The worst data transition, 99.0 ps at the input of
a placement repair buffer, is 1 ps under the limit.

Power
-----

The power check of R10's whole sign-off run (func at TT, the workload test,
typical macro views), split by ``scripts/cell_breakdown.py --power``, gives
79.06 mW against R9's 79.18 mW and R7's 78.57 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - R7 mW
     - R9 mW
     - R10 cells
     - R10 mW
   * - Macros (1.5 mW each, estimate)
     - 36.05
     - 36.05
     - 24
     - 36.05
   * - Registers
     - 24.04
     - 24.13
     - 15,863
     - 24.13
   * - Clock tree and gates
     - 10.58
     - 10.66
     - 726
     - 10.70
   * - Repair and port buffers
     - 5.39
     - 5.57
     - 10,501
     - 5.45
   * - Other logic
     - 1.88
     - 2.14
     - 56,969
     - 2.19
   * - Hold cells
     - 0.64
     - 0.63
     - 3,380
     - 0.54
   * - Total
     - 78.57
     - 79.18
     - 87,463
     - 79.06

(R10's repair group counts the 170 macro input buffers.) The buffers that
R10 removed from the macro pins drove the same pins that the group buffers
drive now, so the pins' switching stays and only the small buffers' own
power went. This was the second attempt at the power aim, and it missed.

A third attempt was judged on R10's global-route database, with the power
of each layout estimated in OpenROAD by a scratch script, with R9's
workload activity annotated by name, on the flow's own extraction or on
placement estimates, and split the same way (the script read R9 at 79.64 mW,
0.46 mW above its sign-off figure):

- Power recovery on the global routes (``repair_timing -recover_power 100``
  with a setup margin of 15 ps): 10,150 cells resized,
  3,448 of them down and 3,425 to a higher threshold, for 0.13 mW less
  (79.56 to 79.43 mW, both on estimated wires). Not kept: 0.2%.
- Placement and repairs priced for power, on random input activity, with
  the router's own power pricing in every stage (its settings in the tools
  notes), flow rebuilt from the floorplan at 8 threads: the tree fell by
  0.76 mW
  with the registers lined up for their clocks, but the repair buffers rose
  by 1.42 mW, 79.65 mW in all against 79.63 for R10 on the same estimate,
  and the routed setup slack fell to +10.9 ps. Not kept.

The power aim of 77.0 mW is missed after three attempts. Its cause: the
registers (24.13 mW, 98% of it internal power of 15,863 scan flops clocked
every cycle), the tree (10.70 mW, most of it the switching of the flops'
clock pins) and the macros' stated 36.05 mW make 70.9 mW that no
setting of placement, tree or repair changes, which leaves 6.1 mW for the
logic, the buffers and the hold cells, against 8.2 mW in R10 and 6.3 mW in
R4, which had no transition limit of 100 ps. Of the registers, 10,830 load
only when enabled and draw 15.5 mW; gating their clocks is a change of the
netlist (synthesis or RTL), which this job leaves frozen.

make signoff from a clean checkout: run R11
-------------------------------------------

R11 cloned the repository at commit 5d88f8e (the R10 record, with R10's
figures in ``runs/signoff.csv`` and an empty pending list) into an empty
folder and ran ``make signoff`` there, with nothing carried over: synthesis
and the flow to GDS, the hand-off views, then the whole sign-off run and,
beside it, the project's own checks and their demonstrations. It took 108
minutes: synthesis 1, the flow 9, the hand-off views 6 and the sign-off run
about 99, alone on the machine. The final DEF was the same, byte for byte,
as R10's (md5 59c295e4...), and the committed LEF and Liberty passed the
rebuilt check. The sign-off run reported::

    PASS  clocks       27 of 27 items passed, 5465 s
    PASS  faults       5 of 5 items passed, 33 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hooghly_mcs: 31 passed; not applicable: frozen, antenna, levels

with every other check passing as in R10, and the record check found the 19
recorded figures equal to R10's. The own checks and demonstrations::

    make signoff: final-checks passed
    make signoff: read-latency passed
    make signoff: xcheck passed
    make signoff: clocksim passed
    make signoff: clocksim-routed passed
    make signoff: scan-capture passed
    make signoff: final-check-demos passed
    make signoff: xcheck-inject passed
    make signoff: floorplan-check-demo passed
    make signoff: scan-capture-demos passed
    make signoff: clocksim-routed-demo passed

The read latency stays 4 mclk. The figures agree with the README of commit
5d88f8e. ``signoff run --release`` has not been run on this commit yet.

What is open
------------

- The power aim of 77.0 mW is missed after three attempts (79.06 mW in
  R10, above); the cause and the change that would reach it are given
  above.
- The placed-cell bound and the setup margin are met, and the sign-off
  passed, so nothing stands in ``signoff/pending``.
- Release 1.2 is not made yet: ``make signoff`` from a clean checkout
  passed (R11), and ``signoff run --release`` on the release commit is
  still to run. (It ran later as R12 and passed: record Release 1.2.)
- R10a to R10f ran a scratch script around the flow's repair, and the power
  attempts of R10 ran in scratch copies of the flow; none of them is part of
  ``make``, and their figures come from their logs.
