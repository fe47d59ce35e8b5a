=========================
Hooghly-MCS specification
=========================

Hooghly-MCS is the write-drain scheduler and line buffers of one DDR5
subchannel of a 12-channel server processor's memory controller. The chip
carries 24 instances. Each instance takes read and write requests for 64-byte
lines from the on-die mesh at 1.4 GHz, reorders them against the state of 64
DRAM banks, and drives a DFI at a 1:2 frequency ratio at 1.2 GHz. It is built
in ASAP7 as one flat level, ``hooghly_mcs``, of about 85,000 placed cells and
24 SRAM macros.

The ports, the mesh and DFI protocols and the register map are specified in
Hooghly-MCS interface. This document specifies the function behind them and
the physical design.


Data flow
=========

A request arrives on the mesh request channel in the fclk domain. The request
ingress checks it against the link state, gives every write a slot of the write
buffer from a free list, and passes the request with its tag and slot through
an asynchronous FIFO into the mclk domain. There it is written into the read
queue or the write queue. The write data follows on its own channel in two
320-bit beats and is written into the slot in fclk. A Gray-coded count of
completed lines crosses to mclk, and a write entry becomes ready only when its
line is complete.

The scheduler picks one DFI command each mclk cycle from the two queues, the
bank state and the refresh timers. When a write's column command is issued,
the DFI write-data path reads its line from the write buffer in four 160-bit
slices and drives them on the DFI. The slot is then released, and its number
returns to fclk through a small asynchronous FIFO, so the slot goes back to
the free list and a write credit is returned to the mesh.

When a read's column command is issued, the next line of the read buffer is
reserved for it and its tag is stored beside the buffer. The PHY returns four
slices, which are written into that line in mclk. The read-return unit in fclk
sends each complete line to the mesh as two beats with the tag, as the mesh's
read-return credits allow, and then frees the line.

The 640 bits of a line (64 data bytes and their 16 ECC bytes) are carried
unchanged. The block neither checks nor generates ECC.


Units
=====

Every unit is one module in its own file. The SRAMs, clock gates, clock mux and
synchronizers stand behind wrapper modules (``sram_256x32``,
``regfile_64x64``, ``clock_gate``, ``clock_or``, ``clock_mux``,
``synchronizer``, ``reset_synchronizer``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 12 44

   * - Unit
     - Instance
     - Clock
     - Function
   * - ``clock_controller``
     - ``u_mclk_controller``, ``u_fclk_controller``
     - mclk, fclk
     - Root of each fast domain's tree, selects the functional clock or tclk
       and gates capture pulses
   * - ``clock_mux``
     - ``u_pclk_mux``
     - pclk
     - Selects tclk for the APB domain in test mode
   * - ``request_ingress``
     - ``u_request_ingress``
     - fclk
     - Mesh request and write-data channels, credits, link state,
       write-buffer slot free list
   * - ``request_fifo``
     - ``u_request_fifo``
     - fclk to mclk
     - Asynchronous FIFO of requests (line address, command, tag, slot) with
       Gray pointers in flops
   * - ``command_path``
     - ``u_command_path``
     - mclk
     - Read and write queues with their age matrices, bank state, row
       predictor, scheduler and DFI command encoding
   * - ``write_buffer``
     - ``u_write_buffer``
     - fclk, mclk
     - Ten 64x64 macros, 64 slots of 640 bits
   * - ``read_buffer``
     - ``u_read_buffer``
     - mclk, fclk
     - Ten 64x64 macros, a 64-line FIFO with the tags in flops beside it
   * - ``dfi_write_data``
     - ``u_dfi_write_data``
     - mclk
     - Reads a line in 160-bit slices and drives ``dfi_wrdata``
   * - ``dfi_read_data``
     - ``u_dfi_read_data``
     - mclk
     - Drives ``dfi_rddata_en`` and writes returned slices into the read
       buffer
   * - ``read_return``
     - ``u_read_return``
     - fclk
     - Two 320-bit beats with the tag per line, gated by read-return credits
   * - ``slot_release_fifo``
     - ``u_slot_release_fifo``
     - mclk to fclk
     - Returns released write-buffer slot numbers to the free list
   * - ``apb_registers``
     - ``u_apb_registers``
     - pclk, mclk
     - APB4 slave and the mclk copies of the settings

Inside ``command_path`` the read and write queues (``read_queue``,
``write_queue``) each hold ``QUEUE_DEPTH`` entries as a CAM in flops, ordered
by an ``age_matrix``. ``bank_state`` holds, for 2 ranks of 32 banks (8 bank
groups of 4), the open row, the per-bank timers and the rank timers (tRRD,
tFAW, turnaround), and registers the ready vectors. ``arrival_stage`` makes the
same-line match and the row-hit lookup for each new request.
``row_predictor`` holds the reuse counters in four SRAMs and gives the write
queue the batch marks of its writes. ``scheduler`` holds
the pick, the guard, the drain state, the refresh counters and the page
policy, and ``dfi_command`` encodes the command into phases p0 and p1 and
registers the DFI outputs.


Crossings
=========

Every crossing between mclk and fclk is either an asynchronous FIFO with Gray
pointers in flops and two-flop synchronizers, or a Gray-coded count.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Crossing
     - Direction
     - Content
   * - Request FIFO
     - fclk to mclk
     - 32 entries of 45 bits (write flag, line address, tag, slot)
   * - Slot release FIFO
     - mclk to fclk
     - 4 entries of 6 bits
   * - Completed write lines
     - fclk to mclk
     - 7-bit Gray count, in binary at the command path about three mclk
       cycles after the second beat is written
   * - Freed read entries
     - mclk to fclk
     - 7-bit Gray count, one read credit per step
   * - Completed and released read lines
     - both
     - 7-bit Gray counts of the read buffer's FIFO pointers
   * - Traffic ready
     - mclk to fclk
     - Two flops, then the ``mesh_link_up`` register

The request FIFO has no back pressure towards the mesh, so it must never fill.
Credits bound the requests in flight to 2 x ``QUEUE_DEPTH``, 96 at the largest
depth, and every request in the FIFO has a free queue entry waiting, so the
command path pops one request in every mclk cycle in which one is present.
When the mesh sends all 96 back to back at 1.4 GHz while the FIFO drains at
1.2 GHz, the rate difference adds 96 x (1 - 1.2 / 1.4) = 13.7 entries. The
write pointer's synchronization and the output register add about 4.7
entries (3.3 ns), and the read pointer's return to fclk about 3 more, so the
writer sees a peak of about 22 entries. 32 entries leave 10 entries (7 ns) of
margin.

Slot releases come at most once per burst, every four mclk cycles, and fclk
takes each one in the cycle it appears. An entry stays about four fclk cycles
(2.9 ns) including the pointer synchronization, so at most two of the four
entries of the slot release FIFO are ever occupied.

Data paths
----------

The write data path reads a line for the DFI in two steps, the even macros
and then the odd macros, and releases the slot after the last read. The table
gives the mclk cycles of both data paths. On the fclk side the read-return
unit launches a beat when it holds a credit and a completed line, and the beat
appears on ``mesh_rret_valid`` four fclk cycles later.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Event
     - mclk cycle
   * - WR on the DFI outputs
     - W
   * - Even macros read
     - W + ``T_WRDATA_EN`` - 2
   * - Odd macros read
     - W + ``T_WRDATA_EN``
   * - ``dfi_wrdata_en`` high
     - W + ``T_WRDATA_EN`` to W + ``T_WRDATA_EN`` + 3
   * - Slot released
     - W + ``T_WRDATA_EN`` + 1
   * - RD on the DFI outputs, read-buffer line reserved
     - R
   * - ``dfi_rddata_en`` high
     - R + ``T_RDDATA_EN`` to R + ``T_RDDATA_EN`` + 3
   * - Slice at the port with ``dfi_rddata_valid``
     - c
   * - Slice written into the read buffer
     - c + 2

The delay pipelines of the write data and of ``dfi_rddata_en`` keep up to 16
outstanding commands each, with column commands at least four cycles apart.
This sets the supported range of ``T_WRDATA_EN`` and ``T_RDDATA_EN``. Four
write lines and four read lines can be in flight between the macros and the
ports at a time.

The command path takes a RD only while at most 60 of the 64 read-buffer lines
are reserved and not yet released by fclk, which leaves room for the RDs
already in the pick pipeline.


Ordering
========

Requests to one 64-byte line take effect in the order in which the mesh
presented them, reads included. Requests to different lines have no order.
The rules below give that result.

A write request enters the request FIFO in arrival order together with reads,
with its write-buffer slot allocated at arrival. Its data fills the slots in
request order. At arrival every write records a write sequence number
(modulo 128), and it is not ready until the count of completed lines from the
write buffer has passed that number, that is until the count less the number
less 1, modulo 128, is below 64. The result is kept in a flag of the entry that
is set in the first cycle in which the count has passed and is never cleared,
because younger writes to other rows can later pass a waiting write by more
lines than the modulus resolves. A read that follows a write to the same line
therefore always finds the write already queued, even when the write's data
is late.

In the cycle before an entry is written, the arrival stage compares the
request's line with every valid entry of both queues. Each entry carries a
last-arrival flag that marks the youngest entry to its line. The new request
records that entry by its number (queue bit and entry), takes the last-arrival
flag from it, and is not ready for any command until that entry's column
command has been granted. The dependency is cleared by the registered column
grant one edge after the pick. A match against an entry granted in the arrival
cycle is cleared by the same registered grant, so no entry can wait on a freed
and reused slot.

Requests to one line therefore issue their column commands in arrival order,
and the DRAM returns read data in command order. A read returns the data of
the last earlier write to its line, or the DRAM's content if there is none.
No data is forwarded from the write buffer to a read.


Scheduling
==========

Pipeline
--------

Cycles count mclk edges from E0, the edge at which a request is taken from the
request FIFO into the arrival stage.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Edge
     - Register
     - Content
   * - E0
     - Arrival stage
     - Request, arrival time, write sequence number
   * - E1
     - Queue entry
     - Line, tag or slot, bank open and row hit flags, dependency,
       last-arrival flag
   * - E2
     - Entry ready
     - Column ready and row ready (activate or precharge) for every entry
   * - E3
     - Pick
     - Grant, with the valid bit cleared for a column grant, command kind,
       bank and entry
   * - E4
     - DFI outputs
     - ``dfi_address_p0``, ``dfi_address_p1``, ``dfi_cs_n_p0``,
       ``dfi_cs_n_p1``, and the issue pulses to the data paths

In the cycle before E1 the arrival stage makes the same-line match, reads the
bank table for the row hit, and bypasses the command issued in that cycle. The
bank table, the bank and rank timers and the entry flags load from the
registered grant at E4, the same edge as the DFI outputs. The bank ready
vectors are registered from the timers at E5 and reach the entries' ready flops
at E6.

Readiness lag and conflict mask
-------------------------------

The readiness lag is three picks. A pick does not see, through the timers, the
grants of the three picks before it, so every entry that conflicts with one of
those grants is masked. The previous pick's grant is masked in the pick itself,
and the grants two and three picks back in the ready computation, from the
registered grant and its delayed copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Grant in the window
     - Masked
   * - Any command to a bank
     - Every command of every entry to that bank. For PREab and REFab, every
       bank of the rank
   * - ACT
     - Every ACT to the same rank
   * - RD or WR
     - Every column command

Two commands in one masked relation are therefore at least four cycles apart.
Every timer is loaded with its setting less 4, floored at 0, and reports ready
at 0, which gives exactly the setting as the command-to-command spacing when it
is 4 or more. A burst holds the data bus for four cycles, which the column mask
alone covers, so no separate data bus timer is kept.

Pick
----

Each queue offers one entry per cycle: its oldest ready column command if it
has one, else its oldest ready row command. The write queue takes batch writes
first in each kind (Read mode and write drain). A write is picked at E4 at the
earliest, because its data-complete flag loads one edge after the queue
write. Oldest means that no older entry of
the same queue is ready, by the age matrix. A read column command is offered
only if ``read_buffer_ready`` was high in the cycle before. One command at most
is issued per cycle, in this order of priority:

#. refresh with four postponed, or the first PREab after an mclk reset,
#. read column command,
#. write column command,
#. refresh,
#. read row command,
#. write row command,
#. page close.

Refresh commands, the first PREab after an mclk reset included, are issued
while the registered ``dfi_init_complete`` is high, except during an mclk reset
and its guard. An fclk reset and its guard do not stop them (Refresh). No other
command is issued during the traffic reset, during the guard, or while the
registered ``dfi_init_complete`` is low.

Read mode and write drain
-------------------------

The scheduler is in read mode or in a write drain, and outside a drain no write
is issued except a starved one (Starvation). During a drain it issues writes
and their row commands. A read that arrived before a queued write to its line
is promoted and issues its row and column commands. Every read of the write's
dependency chain is promoted this way, not only the one that the write waits on
(R1, R2, W, R3 to one line promotes R1 and R2), and the read stays promoted
until it issues, since the write cannot issue before it. A read that hits an
open row marked for reuse can issue its column command (a speculative read)
while ``SPECULATIVE_ENABLE`` is set. A bank is marked for reuse when the
predictor lookup after its last column command found the counter at or above
``KEEP_OPEN_THRESHOLD``, and the mark is cleared by an activate or precharge of
the bank.

The write count is the number of queued writes, including a write in the
arrival stage. A read waits on a write when its recorded dependency is a write
entry. A read behind a read behind a write therefore waits on no write for the
read-age rules, and the middle read still holds the drain. A drain starts on
any of these:

* the write count is at or above ``WRITE_HIGH`` (a watermark drain),
* a read waits on a write whose data is complete (a dependency drain),
* the read queue is empty and a write is ready to go (an idle drain).

A watermark drain does not start while a read that waits on no write has
waited ``DRAIN_READ_AGE`` cycles. After a drain that ended at
``DRAIN_WRITES``, it also does not start again until a read has been granted
or the read queue is empty.

A drain ends on any of these:

* the write count falls to ``WRITE_LOW``,
* no write has both its data complete and no open dependency,
* ``DRAIN_WRITES`` writes have been granted since the drain started,
* a read that waits on no write has waited ``DRAIN_READ_AGE`` cycles.

An idle drain ends instead when a read is queued or no write is ready to go,
and becomes a watermark or dependency drain if one of those starts meanwhile.
No drain ends while a read waits on a write whose data is complete.

While the read buffer has no room for a RD (``read_buffer_ready`` low), no read
can issue, and every rule of this section that looks for an aged read, a
queued read or an empty read queue takes the read queue as empty. The
dependency drain looks at the writes and is not affected. So the writes still
drain while the mesh withholds its read-return credits, and the hold after
``DRAIN_WRITES`` ends.

A drain that ends in a cycle in which a drain would start again carries on
without a gap. This happens when a write is ready to go and either the read
queue is empty, or the write count is at ``WRITE_HIGH`` with no read aged and
no hold after ``DRAIN_WRITES``. Its count of granted writes is cleared, and it
carries on as an idle drain if the read queue is empty and the write count is
below ``WRITE_HIGH``. Without this, one cycle with no write eligible is lost
at each restart, which costs the peak rate.

The row predictor chooses the writes that a drain takes first, the batch
writes. Each queued write carries a batch mark, which is set while the last
reading of its row's predictor counter was at or above
``KEEP_OPEN_THRESHOLD``, that is while its row is predicted for reuse (Page
policy and row predictor). A write is a batch write while its mark is set,
and also from the time that a later request (read or write) to its line
arrives, because that request cannot issue before it, or that a drain ends
with the write still queued, so that a write passed over once goes with the
next drain. In each cycle the write queue offers, in this order:

#. its oldest ready column command of a batch write,
#. its oldest ready column command,
#. its oldest ready row command of a batch write,
#. its oldest ready row command.

A drain therefore opens the rows of batch writes, and issues their column
commands, ahead of the other writes, which issue when no batch write is ready.
The rules that start and end a drain do not look at the batch, so a drain that
ends at ``WRITE_LOW`` or after ``DRAIN_WRITES`` leaves the writes to rows not
predicted for reuse queued, where later writes to their rows can join them.
Those writes are batch writes from then on and are taken first by the next
drain, in age order among the other batch writes. A drain ends here also when
it carries on without a gap. Outside a drain the order is not seen, since
only a starved write issues (Starvation), and the starved entry is chosen by
arrival alone.

Starvation
----------

An entry is starved once it has waited more than ``STARVE_AGE`` cycles since
its arrival. Each queue offers its oldest starved entry once the entry has no
open dependency and, for a write, its data is complete, or for a read, the read
buffer has room. Of the two offers the scheduler keeps the entry that arrived
first. Until that entry issues its column command, every command of every other
entry of both queues is held, at every bank, and the entry itself issues its
row and column commands in read mode and in a drain. Refresh and page close are
not held. The other banks are held too because a stream of RDs to them needs
only ``T_CCD_S`` between commands, while a WR needs ``T_RTW`` after the last RD
and a RD to the other rank needs ``T_RANK``, so the starved entry would never
be ready when a command slot frees. Its bank is exempt from the page rule that
holds a conflicting precharge and from the fresh-row hold. The choice takes
effect three cycles after the entry becomes the oldest starved one, so other
entries can still issue meanwhile. The entries that a starved entry depends on
are older than it and starved first, so the rule never blocks them. A starved
read is not offered while the read buffer is full, since holding the writes
then would stop a mesh that frees its return buffers only as its writes
complete.

Page policy and row predictor
-----------------------------

A precharge that an entry needs to open another row waits while other entries
of the same queue hit the open row, except for reads during a drain and at a
starved entry's bank. A row opened by an activate is held for the entry that
opened it until a column command, a precharge or a rank-wide command reaches
the bank. Meanwhile no other entry precharges the bank and the page close
leaves the row open. The hold applies in the opener's own mode only (a write's
row in a drain, a read's row in read mode, a promoted read's row in both) and
never at the starved entry's bank. Without it, a precharge for another row
that becomes ready at ``T_RAS`` before the opener's column command at
``T_RCD`` closes the row again and again. After every column command the predictor counter of the
row is read. The row is closed with PREpb, as soon as its timing allows, if no
queued entry of either queue hits it and the counter after its update is below
``KEEP_OPEN_THRESHOLD``. A row hit that arrives meanwhile cancels the close.

The predictor holds one 8-bit reuse counter per bank and row hash in four
256x32 SRAMs, one for each pair of bank groups (``bank_group[2:1]``). The row
hash is ``row[5:0] ^ row[11:6] ^ {2'b00, row[15:12]}``. The word address is
``{rank, bank_group[0], bank[1:0], hash[5:2]}``, and ``hash[1:0]`` selects the
counter byte in the word.

A counter is incremented, saturating at 255, by a column command to a row that
has already had a column command since its activate. It is decremented, with a
floor of 0, by a PREpb of a row that had no such second access. PREab and REFab
do not update counters. An update or lookup that meets the write of an earlier
update on the same macro is dropped. Every SRAM output goes straight into a
flop.

The batch mark of a queued write (Read mode and write drain) follows the
counter of its row. The counter is looked up in the cycle after the queue
write at E1, its result is registered at E4, and the mark loads at E5, so the
first pick that sees it is at E6. This lookup has the SRAM port last. It is
dropped, and the mark stays clear, while the SRAMs are being cleared, when the
same SRAM is used in that cycle by the read that follows a command or by the
write of an update, and when an update of the same counter is still between
its read and its write. In the last case that update's own result sets the
mark. A result is discarded if its entry is written again at the edge that
would load it.

Every counter read that follows a command (a column command, or a PREpb of a
row with no second column command) then sets or clears the marks of all
queued writes to the same bank and row hash, as the updated counter is at or
above ``KEEP_OPEN_THRESHOLD`` or below it. The marks load five edges after
the pick of the command, one edge after the page close sees the same result, and a mark taken in the same cycle from a lookup
gives way to it. Each mark is compared with the threshold in force when it
is taken, and an APPLY of a new threshold does not compare the marks again.

After every mclk reset the four SRAMs are cleared in 256 mclk cycles. Until the
clear is done every counter reads as 0, and requests are served meanwhile.

Refresh
-------

Each rank counts ``T_REFI`` cycles while ``dfi_init_complete`` is high and
adds one owed refresh at the end of each interval. Rank 1's first interval
after the counts are cleared is ``T_REFI`` / 2, so the ranks refresh half an
interval apart. A new ``T_REFI`` takes effect at the end of the interval in progress.
While a refresh is owed the rank takes no activate, is closed with PREab once every open bank
allows it (tRAS, tWR, tRTP), and takes REFab once all its banks are closed and
tRP has passed. Column commands to rows already open continue meanwhile, so
traffic can postpone a refresh. With five refreshes owed (four postponed) the
rank also takes no column command, and its refresh has priority over every
other command. After REFab the rank takes no command for ``T_RFC`` cycles. The
owed count holds seven at most, and an interval that ends with seven owed waits
at its end until a REFab has been issued, so no owed refresh is dropped.

Refresh goes on through an fclk reset and its guard, which keep the bank state
and the refresh counters, so the DRAM is refreshed however long the fclk reset
lasts.

While ``dfi_init_complete`` stays high through an mclk reset the DRAM is not
initialized again and keeps running, so each rank's interval, owed and
``T_RFC`` counts are kept and go on counting through the reset. The ``T_RFC``
count is loaded from ``T_RFC`` at a REFab and the interval count from
``T_REFI`` at the end of each interval, and a reset changes neither. Refresh
commands resume when the mclk guard has ended, with the first PREab to each
rank, which waits for the rank's ``T_RFC`` count like every other command, and
the refreshes owed meanwhile then follow at refresh priority where five are
owed. An mclk reset clears the three counts, and starts rank 1's interval at
``T_REFI`` / 2, only while ``dfi_init_complete`` is low during it, at power-up
or a DRAM initialization, when no refresh can be under way. The counts look at
the ``dfi_init_complete`` pin, through a register that the reset does not
clear. A REFab that is in the command register when the reset asserts never
reaches the DFI and is still owed.

Refresh commands wait after an mclk reset for their own guard, 256 cycles from
the release of the mclk reset. An fclk reset neither starts nor lengthens it.
The mclk copies of the settings are back at their reset values after the
reset, and the refresh that resumes uses them until the next APPLY.

A rank can hold five owed refreshes from the start of an interval while
``T_RFC`` after its last REFab, or the recovery of a write (at most
``T_WRDATA_EN`` + 4 + ``T_WR``, 250 cycles by the programming rules), keeps
its PREab and REFab back, and an mclk reset can fall just then. Its REFab must
still issue before that interval ends. After the pin rises the REFab needs at
most 3 cycles of synchronizer, the 256-cycle guard, the PREab and ``T_RP``,
under 300 cycles at the reset settings. An mclk reset with
``dfi_init_complete`` high therefore keeps every rank within four postponed if
the pin is low for at most ``T_REFI`` - max(``T_RFC``, 250) - 320 cycles, with
``T_REFI`` and ``T_RFC`` as programmed before the reset (4,006 cycles,
3.34 us, at the reset values). A longer reset needs a DRAM initialization, so
the PHY must then hold ``dfi_init_complete`` low during it (Hooghly-MCS
integration notes, section DFI and PHY).

Latency and throughput
----------------------

A read to an open, idle bank reaches the DFI outputs at E4, four mclk cycles
after the edge at which it is taken into the arrival stage. The limit is five.

Seen at the ports, the RD of a read to an open, idle bank reaches the DFI
outputs at most one fclk cycle and nine mclk cycles after the fclk edge that
accepts the read. The request FIFO's write pointer changes one fclk cycle
after that edge. The first synchronizer stage takes it at the next mclk edge,
or at the one after when the change falls inside the flop's setup window. The
second stage, the FIFO's output register and E0 follow one mclk cycle apart,
and E4 four cycles after E0. Without the setup miss the bound is one fclk
cycle and eight mclk cycles.

Peak throughput is one 64-byte line per four mclk cycles on the DFI
(19.2 GB/s), because a BL16 burst on the 40-bit subchannel carries the 640 bits
of a line in eight DRAM clocks. It holds for every ``QUEUE_DEPTH`` from 16 to
48. The depth sets only the reordering window.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Clock
     - Source
     - Period
     - Sinks
   * - mclk
     - PHY PLL
     - 833 ps
     - Queues, bank state, predictor, scheduler, DFI paths, read port of the
       write buffer, write port of the read buffer
   * - fclk
     - Mesh PLL
     - 714 ps
     - Mesh ingress and egress, slot free list, write port of the write
       buffer, read port of the read buffer
   * - pclk
     - APB fabric
     - 10 ns
     - APB register file
   * - tclk
     - Test port
     - 10 ns
     - Every scan flop in shift mode, and the APB register file in test mode

mclk, fclk and pclk are asynchronous to one another. The SDC periods are
those of the table.

Clock controller
----------------

Each fast domain has a ``clock_controller`` between its clock pin and the root
of its tree. It holds two latch-based clock gates (``u_functional_gate`` and
``u_test_gate``, kit cell ICGx1_ASAP7_75t_R with SE tied low) whose outputs are
combined by an OR2x2_ASAP7_75t_R (``u_combine``). One gate passes the
functional clock and the other passes tclk. The controller's control flops run
on the free-running functional clock pin, ahead of the gates. They have no
reset and are not scanned. ``test_mode``, ``test_scan_en`` and the capture
input each pass a two-stage synchronizer on that clock, and so does the output
of the test gate.

The two gates are interlocked. The test gate opens only after the functional
enable has been low for two cycles, so the last functional pulse has ended at
least 1.5 functional periods before the first tclk edge can pass. The
functional gate opens only after the test enable has been low for three cycles
and the sampled test gate output is low, which holds even when a tester leaves
tclk running. Since a latch-based gate never cuts a pulse itself, the root never
carries a phase shorter than half a functional period.

Without a reset, the controller reaches a known and correct state by itself
within 10 functional cycles of power-up, since every flop is a function of the
synchronized inputs. The clock controller simulation measures 6 cycles in func
mode and 4 in shift and capture mode.

The latency of each change of ``test_mode``, ``test_scan_en`` and the capture
requests, counted in functional edges, is given in Hooghly-MCS integration
notes, section Clock controllers.

The APB domain has a static clock mux (``u_pclk_mux``, an AO22x2_ASAP7_75t_R
with its select inverter) that selects tclk whenever ``test_mode`` is high.

The tree roots are the output pins of ``u_mclk_controller/u_combine/u_cell``,
``u_fclk_controller/u_combine/u_cell`` and ``u_pclk_mux/u_cell``. The clock
gates are on the platform's don't-use list, so the instantiated gates are kept
through repair and the tree build.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Inputs
     - Clocks at the roots
   * - func
     - ``test_mode`` low
     - Functional gate always open, test gate closed
   * - shift
     - ``test_mode`` and ``test_scan_en`` high
     - tclk only, in every domain
   * - capture
     - ``test_mode`` high, ``test_scan_en`` low, tclk stopped low
     - Two functional-rate pulses in the domain whose ``test_capture_*``
       input rose, none elsewhere

In capture mode each rising edge of ``test_capture_mclk`` or
``test_capture_fclk``, after its synchronizer, opens that domain's functional
gate for exactly two functional cycles, a launch and a capture pulse. A rising
edge seen before the controller has settled in capture mode is ignored. One
domain is captured per pattern. The APB domain is captured by a tclk pulse.
The test protocol that the tester must keep is given in Hooghly-MCS
integration notes, section Test.

Scan
----

Flops are replaced by scan flops after the floorplan and stitched by location
after global placement into 16 chains, each within one clock domain, so no
lockup latch is needed. The synchronizer flops and the clock controllers' flops
stay off the chains. In the RTL ``test_scan_out`` is tied low.


Clock gating
------------

Registers that load only under an enable are clocked through ``clock_gate``,
the kit's latch-based gate, one gate for each member of a group (an entry,
a word, a bank). The gate's enable is the register's load enable, or-ed with
its synchronous reset where it has one, since a closed gate would also
block the reset, and its test enable is ``test_scan_en``. The registers
behind a gate have no hold multiplexer, and every output of the block in
every cycle is that of the RTL before gating. Each enable comes from flops
through short logic, never from the pick loop's grant of the same cycle or
straight from a port.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Group
     - Clock
     - Flops
     - Enable of member i
   * - Write queue entry: ``line``, ``pick_bank``, ``payload``,
       ``arrived``, ``dependency``
     - mclk
     - 24 x 69
     - queue write of entry i
   * - Read queue entry, the same fields
     - mclk
     - 24 x 66
     - queue write of entry i
   * - Request FIFO word
     - fclk
     - 32 x 45
     - FIFO write of word i
   * - Slot release FIFO word
     - mclk
     - 4 x 6
     - FIFO write of word i
   * - Open row of bank i
     - mclk
     - 64 x 16
     - activate of bank i
   * - Row hash of bank i
     - mclk
     - 64 x 6
     - activate of bank i
   * - Read-buffer tag of line i
     - mclk
     - 64 x 10
     - tag write of line i
   * - Issue-delay stamps, read and write
     - mclk
     - 2 x 16 x 8
     - issue at write pointer i
   * - Write slot list
     - mclk
     - 16 x 6
     - write issue at pointer i
   * - Free slot list
     - fclk
     - 64 x 6
     - slot release at pointer i, or traffic reset
   * - Awaiting slot list
     - fclk
     - 64 x 6
     - write allocation at pointer i
   * - APB settings, mclk copy
     - mclk
     - 233
     - apply load, or mclk reset
   * - Arrival stage
     - mclk
     - 67
     - request pop
   * - DFI write data
     - mclk
     - 160
     - a beat of a burst, or reset
   * - Read return beat and tag
     - fclk
     - 330
     - a beat leaving, or reset

That is 8,662 flops behind 456 gates in the RTL. The rest of the 10,830
registers with an enable of release 1.2's RTL stay on the free clock, and so
does the 9-bit refresh guard counter that came with the mends of review row
D-3. The per-entry flags that
change between queue writes (dependency valid, bank open, row hit, recent,
last, starved, waited) stay there, because a gate opened only by the queue
write would block those updates. So do the registers whose enable is the
pick loop's grant of the same cycle (valid bits, age matrix rows), the
running timers and counters, groups of one or two flops, which are under the
break-even, the request FIFO's head register, synchronizers, Gray pointers,
the clock controllers and the APB register file's pclk flops. The write-data
beat (320 fclk flops) and the DFI read slice (160 mclk flops) load in every
cycle from a port and have no enable.

The gates stand at the leaf level of the tree, in place of leaf buffers, so
gated and ungated flops see the same number of stages. The layout splits
each gate's registers by location into parts of at most 10 and gives each
part a gate of its own at its centre, fed from the net above the nearest
leaf buffer: ``ICGx5_ASAP7_75t_SL``, or ``ICGx3_ASAP7_75t_SL`` for 6
registers or fewer. Both have a 2.1 fF clock pin, against 5.7 fF for the kit's DC
gates. The enables are timed as the gates' clock gating checks in every mode
by the constraints as they stand.

In shift mode ``test_scan_en`` is high and opens every gate, so tclk reaches
every scan flop. In capture mode it is low, and the gates follow their
enables at the functional rate. The test protocol changes ``test_scan_en``
only while tclk is held low and no functional pulse passes. A gate's latch
starts unknown and is known after its clock's first low phase; with the
clock running during reset and the reset in the enable, every gated flop
with a reset takes it.


Resets
======

Each domain has one active-low reset pin. Every flop has a synchronous reset,
because the ASAP7 scan flops have no asynchronous reset. Each pin feeds a
``reset_synchronizer`` on every clock that it must clear. The synchronizer
asserts and releases through three plain flops on its own clock, so the reset
net is timed like data to every flop that it reaches, and a reset pin that
falls close to a clock edge cannot clear part of a register and leave the rest
(a READ turned into a WRITE on the DFI, for example). In test mode the
synchronizer passes the inverted pin straight through, so the tester controls
reset.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - Clears
     - Keeps
   * - ``mclk_rst_n``
     - The traffic path (below), bank state and timers, the DFI command,
       write-data and read-data pipelines, the mclk copies of the settings
       (back to their reset values), and the predictor SRAMs (cleared in the
       256 cycles after the reset)
     - The APB register file, and each rank's interval, owed refresh and
       ``T_RFC`` counts while ``dfi_init_complete`` is high (Refresh)
   * - ``fclk_rst_n``
     - The traffic path
     - Bank state, refresh timers, the DFI command, write-data and read-data
       pipelines, the settings and the predictor
   * - ``pclk_rst_n``
     - The APB register file
     - Everything else, the mclk copies of the settings included

Traffic reset
-------------

A reset of mclk or of fclk is a reset of the whole traffic path. Each of the
two pins is synchronized into both fast domains, and the two together form the
traffic reset of each domain. It clears the read and write queues, the request
FIFO, the write-buffer free list (back to slots 0 to 63) and the list of
slots awaiting data, the slot release FIFO, the read-buffer pointers and tag
valid state, the crossed counts in both directions, the read-return pipeline,
and the credit counters on both sides. Both domains leave the traffic reset
only after both pins have been released, three cycles of their own clock after
the later pin rises.

While the traffic reset or the guard lasts ``mesh_link_up`` is low. The block
then accepts no transfer, returns no credit and sends no read return. The
mesh's duties while the link is down are given in Hooghly-MCS interface,
section Link state.

In the command path the traffic reset clears the queues, the arrival stage,
the crossed counts, the drain state and the write sequence, and restarts the
guard. It keeps the bank table, the timers, the refresh counters and the
predictor, and a command already picked when it asserts still reaches the DFI.
Because bank state survives an fclk reset, the open rows stay known, and
refresh goes on. An mclk reset clears all of these but the refresh counts of
each rank while ``dfi_init_complete`` is high (Refresh), sets the DFI outputs
to deselect, and takes every bank as
possibly open, so the scheduler issues a PREab to each rank before any other
command to it.

Guard
-----

When the traffic reset ends in mclk, the mclk side waits ``GUARD_CYCLES`` =
256 mclk cycles. During the guard it issues no DFI command other than refresh
after an fclk reset alone, drops every returned read slice, and keeps
``mesh_link_up`` low. A write whose column command was issued before an
fclk-only reset completes its data burst, because only an mclk reset clears
the DFI write-data pipeline. Its slot is not returned, since slot releases are
suppressed until the guard ends and the free list has already been refilled.

The guard covers the longest read return and the longest write with its
recovery, ``T_RDDATA_EN`` + 4 + 32 and ``T_WRDATA_EN`` + 4 + ``T_WR``, for
every setting permitted by Hooghly-MCS interface, section Programming rules,
which keeps both sums at or below 250. So no burst that was under way before
the reset can be matched to a new request, and no precharge after an mclk
reset cuts a write recovery short. The guard does not cover ``T_RFC``, which
can be 65,535 cycles. The rank's own ``T_RFC`` count runs through the reset
instead (Refresh).

After the guard, and once ``dfi_init_complete`` is high, the mclk side reports
the traffic path ready, and after an mclk reset issues the initial PREab of
both ranks, each once its ``T_RFC`` count has run out. fclk synchronizes the
ready signal in two flops and raises ``mesh_link_up`` from a register, and only
after that accepts transfers and returns its initial credits.

APB reset and APPLY
-------------------

A pclk reset clears only the APB register file and the pclk side of the APPLY
handshake. The mclk copies of the settings keep their values. The APB port
holds ``apb_pready`` low while the reset lasts, so no transfer completes.

CTRL.APPLY crosses to mclk by a request and acknowledge handshake. The request
is synchronized in two mclk stages, and every setting is loaded into the mclk
copies at the first mclk edge at which the synchronized request is high and
the acknowledge is still low, within four mclk periods (3.3 ns) of the pclk
edge that set the request. The acknowledge returns through two pclk stages and
clears the request, and CTRL.APPLY reads 0 once it has returned low, about
five pclk cycles after the write. While it reads 1 the registers are held
stable, because writes to them are refused.

An APPLY in flight at a pclk reset is either completed with the values written
before the reset or not done. The earliest pclk edge at which the reset can
clear the request is one pclk period after the request was set, and the load
takes at most 3.3 ns, so the load always comes first while mclk runs. The
request synchronizer in mclk is kept out of the mclk reset. A request that
reaches mclk during an mclk reset is acknowledged without a load, and a stale
request is never loaded after the reset. A write of CTRL.APPLY held through a
pclk reset completes after it on the reset register file, so its APPLY loads
the reset values.

An mclk reset returns the mclk copies to their reset values while the APB
registers keep the programmed values, so software must write CTRL.APPLY again
after an mclk reset.

The mclk side of the handshake has no reset and follows the request within
three mclk cycles. At power-up ``pclk_rst_n`` must therefore be asserted no
later than ``mclk_rst_n`` is released, or a register file that was never reset
could start an APPLY.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Pin
     - Minimum low time
     - What it must cover
   * - ``mclk_rst_n``
     - 16 mclk cycles (13.4 ns)
     - Three synchronizer stages on each of mclk and fclk, capture of the low
       level by the first stage, and an overlap of both domains' traffic
       resets
   * - ``fclk_rst_n``
     - 16 mclk cycles (13.4 ns)
     - As for ``mclk_rst_n``
   * - ``pclk_rst_n``
     - 4 pclk cycles (40 ns)
     - Three synchronizer stages on pclk and capture of the low level

A reset pulse shorter than one period of a destination clock can be missed.
A synchronizer asserts its output no later than four edges of its clock
after the pin falls (one edge for a pin change close to an edge, then three
stages), that is within 3.3 ns on mclk and 2.9 ns on fclk. It releases no
sooner than two periods after the pin rises. A pin held low for 16 mclk cycles
therefore keeps the traffic reset of both fast domains asserted together for
at least 11.5 ns, far more than the one edge that a synchronous reset needs and
the two stages of the crossing FIFOs' pointer synchronizers. The resets may
overlap in any way. At power-up the minimum lengths count from the time the
clock controllers have settled, 10 functional cycles after the clocks start.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 10 10 36

   * - Group
     - Macro
     - Count
     - Write clock
     - Read clock
     - Organization
   * - Predictor
     - fakeram7_256x32
     - 4
     - mclk
     - mclk
     - One per pair of bank groups, four 8-bit counters a word
   * - Write buffer
     - fakeregfile_64x64
     - 10
     - fclk
     - mclk
     - 64 slots of 640 bits
   * - Read buffer
     - fakeregfile_64x64
     - 10
     - mclk
     - fclk
     - 64-line FIFO, a line reserved when its RD is issued

The macros are found by instance name: ``u_write_buffer.g_macro[k].u_regfile.u_macro``
and ``u_read_buffer.g_macro[k].u_regfile.u_macro`` for k = 0 to 9, and
``u_command_path.u_row_predictor.g_sram[i].u_sram.u_macro`` for i = 0 to 3.

Bit-to-macro mapping
--------------------

A line is four 160-bit DFI slices, slice s being bits 160s to 160s + 159. In
each buffer the macros 2p and 2p + 1 form pair p (p = 0 to 4), which holds bits
32p to 32p + 31 of every slice. The even macro's word is
``{slice1[32p+31:32p], slice0[32p+31:32p]}`` and the odd macro's word is
``{slice3[32p+31:32p], slice2[32p+31:32p]}``. The first mesh beat (line bits
319 to 0, slices 0 and 1) therefore writes or reads the five even macros' whole
words, and the second beat the five odd macros' words. Each DFI slice reads or
writes one 32-bit half-word in each of five macros, using the write mask in the
read buffer. Every bit stays within its pair's columns and no 640-bit staging
register is built.

The mesh beat register and the ``dfi_rddata`` input register drive the macro
data inputs directly. On the read side each pair's two macro outputs pass a
two-way select into a 64-bit capture register, 320 flops per buffer, and then
into the DFI or mesh output register.

Macro models
------------

The macros have a typical view only. Sign-off derates them by 10%, and every
figure that rests on their timing or power is an estimate. The kit's
simulation model of the 64x64 register file has the wrong ports, so the
project has its own model with the ports of the LEF. It returns X on a read of
a slot that is being written in the same cycle. The kit's model of
fakeram7_256x32 is used in simulation.

The macros need 50 ps of hold at every input, 55 ps with the derate. Hold is
repaired with the kit's HB delay cells, which are taken off the platform's
don't-use list for that purpose.


Floorplan
=========

The outline is a rectangle of 2:1 aspect with its long side on the PHY at the
south. The DFI pins are on the south edge, the mesh pins on the north edge, and
the APB, test, pclk and tclk pins on the west edge. fclk and its reset enter
at the north edge next to ``u_fclk_controller``, mclk and its reset at the
south edge next to ``u_mclk_controller``. Signals route on M1 to M7, and M8 and
M9 carry power.

Regions
-------

Each buffer row holds five facing pairs of 64x64 macros. Within a pair the
west macro is placed MY and the east macro R0, so that both macros' pin edges
face a 14 um channel between them. A pair is 2 x 8.36 + 14 =
30.72 um wide, and a row of five pairs is 153.6 um wide and 28 um tall. The
channel carries the well taps and the pair's vertical buses on M3, M5 and M7.

The write-buffer row stands against the north edge under the mesh data pins,
and the read-buffer row against the south edge over the DFI data pins. The
predictor SRAMs (8.36 x 42 um) stand as a facing pair with its own 14 um
channel at the west end of each row, 30.72 um wide, reaching 14 um into the
middle band.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Region
     - Contents
     - Planned density
   * - Middle band, full width
     - Queues, bank state, scheduler, predictor logic, and the APB register
       file at the west edge
     - 62%
   * - North strip west of the rows
     - Request ingress, request FIFO, slot release FIFO
     - 63%
   * - South strip west of the rows
     - DFI command pipeline
     - 19%
   * - Macro channels
     - Taps, buffer-side data paths, read return
     - 37%

The densities come from the plan's cell estimate (section Size) at 0.16 um2 a
cell and are replaced by the floorplan check's figures after trial
placement. No region is planned above
70%.

Pins
----

Pins lie along their edge above or below the logic and macro pair that uses
them. The mesh data pins of bit positions 32p to 32p + 31 of both beats sit
over write-buffer pair p, and the DFI data pins of the same positions under
read-buffer pair p. The north and south pins are on M5 and the west pins on
M4.

Reserved M7 tracks
------------------

The chip's mesh crosses over the controllers and takes every third M7 track
across the whole block. M7 is vertical with a 64 nm pitch, so 1,262 of the
3,786 tracks of the 242.272 um die are reserved (tracks 1, 4, 7 and so on, a
set that a mirrored copy shares). The flow covers them with
routing obstructions before global routing, so the router sees two thirds of
M7 and never uses a reserved track.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps. Its M7
vias stand on the block's own M7 tracks. The 64x64 macros' M4 supply stripes
are reached by the M5 straps. The M9 straps are the supply pins. The IR
analysis feeds them at stated points that stand for the chip's grid above, not
along their whole length.


Clock tree
==========

Each fast domain's tree is built from its controller's output, with the
controller placed next to its clock pin. The load-enable clock gates stand at
its leaf level (section Clock gating). Both trees reach both buffer rows,
since every buffer macro has one port on each clock. The insertion delay from
the pin, controller included, is at most 380 ps, of which about 70 ps is in the
controller, so the tree itself has about 310 ps. Skew is at most 60 ps in each
of mclk and fclk, in every mode. Clock buffers are LVT, and the load-enable
clock gates SLVT, which lines the gated registers up with those on leaf
buffers.


Timing budgets
==============

Budgets are taken at SS, 0.63 V, 100 C, from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Path
     - Budget
   * - mclk register to register
     - 833 - 25 uncertainty - 90 SDFHx1 clock to QN - 30 setup - 15 clock OCV
       = 673 ps, or 641 ps of logic and wire after 5% data OCV
   * - fclk register to register
     - 714 - 20 - 90 - 30 - 15 = 559 ps, or 532 ps after OCV
   * - Macro read
     - 218 ps clock to Q, 240 ps after the 10% derate, leaving
       833 - 25 - 240 - 30 - 15 = 523 ps on mclk and 409 ps on fclk, so
       every macro output passes only a two-way select into a flop
   * - Mesh port to register
     - 714 - 360 - 20 = 334 ps
   * - Register to DFI port
     - 833 - 330 - 25 = 478 ps
   * - APB port to register
     - 10 - 4.5 - 0.3 = 5.2 ns
   * - Clock insertion
     - 380 ps from the pin, about 70 ps of it in the clock controller
   * - Skew
     - 60 ps in each of mclk and fclk

The pick loop is the critical path. Compare, mask, age select over up to 47
other entries, command select, grant fanout and the age update must fit in
641 ps, which is why the timers load from the registered grant and the logic
of the queues, scheduler and bank state is LVT. Flops and clock buffers are also
LVT and other logic is RVT. Repair may use SLVT on up to 25% of the cells.

At placement, with scan flops, clock gates, OCV and uncertainty in, slack must
be within 5% of the period (-42 ps on mclk, -36 ps on fclk) before the RTL is
frozen.

The SDC of every mode limits transitions at SS to 100 ps on data nets and
60 ps on clock paths, and fanout to 32. 100 ps is 14% of the fclk period
(714 ps) and 12% of mclk's (833 ps). 60 ps on clock paths is 8% of the fclk
period, and keeps the tree's slew-dependent skew and the spread of the
registers' clock-to-output delay small.

The fanout limit follows from the transition limit. A BUFx4 at SS, with
40 ps at its input, reaches 100 ps at its output with 25 fF of load
(Liberty). A typical load of the queues is an AO32 input of 0.37 to 0.47 fF
with about 0.3 fF of wire to the next load (1.7 um at 0.17 fF/um), so 0.75 fF
a load, and 25 fF is 33 loads. Nets of more than 32 loads therefore get a
buffer tree whatever their driver, and the limit makes the repair build it
from BUFx4 or larger. Removing the limit left the placed cell count within
0.1% (runs R9a and R9b, Hooghly-MCS runs, record R9), so the limit costs no
cells.

Hold exceptions in shift mode
-----------------------------

Every crossing between clock domains is bounded by ``set_max_delay`` with its
hold check removed. In shift mode every domain runs on tclk, so these hold
exceptions lie inside one clock there. They hide no failure, for these
reasons:

* A target that is a scan flop (the FIFO read registers, the read-return
  tags, the APB settings) loads its scan input while ``test_scan_en`` is
  high, and its D input is not captured. Source and target lie in different
  functional domains, and each chain stays within one domain, so no scan
  path runs between them.
* A target that is off the chains (a synchronizer stage, a clock
  controller's flop) takes no part in the shifted data, and its state is not
  controlled by a pattern in any case. A hold race can only change a value
  that the pattern does not rely on.
* The test gates' enables change only while tclk is held low.

In capture mode only one domain is pulsed per pattern, while tclk is
stopped, so the source and target of a crossing never take the same edge.
The scan shift simulation of the final netlist shifts a pattern through every
chain in shift mode and fails on a lost or repeated bit.


Size
====

The target is about 85,000 placed cells, counting standard cells after the
tree and hold repair but not taps and fill. The tree, flop hold repair and the
hold cells at the macro inputs add roughly 15,000, so about 70,000 synthesized
cells are aimed at. The macro inputs that need hold repair are the address,
enable and data inputs of all 20 register files (78 each), the write masks of
the read buffer (64 each) and the 42 inputs of each predictor SRAM, 2,368 in
all. At 2 to 5 HB cells each they take 4,700 to 11,800 cells, and flop hold and
the tree about 3,900 more.

With the clock gating of release 1.3 the hold multiplexers of 8,662 flops
go, and the batch writes then add about 1,700 cells: synthesis gives 60,250
cells in place of 73,222 on the ungated RTL, and layout R15 places 77,385
standard cells (record R15) against release 1.2's 87,439. Nothing is added
to restore the planned count. The core stays the frozen outline, so the
cells after the scan swap and the macros fill 59.1% of it at the
floorplan.

The plan's logic estimate at ``QUEUE_DEPTH`` = 40, before ASAP7 buffering, is
about 61,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Unit
     - Cells
   * - Queues with age matrices and same-line CAM
     - 26,000
   * - Bank state
     - 10,000
   * - Scheduler
     - 5,000
   * - Request path
     - 5,000
   * - Data paths
     - 8,000
   * - Predictor
     - 3,000
   * - APB registers
     - 2,500
   * - DFI command pipeline
     - 1,500

A first synthesis of the command path alone, with an open synthesis tool on
the RVT libraries at TT and without the predictor macros, gives far more:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``QUEUE_DEPTH``
     - Cells
     - Flops
   * - 24
     - 59,438
     - 9,215
   * - 32
     - 69,461
     - 10,887
   * - 40
     - 84,068
     - 12,767

At 40 each of the two queue cores takes about 23,000 cells, of which the age
matrix is 4,300. The bank state takes 18,200, the predictor logic 3,700, the
scheduler 2,500 and the arrival stage 2,200. About a fifth of the queue cells
are multiplexers in front of the entry registers, because the library has no
flop with a load enable.

``QUEUE_DEPTH`` is set from the synthesis of the whole design, between 16 and
48, to come nearest to 85,000 placed cells. The whole design gave 90,195
synthesized cells at 40 and 69,753 at 24 (Hooghly-MCS runs, record First
synthesis and the queue depth), so ``QUEUE_DEPTH`` is 24. The first routed
layout of run R4 held 83,104 placed cells, which confirms it. Peak
throughput does not depend on the depth, which sets only the reordering
window.

The outline is sized so that the cells after the scan swap and the macros fill
62% of the core. With about one scan flop (0.36 um2) to three logic cells
(0.09 um2 on average), 70,000 cells take about 11,200 um2. The macros take
20 x 8.36 x 28 + 4 x 8.36 x 42 = 6,086 um2. At 62% this gives 27,900 um2, or
about 236 x 118 um at 2:1. The floorplan script computes the outline from the
synthesized netlist: at ``QUEUE_DEPTH`` = 24 the core is about 235 x 118 um
(234.252 x 117.450 um for 69,753 cells, 235.224 x 117.990 um for 71,178) at
62.0%, inside a die 2.16 um larger on each side. The outline is frozen with
the RTL.

Across the 236 um width a buffer row with its predictor pair takes
153.6 + 30.72 = 184.3 um, which leaves about 51.7 um for the strip west of
it. The two rows take 56 um of the 118 um height, which leaves a middle band of
62 um.


Model checking
==============

The ordering, drain and pick rules were checked with two Murphi models before
the queue RTL was written, and ``make model`` runs them. Each rule that the
models found necessary is a variant of its model, and ``make model`` also
checks that every variant fails with its stated message, so a model that has
lost its power fails the run. The whole set of 26 runs takes about nine
minutes.

Ordering and drain model
------------------------

This model holds the mesh with its credit counts, the request ingress with the
slot free list and the slots awaiting data, the count of completed lines and
its crossing, the request FIFO, both queues with their dependencies and
last-arrival flags, the write sequence number, every drain start, hold and end
rule, read promotion, speculative reads, starvation, page close, one DRAM bank
whose rows are the lines, the slot release FIFO and, in three configurations,
the read buffer with two-beat read returns. In two of these the mesh frees a
read-return buffer only while none of its writes is outstanding, and reads one
line and writes the other, so a full read buffer stays full until the writes
have issued. Clocks and DRAM timing are abstract, and every unit moves in rules
of its own, so any relative speed of mclk and fclk and any command delay is
covered. The ages are flags that a waiting entry may raise at any time, in
arrival order. Data is one tracked bit, carried by at most one write at a time.

It checks that every slot has exactly one owner, that credits are conserved,
that no unit receives a message that its state does not expect (a beat with no
write awaiting data, a write into a full queue, a slot released twice, a return
beat out of order, a WR before its line is complete, and so on), that no column
command passes an older request to its line, that every read returns the last
earlier write to its line, and that no command is granted to any other entry
while a starved entry is kept. For liveness, from every reachable state the
queues, FIFO and buffers can empty even if the mesh sends nothing more.

It leaves out resets and the link going down, refresh, every timing relation,
more than one bank, the predictor (page close, speculative issue and the batch
order of writes are free choices, since any eligible entry can issue), ``DRAIN_WRITES`` above 1, the sizing of the request FIFO, the PHY's
read-data timing and the APB registers.

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 8 8 24 16

   * - Configuration
     - Lines
     - Reads
     - Writes
     - Slots
     - Other
     - States
   * - return_path
     - 1
     - 1
     - 2
     - 2
     - Read-return beats
     - 768,864
   * - one_line
     - 1
     - 2
     - 2
     - 2
     -
     - 701,456
   * - two_lines
     - 2
     - 1
     - 2
     - 2
     -
     - 905,556
   * - row_stream
     - 2
     - 2
     - 1
     - 1
     - Watermarks 1 and 0
     - 475,776
   * - one_line_no_starvation
     - 1
     - 2
     - 2
     - 2
     - No starvation rule
     - 205,120
   * - two_lines_no_starvation
     - 2
     - 1
     - 2
     - 2
     - No starvation rule
     - 278,276
   * - read_chain_no_starvation
     - 1
     - 3
     - 1
     - 1
     - Watermarks 1 and 0, no starvation rule
     - 105,400
   * - full_buffer
     - 2
     - 1
     - 2
     - 2
     - Read-return beats, returns after writes
     - 951,120
   * - full_buffer_no_starvation
     - 2
     - 1
     - 2
     - 2
     - Read-return beats, returns after writes, no starvation rule
     - 331,456

The watermarks are 2 and 1 unless stated, with ``DRAIN_WRITES`` of 1. Every
configuration passes. The runs without the starvation rule show that the drain
rules alone leave no request waiting for ever. Two lines with two reads and two
writes together ran past five minutes, over 11 million states, and were cut
into the configurations above, so no run has two lines, two read entries and
two write entries at once.

Pick pipeline model
-------------------

In this model one rule firing is one mclk cycle. It holds two write entries and
one read entry (a second run has two read entries) for one bank with one row.
Each cycle it picks from the registered ready bits, writes the grant into the
valid bits, dependencies and ages, registers the grant, loads the bank view and
timers from the registered grant a cycle later, registers readiness from the
timers, and applies the conflict mask over the lag window. The dependency is
recorded at queue write from the last-arrival flag and masked by the grant of
the same cycle. The mode is a free input in every cycle. An observer keeps the
DRAM's own bank state, knows nothing of the timers, and checks every pair of
commands against its spacing, ACT only to a closed bank, RD and WR only to the
open row, order, data and complete write data. Covers show that a read can be
granted in the second cycle after its queue write, that a command can be
granted at exactly its spacing, and that a page-close precharge occurs.

It leaves out more than one bank or rank (so tRRD, tFAW, the short and long
spacings, ``T_RANK`` and the shared data bus across ranks), refresh, the drain
and starvation rules, the DFI output register, the FIFO, the crossings and the
buffers. With one read entry it reaches 32,862 states and with two 90,439, and
both pass.

The model's pipeline is the plan's, with a readiness lag of two cycles and the
timers loaded one count lower. The RTL was built with one more register stage
between the timers and the entries' ready flops, a lag of three picks and the
timers loaded with the setting less 4 (see Scheduling). The model therefore
checks the principle of the mask and not the RTL's exact window, which the
bench runs hazards and random check on the DFI.

Decisions and counterexamples
-----------------------------

Each counterexample is kept as a trace. C1 to C12 are also kept as directed
vector files of the testbench, and C13 to C15 as directed runs of the command
path through the ports. Each rule that fixes one is stated in this
specification.

.. list-table::
   :header-rows: 1
   :widths: 7 53 40

   * - Case
     - Counterexample
     - Rule that fixes it
   * - C1
     - A write waits while younger writes to another line complete and issue.
       The count of completed lines passes it by more than the slots, and the
       modular compare calls it incomplete again, so it hangs with the read
       behind it.
     - The complete flag is set once and never cleared (Ordering)
   * - C2
     - With starvation across both queues, a starved read that is not picked
       in a drain holds back the write that a dependency drain waits for.
     - A starved entry is picked in either mode, and only once its
       dependency is clear (Starvation)
   * - C3
     - With only column commands held, a younger entry to another row of the
       bank closes the starved entry's row.
     - Every command of every other entry is held (Starvation)
   * - C4
     - A write below ``WRITE_HIGH`` with no later request is never written.
     - Idle drain
   * - C5
     - A younger read to another row of the bank activates ahead of an older
       waiting read, again and again.
     - Starvation rule
   * - C6
     - W1, R1, R2, W2 to one line with the reads aged. A drain starts and ends
       at once, and no write is picked.
     - Dependency hold, and the read age limited to reads that wait on no
       write
   * - C7
     - R1, R2, W1, W2 to one line at watermarks 2 and 1. The writes wait on
       the reads and the count never falls to ``WRITE_LOW``.
     - Drain end rules and read promotion
   * - C8
     - A write entering the FIFO only when its data is complete is overtaken by
       a read to its line, which returns the old line.
     - Writes enter the FIFO at arrival with their slot
   * - C9
     - With a mask of one cycle, a stale ready bit gives a second ACT two
       cycles after the first, to an open bank.
     - The mask covers the whole lag window
   * - C10
     - A read is granted in the cycle a write to its line is written, the
       write records the freed entry, and a new read in that entry records the
       write. They wait on each other.
     - The match at queue write is masked by the same cycle's grant
   * - C11
     - R then W to one line, where W records only writes, so the WR passes the
       older RD.
     - The youngest older request in either queue, by the last-arrival flag
   * - C12
     - Timers loaded two counts short give a RD one cycle inside ``T_RCD``.
     - The timer load value matches the pipeline's delay
   * - C13
     - R1, R2, W, R3 to one line with the row closed. The dependency drain
       holds, W waits on R2, R2 on R1, and only R2 is promoted.
     - Every read older than a queued write to its line is promoted (Read
       mode and write drain)
   * - C14
     - A read waits behind a full read buffer, and the mesh frees return
       buffers only as its writes complete. The queued read keeps the writes
       from going.
     - The drain rules count no read while the read buffer is full
   * - C15
     - As C14 with the read starved. Kept as the starved entry, it holds the
       writes.
     - A starved read is not offered while the read buffer is full
       (Starvation)

The models also settled that a write may be picked outside a drain only
through the idle drain or as the starved entry, that ``WRITE_LOW`` must be below ``WRITE_HIGH``, that
"no write is ready" counts a write's dependency, complete flag and starvation
but not bank timing, and that the request FIFO is safe by the credits alone
only at 2 x ``QUEUE_DEPTH`` entries. The smaller FIFO of the RTL rests on the
clock ratio and one pop per mclk cycle (see Crossings), which no model covers.

The vector files from the reference model are replayed by the testbench's
hazards run, which passes on the RTL. Its worst read latency is 1,532 mclk
cycles, for a read of the same-bank mix.


Targets
=======

The limits and the check that measures each are listed below. Measured
figures stand in the README's table and in the run records, each with the run
that made it.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Target
     - Limit
     - Checked by
   * - Setup, all three modes
     - Met at SS, 0.63 V, 100 C, 5% OCV
     - Sign-off
   * - Hold, all three modes
     - Met at SS and FF
     - Sign-off
   * - Setup uncertainty
     - 25 ps mclk, 20 ps fclk, 300 ps pclk and tclk
     - Constraints
   * - Hold uncertainty
     - 8 ps
     - Constraints
   * - Port delay
     - 330 ps DFI, 360 ps mesh, 4.5 ns APB
     - Sign-off
   * - Skew
     - 60 ps in each fast domain
     - Sign-off
   * - Insertion delay
     - 380 ps from the pin, controller included
     - Sign-off
   * - SLVT share
     - At most 25% of cells
     - Sign-off
   * - Static IR drop
     - 2% per rail, each SRAM at 1.5 mW (estimate)
     - Sign-off
   * - Read latency
     - 5 mclk cycles (design: 4)
     - Read-latency check
   * - Peak throughput
     - 4.0 mclk cycles per line (``FIGURE mclk_per_line``)
     - Bench run workload
   * - Placed cells
     - About 85,000
     - Trial synthesis and placement
   * - Utilization
     - 62% at the start, no region above 70%
     - Floorplan check
