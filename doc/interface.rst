=====================
Hooghly-MCS interface
=====================

Hooghly-MCS connects to the on-die mesh at its north edge, to the DDR5 PHY
through a DFI at 1:2 frequency ratio at its south edge, and to the APB fabric
and the tester at its west edge. This document gives what is seen at those
ports and registers. The function behind them (ordering, scheduling, refresh,
resets) is given in Hooghly-MCS specification.

``QUEUE_DEPTH`` is the number of entries of each of the read and write queues,
a parameter of the design between 16 and 48 (planned 40).


Ports
=====

Every port is timed against the clock in its row, with the budgets of
Hooghly-MCS specification, section Timing budgets. Asynchronous inputs are
synchronized inside the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 8 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``mclk``
     - 1
     - in
     -
     - south
     - Memory clock, 1.2 GHz, from the PHY PLL
   * - ``fclk``
     - 1
     - in
     -
     - north
     - Mesh clock, 1.4 GHz, from the mesh PLL
   * - ``pclk``
     - 1
     - in
     -
     - west
     - APB clock, 100 MHz
   * - ``tclk``
     - 1
     - in
     -
     - west
     - Test clock, 100 MHz, shift and APB-domain capture only
   * - ``mclk_rst_n``
     - 1
     - in
     - async
     - west
     - Reset of the mclk domain and of the traffic path, active low
   * - ``fclk_rst_n``
     - 1
     - in
     - async
     - west
     - Reset of the fclk domain and of the traffic path, active low
   * - ``pclk_rst_n``
     - 1
     - in
     - async
     - west
     - Reset of the APB register file, active low

Mesh
----

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 8 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``mesh_req_valid``
     - 1
     - in
     - fclk
     - north
     - One request in this cycle
   * - ``mesh_req_write``
     - 1
     - in
     - fclk
     - north
     - 1 for a write, 0 for a read
   * - ``mesh_req_addr``
     - 48
     - in
     - fclk
     - north
     - Byte address of the line
   * - ``mesh_req_tag``
     - 10
     - in
     - fclk
     - north
     - Tag of the request, returned with a read's data
   * - ``mesh_req_rd_credit``
     - 1
     - out
     - fclk
     - north
     - One read-request credit returned in this cycle
   * - ``mesh_req_wr_credit``
     - 1
     - out
     - fclk
     - north
     - One write-request credit returned in this cycle
   * - ``mesh_wdata_valid``
     - 1
     - in
     - fclk
     - north
     - One write-data beat in this cycle
   * - ``mesh_wdata_data``
     - 320
     - in
     - fclk
     - north
     - Write-data beat
   * - ``mesh_wdata_credit``
     - 1
     - out
     - fclk
     - north
     - One write-data beat credit returned in this cycle
   * - ``mesh_rret_valid``
     - 1
     - out
     - fclk
     - north
     - One read-return beat in this cycle
   * - ``mesh_rret_data``
     - 320
     - out
     - fclk
     - north
     - Read-return beat
   * - ``mesh_rret_tag``
     - 10
     - out
     - fclk
     - north
     - Tag of the read whose beat is on ``mesh_rret_data``
   * - ``mesh_rret_credit``
     - 1
     - in
     - fclk
     - north
     - One read-return beat credit given to the block in this cycle
   * - ``mesh_link_up``
     - 1
     - out
     - fclk
     - north
     - The traffic path is out of reset and the credits are valid

DFI
---

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 8 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``dfi_address_p0``
     - 14
     - out
     - mclk
     - south
     - CA bus for the first DRAM clock of the cycle
   * - ``dfi_address_p1``
     - 14
     - out
     - mclk
     - south
     - CA bus for the second DRAM clock of the cycle
   * - ``dfi_cs_n_p0``
     - 2
     - out
     - mclk
     - south
     - Chip selects for phase p0, bit r for rank r, active low
   * - ``dfi_cs_n_p1``
     - 2
     - out
     - mclk
     - south
     - Chip selects for phase p1
   * - ``dfi_wrdata``
     - 160
     - out
     - mclk
     - south
     - Write-data slice
   * - ``dfi_wrdata_en``
     - 1
     - out
     - mclk
     - south
     - Write-data slice valid in this cycle
   * - ``dfi_rddata_en``
     - 1
     - out
     - mclk
     - south
     - Read data expected for this cycle of a burst
   * - ``dfi_rddata``
     - 160
     - in
     - mclk
     - south
     - Read-data slice
   * - ``dfi_rddata_valid``
     - 1
     - in
     - mclk
     - south
     - Read-data slice valid in this cycle
   * - ``dfi_init_complete``
     - 1
     - in
     - mclk
     - south
     - PHY and DRAM initialized, commands allowed. Once it has risen it
       stays high, except while ``mclk_rst_n`` is low

APB
---

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 8 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``apb_psel``
     - 1
     - in
     - pclk
     - west
     - Select
   * - ``apb_penable``
     - 1
     - in
     - pclk
     - west
     - Access phase
   * - ``apb_pwrite``
     - 1
     - in
     - pclk
     - west
     - 1 for a write
   * - ``apb_paddr``
     - 12
     - in
     - pclk
     - west
     - Byte offset of the register
   * - ``apb_pwdata``
     - 32
     - in
     - pclk
     - west
     - Write data
   * - ``apb_pstrb``
     - 4
     - in
     - pclk
     - west
     - Byte-lane strobes of a write
   * - ``apb_pprot``
     - 3
     - in
     - pclk
     - west
     - Protection type, ignored
   * - ``apb_prdata``
     - 32
     - out
     - pclk
     - west
     - Read data
   * - ``apb_pready``
     - 1
     - out
     - pclk
     - west
     - Transfer complete
   * - ``apb_pslverr``
     - 1
     - out
     - pclk
     - west
     - Transfer error

Test
----

.. list-table::
   :header-rows: 1
   :widths: 18 7 8 12 8 47

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``test_mode``
     - 1
     - in
     - static
     - west
     - Test clocking, bypass of the reset synchronizers
   * - ``test_scan_en``
     - 1
     - in
     - tclk
     - west
     - Scan shift
   * - ``test_capture_mclk``
     - 1
     - in
     - async
     - west
     - Request for a launch and capture pulse pair in the mclk domain
   * - ``test_capture_fclk``
     - 1
     - in
     - async
     - west
     - Request for a launch and capture pulse pair in the fclk domain
   * - ``test_scan_in``
     - 16
     - in
     - tclk
     - west
     - Scan chain inputs
   * - ``test_scan_out``
     - 16
     - out
     - tclk
     - west
     - Scan chain outputs

The test protocol is given in Hooghly-MCS integration notes, section Test.

Ports in test mode
------------------

Every port behaves as this document specifies while ``test_mode`` is low. With
``test_mode`` high the ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Ports
     - Shift (``test_scan_en`` high)
     - Capture (``test_scan_en`` low)
   * - APB
     - No transfer completes. The APB registers are on a scan chain and
       shift scan data, so ``apb_prdata`` and ``apb_pslverr`` carry it, no
       write takes effect and the register contents are lost. A pclk reset
       must come before the port is used again.
     - The APB domain runs on tclk, and a transfer completes as in
       functional mode, in two tclk cycles. The mclk side of an APPLY moves
       only on mclk capture pulses, so ``CTRL.APPLY`` reads 1 until enough
       of them have been given. With ``mclk_rst_n`` low it is acknowledged
       without a load.
   * - Mesh and DFI
     - Inputs are not sampled. Outputs carry scan data and change only after
       a tclk edge.
     - Inputs are sampled, and outputs change only after a launch or capture
       pulse of their own domain.
   * - Resets
     - Each reset pin acts directly on its domains through the synchronizer
       bypass.
     - As in shift.


Mesh protocol
=============

Address
-------

Only bits 33 to 6 of ``mesh_req_addr`` are used. Bits 5 to 0 and 47 to 34
are ignored, since the mesh selects the channel upstream.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Address bits
     - Note
   * - column
     - 11:6
     -
   * - bank_group
     - 14:12
     -
   * - bank
     - 16:15
     -
   * - rank
     - 17
     -
   * - row
     - 33:18
     -
   * - bank index
     - 17:12
     - ``{rank, bank_group, bank}``, 0 to 63

Two requests are to the same line when bits 33 to 6 are equal.

Link state
----------

``mesh_link_up`` is low while the traffic reset or the guard lasts (see
Hooghly-MCS specification, section Resets). While it is low the block ignores
``mesh_req_valid``, ``mesh_wdata_valid`` and ``mesh_rret_credit``, returns no
credit and sends no read-return beat. The mesh must then set every credit
counter that it keeps for the block to zero and abandon every transfer in
progress, which includes the second beat of a write line or of a read line.

``mesh_link_up`` falls within four fclk cycles after either ``mclk_rst_n``
or ``fclk_rst_n`` falls. It rises from a register once the guard has ended
with ``dfi_init_complete`` high, that is 256 mclk cycles plus about three mclk
and three fclk cycles after the later of the two pins rises. A request or
beat presented in a cycle in which ``mesh_link_up`` is high is accepted, and
the first credit pulses follow in the next cycle.

Requests and credits
--------------------

A request is one cycle of ``mesh_req_valid`` with ``mesh_req_write``,
``mesh_req_addr`` and ``mesh_req_tag``. Every request that the mesh presents
while ``mesh_link_up`` is high is accepted. The mesh must hold a credit of the
request's kind, and it spends that credit with the request.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Credit output
     - After link up
     - Returned afterwards
   * - ``mesh_req_rd_credit``
     - ``QUEUE_DEPTH``
     - One per read whose queue entry is freed, which happens when its RD
       is granted
   * - ``mesh_req_wr_credit``
     - ``QUEUE_DEPTH``
     - One per write whose write-buffer slot is released, after its line has
       been read out for the DFI
   * - ``mesh_wdata_credit``
     - 0
     - Two per accepted write request, one for each beat

Each credit output carries one pulse per cycle at most, so credits owed at
the same time go out in successive cycles. The latency from the event to the
credit pulse is not fixed. A read credit follows the RD by the crossing of a
Gray count into fclk. A write credit follows the last macro read of the line's
burst, in the cycle after its first ``dfi_wrdata_en``, by the crossing of the
slot release FIFO. A credit may be used from the cycle after its
pulse. Because a write request is always accepted before its data credits are
sent, write data never precedes its request.

The tag is carried unchanged and is not checked. Tags need not be unique.

Write data
----------

A write line is two beats of ``mesh_wdata_valid`` with ``mesh_wdata_data``.
The first beat is line bits 319 to 0 (DFI slices 0 and 1), the second beat
line bits 639 to 320 (slices 2 and 3). The beats of successive writes come in
the order of the write requests, first beat then second beat, and may be
separated by any number of idle cycles. Each beat spends one write-data credit.

A beat without a credit is a protocol error of the mesh. A write request
awaits data from the cycle after it is accepted until its second beat has been
taken. The block takes a beat only while some accepted write request still
awaits data: a beat presented while none does is dropped. It is not written to
the write buffer, returns no credit and leaves the pairing of later beats into
lines as it was. A beat without a credit that comes while a write awaits data
is taken as that write's next beat.

Read return
-----------

A read line returns as two beats of ``mesh_rret_valid`` with
``mesh_rret_data`` and the read's tag on ``mesh_rret_tag`` in both beats, first
beat (line bits 319 to 0) then second beat. Lines return in the order of their
RD commands on the DFI and are never interleaved. Gaps are allowed between the
beats and between lines. Each beat spends one read-return credit.

The block's read-return credit counter is zero when the link comes up. The
mesh gives its initial read-return credits, as many as it has beat buffers
(at least one and at most 255), with one ``mesh_rret_credit`` pulse per credit
after it sees ``mesh_link_up`` high, and one more pulse for every beat buffer
that it frees. It must never hold more than 255 credits at the block.


DFI
===

Commands
--------

The DFI runs at 1:2 frequency ratio. Each mclk cycle carries one command slot,
with phase p0 for the first DRAM clock and p1 for the second. A two-cycle
command (ACT, RD, WR) puts its first half on p0 and its second half on p1. A
one-cycle command (PREpb, PREab, REFab) uses p0 only. The chip select bit of
the target rank is low on p0 of the command cycle. In every other phase
``dfi_cs_n`` is ``2'b11`` and the address is ``14'h0``, so ``dfi_cs_n_p1`` is
always ``2'b11``. Every DFI output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Command
     - First half (p0)
     - Second half (p1)
   * - ACT
     - CA[1:0] = 00, CA[5:2] = row[3:0], CA[7:6] = bank,
       CA[10:8] = bank_group, CA[13:11] = 000
     - CA[11:0] = row[15:4], CA[13:12] = 00
   * - WR
     - CA[4:0] = 5'b01101, CA5 = 1, CA[7:6] = bank,
       CA[10:8] = bank_group, CA[13:11] = 000
     - CA[1:0] = 00, CA[7:2] = column (C9 to C4), CA[9:8] = 00,
       CA10 = 1 (no auto-precharge), CA11 = 1 (full write),
       CA[13:12] = 00
   * - RD
     - CA[4:0] = 5'b11101, CA5 = 1, CA[7:6] = bank,
       CA[10:8] = bank_group, CA[13:11] = 000
     - CA[1:0] = 00, CA[7:2] = column (C9 to C4), CA[9:8] = 00,
       CA10 = 1 (no auto-precharge), CA[13:11] = 000
   * - PREpb
     - CA[4:0] = 5'b11011, CA[7:6] = bank, CA[10:8] = bank_group,
       CA13 = 0, other bits 0
     - Deselect
   * - PREab
     - CA[4:0] = 5'b01011, CA10 = 0, other bits 0
     - Deselect
   * - REFab
     - CA[4:0] = 5'b10011, CA13 = 1, other bits 0
     - Deselect

The encodings are those of the DDR5 command truth table (JESD79-5) for a
1 KB page. A line is one aligned BL16 burst, so column bits C3 and C2 are low.

CA[4:0] is written with CA4 first, so 5'b01101 means CA0 = 1, CA1 = 0,
CA2 = 1, CA3 = 1, CA4 = 0.

Timing
------

Every relation is counted in mclk cycles from the command cycle of the first
command to the command cycle of the second. The spacing is the value of the
register named, or 4 if the value is below 4. Bank is the bank index, so a
bank belongs to one rank.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Register
     - From, to
     - Scope
   * - ``T_RCD``
     - ACT to RD or WR
     - Same bank
   * - ``T_RP``
     - PREpb to ACT
     - Same bank. For PREab, every bank of the rank
   * - ``T_RAS``
     - ACT to PREpb or PREab
     - Same bank
   * - ``T_RC``
     - ACT to ACT
     - Same bank
   * - ``T_RRD_S``
     - ACT to ACT
     - Same rank, different bank group
   * - ``T_RRD_L``
     - ACT to ACT
     - Same rank, same bank group
   * - ``T_FAW``
     - At most four ACT in any window of this many cycles
     - Same rank
   * - ``T_CCD_S``
     - RD to RD, WR to WR
     - Same rank, different bank group
   * - ``T_CCD_L``
     - RD to RD, WR to WR
     - Same rank, same bank group
   * - ``T_WTR_S``
     - WR to RD
     - Same rank, different bank group
   * - ``T_WTR_L``
     - WR to RD
     - Same rank, same bank group
   * - ``T_RTW``
     - RD to WR
     - Any rank
   * - ``T_WR``
     - WR to PREpb or PREab
     - Same bank
   * - ``T_RTP``
     - RD to PREpb or PREab
     - Same bank
   * - ``T_RANK``
     - RD or WR to RD or WR
     - Different rank
   * - (data bus)
     - RD or WR to RD or WR, at least 4
     - Any rank
   * - ``T_RFC``
     - REFab to any command
     - Same rank
   * - ``T_REFI``
     - Refresh interval
     - Each rank, see Hooghly-MCS specification, section Refresh

A PREpb or PREab to a closed bank is allowed and has no effect. An ACT is
issued only to a closed bank, and a RD or WR only to the open row of its bank.
A REFab is issued only when every bank of the rank is closed and ``T_RP`` has
passed since each was closed. No command is issued while
``dfi_init_complete`` is low.

After either ``mclk_rst_n`` or ``fclk_rst_n`` falls, commands can still appear
on the DFI for five mclk cycles, the synchronizer's latency and a command
already picked. From then on none appears until the guard has ended, a few
cycles before ``mesh_link_up`` rises, except that refresh (PREab and REFab)
goes on at ``T_REFI`` through an fclk reset alone and its guard. After an mclk
reset the first command to each rank is a PREab to that rank. ``T_RFC`` after
a REFab holds across an mclk reset, since the DRAM keeps counting through it,
unless ``dfi_init_complete`` is low during the reset. Each rank's refresh
interval and owed refreshes run on through such a reset in the same way, so
a rank has at most four refreshes postponed across an mclk reset whose pin is
low for at most ``T_REFI`` - max(``T_RFC``, 250) - 320 cycles (Hooghly-MCS
specification, section Refresh).

Write data
----------

For a WR in cycle c, ``dfi_wrdata_en`` is high in the four cycles from
c + ``T_WRDATA_EN`` on, and ``dfi_wrdata`` carries slices 0, 1, 2 and 3 of the
line in those cycles, in the same cycle as the enable.

Read data
---------

For a RD in cycle c, ``dfi_rddata_en`` is high in the four cycles from
c + ``T_RDDATA_EN`` on. The PHY returns the four slices in order with
``dfi_rddata_valid``, each 1 to 32 cycles after its ``dfi_rddata_en``
cycle, and returns the data of successive RD commands in command order.
Slices may be separated by gaps. A slice that no outstanding read claims, or
that arrives during the guard, is dropped.


Registers
=========

Transfers
---------

The APB port is an APB4 slave on pclk without wait states. Every transfer
completes in its first access cycle with ``apb_pready`` high, except during a
pclk reset, when ``apb_pready`` stays low. It is high again from the third
pclk edge after ``pclk_rst_n`` rises, or the fourth when the pin changes close
to an edge. A transfer held through a pclk reset completes after it, on the
reset register file. ``apb_prdata`` and ``apb_pslverr``
are registered in the setup phase and held through the access phase.

The registers are 32 bits wide at the offsets of the table below, and the
offset is the whole of ``apb_paddr``. A transfer to any other offset,
misaligned ones included, completes with ``apb_pslverr`` high and
``apb_prdata`` zero, and a write to it is ignored. A write to ID is ignored
without an error. ``apb_pstrb`` selects the bytes that a write changes: an
8-bit field and the 1-bit fields take byte 0, a 16-bit field bytes 0 and 1.
``apb_pprot`` is ignored. Fields are aligned to bit 0, and bits above a field
read as zero and ignore writes.

Register map
------------

Every timing register is in mclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Offset
     - Name
     - Width
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - 1
     - 0
     - Bit 0 is APPLY. Writing 1 loads every setting into the mclk copies.
       It reads 1 until the load is done
   * - 0x004
     - ID
     - 32
     - 0x484D4353
     - Read only
   * - 0x010
     - T_RCD
     - 8
     - 20
     - ACT to column command
   * - 0x014
     - T_RP
     - 8
     - 20
     - Precharge to ACT
   * - 0x018
     - T_RAS
     - 8
     - 39
     - ACT to precharge
   * - 0x01C
     - T_RC
     - 8
     - 59
     - ACT to ACT, same bank
   * - 0x020
     - T_RRD_S
     - 8
     - 4
     - ACT to ACT, different bank group
   * - 0x024
     - T_RRD_L
     - 8
     - 6
     - ACT to ACT, same bank group
   * - 0x028
     - T_FAW
     - 8
     - 16
     - Four-activate window
   * - 0x02C
     - T_CCD_S
     - 8
     - 4
     - Column to column, different bank group
   * - 0x030
     - T_CCD_L
     - 8
     - 6
     - Column to column, same bank group
   * - 0x034
     - T_WTR_S
     - 8
     - 26
     - WR to RD, different bank group
   * - 0x038
     - T_WTR_L
     - 8
     - 35
     - WR to RD, same bank group
   * - 0x03C
     - T_RTW
     - 8
     - 8
     - RD to WR
   * - 0x040
     - T_WR
     - 8
     - 59
     - WR to precharge
   * - 0x044
     - T_RTP
     - 8
     - 9
     - RD to precharge
   * - 0x048
     - T_RANK
     - 8
     - 6
     - Column to column, different rank
   * - 0x04C
     - T_RDDATA_EN
     - 8
     - 18
     - RD to first ``dfi_rddata_en``
   * - 0x050
     - T_WRDATA_EN
     - 8
     - 17
     - WR to first ``dfi_wrdata_en``
   * - 0x054
     - T_REFI
     - 16
     - 4680
     - Refresh interval
   * - 0x058
     - T_RFC
     - 16
     - 354
     - REFab to any command on the rank
   * - 0x080
     - WRITE_HIGH
     - 8
     - 3/4 ``QUEUE_DEPTH`` (30)
     - Queued writes that start a drain
   * - 0x084
     - WRITE_LOW
     - 8
     - 1/4 ``QUEUE_DEPTH`` (10)
     - Queued writes that end a drain
   * - 0x088
     - DRAIN_WRITES
     - 8
     - 32
     - Writes granted that end a drain
   * - 0x08C
     - DRAIN_READ_AGE
     - 16
     - 512
     - Age of the oldest read that ends a drain
   * - 0x090
     - STARVE_AGE
     - 16
     - 1024
     - Age after which an entry holds the commands of every other entry
   * - 0x094
     - KEEP_OPEN_THRESHOLD
     - 8
     - 2
     - Predictor count that keeps a row open and makes a write a batch write
   * - 0x098
     - SPECULATIVE_ENABLE
     - 1
     - 1
     - Allows speculative reads during a drain

The reset values in parentheses are those at ``QUEUE_DEPTH`` = 40, and the
fractions are rounded down. The mclk copies take the same reset values at an
mclk reset, so the block works unprogrammed. How each setting is used is given
in Hooghly-MCS specification, section Scheduling.

APPLY
-----

Writing 1 to CTRL.APPLY starts an APPLY unless one is pending, and CTRL.APPLY
reads 1 until it is done, about five pclk cycles later. All mclk copies change
at the same mclk edge. While CTRL.APPLY reads 1, a write to any setting
register is ignored and completes with ``apb_pslverr`` high. The handshake is
described in Hooghly-MCS specification, section Resets.

Programming rules
-----------------

The block is specified only for settings that keep these rules:

* ``T_WRDATA_EN`` is between 6 and 68 and ``T_RDDATA_EN`` between 3 and 65,
  the range of the data pipelines,
* ``T_WRDATA_EN`` + 4 + ``T_WR`` is at most 250, so the guard covers every
  write burst with its recovery,
* ``T_REFI`` is not 0,
* ``T_RTW`` + ``T_WRDATA_EN`` is at least ``T_RDDATA_EN`` + 4, so that a
  write burst never meets the read burst before it on the data bus,
* ``WRITE_LOW`` is less than ``WRITE_HIGH``, and ``WRITE_HIGH`` is at most
  ``QUEUE_DEPTH``,
* ``T_RAS`` is at least 5, so that the fresh-row hold (Hooghly-MCS
  specification, section Page policy and row predictor) is in place before
  the bank's first precharge is allowed,
* ``DRAIN_WRITES`` is at least 1,
* ``STARVE_AGE`` and ``DRAIN_READ_AGE`` are at least 1,
* the registers from ``T_RCD`` to ``T_RFC`` are applied only while no request
  is outstanding and no command is in flight, that is before the mesh sends
  its first request or while it is idle. The watermarks, ages,
  ``KEEP_OPEN_THRESHOLD`` and ``SPECULATIVE_ENABLE`` can be applied at any
  time.

An entry is marked as aged by ``STARVE_AGE`` or ``DRAIN_READ_AGE`` in the cycle
in which its arrival time equals the current time less the setting, on a 16-bit
time base. A new value therefore applies exactly to the entries whose deadline
under it has not yet passed when it is applied. An entry whose deadline has
already passed is not marked until the time base wraps, 65,536 cycles later.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Where
     - Outcome
   * - Same line
     - Requests take effect in the order of acceptance on the mesh, reads
       included. A read returns the data of the last write to its line
       accepted before it, or the DRAM's content if there is none. Their
       column commands issue in that order.
   * - Same bank, different lines
     - The order is free, within the DFI timing, the batch order of the
       writes of a drain and the starvation rule of Hooghly-MCS
       specification, section Scheduling.
   * - Different banks
     - The order is free, within the batch order of the writes of a drain.
   * - Read returns
     - Lines return in the order of their RD commands, which may differ from
       the order of acceptance for different lines.
   * - Write-buffer slots
     - A slot is allocated to every accepted write, and allocation never
       fails, since at most ``QUEUE_DEPTH`` (48 at most) of the 64 slots are
       held. A slot is reused only after its line has been read out for the
       DFI, and its write credit is returned then.
   * - Read-buffer lines
     - A line is reserved when a RD is issued and freed after the second beat
       has been sent. A RD is issued only while at least four of the 64 lines
       are free. When the mesh withholds read-return credits the buffer fills,
       RD commands stop, and writes and row commands continue.
   * - Credits
     - The counts are exact. Credits owed on one output at the same time go
       out one per cycle. Credits on different outputs are independent.
   * - Traffic reset
     - Every request accepted before ``mesh_link_up`` falls is dropped, apart
       from the commands that reach the DFI in the five mclk cycles after the
       reset pin falls, and none of them gives a command or a read return
       later. A write whose WR was issued completes its data burst after an
       fclk-only reset. After an mclk reset its burst may be cut short, and
       its line is then undefined. A read whose RD was issued returns nothing.
       A write that never reached the DFI leaves its line unchanged. A read
       line of which only the first beat was sent is not completed. Every
       credit count restarts from the initial values above.
   * - ``mesh_link_up``
     - Transfers presented while it is low are ignored, and none is
       presented by a conforming mesh.
