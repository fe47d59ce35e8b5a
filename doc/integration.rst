===============================
Hooghly-MCS integration notes
===============================

Hooghly-MCS is placed 24 times on the chip, once for each DDR5 subchannel. Each
instance is one hard block with its DFI pins on the south edge facing the PHY,
its mesh pins on the north edge and its APB and test pins on the west edge.
These notes give what the chip must provide to it and what it takes from the
chip. The ports and protocols are specified in Hooghly-MCS interface.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 10 22 14 10 44

   * - Pin
     - Source
     - Frequency
     - Edge
     - Requirement
   * - mclk
     - PHY PLL, DDR5-4800 at 1:2
     - 1.2 GHz
     - south
     - Free-running in every mode, including test mode
   * - fclk
     - Mesh PLL
     - 1.4 GHz
     - north
     - Free-running in every mode, including test mode
   * - pclk
     - APB fabric
     - 100 MHz
     - west
     - Running while ``pclk_rst_n`` is low
   * - tclk
     - Test port
     - 100 MHz
     - west
     - Shift only, held low across every change of ``test_mode`` and
       ``test_scan_en``

The three functional clocks are asynchronous to one another and to tclk. mclk
and fclk must keep running in test mode, because the clock controllers that
gate the capture pulses run on them. Each controller sits next to its clock
pin.


Resets
======

Each reset pin is asynchronous and active low, and is synchronized inside the
block on every clock that it reaches. The clocks must run while a reset is
low, because the synchronizers assert and release on their clock edges.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Minimum low time
   * - ``mclk_rst_n``
     - 16 mclk cycles (13.4 ns)
   * - ``fclk_rst_n``
     - 16 mclk cycles (13.4 ns)
   * - ``pclk_rst_n``
     - 4 pclk cycles (40 ns)

What each reset clears is given in Hooghly-MCS specification, section Resets.

At power-up all three pins are held low with the clocks running, for at least
their minimum times counted from 10 functional cycles after the clocks start,
when the clock controllers have settled. ``pclk_rst_n`` must be asserted no
later than ``mclk_rst_n`` is released. The pins can be released in any
order. The resets may overlap in any way, and each can also be asserted alone
during operation. A reset of mclk or fclk drops every request that the block
holds, so the chip must treat it as a loss of the link (see Mesh below).

After the later of ``mclk_rst_n`` and ``fclk_rst_n`` is released, the block
waits out its guard time and for ``dfi_init_complete`` before it raises
``mesh_link_up``. The block works with the reset values of its settings. If
software programs other values, it writes the registers and then CTRL.APPLY,
and waits until CTRL.APPLY reads 0. An mclk reset returns the block to the
reset values, so software must write CTRL.APPLY again after one. The rules
for changing settings during traffic are given in Hooghly-MCS interface,
section Programming rules.


Test
====

The block has three modes: functional, scan shift on tclk through every
domain, and at-speed capture of one fast domain per pattern. The 16 scan
chains each lie within one clock domain, so no lockup latch is needed.

Counted in cycles of the domain's functional clock, the tester must keep
these rules:

* tclk is held low from every change of ``test_mode`` or ``test_scan_en``
  until 16 cycles after it,
* shift is entered with ``test_mode`` and ``test_scan_en`` high, and tclk
  then clocks every chain,
* for capture, tclk is stopped low and ``test_scan_en`` lowered, and at least
  16 cycles later one of ``test_capture_mclk`` and ``test_capture_fclk`` is
  raised, which gives exactly two pulses of that domain's functional clock
  (launch and capture) from the fourth edge on,
* a capture input stays high for at least 4 cycles and low for at least 4
  cycles, and rises once per pattern, in one domain per pattern,
* the APB domain is captured by one tclk pulse, since its clock mux selects
  tclk whenever ``test_mode`` is high,
* in test mode the reset pins drive the resets directly, bypassing the
  synchronizers.

A capture edge that comes before the controller has settled in capture mode is
ignored. A tclk left running across a mode change is tolerated by the
controller's interlock, but can leave the test gate's latch metastable, so the
rule above must be kept.


Mesh
====

The mesh keeps credit counters for the block's read requests, write requests
and write-data beats, and the block keeps one for read-return beats. While
``mesh_link_up`` is low the mesh must:

* set its credit counters for the block to zero,
* abandon every transfer in progress, including the second beat of a write
  line and the second beat of a read line,
* present no request and no write-data beat.

Once it sees ``mesh_link_up`` high it gives the block its initial read-return
credits, one ``mesh_rret_credit`` pulse each, and counts the block's initial
request credits as they arrive. A read accepted before the link went down
never returns, so the mesh must treat every request outstanding at the
subchannel as lost when the link goes down.

The mesh must take every read-return beat for which it has given a credit, in
the cycle it is sent.


DFI and PHY
===========

The block assumes a DDR5 subchannel of two ranks, each of 8 bank groups of 4
banks, with 64K rows and BL16 on 40 bits (32 data and 8 ECC bits), driven at
1:2 frequency ratio. It issues ACT, RD, WR, PREpb, PREab and REFab only.

The PHY must:

* raise ``dfi_init_complete`` only after the DRAM has been initialized,
  trained and calibrated, since the block issues no mode register, ZQ or
  training command,
* take ``dfi_wrdata`` in the cycles of ``dfi_wrdata_en``, with
  ``T_WRDATA_EN`` programmed to the PHY's write latency,
* return the four slices of each read in order with ``dfi_rddata_valid``,
  each within 32 mclk cycles after its ``dfi_rddata_en`` cycle, and the reads
  in command order.

The DFI has no update, low-power or frequency-change interface. Periodic ZQ
calibration, if the DRAM needs it, is not issued by this block.


Physical
========

The outline is a rectangle of 2:1 aspect, first estimated at about
236 x 118 um and fixed by trial synthesis. The pins lie on M5 at the north
and south edges and on M4 at the west edge, above or below the logic and
macro pair that uses them. Signals use M1 to M7.

The chip's mesh owns every third M7 track across the whole block. The block
places no wire or via on those tracks, and its LEF view leaves them free of
obstruction so that the chip can route over the block on them.

The supply pins are the VDD and VSS straps on M9, which the chip's grid
connects to from above. The block's static IR-drop limit is 2% per rail,
measured with the supply fed at points that stand for the chip's grid. The
chip's own drop to the M9 straps adds to it and must be budgeted at the chip
level.

For power and IR analysis each of the 24 SRAM macros is taken as 1.5 mW,
36 mW per instance. This is an estimate, because the macros have typical
views only. The power of the standard cells is not yet measured.


Hand-off views
==============

The Makefile builds these views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - Layout of the block with the macros merged
   * - LEF
     - Abstract with pins, obstructions and the free M7 tracks
   * - Liberty
     - Timing model of the block's ports
   * - Netlist
     - Verilog netlist after routing, with the scan chains
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for the func, shift and capture modes
   * - Clock controllers
     - Timing description of both clock controllers

Every view whose timing rests on the macros is an estimate, because the macros
have typical views only and are derated by 10% at sign-off.
