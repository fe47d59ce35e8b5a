Clock gating of the load-enabled registers: activity and break-even
===================================================================

Release 1.2 draws 79.06 mW on the workload (record R10, power check of the
whole sign-off run, func at TT, activity from the gate-level run of the
``workload`` test with seed 1), against the aim of 70.0 mW for the next
layout. Of its 15,863 registers, 10,830 load only under an enable and carry a
hold multiplexer in the netlist, since the ASAP7 library has no enable flop.
The plan gates their clocks with the kit's latch-based clock gate, one gate
per group of flops that share a load enable, and no gate drives more than a
leaf cluster of 30 flops. This record lists those groups, measures how often
each enable is high in the workload, derives the break-even from the
libraries and chooses the gate cell. The RTL and the testbench are unchanged,
and no layout was built: the power after gating is an estimate on release
1.2's layout, parasitics and activity.

Groups of registers that share an enable
----------------------------------------

The RTL was flattened at ``QUEUE_DEPTH`` 24 by Yosys (``read_slang`` with
no memory inference, ``proc``, ``flatten``, ``opt_dff``, then ``opt_merge``
with the flops kept apart, so that equal enable logic shares one net). It
gives 15,863 flops, the same count as the netlist, of which 10,832 have an
enable, on 1,649 distinct enable nets. Matched by name, 10,830 of them are
the netlist's registers with a hold multiplexer, and every such register has
an RTL enable. The other two, ``free_read_pointer_q[6]`` and
``free_write_pointer_q[6]`` of the request ingress, have no twin in the
netlist.

The enabled registers fall into 35 groups (``tests/enable_activity/families.yaml``),
each a set of registers with one enable expression per member, taken from
the RTL source. The groups step fails if an enabled register of the netlist
is in no group or in two. For the fifo and buffer arrays Yosys gives only
the outer enable (for example ``write_accept`` for all 1,440 flops of the
request fifo). The word decode that selects the loaded word stays in the
hold multiplexer, and the gate of a word takes the outer enable and the
decode together.

A group is a candidate for gating unless a closed gate would block an update
of its flops or the group belongs to the kinds kept ungated (Gray pointers,
synchronizers, the clock controllers and the APB register file). A candidate
is gated where its flops a gate reach the break-even at its own activity
(below). All 18 candidates pass it.

.. list-table:: Gated groups
   :header-rows: 1

   * - Group
     - Clock
     - Flops
     - Members x flops
     - Enable of member i
     - Activity (min to max)
     - Gates
   * - write queue entry: ``line``, ``pick_bank``, ``payload``, ``arrived``, ``dependency``
     - mclk
     - 1,656
     - 24 x 69
     - ``write_entry[i]`` (``free_slot[i] & arrival_valid & arrival_here``)
     - 0.0031 (0.0007 to 0.0048)
     - 72
   * - read queue entry, the same fields
     - mclk
     - 1,584
     - 24 x 66
     - ``write_entry[i]``
     - 0.0048 (0.0018 to 0.0067)
     - 72
   * - request fifo ``memory``
     - fclk
     - 1,440
     - 32 x 45
     - ``write_accept & (write_pointer_q[4:0] == i)``
     - 0.0051 (0.0050 to 0.0051)
     - 64
   * - bank state ``open_row``
     - mclk
     - 1,024
     - 64 x 16
     - ``bank_command & command_activate & (command_bank == i)``
     - 0.0009 (0 to 0.0037)
     - 64
   * - read buffer ``tag_q``
     - mclk
     - 640
     - 64 x 10
     - ``tag_write & (tag_write_line == i)``
     - 0.0018
     - 64
   * - row predictor ``row_hash``
     - mclk
     - 384
     - 64 x 6
     - ``command_valid & command_activate & (command_bank == i)``
     - 0.0009
     - 64
   * - ingress ``free_slot_q``
     - fclk
     - 384
     - 64 x 6
     - ``release_valid & (free_write_pointer_q[5:0] == i)``, or reset
     - 0.0010
     - 64
   * - ingress ``awaiting_slot_q``
     - fclk
     - 384
     - 64 x 6
     - ``allocate & (awaiting_write_pointer_q[5:0] == i)``
     - 0.0010
     - 64
   * - read return ``mesh_rret_data``, ``mesh_rret_tag``
     - fclk
     - 330
     - 1 x 330
     - ``stage_q[3]``, or reset
     - 0.1975
     - 11
   * - APB ``settings`` (mclk copy)
     - mclk
     - 233
     - 1 x 233
     - ``apply_load``, or ``mclk_reset``
     - 0 (no apply in the workload)
     - 8
   * - DFI ``dfi_wrdata``
     - mclk
     - 160
     - 1 x 160
     - ``|stage_q[6:3]``, or reset
     - 0.3013
     - 6
   * - read issue delay ``due_time_q``
     - mclk
     - 128
     - 16 x 8
     - ``issue & (write_pointer_q[3:0] == i)``
     - 0.0072
     - 16
   * - write issue delay ``due_time_q``
     - mclk
     - 128
     - 16 x 8
     - ``issue & (write_pointer_q[3:0] == i)``
     - 0.0047
     - 16
   * - DFI write ``slot_q``
     - mclk
     - 96
     - 16 x 6
     - ``write_issue & (slot_write_pointer_q == i)``
     - 0.0047
     - 16
   * - arrival stage ``arrival_line``, ``_tag``, ``_slot``, ``_sequence``, ``_time``
     - mclk
     - 67
     - 1 x 67
     - ``request_pop``
     - 0.1905
     - 3
   * - request fifo ``read_data``
     - mclk
     - 45
     - 1 x 45
     - ``read_load``, or reset
     - 0.1905
     - 2
   * - bank state ``refresh_timer``
     - mclk
     - 32
     - 2 x 16
     - refresh command of the rank, or the timer not zero
     - 0.0619
     - 2
   * - slot release fifo ``memory``
     - mclk
     - 24
     - 4 x 6
     - ``write_accept & (write_pointer_q[1:0] == i)``
     - 0.0188
     - 4

A group with a synchronous reset (marked "or reset") loads through the
enable's flops in the netlist as well, so its gate must open on the reset
too. The write slot and write due-time words load with the same pointer and
could share 16 gates of 14 flops, and ``open_row`` and ``row_hash`` have the
same enable function in two modules. The estimate below counts them apart.

.. list-table:: Groups kept ungated
   :header-rows: 1

   * - Group
     - Flops
     - Activity
     - Reason
   * - queue ``bank_open``, ``row_hit`` (both queues)
     - 96
     - 0.0098
     - set by an activate and cleared by a precharge or a rank command to
       the entry's bank, outside the queue write
   * - queue ``last``
     - 48
     - 0.0040
     - cleared when a later request to the same line arrives
   * - queue ``starved``
     - 48
     - 0.0040
     - set when the entry's age reaches the starvation stamp
   * - queue ``waited``
     - 48
     - 0.0040
     - set when a request of the other queue arrives behind the entry
   * - read queue ``predicted``, ``aged``
     - 48
     - 0.0180, 0.0050
     - updated by the predictor and by the drain age
   * - write queue ``data_ready``
     - 24
     - 0.4187
     - set when the line's write data has arrived
   * - age matrix ``order_q`` (both queues)
     - 552
     - 0.0079
     - one flop per pair, written by either entry, so a gate on
       ``write_entry[a]`` alone would miss the write of b
   * - bank state ``bank_open``, the predictor's ``active``, ``accessed``,
       ``reused`` and ``keep_open``, and the scheduler's per-bank flags
     - 704
     - 0.0022 to 0.0045
     - one or two flops per enable, under the break-even
   * - scheduler ``refresh_interval``
     - 32
     - 0.9857
     - counts down in every cycle after DFI init
   * - small scheduler, predictor and arrival counters
     - 48
     - 0.04 to 0.05
     - nine flops or fewer per enable
   * - fifo and crossing pointers
     - 92
     - 0.1099
     - Gray pointers and their binary twins
   * - buffer and ingress pointers
     - 118
     - 0.1258
     - ten flops or fewer per enable
   * - APB ``programmed_q``
     - 233
     - 0 (no APB write in the workload)
     - APB register file on pclk

``dependency_valid`` and the queues' ``valid`` bits have no enable in the
RTL or the netlist: they are written in every cycle, ``valid`` from the pick
grant of the same cycle. Two staging registers are loaded in every cycle
straight from a port and have no enable either: the mesh write-data beat
(``buffer_write_beat``, 320 flops on fclk, a beat in 12.9% of cycles) and the
DFI read slice (``buffer_write_slice``, 160 flops on mclk, data in 46.1% of
cycles). Their valid inputs come straight from the ports, so a gate's
enable would have no time to set up. The capture pointer and slice count of
the DFI read side and the ingress beat flops also take their enables from
the ports (``dfi_rddata_valid``, ``mesh_wdata_valid``).

Enable activity in the workload
-------------------------------

A monitor module (``tests/enable_activity/enable_monitor.sv``) is bound into
each RTL module that holds enabled registers. It counts each enable at the
rising edge of the registers' own clock and prints the counts at the end of
the run. It also watches one register of each group and counts a change
after an edge with the enable low as a miss, so an enable written wrong in
the monitor shows. The bench is built with the options of the sign-off
activity build, from the RTL in place of the netlist, and run with
``+verilator+seed+1 +test=workload +period_ns=0.833``. Activity is the
count over the member's clock edges, averaged over the members.

The run passed with the edge counts of the sign-off activity run::

    workload finished after 5668 mclk cycles with 0 errors
    BENCH PASS
    ENABLE ACTIVITY PASS 84 counters, table in tests/enable_activity/results/enable_activity.txt

with 5,668 mclk and 6,612 fclk edges (the sign-off run counted 5,668 and
6,612) and no miss in any of the 84 counters. The workload carries 1,080
requests (653 reads, 427 writes), so each queue entry is written 4 to 38
times in 5,668 cycles. ``make enable-counter-demo`` shows the miss count on
a register loaded every fourth edge, counted once with its own enable (16
loads, no miss) and once with half of it (8 misses).

Break-even
----------

The energies come from the same timer that makes the sign-off power
(OpenROAD, TT libraries, 0.7 V), on release 1.2's own data where it exists:

- The registers' clock pin share was read on the sign-off power setup (the
  sign-off database, TT parasitics and the annotated activity of the
  workload): each register's internal power with its D and QN held at their
  duty, less the same with its clock also stopped. The session reproduces
  the check's register power, 24.13 mW for all registers and 15.50 mW for
  the 10,830 enabled ones. The clock pin share of the latter is 15.26 mW.
- The leaf net share of a register is its leaf buffer's switching power
  over the buffer's fanout (534 leaf nets, mean fanout 29.7).
- The gate, the leaf buffers and single flops were characterized on a
  generated netlist of a gate or buffer driving 30 ``SDFHx1_ASAP7_75t_R``
  and 4.31 fF of wire: the wire per clock pin of release 1.2's leaf nets
  (0.1438 fF, the TT SPEF's wire of the 534 leaf nets over their 15,863
  clock pins) times 30.

Per cycle, at the mean register clock transition of 25.5 ps at TT:

.. list-table::
   :header-rows: 1

   * - Item
     - Energy a cycle
     - Source
   * - Clock pin of ``SDFHx1_ASAP7_75t_R`` with D held (13,817 of the
       registers), with ``SDFHx2/x3`` R 1.121 and 1.129, L 1.183 to 1.245, SL
       1.371 to 1.440, ``DFFHQNx1/x2`` 1.107 to 1.318 fJ
     - 1.156 fJ
     - sign-off power setup, mean over the netlist's flops
   * - Leaf net share of a clock pin (0.477 fF pin and 0.144 fF wire)
     - 0.302 fJ
     - leaf buffers' switching over fanout
   * - Hold multiplexer (mostly ``AO32x1``), internal, output switching and
       leakage
     - 0.004 fJ
     - sign-off instance power
   * - D pin reached by the data once the multiplexer is gone, added
     - 0.019 fJ (bound)
     - D pin energy a transition times the fastest multiplexer input
   * - ``ICGx4_ASAP7_75t_L`` internal, enable low
     - 0.415 fJ
     - timer, TT
   * - ``ICGx4_ASAP7_75t_L`` internal, enable high, its cluster clocked
     - 1.822 fJ
     - timer, TT
   * - Gate clock pin and its wire (2.205 and 0.144 fF) charged
     - 1.151 fJ
     - Liberty pin capacitance, C V^2
   * - Share of the tree buffer above the gate (a leaf buffer's internal
       energy over its sinks)
     - 0.117 fJ
     - sign-off instance power
   * - Gate leakage (4.42 nW)
     - 0.004 fJ
     - timer, TT

The clock pin energy is the sum of the CLK pin's internal power groups for
the held state, on VDD and VSS, as the power check counts them. For
``SDFHx1_ASAP7_75t_R`` with D high and QN low the kit's TT tables give
0.249, 0.356, 0.359 and 0.247 fJ at 20 ps, 1.21 fJ a cycle. Removing
the hold multiplexer saves almost nothing, because it switches only when its
data or enable moves.

For a gate of n flops at activity a, the flops save (1 - a)(1.156 + 0.302)
+ 0.004 - 0.019 fJ each and the gate costs 0.415 (1 - a) + 1.822 a + 1.151 +
0.117 + 0.004 fJ, so the break-even is::

    n = (1.687 + 1.407 a) / (1.443 - 1.458 a)

for ``SDFHx1_ASAP7_75t_R`` on mclk: 1.17 flops at a = 0, 1.41 at 0.1, 1.71
at 0.2, 2.10 at 0.3 and 3.35 at 0.5. At the measured activities the groups'
break-evens lie between 1.1 and 2.1 flops, so every candidate with six or
more flops a gate pays, and a single flop never does.

Gate cell
---------

At SS, with the gate's clock at the 60 ps transition limit and a load of 30
``SDFHx1_ASAP7_75t_R`` and 4.31 fF of wire:

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Output transition (ps)
     - Clock to output (ps)
     - Enable setup (ps)
   * - ``ICGx3_ASAP7_75t_L``
     - 0.2916
     - 73.9
     - 56.0
     - 47.8
   * - ``ICGx4_ASAP7_75t_R``
     - 0.3062
     - 70.3
     - 68.9
     - 60.4
   * - ``ICGx4_ASAP7_75t_L``
     - 0.3062
     - 57.8
     - 51.7
     - 47.9
   * - ``ICGx5_ASAP7_75t_R``
     - 0.3208
     - 59.9
     - 67.3
     - 60.3
   * - ``ICGx5_ASAP7_75t_L``
     - 0.3208
     - 49.4
     - 50.5
     - 46.5
   * - ``ICGx4DC_ASAP7_75t_L``
     - 0.7004
     - 56.1
     - 42.4
     - 90.1
   * - ``BUFx12f_ASAP7_75t_L``
     - 0.2624
     - 25.6
     - 33.7
     - no enable
   * - ``BUFx8_ASAP7_75t_L``
     - 0.1750
     - 36.2
     - 48.3
     - no enable
   * - ``BUFx6f_ASAP7_75t_L``
     - 0.1458
     - 40.6
     - 41.1
     - no enable

``ICGx4_ASAP7_75t_L`` is the smallest gate within 60 ps, by 2.2 ps. No cell
under its 0.3062 um2 meets the limit. At that area the L and SL cells do
(57.8 and 50.6 ps) and the L cell is taken for its lower leakage.
``ICGx5_ASAP7_75t_L`` (49.4 ps, 0.3208 um2) is the next size if the routed
clusters carry more wire than release 1.2's, and ``ICGx5_ASAP7_75t_R`` meets
the limit by 0.1 ps only. The sweep of all 30 cells is in
``tests/enable_activity/results/gating_estimate.txt``. Its clock-to-output delay is 51.7 ps
against 33.7 ps for ``BUFx12f_ASAP7_75t_L`` at the same load, 18.0 ps more.
Against the leaf buffers that release 1.2's tree actually uses (``BUFx6f``
342 of 534 leaves, ``BUFx8`` 155) it is 10.6 and 3.4 ps more.

The gate's enable must be set up 47.9 ps before the gate's clock, which
leads the flops' clock by the gate's delay, while a D needs 20.4 ps: an
enable must arrive 79.2 ps before a D would. The worst setup slack at SS of
a D pin in each gated group (func, sign-off timing of R10) leaves at least
12.9 ps after taking that off: 12.9 ps for the read entries and 14.7 ps for
the write entries (the worst D path starts at ``arrival_line`` and runs
through the dependency match, not through the enable), 18.7 ps for
``open_row``, 15.8 ps for ``row_hash`` and 41.4 ps or more for the rest.
This bound takes the worst D path of the group for the enable path and
gives back nothing for the multiplexer that goes. The entry enables come
through the 24-bit free-slot search, so they are the ones to time first.

Expected power
--------------

.. list-table:: Release 1.2 with the 18 groups gated (8,739 flops, 612 gates of ``ICGx4_ASAP7_75t_L``), estimate
   :header-rows: 1

   * - Item
     - mW
   * - Signed off (R10)
     - 79.06
   * - Register clock pins saved
     - -12.42
   * - Leaf clock net switching saved
     - -3.26
   * - Hold multiplexers removed
     - -0.05
   * - D pins reached by the data (bound)
     - +0.40
   * - Gates (internal, clock pin and wire, tree share, leakage)
     - +1.32
   * - Net
     - -14.02
   * - Expected
     - 65.04, against 70.0

The largest savings are the two queues' entries (2.72 and 2.60 mW), the
request fifo (2.52 mW), ``open_row`` (1.69 mW) and the read tags
(0.94 mW).

What is estimated and what was not checked
------------------------------------------

- Every power figure after gating is an estimate on release 1.2's layout:
  the gated clusters, the gates' placement, their wire (taken as release
  1.2's 0.1438 fF a clock pin) and the tree above them do not exist yet.
  The leaf buffers that the gates replace are not credited, which makes the
  estimate low on savings by about 1.2 mW (the gated flops' share, 8,739 of
  15,863, of the leaf buffers' 2.25 mW internal power).
- The activities come from one workload run of 5,668 mclk cycles. It never
  writes an APB register or applies settings, so ``settings`` and
  ``programmed_q`` read 0.
- The D pin term is an upper bound: it takes the fastest input of each
  hold multiplexer, other than the register's own output, as the data.
- The clock insertion grows on the gated clusters by the gate's delay over
  the leaf buffer it replaces (3.4 to 18.0 ps at SS). Release 1.2's shift
  insertion at SS is 371.8 ps against its budget of 380 ps, so the tree
  must win the difference back or the budget is missed.
- The gates' test input (SE) must take the scan enable, so that shift
  clocks every flop. The clock controllers' own gates tie it low.
- The enable timing is the bound above, not a timing run of a gated
  netlist. The two registers for which no hold multiplexer was found
  (``bank_state.bank_open[41]``, ``slot_release_fifo.read_valid``) are in
  ungated groups.
- The gate's power was characterized at TT on the tree's mean clock
  transition. The sign-off check reads a copy of the SEQ libraries without
  the ``when`` of the clock gates' output arcs, while this study reads the
  kit's files.

Commands
--------

From a checkout of release 1.2 (commit e574939 for the RTL and testbench
read here), with ``R`` the build folder of release 1.2's layout and ``B`` a
scratch folder:

.. code-block:: sh

   make enable-groups GATING_DIR=$B/gating GATING_NETLIST=$R/flow/final/hooghly_mcs.v
   make enable-activity GATING_DIR=$B/gating BENCH_DIR=$B/bench
   make enable-counter-demo GATING_DIR=$B/gating
   make gating-estimate GATING_DIR=$B/gating GATING_NETLIST=$R/flow/final/hooghly_mcs.v \
     GATING_SIGNOFF=$R/signoff/r10

``make gating-study`` runs the three steps in turn. They write
``tests/enable_activity/results/enable_groups.txt``, ``enable_activity.txt``
and ``gating_estimate.txt``, each with the command that made it. The groups
step takes 15 s, the bench build 24 minutes and its run half a second, and
the estimate 11 minutes (the power session on release 1.2's database takes
10 of them), at 4 threads.

The groups step reads the RTL's enables, so it runs on release 1.2's RTL
only: on the gated RTL the gated registers have no enable left.

What the RTL took
-----------------

The gated RTL gates 16 of the 18 candidates, 8,662 flops behind 456 gates in
the RTL, one gate per member. Two candidates stay on the free clock: the
request fifo's ``read_data`` (45 flops, 0.06 mW of saving at an activity of
0.19), whose enable comes from the arrival stage's request pop, and the bank
state's ``refresh_timer``, which counts down in every cycle while it runs
and so belongs with the running timers that stay ungated. The layout splits
each member's gate by location into parts of at most 10 registers and sizes
them as ``ICGx5_ASAP7_75t_L``, or ``ICGx3_ASAP7_75t_L`` for 6 or fewer, in
place of one ``ICGx4_ASAP7_75t_L`` per 30 flops (record R13).
