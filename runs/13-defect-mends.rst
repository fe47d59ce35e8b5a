Defects found through the ports, and their layout: run R14
==========================================================

Simulation of main (commit cadc565, release 1.2's design with the clock
gates of release 1.3) through its ports, at queue depths 24 and 48, found
the defects of review rows D-1 to D-9. Each was present in release 1.2 too.
This record covers the tests that were added first, the RTL mends, the flow
changes that the gated tree still needed, the layouts G8 to G14 on the
unmended RTL, and the layout R14 of the mended RTL with its whole sign-off
run.

Tests first
-----------

The testbench took the rules before the RTL changed (commit 3064de0). Its
decoder, checker and DRAM model follow the JESD79-5 truth table, the checker
holds tRFC across an mclk reset and the refresh rate through fclk resets,
and the scoreboard owes the older starved offer its RD or WR within a row
cycle in every run. New steps in the hazards, drain, starve, refresh and
full runs provoke each report, and the bench keeps its twelve runs. On the
RTL of cadc565 every run failed on the PREab encoding::

    ERROR DFI PREpb with p0 14'h201b p1 14'h0000: CA[4:0] 11011 is PREpb of
    bank 0 of group 0, CA13 set (PREab is 01011 with CA10 low)

With the encoding alone mended, each step failed for its own defect, among
them::

    ERROR PREab to rank 1 280 cycles after its REFab ... tRFC needs 354
    ERROR rank 0: 0 REFab in 2400 mclk cycles with fclk_rst_n held low
    starved write tag 344 ... no WR within the row cycle of 182 (STARVE_AGE 1024)
    R, R, W, R to one line: 20 of 40 reads to other banks took longer than
      482 mclk cycles ..., the slowest 1099
    read-return credits withheld: no WR for 3000 mclk cycles while 24 writes
      with their data wait
    WR to line 01702c2 ... slice 0 does not carry the data of tag 4 (its first
      word is that of word 10 of tag 4)

The eleven four-state runs of ``make command-path`` (tests/command_path)
drive the same cases through the ports; each failed on the RTL of cadc565
and passes on the mended RTL. The Murphi ordering model gained the new rules
with three configurations and three broken variants, and all 26 runs ended
as they must (about 8.5 minutes).

Mends
-----

Commit 2f5eed4 mends the command encoding (D-1), keeps the T_RFC count
through an mclk reset unless ``dfi_init_complete`` is low (D-2), runs
refresh through an fclk reset and its guard (D-3), holds every other entry
at every bank for the kept starved entry and offers a starved read only
while the read buffer has room (D-4), promotes every read of a queued
write's dependency chain (D-5), leaves reads that cannot issue out of the
drain rules (D-6) and takes a write-data beat in the cycle after its
request (D-7). The specification and interface state the new rules. On the
mended RTL the bench passes twelve of twelve runs in 21.5 s, the workload
still at 4.000 mclk a line.

The row predictors do not choose write-drain batches (D-8). That function
of the requirements is not built, and the README lists it as a missed
target.

Flow
----

Layout G7 of record R13 had stalled in the tree passes: a net waited for
its driver's net whenever that was slow, and the root buffer, fed by the
controller's output gate, could never change, so every net below it waited.
The layouts G8 to G14 mended that on the RTL of cadc565, each judged on the
routed slack check and the own clock-tree check on the hand-off parasitics.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Layout
     - Change
     - Result
   * - G8
     - A net waits only for a driver that a pass can still change
     - 5 nets over 45 ps after 12 passes. Setup +13.7 ps, hold +8.5 ps at FF
       in shift. Tree FAIL: seven copies of one second-level buffer on the
       root net, 87.8 ps there, mclk skew 62.1 ps
   * - G9, G10
     - No copy goes on a slow net; the root may split once
     - 46 nets left over 45 ps. Setup +5.3 ps. Tree FAIL: 70 pins over
       60 ps (92.0 ps), mclk skew 60.9 ps
   * - G11
     - A copy only on a net under 50 ps at placement, 49 ps on the global
       routes
     - 25 nets left over 45 ps, the root net over 50 ps; not read further
   * - G12
     - A trunk buffer beside each controller's output gate takes the wire
       to the root (the gate's net read 52 ps there)
     - 7 nets over 45 ps. Tree PASS: mclk skew 54.0 ps, insertion 374.6 ps
       in shift at SS, no pin over 60 ps. Setup -0.5 ps on the port path
       mesh_wdata_data[267], padded with four hold cells for clock arrivals
       that later moved (hold there +53 ps at FF)
   * - G13
     - Routed setup misses take threshold swaps alone
     - No change: the repair read the port budgets of constraints read
       before the wires
   * - G14
     - The routed repair reads the constraints again in every mode
     - Setup +2.4 ps, hold +8.3 ps at FF; the pending hold row of G7 is
       removed

The mended RTL then took four more layouts before R14.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Layout
     - Change
     - Result
   * - I1
     - The mended RTL on G14's flow
     - Routed setup +7.1 ps, hold +4.8 ps. Tree PASS: mclk skew 44.2 ps,
       insertion 353.8 ps in shift at SS. Sign-off slack (54 of 54),
       electrical (28 of 28) and power (5 of 5) passed. Floorplan check
       FAIL: the register of ``mesh_link_up`` 52.4 um from its pin
   * - I2
     - The box of the mesh control pins' registers split at its middle,
       each register in the half on the side of its pins (the pins spread
       19.7 um, wider than the 11.8 um box, so a register could lie 54 um
       from an outer pin)
     - Floorplan check PASS (45.8 um at most). Tree PASS (mclk skew
       45.9 ps). Whole sign-off run with --record: SIGNOFF FAIL, 28 passed;
       ir failed (VSS 2.34%, 16.4 mV, at three BUFx16f macro clock buffers
       side by side on one rail at a channel's east edge) and faults
       errored (capture_setup_miss: its command failed without the fault,
       since the placed design read -152 ps)
   * - I3
     - Macro clock buffers keep the size of the leaf buffer beside them
     - Tree PASS, but macro clock pins at up to 58.3 ps of the 60 ps
       limit (mclk skew 50.0 ps). IR VSS 2.28% (15.9 mV) at the same
       place (sign-off ir, slack and electrical alone); placed setup still
       -152 ps, because the repair after placement took its moves back
       (-159 ps), while a fresh session on its result closed setup
   * - I4
     - Padding of 20 sites on both sides of each macro clock buffer; a
       second repair round in the same step
     - Placed setup -39.2 ps
   * - R14
     - The second round moves to the legal placement, after detailed
       placement
     - Placed setup +14.4 ps; routed +9.8 ps setup, +7.3 ps hold at FF;
       floorplan check PASS

Utilization
-----------

The floorplan check is two-sided again (commit cf94c94). R14's cells after
the scan swap and its macros fill 58.2% of the core, which is release 1.2's,
held for the chip's floorplan, straps and mesh tracks. The figure stands as
the pending row ``floorplan-utilization``, which the check holds to within
half a point, and 57% is the floor.

Layout R14
----------

Layout R14 holds 75,589 placed standard cells (57,598 from synthesis), 6.7%
of them SLVT, and fills 66.4% of the core before fill. The flow's own routed
timing read +9.8 ps setup and +7.3 ps hold at FF, with no router DRC.

The whole sign-off run with ``--record`` on R14 (commit 9d1eb5c with the
hand-off views of f729bb9; 17 figures written to ``signoff.csv``)::

    PASS  electrical   28 of 28 items passed, 797 s
    PASS  slack        54 of 54 items passed, 806 s
    PASS  power        5 of 5 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 1651 s
    PASS  mutants      2 of 2 items passed, 2358 s
    PASS  faults       5 of 5 items passed, 21 s
    figures: ... power_mw=68.389 period_ns=0.833 setup_slack_ns=0.015343
      hold_slack_ns=0.007297 ...
    SIGNOFF PASS hooghly_mcs: 30 passed; not applicable: frozen, antenna,
      levels, record

IR drop read 1.18% on VDD and 1.73% on VSS (2.34% on I2). The mutant draw
was caught 27 of 30 and 17 of 20 in control logic. The survivors are 5, 9
and 17, as before, and control 95, 96 and 105. Survivor 105 is new: it takes
away rank 1's urgent refresh winning a tie with rank 0, the case that the
refresh run's reworked step no longer reaches, and no better test was
written for it.

The own checks on the same layout, each as ``make signoff`` runs it, all
passed but one: clock tree (mclk skew 58.7 ps and fclk 39.1 ps at SS,
insertion 359.8 ps and 360.7 ps in shift at SS, clock slew 57.9 ps at most,
at macro clock buffers), SLVT share, layout area, scan shift through all 16
chains, scan capture, clock controllers on RTL, netlist and routed delays,
read latency (4 mclk), X check, command-path runs, gate race, and every
demonstration. ``make equivalence-final`` ended ``Verdict: INCONCLUSIVE
(exit 2): no-proof no relation between the registers was found`` after
about 10 minutes, and stays a failing own check. The floorplan check, the
placed and routed slack checks, router DRC and the early sign-off passed as
in CI. CI's script on a clean clone of commit b944ea1, with an empty HOME,
passed (``make test``: function checks, flow, placed and routed slack,
router DRC, floorplan check, early sign-off, scan shift), and its final DEF
equals R14's byte for byte.

What was not done
-----------------

``make equivalence-frozen`` no longer runs among the own checks, since the
mends change the function on purpose. It runs at commit da0a38c. The
testbench's refresh step no longer reaches the case in which both ranks are
ready to refresh in the same cycle with rank 1 urgent; the step checks that
an urgent refresh goes ahead of a write stream instead. The starvation
bound's 32-cycle allowance is a judgement, and one run's starved write was 2
cycles over its bound before the mend. After scan test an mclk reset with
``dfi_init_complete`` high would keep scan data in the T_RFC counts and
could hold a rank for up to 65,535 cycles (integration notes, section DFI
and PHY).
