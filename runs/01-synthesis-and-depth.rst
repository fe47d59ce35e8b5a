First synthesis and the queue depth
===================================

The first synthesis of the complete RTL at the planned QUEUE_DEPTH of 40, on
the SS libraries with LVT and RVT cells, gave 117,013 cells and 22,291 um2,
with 24,355 flops and 25,992 inverters. Synthesis's own layout estimate put
the worst mclk path at -180.8 ps (command_bank of the scheduler to the
bank-group write timers, 20 cells). ASAP7 has no enable flop and its plain
flop drives QN only, so every register with an enable or a synchronous reset
costs a flop, an inverter and an AO32 multiplexer. The count was far over the
plan's 61,000 and over the 110,000 cells that sign-off fits on this machine.

The same-line dependency held as a one-hot vector over both queues was 80
flops an entry. Only one column command is granted a cycle, so the entry
number of the youngest older request (7 bits) carries the same information,
and a grant clears it by comparing numbers. With that change, and the
timers reworked, the count at depth 40 fell to 90,195.

A sweep of the depth on that RTL gave:

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - 16
     - 23
     - 24
     - 25
     - 32
     - 40
   * - synthesized cells
     - 59,836
     - 68,636
     - 69,753
     - 70,471
     - 78,699
     - 90,195

Placement adds about 15,000 cells for the tree, hold repair at the macro
inputs and buffering, so depth 24 (69,753 + 15,000, about 84,750 placed) is
nearest the 85,000 target. The first routed layout at depth 24 had 78,904
placed cells and the second 81,256, which confirms it.

Command: ``make synth QUEUE_DEPTH=N``. The first count was taken on the RTL
before its first commit; the sweep on the RTL of the first RTL commit.
