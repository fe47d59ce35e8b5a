RTL freeze and whole sign-off
=============================

Run R4 rebuilt the layout from the frozen RTL with ``make finish`` and ran the
whole sign-off in the three modes at SS, TT and FF, with ``signoff run
signoff/hooghly_mcs.toml --record -j 8 --out build/signoff/full``, on commit
394c9ea. The last check ended 5,104 s (85 minutes) after the start, most of
that in the clocks audit. The project's own checks ran on the same layout
(``make final-checks read-latency xcheck clocksim scan-shift handoff``), on
the final DEF whose SHA-256 the sign-off report lists among its inputs, and a
clean checkout of 394c9ea passed the CI command in 38 minutes.

::

    | figure                   | R3                         | R4                               |
    |--------------------------|----------------------------|----------------------------------|
    | verdict                  | seven checks, not whole    | SIGNOFF OPEN, 26 checks passed, mutants and gatesim open under listed rows                        |
    | setup, sign-off          | +38.2 ps                   | +2.8 ps                          |
    | hold, sign-off           | +9.1 ps                    | +9.3 ps                           |
    | IR drop VDD / VSS        | 2.44% / 2.63% (limit 2%)   | 1.13% / 1.48%                    |
    | grid                     | pass                       | pass (after the supply fix)      |
    | electrical               | pass                       | pass (after the slew repair)     |
    | bench, coverage          | 3 runs failing             | 12 runs pass, 100% lines and branches |
    | mutants                  | not run                    | 25 of 30 and 17 of 20 caught (bars 85% and 70%)                        |
    | gate-level runs          | final netlist failing      | 23 of 24 items pass; reset_min fails on the final netlist |
    | global route overflow    | 4 edges over derated capacity | 18 edges over derated capacity (0.2), router DRC 0 |
    | placed cells / SLVT      | 81,256 / 6.0%              | 83,104 / 5.4%                    |
    | skew, own check          | no surviving report        | worst of 3 modes and 3 corners: mclk 27.0, fclk 29.2 ps (both at SS) |
    | insertion, own check (SS)| no surviving report        | mclk 281.1, fclk 276.9 ps (func, capture); mclk 335.2, fclk 343.8 ps (shift) |
    | clock-path slew, own check (SS) | no surviving report | mclk 65.4, fclk 101.5 ps (no clock-path limit in the SDC of R4) |
    | power, workload at TT    | not run                    | 76.2 mW, 36.0 mW of it in the macros (estimate) |
    | flow WNS at route (estimate) | -                      | mclk +12.5 ps, fclk +11.3 ps     |

The R3 column is copied from the record of R1 and R3 and from the table of
runs. No report or log of R3 survives, so its figures cannot be checked
again. A skew of 51.2 ps (mclk) and 57.9 ps (fclk), given here before as
R3's own clock-tree figures and in the README before R4 as R1's, is in
neither run's record and is backed by no surviving report, so it has been
removed.

Report lines of R4::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  size         2 of 2 items passed, 80 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 348 s
    PASS  crossings    13 of 13 items passed, 355 s
    PASS  lvs          7 of 7 items passed, 663 s
    PASS  electrical   19 of 19 items passed, 890 s
    PASS  parasitics   3 of 3 items passed, 892 s
    PASS  slack        54 of 54 items passed, 901 s
    PASS  corners      14 of 14 items passed, 902 s
    PASS  macros       11 of 11 items passed, 997 s
    PASS  coverage     3 of 3 items passed, 1087 s
    PASS  bench        18 of 18 items passed, 1314 s
    PASS  rtl          6 of 6 items passed, 1472 s
    PASS  power        5 of 5 items passed, 1503 s
    OPEN  gatesim      23 of 24 items passed, 2478 s
            fail final/test=reset_min: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: 24484.700 ns ERROR APB read of 000 answered pslverr; see /var/cache/
    PASS  ir           2 of 2 items passed, 2552 s
    PASS  routing      6 of 6 items passed, 2784 s
    PASS  drc          3 of 3 items passed, 2824 s
    OPEN  mutants      1 of 2 items passed, 3276 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see /var/cache/hooghly/build/signoff/full/mutants/mutants.csv [open: 25 
    PASS  clocks       27 of 27 items passed, 5066 s
    PASS  exceptions   3 of 3 items passed, 5067 s
    PASS  sdc          32 of 32 items passed, 5072 s
    PASS  constrained  26 of 26 items passed, 5104 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: bench_mclk_per_line=4 bench_mixed_mclk_per_line=4.991 bench_traffic_from_ns=402.3 bench_traffic_to_ns=4722.4 synth_cells=73010 die_area_um2=29890 core_
    SIGNOFF OPEN hooghly_mcs (not signed off): 26 passed; open: mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Causes and fixes found on the way, each a commit of its own:

- The port-buffer hook marked every port's net dont_touch, the supply nets
  among them, and global_connect then skipped them without a message. The
  trial sign-off run of this layout failed the grid check on 174,060 supply
  pins (fillers, decaps and late buffers) and could not run the IR analysis,
  as its report in ``build/signoff/wip`` gives. The hook now leaves the
  supply nets alone.
- Hold repair at global routing left one hold buffer driving 19 fF at
  0.43 ns of slew (limit 0.32 ns). The design repair now runs again after
  hold repair, with the guides rewritten.
- The mutant check runs the bench on the design as read for synthesis, where
  the row predictor's byte update through a variable part-select lost the
  new count. The hazards run hung there while it passed on the RTL. The
  update is now one mux per byte lane.
- On the final netlist with a random start state, every run failed at
  5.215 ns, because the protocol checker started before a reset could reach
  the DFI registers through an mclk gate that may start closed. The
  testbench now allows the controllers' 10 settling cycles at power-up, and
  takes no DFI traffic while the DFI registers carry scan data.

Still open, and listed in ``signoff/pending``:

- The mutant bar: 25 of 30 caught against 26. Survivors 5 and 8 change only
  the extra reads of the odd write-buffer macros, 9 needs a write-data beat
  without a credit, 11 relabels the row predictor's counters consistently,
  which no output can show from reset, and 15 needs three slot releases in
  flight where the crossing analysis bounds them at two.
- reset_min on the final netlist: the APPLY that the run writes in shift
  mode cannot complete there, because the APB registers are on the chains.

The IR drop and power rest on the macros' typical views and the
specification's 1.5 mW a macro, so they are estimates. Placed and routed
figures of the flow are its own estimates. The sign-off figures above come
from the extracted layout.

IR drop and power
-----------------

Between R3 and R4 the grid gained M5 straps every 21 mesh periods instead of
28, and the macro grids were tied to M8. The commit that made this change
gives the drop as falling from 2.43% to 1.08% on VDD and from 2.83% to 1.16%
on VSS. No report or log of those figures survives, and no run has
reproduced them. The first surviving figures of this grid are R4's::

    PASS  drop/VDD: 1.1336 % (at most 2), 7.93 mV at macro_clock_buffer_31 (138.024, 119.07)
    PASS  drop/VSS: 1.4767 % (at most 2), 10.3 mV at hold12231 (157.896, 118.8)
          note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 132 points of power.sources

R4 fed both rails at the same heights (y = 10, 30, ... 110 um on every M9
strap) and left the easternmost VDD strap (x = 239.36 um) unfed. No pattern
of chip straps gives that feed, so R4's figures hold for it alone. The feed
has since been changed to the chip's straps, and the drop under that feed is
first measured in the next run.

The power check measured 76.2 mW on the workload run (func, TT), with
activity from a run without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Macros (1.5 mW each as stated, estimate)
     - 36.0
   * - Registers
     - 24.2
   * - Clock tree
     - 9.8
   * - Other logic
     - 6.2
   * - Total
     - 76.2

The project's own checks
------------------------

The clock-tree check timed the final layout with its SPEF in each mode at
each corner, without the OCV derates. Its skew is the spread of the clock
arrival over every register and macro clock pin of the domain, and its
insertion delay runs from the block's pin, controller included. Every line
passed the limits of 380 ps insertion and 60 ps skew. The SDC of R4 set no
clock-path transition limit, so the slew was reported and not judged.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - mclk insertion (ps)
     - mclk skew (ps)
     - mclk slew (ps)
     - fclk insertion (ps)
     - fclk skew (ps)
     - fclk slew (ps)
   * - func
     - SS
     - 281.1
     - 27.0
     - 65.4
     - 276.9
     - 29.2
     - 101.5
   * - func
     - TT
     - 210.2
     - 25.1
     - 54.0
     - 212.8
     - 26.5
     - 88.6
   * - func
     - FF
     - 171.8
     - 24.3
     - 50.7
     - 179.1
     - 26.6
     - 85.9
   * - shift (tclk)
     - SS
     - 335.2
     - 27.0
     - 69.0
     - 343.8
     - 29.2
     - 101.5
   * - shift (tclk)
     - TT
     - 248.7
     - 25.0
     - 54.0
     - 263.3
     - 26.5
     - 88.6
   * - shift (tclk)
     - FF
     - 202.1
     - 24.4
     - 50.7
     - 220.5
     - 26.6
     - 85.9
   * - capture
     - SS
     - 281.1
     - 27.0
     - 65.4
     - 276.9
     - 29.2
     - 101.5
   * - capture
     - TT
     - 210.2
     - 25.1
     - 54.0
     - 212.8
     - 26.5
     - 88.6
   * - capture
     - FF
     - 171.8
     - 24.3
     - 50.7
     - 179.1
     - 26.6
     - 85.9

At SS the worst slew of both trees exceeds the 60 ps clock-path limit that
the SDC has carried since R4. The worst fclk slew is at the input of
macro_clock_buffer_42 in every mode and corner. The sign-off clocks check
measures slew at the register clock pins only, at TT, and found at most
42.5 ps there. Report lines at SS::

    PASS  mclk func    SS: 12089 registers and 24 macros on mclk, insertion 281.1 ps (limit 380; 77.4 to the controller output), skew 27.0 ps (limit 60), slew max 65.4 ps (the SDC sets no clock-path limit)
    PASS  fclk func    SS: 3470 registers and 20 macros on fclk, insertion 276.9 ps (limit 380; 77.3 to the controller output), skew 29.2 ps (limit 60), slew max 101.5 ps (the SDC sets no clock-path limit)
    PASS  mclk shift   SS: 12089 registers and 24 macros on tclk, insertion 335.2 ps (limit 380; 131.5 to the controller output), skew 27.0 ps (limit 60), slew max 69.0 ps (the SDC sets no clock-path limit)
    PASS  fclk shift   SS: 3470 registers and 20 macros on tclk, insertion 343.8 ps (limit 380; 144.1 to the controller output), skew 29.2 ps (limit 60), slew max 101.5 ps (the SDC sets no clock-path limit)
    PASS  mclk capture SS: 12089 registers and 24 macros on mclk, insertion 281.1 ps (limit 380; 77.4 to the controller output), skew 27.0 ps (limit 60), slew max 65.4 ps (the SDC sets no clock-path limit)
    PASS  fclk capture SS: 3470 registers and 20 macros on fclk, insertion 276.9 ps (limit 380; 77.3 to the controller output), skew 29.2 ps (limit 60), slew max 101.5 ps (the SDC sets no clock-path limit)
    CLOCK_TREE PASS

The other checks, one line or a few each::

    PASS  SLVT 4523 of 83104 standard cells = 5.4% (limit 25%; 91262 tap, fill and decap cells aside)
          utilization           64.9% of the core in standard cells and macros, 95.7% with taps, fill and decap
    2342 shift cycles, 21770 output bits checked, 0 errors, simulation 14 s
    SCAN_SHIFT PASS
    READ_LATENCY 4
    checked 2001 mclk cycles, 236 requests sent, 0 cycles with an unknown output
    XCHECK PASS

The clock controller simulation ran on the RTL and on each controller cut
out of the routed netlist, all without delays. The netlist runs gave these
counts for both cuts (the RTL differs only in 1,090,234 mclk phases)::

    CLOCKSIM PASS mclk: 17344 cases, 1090228 phases, 8672 capture requests, 0 runts, 0 malformed, 0 unknown, 0 count errors, 0 settle errors, settled after 6,4,4 cycles (func,shift,capture)
                  fclk: 17152 cases, 1181770 phases, 8576 capture requests, 0 runts, 0 malformed, 0 unknown, 0 count errors, 0 settle errors, settled after 6,4,4 cycles (func,shift,capture)

The scan shift simulation passed all 16 chains (15,718 flops) of the final
netlist, also without delays. The hand-off views of R4 were written, and the
handoff target only checks that each view is there. None of these checks
simulates the netlist with routed delays.

RTL freeze
----------

The RTL is frozen at commit 233b179. The outline for 62% utilization at the
floorplan, from the frozen netlist of 73,010 synthesized cells, is a die of
242.244 x 123.390 um (29,890.5 um2) and a core of 237.924 x 119.070 um
(28,329.6 um2). After the freeze every RTL change names its reason in its
commit.

After R4 the die was widened by 0.028 um to 242.272 um (29,894 um2), so
that its width lies on the M7 track grid, with the core unchanged and the
extra width in the east margin. No run has yet been made on that outline.
