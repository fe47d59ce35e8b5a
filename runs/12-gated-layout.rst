Clock-gated layout: run R13
===========================

Release 1.2 drew 79.06 mW on the workload, 15.5 mW of it in registers that
load only when enabled (record R10). The RTL now clocks 16 groups of such
registers, 8,662 flops, through ``clock_gate``, one gate for each entry,
word or bank, with the load enable or-ed with the group's synchronous reset
and ``test_scan_en`` as the test enable (Hooghly-MCS specification, section
Clock gating; the groups and their activity are in the record of the
activity and break-even study). This record covers the function checks of
the gated RTL, the four layouts G1 to G4 that led to the tree of R13, and
the whole sign-off run R13 on the last of them.

Function of the gated RTL
-------------------------

The sign-off command's function checks on the gated RTL, with the locked
testbench (``signoff run --only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed
    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_mclk_per_line=4 bench_mixed_mclk_per_line=4.991

Lines and branches are covered in full, and the mutant draw is caught 27 of
30 and 18 of 20 in control logic (26 and 18 in release 1.2). The survivors
are 5 (``buffer_read_odd`` inverted), 9 (the read clock of write-buffer
macro 9 inverted), 17 (one bit of the slot release FIFO's pointer
synchronizer) and control 95 and 96. The prover tried none of them for
equivalence, since the gated design has latch cells that it does not model.

Equivalence: the synthesized gated netlist is equal to the gated RTL
(``make equivalence``) and to the RTL frozen at 233b179 (``make
equivalence-frozen``), both ``Verdict: EQUIVALENT (exit 0)`` with
``test_scan_en`` and ``test_mode`` at 0. Together they prove the gated RTL
sequentially equal to the frozen RTL with each gate taken as its flops' load
enable. The demonstration, the gate of write-queue entry 0 held open, ended
``INCONCLUSIVE (exit 2)`` after 13 minutes: the check fails on it, but the
tool did not find the difference.

Zero-delay races: ``make gate-race`` runs a flop on the root clock feeding
one behind a gate, the reverse, and a pair through two gates, on RTL and on
a synthesized netlist in both simulators; all five runs printed ``RACE PASS
48 cycles, 187 checks ... 0 on the wrong edge``. ``make gate-race-demo``
delays the gated clock by one nonblocking assignment, and both simulators
failed it on its first edge (``RACE MISMATCH edge 1 gated_a: expected 5a,
got 7f``).

Synthesis gives 58,435 cells against release 1.2's 73,222, with the same
15,863 registers: the hold multiplexers and their inverters are gone.

The sign-off command's rtl check of run R13 (below) stopped on memories: the
gated arrays, written one element at a time under a gate each, read as
memories with a write clock per element, which Yosys cannot map to flops
(``Not mapping memory \u_request_fifo.u_fifo.memory ... write clock 1 is
incompatible with other clocks``). Commit ecd5e35 declares those arrays
packed, which leaves the logic as it was. The function checks on that RTL
gave the same figures: 18 of 18 bench runs, 100% coverage, 27 of 30 and 18
of 20 mutants, the same survivors. Its netlist passes ``make equivalence``, but
``make equivalence-frozen`` is now INCONCLUSIVE after 22 minutes: the packed
arrays' flops are named by a flat bit index (``line[105]``), which the equivalence check
cannot pair with the frozen RTL's two-index registers. The proof against the
frozen RTL therefore stands for the RTL of da0a38c, and for ecd5e35 only
through the unchanged logic; the check fails and stays listed.

The tree
--------

The tree builder would cluster the gates' clock pins with the registers and
put every gate one level below the leaves, which adds about 45 ps to the
gated registers (design review CG-2). The flow instead builds the tree of
release 1.2: before the tree, each gate's registers are moved onto the
gate's own clock net and the gate is taken off it, so the tree builder
clusters all 15,863 registers by location alone. After the tree each gate's
registers are split by location into parts of at most ``CLOCK_GATE_FANOUT``,
each part gets a gate of its own at its centre, fed from the net above the
leaf buffer that clocked most of the part, and leaf buffers left without
loads go. Slow nets are then mended from the top down (a stronger driver,
or a second one beside the first, for a net over 45 ps whose driver's own
input is within 45 ps), and every buffer above the leaves and every macro
clock buffer takes ``BUFx16f``.

Each layout was judged at the tree and on the routed DEF with the own
clock-tree check at SS (OpenROAD's extraction for the routed figures, which
read release 1.2's shift insertion at 253.1 ps against 371.8 ps on the
router's parasitics), and by the sign-off command's power, slack and
electrical checks on the routed layout:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Gates at the leaves
     - mclk, fclk shift insertion at the tree (ps)
     - Routed, same check (ps)
     - mclk skew routed (ps)
     - Power (mW)
     - Setup, hold (ps)
   * - R10
     - release 1.2
     - none
     - 246.7, 234.5
     - 253.1, 235.9
     - 32.5
     - 79.06
     - +32.4, +6.6
   * - G1
     - ``ICGx8DC`` up to 20 registers, 8 passes
     - 924
     - 273.3, 271.7
     - not read
     - not read
     - 71.69
     - +35.1, -8.5
   * - G2
     - plain gates up to 10 registers, 12 passes, the ingress slot lists
       gated
     - 1,124
     - 263.9, 246.3
     - 260.2, 248.0
     - 48.2
     - 67.51
     - +13.6, +0.7
   * - G3
     - levels above the leaves and macro clock buffers ``BUFx16f``
     - 1,124
     - not read
     - 246.1, 241.8
     - 33.7
     - not run
     - not run
   * - G4
     - SLVT gates, output buffers at their pins
     - 1,106
     - 262.9, 257.3
     - 371.3, 363.9 (router's parasitics)
     - 59.5 (router's parasitics)
     - 68.64 (R13)
     - +5.2, +6.1 (R13)
   * - G5
     - the released core held, the gated arrays packed
     - not counted
     - not read
     - 374.6, 350.5 (router's parasitics)
     - 90.3
     - 67.90
     - +8.1, +8.3
   * - G6
     - slow nets no longer held back by the controller's OR gate, crowded
       nets split
     - not counted
     - not read
     - 367.2, 349.6 (router's parasitics)
     - 53.1
     - 68.33
     - +8.9, +7.4
   * - G7
     - the root buffer never split
     - 1,038
     - not read
     - 373.5, 344.4 (router's parasitics)
     - 74.8
     - not read
     - not read

G1 used the kit's DC gates, which reach 60 ps with about 31 fF. Their 5.7 fF
clock pins overloaded the nets above the leaves, which had been sized for
leaf buffers: the first trial tree read up to 166 ps of slew there and 121 ps
of mclk skew. The passes brought the slews under the limit, but split 351
gates and 289 buffers, and the power check found the clock buffers at
13.12 mW against 10.67 mW in release 1.2, while the registers fell from
24.13 to 13.73 mW. The 533 DC gates' clock pins alone switch about 2.9 pF at
every edge, 1.7 mW. G2 took the plain gates (2.1 fF clock pins), with at
most 10 registers a gate (``ICGx5``, or ``ICGx3`` for 6 or fewer), and
gated the ingress free and awaiting slot lists as well (768 fclk flops at
an activity of 0.001): 67.51 mW.

G2's setup fell to +13.6 ps, on the mesh write-data inputs into
``buffer_write_beat``. The port budgets count from the mean register
arrival, and the gated fclk registers (the request FIFO, the slot lists and
the read return beat) arrived about 10 ps after the leaf buffers' registers,
since an ``ICGx5_ASAP7_75t_L`` is about 8 ps slower than a ``BUFx6f`` at the
same load. The beat registers, on leaf buffers, then stood 41 ps before the
reference register. G3 sized the levels above the leaves and the macro
clock buffers up, as record Release 1.2 asked for the four third-level mclk
buffers that the tree builder had left small, and the mclk shift insertion
on the routed layout fell by 14.1 ps, to 7.0 ps under release 1.2's. G4
takes the SLVT gates, 8 ps faster, to line gated and free registers up.

G1 and G2 also broke the 100 ps transition limit at one output pin each
(``mesh_rret_data[172]`` at 101.6 ps, ``dfi_wrdata[17]`` at 103.0 ps;
release 1.2 read 99.0 ps at its worst). The port's buffer stood beside its
register, 97 um from the pin, on a net that the flow keeps as it is. From
G4 on, every output buffer farther than 20 um from its pin is moved to it
after global placement (491 of 563), so that the long wire lies on the
buffer's input, where repair buffers it.

Whole sign-off run R13
----------------------

R13 is ``signoff run signoff/hooghly_mcs.toml --record -j 8`` on G4 and
the RTL of commit da0a38c, with the hand-off views rebuilt from G4. Beside
it the own checks of ``make signoff`` ran on the same build. Its report
lines, as far as the run had come when this record was written::

    PASS  rebuilt      10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
    ERROR rtl          0 of 1 items passed
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    PASS  electrical   28 of 28 items passed
    PASS  slack        54 of 54 items passed
    PASS  power        5 of 5 items passed
    ERROR ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 239.36, 10.0] lies on no wire of VDD
            error drop/VSS: power.sources: ['M9', 7.16, 120.0] lies on no wire of VSS
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  clocks       27 of 27 items passed
    PASS  sdc          32 of 32 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hooghly_mcs (not signed off): 28 passed; failed: rtl, ir;
        not applicable: frozen, antenna, levels, record

The figures that R13 wrote to ``runs/signoff.csv`` are G4's, whose outline
is not the block's, so the file keeps release 1.2's.

The rtl check stopped on the memories described above. The IR check found
no M9 wire under two of the chip's supply points: the floorplan had sized
the outline from the synthesized area, and the gated netlist, 14,800 cells
smaller, shrank the die to 234.848 x 119.610 um, which moved the grid and
would have changed the block's outline and LEF for the chip. The floorplan
now holds release 1.2's core (``CORE_SIZE``), and G5 to G7 have the
released die, 242.272 x 123.390 um, and a LEF equal to release 1.2's.

The own checks on G4 passed (final checks, read latency 4 mclk, four-state
check, controller simulations on RTL and with routed delays, scan capture,
the race test, the equivalence with the frozen RTL) but for the clock-slew
demonstration: at 50 ps on mclk no gate pin failed, since none reads over
45 ps, so the demonstration now sets 40 ps, where 126 gate pins of mclk
fail.

G5 held the core and took the packed RTL. Its tree passes stalled: the
mclk root net, driven by the controller's OR gate at 47.3 ps, counted as
slow, and every net below it waited for it, so 28 nets stayed over 45 ps
(120.9 ps at the read-buffer tag gates, 90.3 ps of mclk skew, and two nets
of 41 and 42 loads against the fanout limit of 32). G6 lets a net wait only
for a net above it that has a buffer or gate to mend, and splits any clock
net of more than 30 loads; its tree met the skew (53.1 ps) and insertion
(367.2 ps mclk, 349.6 ps fclk in shift at SS) limits, but the passes had
split the root buffer five times, and the copies loaded the controller's
output to 123.5 ps. G7 never splits the root buffer, but the passes then
stalled once more: the root buffer's own net stayed slow, and every net
below it waited for a driver that no pass could change (``tree pass 6: 141
clock nets over 45 ps, 0 drivers made stronger or split``). G7's tree fails
the own check (74.8 ps of mclk skew, 445 mclk pins over 60 ps, 126.7 ps at
the arrival stage's gates). The next layout must let a net wait only for a
driver that a pass can still change. G4 (R13), G5 and G6 read
setup at +5.2, +8.1 and +8.9 ps, the worst path from the bank state's activate timers
to the write queue's bank readiness, as in release 1.2 (+32.4 ps there);
the skew of the gated tree takes the difference.


What is open
------------

- Release 1.3 is not made. The flow as committed builds G7, whose tree
  fails the own clock-tree check (above); the tree passes must first let a
  net wait only for a driver that they can still change. A whole sign-off
  run with ``--record``, ``make signoff`` from a clean checkout and
  ``signoff run --release`` are then to run on that layout.
- Setup: G5 and G6 read +8.1 and +8.9 ps at SS against the target of at
  least +20 ps, on the bank state's timer paths, where the gated tree's
  larger skew takes the margin.
- Hold: the flow's own routed timing of G7 reads -3.0 ps at one tclk
  endpoint in shift at FF; it stands in ``signoff/pending``.
- Skew and insertion: G6 met the limits (mclk skew 53.1 ps, shift
  insertion 367.2 ps) but not the skew aim of 50 ps; G7 misses the skew
  and slew limits.
- Equivalence with the frozen RTL is INCONCLUSIVE on the packed RTL (above)
  and proved only for the RTL of da0a38c; ``make equivalence-frozen`` fails
  and stays in the own checks of ``make signoff``.
- The hand-off Liberty views in the repository are G7's and the integration
  notes still describe release 1.2; the change of power per copy, the
  boundary timing and the load step when the gates open at the start of a
  burst are still to be stated for the chip.
- ``make equivalence-final`` on G7's netlist was still searching after 7
  minutes of its hour and was stopped by hand, so it has no verdict;
  it left CI (``make test``) for the own checks of ``make signoff``, and the
  sign-off command's equiv check (final netlist against the synthesized one)
  passed on G4. CI's other steps passed on G7: placed and routed slack (with
  the pending hold row), router DRC, the floorplan check and the early
  sign-off run, and the scan shift simulation through all 16 chains
  (``SCAN_SHIFT PASS``, 21,770 output bits, 0 errors).
- Every macro figure still rests on typical-only macro views with a 10%
  derate.
