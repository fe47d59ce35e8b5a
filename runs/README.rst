Runs
====

Every run that decided something, in order. Figures are at SS with 5% OCV
and the clock uncertainty; WNS and TNS are setup on mclk and fclk (the worse
of the two first), hold is the worst hold slack where it was measured.
Placed figures use ideal clocks. The records below the table give the paths
or report lines, the cause and the fix.

Reports survive for R4, R7 and the release run of release 1.1: the
sign-off report, the logs of the flow and the outputs of the project's own
checks. For R5b and R6 only the logs of the flow and of the own checks and
the sign-off command's summary survive; their sign-off reports and
databases were deleted for disk space during R10. For R8a and R8, which
built no layout, the sign-off report survives. For R9 the logs of the flow,
the own checks and the reports of its sign-off slack and electrical run and
of its whole sign-off run survive; for R9a to R9k, the logs of the flow.
For R10 and R11 the logs of the flow, the own checks and the reports of
their whole sign-off runs survive, and for R12 its sign-off report; for R10a to R10h, the logs of the runs. The figures of S1 to R3 are as first
written in their records, and no report remains to check them against. The
layouts of R7 and of a clean-checkout CI run of commit ca9690b gave the same
final DEF, byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - S1 first synthesis, QUEUE_DEPTH 40
     - synthesis
     - -180.8 (estimate)
     - not read
     - not measured
     - none
     - none
     - 117,013 cells, 22,291 um2
   * - S2 depth sweep
     - synthesis
     - +1 (estimate)
     - 0
     - not measured
     - none
     - none
     - 69,753 cells at depth 24
   * - P1 placement, depth 40
     - placement
     - mclk -33.9, fclk -7.4
     - -199.8, -14.2
     - not measured
     - not run
     - not run
     - 98,290 cells, 64%
   * - P2 placement, depth 24
     - placement
     - mclk -51.5, fclk +38.3
     - -321.8, 0
     - not measured
     - not run
     - not run
     - 17,611 um2, 64%
   * - P3 RTL timing, depth 24
     - placement
     - mclk +39.4, fclk +48.3
     - 0
     - not measured
     - not run
     - not run
     - 71,178 synthesized cells
   * - R1 first route and whole sign-off
     - GDS, SIGNOFF FAIL
     - +38.7 (sign-off)
     - 0
     - -65.1 (shift)
     - 19 edges over the derated capacity, none over the real one
     - router 0, deck 254 in 2 rules
     - 78,904 placed cells, 65%
   * - R3 route after the fixes of R1
     - GDS, seven checks
     - +38.2 (sign-off)
     - 0
     - +9.1
     - 4 edges over the derated capacity, none over the real one
     - router 0, deck 0 beyond the stock rules
     - 81,256 placed cells, 65%
   * - R4 RTL freeze, whole sign-off
     - GDS, SIGNOFF OPEN
     - +2.8 (sign-off)
     - 0
     - +9.3
     - 18 edges over the derated capacity, detailed routing clean
     - router 0, deck 0 beyond the stock rules
     - 83,104 placed cells, 65%
   * - R5a fixes of the review of R4, judged at global route and by sign-off
       slack and electrical
     - GDS, two checks
     - +22.3 (sign-off)
     - 0
     - +9.6
     - none
     - router 0
     - 70% routed before fill
   * - R5b scan port buffers at their pins, repairs 10% inside the limits;
       whole sign-off stopped in the clocks audit
     - GDS, 24 checks reported, electrical failed
     - +28.4 (sign-off)
     - 0
     - +9.3
     - 1 edge one track over
     - router 0, deck 0 beyond the stock rules
     - 70% routed before fill
   * - R6 repair of the static test_mode nets; whole sign-off
     - GDS, SIGNOFF OPEN, 29 checks passed, mutants open
     - +28.2 (sign-off)
     - 0
     - +9.2
     - 1 edge one track over
     - router 0, deck 0 beyond the stock rules
     - 100,658 placed cells, 69.8%
   * - R7 tclk rebuilt as one trunk after the tree; whole sign-off
     - GDS, SIGNOFF OPEN, 29 checks passed, mutants open
     - +43.5 (sign-off)
     - 0
     - +9.0
     - 5 edges one track over
     - router 0, deck 0 beyond the stock rules
     - 100,376 placed cells, 69.7%
   * - Release 1.0, make signoff from a clean checkout of f3eea4e
     - GDS, SIGNOFF OPEN, 30 checks passed, mutants open
     - +43.5 (sign-off)
     - 0
     - +9.0
     - 5 edges one track over
     - router 0, deck 0 beyond the stock rules
     - 100,376 placed cells, 69.7%
   * - R8a testbench step for write-data beats without a credit; lock,
       design, bench, coverage, mutants and gatesim on 0454e1d with R7's
       layout
     - function checks only: 6 passed, mutants 26 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - as R7
   * - Release 1.1, make signoff from a clean checkout of 1c04eda
     - GDS, SIGNOFF PASS, 31 checks passed, none open
     - +43.5 (sign-off)
     - 0
     - +9.0
     - 5 edges one track over
     - router 0, deck 0 beyond the stock rules
     - 100,376 placed cells, 69.7%
   * - R8 signoff run --release on a9ba285 with R7's layout
     - release bars, SIGNOFF PASS, 31 checks passed, none open
     - +43.5 (sign-off)
     - 0
     - +9.0
     - as R7
     - as R7
     - as R7

   * - R9a to R9k one flow setting each, from R7's netlist and floorplan
       at 4 threads (record R9)
     - placement or the tree
     - see record R9
     - not read
     - not measured
     - not run
     - not run
     - 84,179 to 92,370 placed cells
   * - R9 placement buffering not kept, setup by sizing, fclk floorplan,
       clock slew repair; sign-off slack and electrical, then a whole
       sign-off run
     - GDS; slack and electrical passed; the whole run SIGNOFF FAIL on the
       project's fault capture_setup_miss alone (29 passed)
     - +24.7 (sign-off)
     - 0
     - +8.0
     - 3 edges one track over
     - router 0
     - 89,708 placed cells, 69.6%
   * - R10a to R10h placement repair on R9's global placement, one change
       each (record R10)
     - placement
     - not read
     - not read
     - not measured
     - not run
     - not run
     - 8,184 to 9,684 repair buffers
   * - R10 macro input groups, tie groups, scan enable tree by location;
       whole sign-off run with --record
     - GDS; SIGNOFF PASS, 30 passed, none open
     - +32.4 (sign-off)
     - 0
     - +6.6
     - 4 edges one track over
     - router 0, sign-off 0
     - 87,439 placed cells, 69.4%; 79.06 mW
   * - R11 make signoff from a clean checkout of 5d88f8e (record R10)
     - GDS; SIGNOFF PASS, 31 passed, record 19 of 19; own checks and
       demonstrations passed
     - +32.4 (sign-off)
     - 0
     - +6.6
     - as R10
     - as R10
     - as R10 (same final DEF)
   * - R10 power attempts: power recovery on the global routes, and
       placement and repair priced for power (record R10)
     - global route; GDS
     - +10.9 (flow, priced run)
     - 0
     - not measured
     - not read
     - not run
     - 79.43 and 79.65 mW estimated, against 79.63 for R10
   * - R12 signoff run --release on ed7986b with R10's layout (record
       Release 1.2)
     - release bars, SIGNOFF PASS, 31 checks passed, none open
     - +32.4 (sign-off)
     - 0
     - +6.6
     - as R10
     - as R10
     - as R10
   * - G1 first clock-gated layout, ``ICGx8DC`` gates (record R13)
     - GDS; sign-off slack, electrical and power
     - +35.1 (sign-off)
     - 0
     - -8.5 (FF, macro address)
     - not read
     - not read
     - 77,273 placed cells; 71.69 mW; one output pin at 101.6 ps
   * - G2 plain gates of up to 10 registers, ingress slot lists gated
       (record R13)
     - GDS; sign-off slack, electrical and power
     - +13.6 (sign-off, mesh write data)
     - 0
     - +0.7
     - not read
     - not read
     - 75,539 placed cells; 67.51 mW; one output pin at 103.0 ps
   * - G3 levels above the leaves sized up (record R13)
     - GDS; routed tree read only
     - not measured
     - not measured
     - not measured
     - not read
     - not read
     - not read
   * - R13 whole sign-off run with --record on layout G4 (SLVT gates,
       output buffers at their pins), whose outline had shrunk with the
       synthesized area (record R13)
     - whole sign-off, SIGNOFF FAIL (rtl, IR), 28 checks passed
     - +5.2 (sign-off)
     - 0
     - +6.1
     - not read
     - sign-off drc passed
     - 75,845 placed cells; die 234.848 x 119.610 um; 68.64 mW
   * - G5 to G7 the released outline held, the gated arrays packed, the
       tree passes mended (record R13)
     - GDS; sign-off slack, electrical, power and IR; own checks
     - +8.1 (sign-off)
     - 0
     - +8.3
     - not read
     - not read
     - 76,371 placed cells; 67.90 mW; G6: +8.9 ps, +7.4 ps, 77,419 cells, 68.33 mW; G7 in record R13
   * - G8 to G14 tree passes that no longer stall, a trunk buffer at each
       root, routed setup by threshold swaps, on the RTL of cadc565 (record
       R14)
     - GDS; own clock-tree check on G8, G9 and G12
     - +2.4 (G14, flow)
     - 0
     - +8.3
     - not read
     - router DRC 0 on G8
     - G12: mclk skew 54.0 ps, insertion 374.6 ps in shift
   * - I1 to I4 the mended RTL; I2 whole sign-off run with --record (record
       R14)
     - I2: whole sign-off, SIGNOFF FAIL (ir, faults), 28 checks passed
     - +12.6 (I2, sign-off)
     - 0
     - +7.4
     - not read
     - sign-off drc passed (I2)
     - I2: 67.975 mW; VSS drop 2.34%
   * - R14 whole sign-off run with --record on the mended RTL (record R14)
     - whole sign-off, SIGNOFF PASS, 30 checks passed, none open; own
       checks passed but equivalence-final (INCONCLUSIVE)
     - +15.3 (sign-off)
     - 0
     - +7.3
     - not read
     - sign-off drc passed; router DRC 0
     - 75,589 placed cells; 68.39 mW; VSS drop 1.73%
   * - B1 the RTL with batch writes and refresh kept through an mclk reset,
       on R14's flow (record R15)
     - GDS; sign-off slack and electrical; own clock-tree check
     - +14.0 (sign-off)
     - 0
     - +5.8
     - not read
     - router DRC 0
     - 77,385 placed cells; mclk skew 62.5 ps, shift insertion 382.0 ps
   * - R15 the latest clock drivers to SLVT on the routed database; whole
       sign-off run with --record (record R15)
     - whole sign-off, SIGNOFF FAIL (mutants, 24 of
       30), 29 checks passed; own checks passed but equivalence-final
       (INCONCLUSIVE)
     - +14.0 (sign-off)
     - 0
     - +5.8
     - not read
     - sign-off drc passed; router DRC 0
     - 77,385 placed cells; 68.70 mW; mclk skew 54.4 ps
   * - R15f function checks with the full-queue steps of fa1102e (record R15)
     - lock, design, bench, coverage, mutants: passed, mutants 27 of 30
     - not run
     - not run
     - not run
     - not run
     - not run
     - RTL of R15
   * - R16 whole sign-off run with --record on layout R15 and the testbench
       of fa1102e (record R15)
     - whole sign-off, SIGNOFF PASS, 30 checks passed, none open; mutants
       27 of 30
     - +14.0 (sign-off)
     - 0
     - +5.8
     - not read
     - sign-off drc passed
     - layout R15; figures equal to R15's

Records: `first synthesis and queue depth <01-synthesis-and-depth.rst>`_,
`placed timing <02-placed-timing.rst>`_, `first route and sign-off
<03-first-route-and-signoff.rst>`_, `RTL freeze and whole sign-off
<04-rtl-freeze-and-signoff.rst>`_, `closure after the review of R4
<05-closure.rst>`_, `release 1.0 <06-release.rst>`_, `release 1.1 <07-release-1.1.rst>`_, `cell and power
recovery <08-cell-recovery.rst>`_, `second attempt at the cell and power targets
<09-cell-recovery-2.rst>`_, `release 1.2 <10-release-1.2.rst>`_, `activity and break-even of the
load-enabled registers <11-gating-activity.rst>`_, `clock-gated layout
<12-gated-layout.rst>`_, `defects found through the ports and their layout
<13-defect-mends.rst>`_, `batch writes and refresh through an mclk reset
<14-batch-writes.rst>`_. ``signoff.csv`` is written by the sign-off command's
``--record`` option, last in run R16.
