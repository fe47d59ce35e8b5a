First route and sign-off
========================

Run R1 took the depth-24 netlist through the clock tree, global and detailed
routing, fill and the GDS merge, then one whole sign-off run in the three
modes at SS, TT and FF. Run R3 rebuilt the layout with the fixes below from a
new netlist and repeated seven checks. Commands: ``make finish``, then
``signoff run signoff/hooghly_mcs.toml -j 8 --out build/signoff/full`` (R1)
and ``--only slack,electrical,clocks,ir,drc,structure,equiv`` (R3).

::

    | figure                   | run 1                    | run 3                       |
    |--------------------------|--------------------------|-----------------------------|
    | hold, sign-off           | -65.1 ps (shift, SS)     | met in every mode and corner |
    | setup, sign-off          | +38.7 ps                 | met in every mode            |
    | structure, equiv         | fail (tie net name)      | pass                        |
    | electrical               | 10 scan inputs unbuffered | pass                       |
    | deck DRC (sampled)       | 254 markers, 2 rules     | 0 beyond the stock rules    |
    | IR drop VDD / VSS        | 11.4% / 11.9%            | 2.44% / 2.63% (limit 2%)    |
    | global route overflow    | 19 edges over derated capacity | 4 edges over derated capacity (0.2), all with free tracks |
    | router DRC               | 0                        | 0                           |
    | placed cells / SLVT      | 78,904 / 4.1%            | 81,256 / 6.0%               |
    | clock tree (builder, SS) | 266-275 ps, skew 9 ps    | 264-272 ps, skew 8 ps       |
    | clocks, sign-off         | slew 106 ps at TT, fclk port skew 47 ps | pass: slew 42.6 ps, skew 28 ps, mean arrival mclk 257 ps and fclk 252 ps at SS |
    | sign-off time (7 checks) | -                        | 39 min, mostly the clocks audit |

Report lines of R1::

    FAIL  slack        51 of 54 items passed
            fail hold/shift/SS: -0.065148 ns (at least 0), test_scan_in[15] to u_apb_registers.read_data_q[31]$_DFF_P_/SI
    FAIL  clocks       22 of 27 items passed
            fail slew/func/TT: 106.04 ps (at most 60), 1323 of 15189 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 11.367 % (at most 2), 79.6 mV at u_read_buffer.g_macro[9].u_regfile.u_macro (232.232, 16.08)
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.038653 hold_slack_ns=-0.065148 power_mw=230.68 cell_area_um2=11758 core_area_um2=27513

Causes and fixes:

- Hold in shift mode missed by 65 ps from test_scan_in to the first flop of
  each chain, because the flow repaired hold in the functional mode only.
  From the clock tree on, the flow now times all three modes at the slow and
  fast corners and repairs in all of them, and each scan input has a port
  buffer.
- Clock slew at TT reached 106 ps on the leaves that also carried a macro
  clock pin (a macro's clock pin loads a leaf like 40 flops). Each macro
  clock pin now has a buffer of its own beside the nearest leaf buffer. The
  fclk port skew of 47 ps sat on one of those leaves.
- The deck found M6 landings too tall (M6.W.2) and a missing M7 enclosure
  (V7.M7.EN.1) on every M5 to M8 supply via stack. The connection is now
  held to six rows of cuts.
- IR drop was 11.4% on VDD and 11.9% on VSS. Of 231 mW, 156 mW came from
  the kit's placeholder macro views on top of the 1.5 mW a macro that the
  specification gives, and most of the drop lay in the M9 straps between feed
  points. Sign-off now reads macro views without their own power, the M9
  straps stand 10.8 um apart instead of 21.6, and the feed points are every
  20 um along each strap. In R3 the drop is 2.44% on VDD and 2.63% on VSS,
  still over the 2% limit, at the north-east corner beyond the last feed row.
- A tie net that kept the name test_scan_out[0] after stitching read as a
  second driver of the port. It failed structure, equivalence and every
  gate-level run of the final netlist (a chip select on p1 at 5.2 ns). The
  stitch script now renames such a net.
- The rtl check failed because the RTL changed after the netlist was
  synthesized; the floorplan now waits for synthesis.
- bench, coverage, mutants, gate-level simulation of test=full and the
  throughput goal (4.005 mclk a line) fail on the RTL itself and are listed
  in the pending list.

Not run on the R3 layout: gatesim, crossings, rtl, power and lvs. The
figures of the IR drop and of power rest on the macros' typical views and the
specification's 1.5 mW a macro, so they are estimates.

No report or log of R1 or R3 survives. The figures in this record are as
first written down, and none of them can be checked against a report. This
record gives no figure of the project's own clock-tree check for either run.
