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
     - Shift and APB-domain capture only, under the rules of section Test

The three functional clocks are asynchronous to one another and to tclk. mclk
and fclk must keep running in test mode, because the clock controllers that
gate the capture pulses run on them. Each controller sits next to its clock
pin.

Clock controllers
-----------------

mclk and fclk each reach their tree through a clock controller
(``u_mclk_controller`` and ``u_fclk_controller``, the same RTL). It holds
two latch-based clock gates, one on the functional clock pin and one on
tclk, whose outputs are joined by an OR gate that drives the root of the
tree. A latch-based gate passes or blocks whole high phases and never cuts
one.

The gates are driven by 16 flops on the functional clock pin, with no reset
and off the scan chains:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Flops
     - Count
     - Purpose
   * - Synchronizers of ``test_mode``, ``test_scan_en``, the capture input
       and the test gate's output
     - 8
     - Two stages each
   * - ``capture_previous_q``
     - 1
     - Rise of the synchronized capture input
   * - ``burst_q``
     - 2
     - Launch and capture pulse in flight
   * - ``functional_enable_q`` and its previous value
     - 2
     - Enable of the functional gate
   * - ``test_enable_q`` and its two previous values
     - 3
     - Enable of the test gate

The tables below count rising edges of the domain's functional clock pin.
Edge 1 is the first edge that samples the changed input. An input that
changes within the setup and hold window of an edge may be taken there or
one edge later, so every count can be one edge later. The figures hold for
both controllers, in cycles of their own clock.

.. list-table:: Edges at the root in each mode
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Edges passed
     - High phase at the root
   * - func
     - Every functional edge, no tclk edge
     - The pin's high phase
   * - shift
     - Every tclk edge, no functional edge
     - tclk's high phase
   * - capture
     - Two functional edges for each capture request, no tclk edge
     - The pin's high phase, twice

A capture request passes the two synchronizer stages at edges 1 and 2. The
rise is seen between edges 2 and 3 and sets ``functional_enable_q`` at edge
3, the functional gate's latch takes the enable while the clock is low, and
edge 4 passes as the launch pulse. ``burst_q`` holds the enable for edge 5,
the capture pulse, and the gate is closed again from edge 6. The launch
edge thus comes 3 to 4 functional periods after the request (2.50 to
3.33 ns on mclk, 2.14 to 2.86 ns on fclk), or one period later when the
first stage takes the request late.

.. list-table:: Latency of a mode change
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Result
   * - ``test_mode`` rises, func to shift
     - Last functional pulse at edge 3. The test gate is open from edge 5,
       and the first tclk rise after edge 5 passes.
   * - ``test_mode`` rises, func to capture
     - Last functional pulse at edge 3
   * - ``test_mode`` falls, shift to func
     - The test gate's enable falls at edge 3. The first functional pulse
       is at edge 7, or later by the rest of a tclk high phase if tclk was
       left running.
   * - ``test_mode`` falls, capture to func
     - First functional pulse at edge 4
   * - ``test_scan_en`` falls, shift to capture
     - The test gate's enable falls at edge 3. A capture request whose
       first sampling edge is edge 4 or later is taken, the first launch
       being at edge 7. An earlier request is ignored.
   * - ``test_scan_en`` rises, capture to shift
     - The test gate is open from edge 3.
   * - Power-up, no reset
     - Settled within 10 edges in every mode

Every change settles within 8 edges, and the 16 cycles that the tester must
allow (section Test) leave the rest as margin.

Clock controller simulation
---------------------------

The controller testbench (``make clocksim``) drives one controller at 833 ps
(mclk) and at 714 ps (fclk), with tclk at 10 ns. It makes each of the eight
changes between func, shift and capture, with the changing edge swept in
10 ps steps across a functional period and across a tclk period, once with
tclk stopped and once with it left running. After each change it waits 16
functional cycles and one tclk period, and then checks the new mode: eight
functional pulses and no tclk pulse in func, two tclk pulses and no
functional pulse in shift, and exactly two functional pulses per capture
request, one period apart, in capture. Throughout the run every phase at
the root must be at least 0.4 of a functional period, and every high phase
must last 0.4 to 0.6 of a functional or a tclk period. Three more
controllers start from an unknown state to measure the settling at
power-up.

The simulation is without delays. Run on the RTL, it passes in both domains
(17,344 changes and 8,672 capture requests for mclk, 17,152 and 8,576 for
fclk), with no short or malformed phase, no unknown level, no wrong count,
and settling after 6 edges in func and 4 in shift and capture. Without
delays each high phase at the root equals that of the pin driving it (417
of 833 ps on mclk, 357 of 714 ps on fclk, 5 ns of tclk). The testbench does
not measure latencies. Those in the tables above are counted from the RTL.

Run R4 gave the same result for both controllers cut out of the routed
netlist, also without delays (Hooghly-MCS runs, record RTL freeze and whole
sign-off).

The same two cuts were then simulated once with the delays of R4's routed
layout, at SS, TT and FF, outside the make targets. The timer wrote an SDF
from the routed database and its extracted SPEF under the func constraints,
the SDF was reduced to the cells of each cut, and a copy of the testbench
annotated the controller under test with it. Timing checks were off, because
the first synchronizer stages are meant to see their input change near an
edge. Both controllers passed at every corner with the counts above, no
short or malformed phase, no unknown level and the same settling. In func the
delay from the pin to the root and the high phase at the root were:

.. list-table::
   :header-rows: 1

   * - Corner
     - mclk rise / fall (ps)
     - mclk high phase (ps)
     - fclk rise / fall (ps)
     - fclk high phase (ps)
   * - SS
     - 77 / 83
     - 423
     - 77 / 82
     - 362
   * - TT
     - 54 / 57
     - 420
     - 53 / 56
     - 360
   * - FF
     - 42 / 44
     - 419
     - 40 / 43
     - 360

The rise delays agree with the controller delays of R4's clock-tree check
(77.4, 54.3 and 42.1 ps on mclk, 77.3, 53.4 and 41.3 ps on fclk). The tclk
path was annotated with func slews at its port, so no shift figure is given
from this trial. The whole tree below the root was not simulated with
delays. Its pulse widths rest on the sign-off pulse-width checks, whose
smallest margin in R4 was 269 ps at SS (func and capture) and 275 ps (shift).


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
  raised, which gives one launch and one capture pulse of that domain's
  functional clock,
* a capture input stays high for at least 4 cycles and low for at least 4
  cycles, and rises once per pattern, in one domain per pattern,
* the APB domain is captured by one tclk pulse, since its clock mux selects
  tclk whenever ``test_mode`` is high,
* in test mode the reset pins drive the resets directly, bypassing the
  synchronizers.

The timing of the pulses and of each mode change is given in section Clock
controllers. A tclk left running across a mode change is tolerated by the
controller's interlock, but can leave the test gate's latch metastable, so
the first rule must be kept.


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

Outline
-------

The core is sized from the frozen netlist so that the standard cells after
the scan swap and the macros fill 62% of it, at 2:1 aspect on the row and
site grid. That gives a core of 237.924 x 119.070 um (28,329.6 um2). The die
adds a margin of 2.16 um on each side, and its width is then rounded up from
242.244 um to 242.272 um so that both vertical edges lie half an M7 pitch
outside the first and last M7 track. The extra 0.028 um goes to the east
margin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 242.272 x 123.390 um (29,894 um2)
   * - Core
     - 237.924 x 119.070 um, at 2.16 um from the die on the west, south and
       north, 2.188 um on the east
   * - Legal orientations
     - R0 and MY. MX and R180 would turn the DFI edge away from the PHY.
   * - Placement grid in y
     - The chip's row grid (0.270 um)
   * - Placement grid in x
     - A multiple of 0.192 um (three M7 pitches) from a position at which
       the block's reserved M7 tracks fall on the chip's mesh tracks

The pins lie on M5 at the north and south edges and on M4 at the west edge,
above or below the logic and macro pair that uses them. Signals use M1 to
M7.

Reserved M7 tracks
------------------

M7 tracks are vertical at x = 0.016 + 0.064 k um in block coordinates, for
k = 0 to 3785. The chip's mesh owns every third one, and the block reserves
k = 1, 4, 7, ... 3784, 1,262 tracks in all. It places no wire or via on them,
and its LEF view leaves them free of obstruction, so the chip can route its
mesh over the block there. A track k lands on track 3785 - k when the block
is mirrored about its vertical axis, so an MY copy reserves the same set and
the same placement grid holds for both orientations.

Supply
------

The supply pins are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um
for each rail, VSS from x = 7.16 um and VDD from x = 12.56 um.

The chip's power grid must run horizontal straps over the block on the layer
above M9, alternating VDD and VSS every 10 um, so that each rail has a strap
every 20 um (VDD at y = 10, 30, ... 110 um and VSS at y = 20, 40, ... 120 um
in block coordinates). Each chip strap must join every M9 strap of its own
rail where it crosses it. The block's static IR-drop limit is 2% per rail
under that feed. The drop under it has not yet been measured and is taken
in the next run. The chip's own drop down to the M9 straps adds to the
block's and must be budgeted at the chip level.

Power
-----

For power and IR analysis each of the 24 SRAM macros is taken as 1.5 mW, as
the macros have typical views only. Run R4 measured 76.2 mW on the
testbench's workload run in func at TT: 36.0 mW in the macros, 24.2 mW in the
registers, 9.8 mW in the clock tree and 6.2 mW in the other logic. The
activity came from a simulation without cell delays, so glitch power is left
out, and the figure is an estimate.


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
     - Timing description in section Clock controllers of these notes

Every view whose timing rests on the macros is an estimate, because the macros
have typical views only and are derated by 10% at sign-off.
