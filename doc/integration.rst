===============================
Hooghly-MCS integration notes
===============================

Hooghly-MCS is placed 24 times on the chip, once for each DDR5 subchannel. Each
instance is one hard block with its DFI pins on the south edge facing the PHY,
its mesh pins on the north edge, and its APB, test and reset pins on the west
edge. The ports and protocols are specified in Hooghly-MCS interface. The
layout of release 1.1 is run R7; the layout of release 1.2 is run R10
(Hooghly-MCS runs, records R10 and Release 1.2). Every figure below names the run that made
it. R9 moved the fclk pin and the non-data mesh pins, which R10 keeps, and
R10's buffering changes the clock insertion and the boundary timing (section
Changes in R9 and R10). Its chains follow its own placement.

The hand-off LEF and Liberty files in the repository are those of layout
R15, which holds the clock gates, the mends of Hooghly-MCS design review,
rows D-1 to D-7 and D-10, and the batch writes of D-8, and which gave
SIGNOFF PASS in the whole sign-off run R16 but is not a release
(Hooghly-MCS runs, record R15). Its LEF equals release 1.2's: the outline and pins are
unchanged. Its Liberty views carry R15's boundary timing, and release 1.2's
views stand at its commit ed7986b. The tables and figures below are still
release 1.2's (R10) and were not rebuilt for R14 or R15; R15 draws 68.70 mW
on the workload against R10's 79.06 mW, and its clock insertion and skew are
given in the README and record R15. The load step when the gates open at
the start of a burst is not yet described.


Pins
====

The pins of R10, the same as R9's, are listed in its hand-off figures, which ``make handoff``
writes from the final layout. Every signal pin is a rectangle 0.024 um wide
and 0.084 um deep at the die edge. Positions are pin centres in block
coordinates, x along the north and south edges and y along the west edge.

A budget gives the clock against which the port is timed and the largest
input or output delay in ps that the chip may use. The smallest delay is 0
everywhere. The delays count from the reference register of section Boundary
timing. The derivation of the budgets is given in Hooghly-MCS specification,
section Timing budgets.

.. list-table:: Pin groups of R9 and R10
   :header-rows: 1
   :widths: 24 8 7 7 20 12 11 11

   * - Group
     - Side
     - Layer
     - Pins
     - Position (um)
     - func
     - shift
     - capture
   * - Mesh
     - north
     - M5
     - 717
     - 95.724 to 230.796
     - fclk 360
     - tclk 4,500
     - fclk 360
   * - ``fclk``
     - north
     - M5
     - 1
     - 163.212
     - clock
     - clock
     - clock
   * - DFI
     - south
     - M5
     - 356
     - 57.996 to 227.724
     - mclk 330
     - tclk 4,500
     - mclk 330
   * - ``mclk``
     - south
     - M5
     - 1
     - 61.452
     - clock
     - clock
     - clock
   * - APB
     - west
     - M4
     - 88
     - 49.932 to 66.636
     - pclk 4,500
     - tclk 4,500
     - tclk 4,500
   * - ``pclk``
     - west
     - M4
     - 1
     - 49.740
     - clock
     -
     -
   * - ``test_scan_in``, ``test_scan_out``
     - west
     - M4
     - 32
     - 66.828 to 72.780
     -
     - tclk 4,500
     -
   * - ``test_scan_en``, ``test_mode``, ``test_capture_mclk``,
       ``test_capture_fclk``
     - west
     - M4
     - 4
     - 72.972 to 73.548
     -
     -
     -
   * - ``tclk``
     - west
     - M4
     - 1
     - 73.740
     -
     - clock
     - clock
   * - Resets
     - west
     - M4
     - 3
     - 49.356 to 73.932
     -
     -
     -
   * - ``VSS``, ``VDD``
     - top
     - M9
     - 2
     - straps (section Supply)
     -
     -
     -

The resets and the capture requests are asynchronous and are synchronized
inside the block. ``test_mode`` is static, and ``test_scan_en`` changes only
while tclk is stopped (section Test), so neither has a budget.

.. list-table:: North edge of R9 and R10, M5
   :header-rows: 1
   :widths: 34 12 10 44

   * - Bus
     - Direction
     - Pins
     - x (um)
   * - ``fclk``
     - in
     - 1
     - 163.212
   * - ``mesh_link_up``
     - out
     - 1
     - 153.420
   * - ``mesh_req_addr``
     - in
     - 48
     - 153.516 to 158.028
   * - ``mesh_req_rd_credit``
     - out
     - 1
     - 158.124
   * - ``mesh_req_tag``
     - in
     - 10
     - 158.220 to 159.084
   * - ``mesh_req_valid``
     - in
     - 1
     - 159.180
   * - ``mesh_req_wr_credit``
     - out
     - 1
     - 159.276
   * - ``mesh_req_write``
     - in
     - 1
     - 159.372
   * - ``mesh_rret_credit``
     - in
     - 1
     - 159.468
   * - ``mesh_rret_tag``
     - out
     - 10
     - 165.804 to 166.668
   * - ``mesh_rret_valid``
     - out
     - 1
     - 166.764
   * - ``mesh_wdata_credit``
     - out
     - 1
     - 166.860
   * - ``mesh_wdata_valid``
     - in
     - 1
     - 173.100
   * - ``mesh_rret_data``
     - out
     - 320
     - 95.724 to 224.652
   * - ``mesh_wdata_data``
     - in
     - 320
     - 101.868 to 230.796

.. list-table:: South edge of R7 to R10, M5
   :header-rows: 1
   :widths: 34 12 10 44

   * - Bus
     - Direction
     - Pins
     - x (um)
   * - ``dfi_address_p0``
     - out
     - 14
     - 57.996 to 59.244
   * - ``dfi_address_p1``
     - out
     - 14
     - 59.340 to 60.588
   * - ``dfi_cs_n_p0``
     - out
     - 2
     - 60.684 to 60.780
   * - ``dfi_cs_n_p1``
     - out
     - 2
     - 60.876 to 60.972
   * - ``dfi_init_complete``
     - in
     - 1
     - 61.068
   * - ``dfi_rddata_en``
     - out
     - 1
     - 61.164
   * - ``dfi_rddata_valid``
     - in
     - 1
     - 61.260
   * - ``dfi_wrdata_en``
     - out
     - 1
     - 61.356
   * - ``mclk``
     - in
     - 1
     - 61.452
   * - ``dfi_rddata``
     - in
     - 160
     - 98.796 to 224.652
   * - ``dfi_wrdata``
     - out
     - 160
     - 101.868 to 227.724

.. list-table:: West edge of R7 to R10, M4
   :header-rows: 1
   :widths: 34 12 10 44

   * - Bus
     - Direction
     - Pins
     - y (um)
   * - ``mclk_rst_n``
     - in
     - 1
     - 49.356
   * - ``pclk_rst_n``
     - in
     - 1
     - 49.548
   * - ``pclk``
     - in
     - 1
     - 49.740
   * - ``apb_pwrite``
     - in
     - 1
     - 49.932
   * - ``apb_pwdata``
     - in
     - 32
     - 50.124 to 56.076
   * - ``apb_pstrb``
     - in
     - 4
     - 56.268 to 56.844
   * - ``apb_pslverr``
     - out
     - 1
     - 57.036
   * - ``apb_psel``
     - in
     - 1
     - 57.228
   * - ``apb_pready``
     - out
     - 1
     - 57.420
   * - ``apb_prdata``
     - out
     - 32
     - 57.612 to 63.564
   * - ``apb_pprot``
     - in
     - 3
     - 63.756 to 64.140
   * - ``apb_penable``
     - in
     - 1
     - 64.332
   * - ``apb_paddr``
     - in
     - 12
     - 64.524 to 66.636
   * - ``test_scan_out``
     - out
     - 16
     - 66.828 to 69.708
   * - ``test_scan_in``
     - in
     - 16
     - 69.900 to 72.780
   * - ``test_scan_en``
     - in
     - 1
     - 72.972
   * - ``test_mode``
     - in
     - 1
     - 73.164
   * - ``test_capture_mclk``
     - in
     - 1
     - 73.356
   * - ``test_capture_fclk``
     - in
     - 1
     - 73.548
   * - ``tclk``
     - in
     - 1
     - 73.740
   * - ``fclk_rst_n``
     - in
     - 1
     - 73.932

The pin of each bit is given in the abstract (section Hand-off views). The
mesh and DFI data buses interleave over the buffer macro pairs, the pins of
bit positions 32p to 32p + 31 lying over or under pair p (Hooghly-MCS
specification, section Pins).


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

Clock insertion
---------------

The insertion delay from each clock pin to the registers of R10 was taken
by the timer on the routed layout, in one run for each mode and corner, and
is listed in R10's hand-off figures. Early and late are derated, and the mean
lies midway between them. The mean is the arrival that the port budgets
count from (section Boundary timing), and the chip balances its own clock
tree against it.

.. list-table:: Insertion delay of R10, early / mean / late (ps)
   :header-rows: 1
   :widths: 10 8 10 24 24 24

   * - Mode
     - Clock
     - Registers
     - SS
     - TT
     - FF
   * - func
     - mclk
     - 12,119
     - 220.7 / 254.2 / 303.7
     - 167.3 / 189.5 / 225.8
     - 135.1 / 153.4 / 183.3
   * - func
     - fclk
     - 3,496
     - 171.5 / 198.1 / 230.8
     - 128.9 / 147.9 / 173.4
     - 105.0 / 120.0 / 142.6
   * - func
     - pclk
     - 272
     - 111.0 / 123.3 / 135.7
     - 84.7 / 94.2 / 103.4
     - 70.0 / 77.9 / 85.5
   * - shift
     - tclk
     - 15,855
     - 265.0 / 315.5 / 373.9
     - 200.8 / 236.6 / 279.3
     - 165.0 / 192.7 / 227.5
   * - shift
     - mclk
     - 12,119
     - 243.9 / 260.3 / 276.8
     - 180.6 / 192.5 / 204.5
     - 142.8 / 152.1 / 161.4
   * - shift
     - fclk
     - 3,496
     - 190.7 / 203.7 / 216.8
     - 141.1 / 150.6 / 160.0
     - 111.7 / 119.1 / 126.5
   * - capture
     - mclk
     - 12,119
     - 220.7 / 254.2 / 303.7
     - 167.3 / 189.5 / 225.8
     - 135.1 / 153.4 / 183.3
   * - capture
     - fclk
     - 3,496
     - 171.5 / 198.1 / 230.8
     - 128.9 / 147.9 / 173.4
     - 105.0 / 120.0 / 142.6
   * - capture
     - tclk
     - 15,855
     - 294.7 / 318.0 / 341.5
     - 220.3 / 237.8 / 255.1
     - 177.1 / 191.2 / 205.0

tclk reaches no register in func, and pclk none in shift and capture, because
the APB clock mux selects tclk whenever ``test_mode`` is high. In shift the
controllers pass no functional edge to the trees (section Clock controllers),
so tclk alone is balanced there, and the mclk and fclk rows of shift are
given as the timer reports them. In capture tclk clocks only the APB domain.

Boundary timing
---------------

Each port delay counts from the clock pin of a reference register, the
register of the port's clock whose arrival lies nearest the mean insertion.
The timer picked these registers on R10's routed layout, and the constraints
of each mode in the hand-off views name them:

.. list-table:: Boundary timing of R10
   :header-rows: 1
   :widths: 10 16 8 12 22 32

   * - Mode
     - Interface
     - Clock
     - Delay min / max (ps)
     - Mean arrival SS / TT / FF (ps)
     - Reference register
   * - func
     - APB
     - pclk
     - 0 / 4,500
     - 123.3 / 94.2 / 77.9
     - ``u_apb_registers.programmed_q[171]$_DFFE_PP_``
   * - func
     - DFI
     - mclk
     - 0 / 330
     - 254.2 / 189.5 / 153.4
     - ``u_command_path.u_scheduler.row_fresh[48]$_DFFE_PP_``
   * - func
     - Mesh
     - fclk
     - 0 / 360
     - 198.1 / 147.9 / 120.0
     - ``u_request_ingress.free_slot_q[53][0]$_DFFE_PP_``
   * - shift
     - APB, DFI, mesh and scan ports
     - tclk
     - 0 / 4,500
     - 315.5 / 236.6 / 192.7
     - ``u_write_buffer.g_pair[3].capture_q[11]$_DFF_P_``
   * - capture
     - APB
     - tclk
     - 0 / 4,500
     - 318.0 / 237.8 / 191.2
     - ``u_apb_registers.programmed_q[171]$_DFFE_PP_``
   * - capture
     - DFI
     - mclk
     - 0 / 330
     - 254.2 / 189.5 / 153.4
     - ``u_command_path.u_scheduler.row_fresh[48]$_DFFE_PP_``
   * - capture
     - Mesh
     - fclk
     - 0 / 360
     - 198.1 / 147.9 / 120.0
     - ``u_request_ingress.free_slot_q[53][0]$_DFFE_PP_``

Inputs and outputs of an interface share the same delays and reference.

Seen from the block's clock pin, every budget is later by the insertion to
the reference register, which is about the mean of its mode and corner. In
func at SS in R10, for example, data launched by an fclk edge must reach a
mesh input no sooner than 198.1 ps and no later than 558.1 ps (198.1 + 360)
after that edge at the fclk pin. A DFI output launched by an mclk edge
changes no sooner than 254.2 ps after that edge at the mclk pin, and is
valid by 732.2 ps (254.2 + 833 - 330, less 25 ps of clock uncertainty). The chip keeps to the
budgets when it clocks its own registers on each interface at the reference
register's arrival, that is when it balances its tree to the mean insertion
at the block's clock pin. Any offset between the two comes out of the chip's
budget.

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

Run R7 gave the same result for both controllers cut out of the routed
netlist without delays (``make clocksim-netlist``).

``make clocksim-routed`` simulates the same two cuts with the delays of the
routed layout, at SS, TT and FF under the func and the shift constraints, in
12 runs. For each corner and mode the timer reads that corner's Liberty, the
final database, that corner's SPEF and the mode's constraints as they stand
after clock tree synthesis, with the clocks propagated, and writes an SDF of
the whole block. Every corner and mode has a session of its own, because with
several corners loaded the fast view takes slow delays. The OCV derates are
taken off before the SDF is written, so that the delays are those of the
corner, as in the clock-tree check. Arcs that the mode's case analysis holds
constant are written with their delays too, because they would otherwise be
written as zero.

The SDF is then reduced to the cells and wires of each cut, with the block's
pins renamed to the controller's ports. Of each early and late pair the late
value is kept, and the timing checks are left out. The testbench annotates
the controller under test and the three power-up controllers when it is
compiled with ``CLOCK_SIM_SDF`` defined and given the file as ``+sdf=FILE``.
Without the define it runs without delays, as before. Timing checks are off,
because the first synchronizer stages are meant to see their input change
near an edge. A run fails if a cell of the cut has no delay or a zero delay,
if the simulator cannot read or place an entry of the file, or if the root
does not lag the pins. The SDFs, the reduced files and the logs are written
to ``build/checks/clock_controller_routed``.

In each run the testbench also measures the delay to the root from the
functional pin in the func windows and from tclk in the shift windows, and
the high phase at the root in both. Both controllers passed at every corner
and in both modes with the counts above, no short or malformed phase, no
unknown level and the same settling. The func and the shift SDF gave the same
clock delays, so one row is given for each corner. The figures are those of
run R10. R7's read 132.8 / 136.3 ps from tclk to the mclk root at SS; R9
added repeaters to the tclk trunk (Hooghly-MCS runs, record R9).

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Pin to root, rise / fall (ps)
     - High phase at the root (ps)
     - tclk to root, rise / fall (ps)
     - tclk high phase at the root (ps)
   * - SS
     - mclk
     - 78.6 / 83.5
     - 421.9
     - 148.3 / 152.6
     - 5004.3
   * - SS
     - fclk
     - 78.2 / 83.0
     - 361.8
     - 179.9 / 185.9
     - 5006.0
   * - TT
     - mclk
     - 54.8 / 57.7
     - 419.8
     - 107.6 / 110.6
     - 5003.0 to 5003.1
   * - TT
     - fclk
     - 54.9 / 57.7
     - 359.8
     - 133.0 / 137.5
     - 5004.5
   * - FF
     - mclk
     - 42.3 / 43.8
     - 418.5
     - 85.4 / 87.5
     - 5002.1
   * - FF
     - fclk
     - 42.5 / 43.9
     - 358.4
     - 107.1 / 110.5
     - 5003.4

The rise delays agree with the controller delays of the clock-tree check on
the same layout to within 0.1 ps, in func for the functional pins and in
shift for tclk.

``make clocksim-routed-demo`` sets the rise through the root cell of mclk,
from the functional gate, to 250 ps in the TT file. Every functional high
phase at the root then lasts about 187.8 ps, under 0.4 of the period, and the
target passes only when the run fails with short phases.

The cell models have inertial delays, so a pulse narrower than a cell's delay
is absorbed by that cell in the simulation and never reaches the root. Such a
pulse lies far below the shortest phase that the testbench accepts. The tree
below the root was not simulated with delays. Its pulse widths rest on the
sign-off pulse-width checks, whose smallest margin was 272.6 ps at SS in
run R7 in every mode, and in run R10 272.6 ps in func and capture and
282.0 ps in shift.


Resets
======

The three reset pins are asynchronous and active low (Hooghly-MCS interface,
section Clocks and resets). Each is synchronized inside the block on every
clock that it reaches, and the synchronizers assert and release on clock
edges, so the clocks must run while a reset is low. What each reset clears is
given in Hooghly-MCS specification, section Each reset alone, and the
derivation of the minimum low times in section Minimum lengths.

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

At power-up the clocks are started with all three pins low. Each pin is held
low for at least its minimum time, counted from 10 mclk cycles after the
clocks start, when the clock controllers have settled. ``pclk_rst_n`` must be
asserted no later than ``mclk_rst_n`` is released, because the mclk side of
the APPLY handshake has no reset (Hooghly-MCS specification, section APB reset
and APPLY). The pins can then be released in any order.

During operation the resets may overlap in any way, and each can be asserted
alone. A reset of mclk or fclk drops every request that the block holds, so
the chip must treat it as a loss of the link (see Mesh below). After the later
of ``mclk_rst_n`` and ``fclk_rst_n`` is released, the block waits out its
guard time and for ``dfi_init_complete`` before it raises ``mesh_link_up``,
with the timing given in Hooghly-MCS interface, section Link state.


Registers
=========

The APB port is an APB4 slave on pclk without wait states. Its transfers are
described in Hooghly-MCS interface, section Transfers, and its registers,
offsets and reset values in section Register map.

The block works with the reset values of its settings. If software programs
other values, it writes the registers and then CTRL.APPLY, and waits until
CTRL.APPLY reads 0 (Hooghly-MCS interface, section APPLY). The settings that
may be changed during traffic are given in section Programming rules of the
same document. An mclk reset returns the block to the reset values while the
APB registers keep theirs, so software must write CTRL.APPLY again after one.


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

The mesh must send no write-data beat without a credit. If it does, the block
drops a beat that comes while no accepted write awaits data, and takes one
that comes while a write awaits data as that write's next beat (Hooghly-MCS
interface, section Write data); the testbench checks the first case.


DFI and PHY
===========

The block assumes a DDR5 subchannel of two ranks, each of 8 bank groups of 4
banks, with 64K rows and BL16 on 40 bits (32 data and 8 ECC bits), driven at
1:2 frequency ratio. It issues ACT, RD, WR, PREpb, PREab and REFab only.

The PHY must:

* raise ``dfi_init_complete`` only after the DRAM has been initialized,
  trained and calibrated, since the block issues no mode register, ZQ or
  training command,
* keep ``dfi_init_complete`` high once it has risen, except while
  ``mclk_rst_n`` is low,
* keep it high through an mclk reset only while the DRAM keeps running
  without a new initialization, since each rank's refresh interval, owed
  refresh and ``T_RFC`` counts then run on through the reset,
* hold it low during an mclk reset whose pin is low for more than
  ``T_REFI`` - max(``T_RFC``, 250) - 320 mclk cycles (4,006 cycles at the
  reset values), and initialize the DRAM again before raising it, because
  the block cannot then keep every rank within four postponed refreshes
  (Hooghly-MCS specification, section Refresh),
* hold it low during every mclk reset if the DRAM needs a longer ``T_RFC``
  or ``T_RP``, or a shorter ``T_REFI``, than the reset values (Hooghly-MCS
  interface, section Register map), because the mclk copies of the settings
  return to those values at the reset and refresh resumes, 256 cycles after
  it, before an APPLY can restore the programmed ones,
* hold it low through the mclk reset that follows scan test, since scan
  leaves any value in the refresh counts (up to 65,535 cycles before a
  rank's first command),
* take ``dfi_wrdata`` in the cycles of ``dfi_wrdata_en``, with
  ``T_WRDATA_EN`` programmed to the PHY's write latency,
* return the four slices of each read in order with ``dfi_rddata_valid``,
  each 1 to 32 mclk cycles after its ``dfi_rddata_en`` cycle, and the reads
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
242.244 um to 242.272 um, the next width at which the east edge lies as far
past the last M7 track (0.016 um) as the west edge lies before the first. The
extra 0.028 um goes to the east margin. R5a to R7 were built on this outline.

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

.. figure:: images/layout_large.png
   :alt: layout of run R10 with the predictor, read-buffer and write-buffer macros and the pin groups

   Final layout of run R10 with its macros and pin groups.

Reserved M7 tracks
------------------

M7 tracks are vertical at x = 0.016 + 0.064 k um in block coordinates, for
k = 0 to 3785. The chip's mesh owns every third one, and the block reserves
k = 1, 4, 7, ... 3784, 1,262 tracks in all. It places no wire or via on them,
and its LEF view leaves them free of obstruction, so the chip can route its
mesh over the block there. A track k lands on track 3785 - k when the block
is mirrored about its vertical axis, so an MY copy reserves the same set and
the same placement grid holds for both orientations. In R7 the abstract opens
the 1,262 tracks, and all 7,081 M7 shapes of the block lie between them.

Macros
------

The block contains 24 macros, four fakeram7_256x32 (8.36 x 42 um) for the row
predictor and twenty fakeregfile_64x64 (8.36 x 28 um) for the read and write
buffers. The table gives their places in R7 from its hand-off figures, the
same in R10's, in
block coordinates of an R0 copy. The keep-out columns give the clear distance
from each side of the macro to the nearest standard-cell row, macro or core
edge (0 where the macro abuts another macro or the core edge).

.. list-table:: Macros of R7
   :header-rows: 1
   :widths: 38 8 9 9 9 9 18

   * - Instance
     - Orient
     - x0 (um)
     - y0 (um)
     - x1 (um)
     - y1 (um)
     - Keep-out W / E / S / N (um)
   * - ``u_command_path.u_row_predictor.g_sram[0].u_sram.u_macro``
     - MY
     - 2.16
     - 79.2
     - 10.52
     - 121.2
     - 0 core / 1.09 row / 1.17 row / 0.03 core
   * - ``u_command_path.u_row_predictor.g_sram[1].u_sram.u_macro``
     - R0
     - 24.52
     - 79.2
     - 32.88
     - 121.2
     - 1.084 row / 1.086 row / 1.17 row / 0.03 core
   * - ``u_command_path.u_row_predictor.g_sram[2].u_sram.u_macro``
     - MY
     - 2.16
     - 2.16
     - 10.52
     - 44.16
     - 0 core / 1.09 row / 0 core / 1.2 row
   * - ``u_command_path.u_row_predictor.g_sram[3].u_sram.u_macro``
     - R0
     - 24.52
     - 2.16
     - 32.88
     - 44.16
     - 1.084 row / 1.086 row / 0 core / 1.2 row
   * - ``u_read_buffer.g_macro[0].u_regfile.u_macro``
     - MY
     - 86.484
     - 2.16
     - 94.844
     - 30.16
     - 1.11 row / 1.114 row / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[1].u_regfile.u_macro``
     - R0
     - 108.844
     - 2.16
     - 117.204
     - 30.16
     - 1.114 row / 0 macro / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[2].u_regfile.u_macro``
     - MY
     - 117.204
     - 2.16
     - 125.564
     - 30.16
     - 0 macro / 1.12 row / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[3].u_regfile.u_macro``
     - R0
     - 139.564
     - 2.16
     - 147.924
     - 30.16
     - 1.108 row / 0 macro / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[4].u_regfile.u_macro``
     - MY
     - 147.924
     - 2.16
     - 156.284
     - 30.16
     - 0 macro / 1.126 row / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[5].u_regfile.u_macro``
     - R0
     - 170.284
     - 2.16
     - 178.644
     - 30.16
     - 1.102 row / 0 macro / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[6].u_regfile.u_macro``
     - MY
     - 178.644
     - 2.16
     - 187.004
     - 30.16
     - 0 macro / 1.132 row / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[7].u_regfile.u_macro``
     - R0
     - 201.004
     - 2.16
     - 209.364
     - 30.16
     - 1.096 row / 0 macro / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[8].u_regfile.u_macro``
     - MY
     - 209.364
     - 2.16
     - 217.724
     - 30.16
     - 0 macro / 1.084 row / 0 core / 1.16 row
   * - ``u_read_buffer.g_macro[9].u_regfile.u_macro``
     - R0
     - 231.724
     - 2.16
     - 240.084
     - 30.16
     - 1.09 row / 0 core / 0 core / 1.16 row
   * - ``u_write_buffer.g_macro[0].u_regfile.u_macro``
     - MY
     - 86.484
     - 93.216
     - 94.844
     - 121.216
     - 1.11 row / 1.114 row / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[1].u_regfile.u_macro``
     - R0
     - 108.844
     - 93.216
     - 117.204
     - 121.216
     - 1.114 row / 0 macro / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[2].u_regfile.u_macro``
     - MY
     - 117.204
     - 93.216
     - 125.564
     - 121.216
     - 0 macro / 1.12 row / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[3].u_regfile.u_macro``
     - R0
     - 139.564
     - 93.216
     - 147.924
     - 121.216
     - 1.108 row / 0 macro / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[4].u_regfile.u_macro``
     - MY
     - 147.924
     - 93.216
     - 156.284
     - 121.216
     - 0 macro / 1.126 row / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[5].u_regfile.u_macro``
     - R0
     - 170.284
     - 93.216
     - 178.644
     - 121.216
     - 1.102 row / 0 macro / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[6].u_regfile.u_macro``
     - MY
     - 178.644
     - 93.216
     - 187.004
     - 121.216
     - 0 macro / 1.132 row / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[7].u_regfile.u_macro``
     - R0
     - 201.004
     - 93.216
     - 209.364
     - 121.216
     - 1.096 row / 0 macro / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[8].u_regfile.u_macro``
     - MY
     - 209.364
     - 93.216
     - 217.724
     - 121.216
     - 0 macro / 1.084 row / 1.146 row / 0.014 core
   * - ``u_write_buffer.g_macro[9].u_regfile.u_macro``
     - R0
     - 231.724
     - 93.216
     - 240.084
     - 121.216
     - 1.09 row / 0 core / 1.146 row / 0.014 core

Each facing pair (macros 2p and 2p + 1 of a buffer, and the predictor SRAMs
two by two) leaves a 14 um channel between the pin edges of its macros, and
neighbouring buffer pairs stand back to back. The macros have typical views
only, so every timing and power figure through them is an estimate
(Hooghly-MCS specification, section Macro models).

Supply
------

The supply pins are the block's M9 straps, 1.6 um wide at a pitch of 10.8 um
for each rail, VSS from x = 7.16 um and VDD from x = 12.56 um. In R7 each
rail has 22 straps, with centres from 7.160 to 233.960 um (VSS) and from
12.560 to 239.360 um (VDD), the same in R10.

The chip must provide horizontal straps over the block on the layer above M9,
alternating VDD and VSS every 10 um, so that each rail has a strap every
20 um (VDD at y = 10, 30, ... 110 um and VSS at y = 20, 40, ... 120 um in
block coordinates), and must join each of them to every M9 strap of its own
rail where it crosses it. The block's static IR-drop limit is 2% per rail
under that feed. Run R10 measured 1.39% on VDD and 1.56% on VSS under
exactly those feed points (R7: 1.25% and 1.59%; estimates, as the macros
have typical views only). The chip's own drop down to the M9 straps adds to the
block's and must be budgeted at the chip level.

Power
-----

For power and IR analysis each of the 24 SRAM macros is taken as 1.5 mW, as
the macros have typical views only, so every power figure is an estimate.
The sign-off power runs (func at TT, the testbench's workload run, activity
from a simulation without cell delays, so glitch power is left out) measured
79.06 mW on R10 and 78.57 mW on R7, split by ``scripts/cell_breakdown.py``:

.. list-table:: Power on the workload, func at TT
   :header-rows: 1

   * - Group
     - R7 cells
     - R7 mW
     - R10 cells
     - R10 mW
   * - Macros (1.5 mW each)
     - 24
     - 36.05
     - 24
     - 36.05
   * - Registers
     - 15,863
     - 24.04
     - 15,863
     - 24.13
   * - Clock tree and gates
     - 748
     - 10.58
     - 726
     - 10.70
   * - Repair and port buffers
     - 23,504
     - 5.39
     - 10,501
     - 5.45
   * - Other logic
     - 57,562
     - 1.88
     - 56,969
     - 2.19
   * - Hold cells
     - 2,699
     - 0.64
     - 3,380
     - 0.54

Changes in R9 and R10
---------------------

R9 and R10 change these figures of the chip's view of the block, against
R7:

.. list-table::
   :header-rows: 1

   * - Item
     - R7
     - R9
     - R10
   * - ``fclk`` pin
     - x = 55.980 um
     - x = 163.212 um, over the middle channel of the write-buffer row
     - as R9
   * - Non-data mesh pins (77)
     - x = 56.076 to 63.372 um
     - x = 153.420 to 173.100 um, around ``fclk``
     - as R9
   * - Mean fclk insertion, func (SS / TT / FF)
     - 240.2 / 180.0 / 146.6 ps
     - 213.5 / 160.6 / 131.2 ps
     - 198.1 / 147.9 / 120.0 ps
   * - Mean mclk insertion, func (SS / TT / FF)
     - 251.6 / 188.0 / 152.5 ps
     - 242.5 / 181.7 / 147.9 ps
     - 254.2 / 189.5 / 153.4 ps
   * - Mean tclk insertion, shift (SS / TT / FF)
     - 303.3 / 227.6 / 185.5 ps
     - 307.2 / 230.9 / 188.5 ps
     - 315.5 / 236.6 / 192.7 ps

The port budgets are unchanged, and every port still counts from the
reference register at the mean clock arrival of its clock (section Boundary
timing), so the chip's mesh and DFI registers see the new means through the
Liberty views. The reference registers of R10 differ from R7's (section
Boundary timing). The data pins, the other edges, the supply straps and the
outline are unchanged. The insertion figures come from the hand-off figures
of each run.


Test
====

The block has three modes: functional, scan shift on tclk through every
domain, and at-speed capture of one fast domain per pattern (Hooghly-MCS
specification, section Modes). mclk, fclk and pclk run free in every mode,
and the mode inputs reach the clock controllers through synchronizers on mclk
and fclk. tclk must be stopped low across every change of ``test_mode`` or
``test_scan_en``. A tclk left running across a change is tolerated by the
controllers' interlock, but can leave a test gate's latch metastable.

Tester sequence
---------------

Waits that concern both fast domains are counted in mclk, the slower of the
two.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Step
     - Tester action
     - Before the next step
   * - Power-up
     - Start mclk, fclk and pclk, with tclk low
     - At least 10 mclk cycles, for the clock controllers to settle
   * - Enter shift
     - With tclk low, raise ``test_mode`` and ``test_scan_en`` together
     - tclk low for at least 16 mclk cycles
   * - Load
     - Pulse tclk at 100 MHz 1,139 times, the length of the longest chain
     -
   * - Enter capture
     - Stop tclk low and lower ``test_scan_en``
     - At least 16 cycles of the domain to be captured
   * - Capture
     - Raise ``test_capture_mclk`` or ``test_capture_fclk``
     - The request high for at least 4 cycles of its domain, then low for at
       least 4
   * - Unload
     - With tclk low, raise ``test_scan_en``
     - At least 16 mclk cycles, then shift out as in Load

The APB domain shifts on tclk through its clock mux, like the others. The
scan flops drive QN only, so every stage inverts and a bit is inverted
once for each flop that it passes. The flop at place p from the scan-in (the
first being place 1) holds the loaded bit inverted p - 1 times, and a bit
captured at place p of a chain of length L reaches the scan-out inverted
L - p + 1 times. The next load can overlap the unload.

A capture request is raised once per pattern, in one domain per pattern. The
launch pulse comes at the 4th edge of the domain's clock after the request,
and the capture pulse one period later. Both come one cycle later if the
first synchronizer stage resolves late (section Clock controllers). No pulse
reaches the other domains.

The APB domain is captured by one tclk pulse instead of a request, because
its clock mux selects tclk whenever ``test_mode`` is high. This capture has
not been simulated.

In test mode the reset pins drive the flops directly through the synchronizer
bypass. They must be kept inactive (high) unless a pattern asserts a reset on
purpose.

Scan chains
-----------

R10 has 16 chains, each within one clock domain, so no lockup latch is needed.
Chain N runs from ``test_scan_in[N]`` to ``test_scan_out[N]``. The lengths are
those of R10's chain file, which lists the flops of each chain in order from
the scan-in; R7's chains had the same lengths.

.. list-table:: Scan chains of R10
   :header-rows: 1
   :widths: 16 16 20 24 24

   * - Chain
     - Domain
     - Length
     - Scan-in
     - Scan-out
   * - 0
     - mclk
     - 1,002
     - ``test_scan_in[0]``
     - ``test_scan_out[0]``
   * - 1 to 11
     - mclk
     - 1,003 each
     - ``test_scan_in[N]``
     - ``test_scan_out[N]``
   * - 12
     - fclk
     - 1,138
     - ``test_scan_in[12]``
     - ``test_scan_out[12]``
   * - 13 and 14
     - fclk
     - 1,139 each
     - ``test_scan_in[N]``
     - ``test_scan_out[N]``
   * - 15
     - pclk
     - 267
     - ``test_scan_in[15]``
     - ``test_scan_out[15]``

The chains hold 15,718 flops, which are all the scan flops of R10's routed
netlist. The netlist has 145 other flops, and these, the clock-gate latches
and the macros are off the chains:

.. list-table:: Off the chains in R10
   :header-rows: 1
   :widths: 30 22 48

   * - Cells
     - Count
     - Reason
   * - Clock controllers' flops (8 control flops and 4 two-stage
       synchronizers in each)
     - 2 x 16 = 32
     - They run on the free-running clock ahead of the gates, and must keep
       working to gate shift and capture
   * - Reset synchronizers
     - 5 x 3 = 15
     - Bypassed in test mode
   * - Crossing synchronizers: 4 count crossings (4 x 14), request FIFO
       pointers (2 x 12), slot-release FIFO pointers (2 x 6),
       ``traffic_ready`` (2), APB request and acknowledge (2 + 2)
     - 98
     - They sample an asynchronous domain
   * - Clock-gate latches
     - 4
     - Part of the kit's clock-gate cells in the controllers
   * - Macros
     - 24
     - Memories without scan access

Pattern generation must model or mask every value that depends on the
crossing synchronizers.

Scan capture simulation
-----------------------

The scan capture simulation (``make scan-capture``) runs this sequence on the
final netlist for mclk and fclk, and compares the unloaded chains with a
functional simulation of the same netlist. ``make scan-capture-demos`` shows
it failing on a controller that passes three pulses and on a chain cut at its
middle. Both passed in this way on R7's routed netlist.


Hand-off views
==============

``make handoff`` builds these views from the routed database into
``build/handoff``. The views listed are those of R10.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - View
     - Files
     - Content
   * - GDS
     - ``hooghly_mcs.gds``
     - Layout of the block with the macros merged
   * - LEF
     - ``hooghly_mcs.lef``
     - Abstract with the pins, and an obstruction over the whole die on
       every layer that the block uses, except on M7, which is open on the
       1,262 tracks of the chip's mesh
   * - Netlist
     - ``hooghly_mcs.v``, ``hooghly_mcs_scan_chains.txt``
     - Verilog netlist after routing, with the scan chains, and the flops of
       each chain in order
   * - SPEF
     - ``hooghly_mcs_<corner>.spef`` for SS, TT and FF
     - Extracted parasitics of the routed block. The kit has one set of
       extraction rules, so the three files of R10 are identical.
   * - SDC
     - ``hooghly_mcs_<mode>.sdc`` for func, shift and capture
     - Each mode's constraints as the timer reads them on the final layout,
       with the port delays against the reference registers of section
       Boundary timing
   * - Liberty
     - ``hooghly_mcs_<mode>_<corner>.lib`` for func, shift and capture at
       SS, TT and FF
     - Timing model of the block's ports, each written by its own timer run
       with one corner loaded and from constraints without port drivers,
       since a driver would be counted into every arc
   * - Figures
     - ``hooghly_mcs_figures.txt``
     - Pins, clock insertion, boundary timing and macros, as in the tables
       of these notes

The capture models are kept beside the func models because the APB arcs
differ between the two, being timed on tclk in capture and on pclk in func.
Every view whose timing rests on the macros is an estimate, because the macros
have typical views only and are derated by 10% at sign-off. The latencies of
the clock controllers' mode changes and capture pulses are not in the models
and are given in section Clock controllers.

The LEF and the nine Liberty files are committed under ``handoff/``, and every
whole sign-off run rebuilds them and compares the result with the committed
copies. The committed copies are those of R10.

``make pictures`` draws the pictures of the final layout into
``doc/images``: ``layout_large.png`` (the macros and pin groups) and
``clock_tree_mclk.png`` and ``clock_tree_fclk.png`` (each fast clock's tree
over the macros). Those in the repository are of R10.
