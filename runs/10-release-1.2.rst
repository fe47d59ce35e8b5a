Release 1.2
===========

Release 1.2 carries the cell and power recovery of runs R9 and R10 on the
RTL frozen at commit 233b179, with the testbench as locked and
``QUEUE_DEPTH`` at 24. It is commit ed7986b of the main branch, which no tag
names. Its inputs to the layout and to the sign-off (RTL, testbench,
constraints, flow, scripts, hand-off views, configuration and the empty
pending list) are those of commit 5d88f8e; the four commits between them
change only the README, the run records and the tools notes.

make signoff from a clean checkout: run R11
-------------------------------------------

R11 (record R10, section make signoff from a clean checkout) cloned commit
5d88f8e into an empty folder and ran ``make signoff`` there: synthesis, the
flow to GDS, the hand-off views, the whole sign-off run and the project's
own checks with their demonstrations, in 108 minutes. It rebuilt R10's final
DEF byte for byte (md5 59c295e4...) and gave::

    SIGNOFF PASS hooghly_mcs: 31 passed; not applicable: frozen, antenna, levels

with the record check finding the 19 recorded figures equal to R10's, and
every own check and demonstration passed.

Release bars: run R12
---------------------

R12 is ``signoff run signoff/hooghly_mcs.toml --release -j 8`` (sign-off
command 1.6d, as in R10 and R11) on the main working copy at commit ed7986b,
with R10's layout and hand-off views (the final DEF and GDS whose hashes the
R10 report gives, and the committed LEF and Liberty, equal to the rebuilt
ones), alone on the machine, in 110 minutes. The release bars fail any open
item. It reported::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      10 of 10 items passed, 32 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 76 s
    PASS  size         2 of 2 items passed, 86 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  grid         7 of 7 items passed, 109 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  crossings    13 of 13 items passed, 288 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  lvs          7 of 7 items passed, 547 s
    PASS  macros       11 of 11 items passed, 721 s
    PASS  bench        18 of 18 items passed, 1347 s
    PASS  rtl          6 of 6 items passed, 1578 s
    PASS  routing      6 of 6 items passed, 1660 s
    PASS  power        5 of 5 items passed, 1678 s
    PASS  coverage     3 of 3 items passed, 1805 s
    PASS  parasitics   3 of 3 items passed, 1814 s
    PASS  electrical   28 of 28 items passed, 1814 s
    PASS  slack        54 of 54 items passed, 1822 s
    PASS  corners      14 of 14 items passed, 1822 s
    PASS  gatesim      24 of 24 items passed, 2116 s
    PASS  ir           2 of 2 items passed, 2269 s
    PASS  drc          3 of 3 items passed, 2278 s
    PASS  mutants      2 of 2 items passed, 2708 s
    PASS  clocks       27 of 27 items passed, 6503 s
    PASS  exceptions   3 of 3 items passed, 6504 s
    PASS  sdc          32 of 32 items passed, 6510 s
    PASS  constrained  26 of 26 items passed, 6552 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 47 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hooghly_mcs: 31 passed; not applicable: frozen, antenna, levels

The release report (``report.json``) states ``release: true``, verdict PASS
and no check left unrun. The record check found the 19 recorded figures
equal to R10's in ``runs/signoff.csv``, among them setup +32.4 ps, hold +6.6
ps, 79.06 mW, cell area 13,565 um2, die area 29,894 um2, wire length 615,645
um and 73,198 cells from synthesis; its report gives 87,439 placed cells, as
R10's. The clocks check took 6,503 s of the 110 minutes. Mutants: 86.7%
caught (26 of 30) and 90% in the control logic (18 of 20); the survivors are
those of R10 (5, 8, 11 and 15 of the whole draw, 96 and 97 of the control
draw).

CI on a clean checkout
----------------------

A clone of commit b48b9de (the release entry of the README and this
record, on the release commit) ran ``.ci/run`` with an empty HOME in 36
minutes and passed: lock, design, bench, coverage and mutants, the flow to
GDS with the same final DEF as R10 (md5 59c295e4...), the placed and routed
slack, router DRC, floorplan, early sign-off, equivalence and scan shift
checks. The later commits change only the run records and the review table.

Targets of the recovery against the release
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (release 1.1)
     - Target
     - Release 1.2
     - Run
   * - Placed standard cells (taps and fill aside)
     - 100,376
     - at most 89,000
     - 87,439, met
     - R10, own layout-area check; R11 the same
   * - Power on the workload, func at TT (estimate)
     - 78.57 mW
     - at most 77.0 mW
     - 79.06 mW, missed after three attempts (record R10, section Power)
     - R10, sign-off power; R11 and R12 the same
   * - Setup at SS, every mode
     - +43.5 ps
     - at least +20 ps
     - +32.4 ps (func and capture), +257.0 ps (shift), met
     - R10, sign-off slack; R11 and R12 the same
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, same limits, every mode and corner
     - SIGNOFF PASS in R10 (whole run), R11 (make signoff from a clean
       checkout) and R12 (release bars), met
     - R10, R11, R12
   * - Own checks (skew, insertion, clock slew of every tree, SLVT, IR)
     - pass
     - pass
     - pass: skew 40.5 / 27.1 ps, insertion 371.8 ps at most (shift,
       mclk, budget 380), clock slew 58.5 ps at most on every tree, SLVT
       7.3%, IR 1.39% / 1.56%
     - R10 and R11

The hold, electrical, clock, IR and power figures of R7 and R10 side by
side, with the cells each stage added, stand in record R10 (section
Results); the breakdown of R7 in record R9.

What release 1.2 changes for the chip
-------------------------------------

The hand-off views were rebuilt from R10's layout, and the integration
notes give every change to the chip's view of the block against release 1.1
(Hooghly-MCS integration notes, section Changes in R9 and R10). The outline
and the mesh tracks are those of release 1.1. The fclk pin and the 77
non-data mesh pins moved along the north edge from about x = 56 um to
x = 153 to 173 um, near the fclk registers (review finding E-2), so the pin
table and the LEF changed; the port budgets are unchanged, and the insertion
and boundary timing tables are R10's.

What is open
------------

- The power aim of 77.0 mW is missed at 79.06 mW after three attempts (R9;
  R10; power recovery on R10's global routes and placement and repair priced
  for power, neither kept; record R10, section Power). Registers, clock tree
  and the macros' stated power take 70.9 mW that no setting of placement,
  tree or repair changes; gating the clocks of the 10,830 registers that
  load only when enabled (15.5 mW) is a change of the netlist, which this
  release leaves frozen.
- Weaknesses (record R10): the mclk insertion rose 19 ps over R9, so the
  shift insertion of mclk stands 8.2 ps under its budget. Its cause is
  traced below (section The mclk insertion of R10) and not fixed in this
  release. The worst data transition is 1 ps under its limit.
- R9's fall in mesh input setup slack is traced below (section Mesh input
  setup slack); R10's mesh inputs have more setup slack than R7's.
- Every figure through a macro rests on the macros' typical-only views with
  a 10% derate: setup, hold, IR drop and power are estimates.
- Nothing stands in ``signoff/pending``.

The mclk insertion of R10
-------------------------

The clock paths of R9 and R10 were read in a scratch OpenROAD session from
each run's final DEF and SS parasitics, func mode, without the OCV derates,
as the own clock-tree check reads them. R10's latest mclk sink is the read
clock of write-buffer macro 4, at 302.2 ps; R9's was a register at 283.0 ps,
which R10 clocks at 289.7 ps. The clock path to macro 4's read clock::

                                      R9 cell, delay   R10 cell, delay (ps)
    arrival at the controller output           78.9              78.6
    level 0 of the tree               BUFx16f   41.2   BUFx16f   38.3
    level 2                           BUFx12f   33.6   BUFx16f   32.4
    level 3, clkbuf_3_4_0             BUFx16f   30.6   BUFx8     44.8 (slew 48.9)
    level 5                           BUFx16f   38.8   BUFx16f   43.9
    macro clock buffer 33             BUFx6f    52.1   BUFx8     55.5
    wire to the macro pin                       2.2               8.7
    arrival at the macro pin                  277.4             302.2

At the tree step, R10's tree builder gave four of mclk's six third-level
buffers BUFx8 or BUFx6f, where R9 had BUFx16f and BUFx12f; between the
tree step and global routing the flow's repairs raised three of them from
BUFx6f to BUFx8.
Each such BUFx8 drives about 25 fF in 44 to 45 ps with a slew near 50 ps,
where R9's BUFx16f took 31 ps, and the slower slew also slows the next level.
Every sink behind those four buffers therefore arrives about 10 to 15 ps
later, and the macro read clocks, which hang on the tree through one more
buffer, come last. The tree step's own log agrees (mclk latency 260.6 to
270.9 ps in R9, 268.8 to 277.8 ps in R10). Why the builder chose smaller
buffers there was not traced; sizing the upper levels of the tree up after
it is built is the change for a later layout. The insertion still meets
its budget in every mode (371.8 ps of 380 in shift, at SS).

Mesh input setup slack
----------------------

Record R9 found the setup slack of the mesh inputs about 20 ps lower in R9
than in R7, although the mesh control pins had moved next to their
registers. The worst setup paths from the mesh inputs of R7, R9 and R10
were read in a scratch OpenROAD session from each run's final DEF and SS
parasitics, with the func constraints as written (port drivers and OCV
derates included). Its figures differ by a few ps to 17 ps from record R9's,
which came from a timing session of the router on the hand-off SPEF, so
they are compared only with one another::

    worst setup slack at SS, func     R7       R9       R10
    from the 321 mesh data inputs     +59.6    +41.2    +76.7
    from the 61 mesh control inputs   +82.3    +47.7    +101.4

Each input counts from the reference register at the mean fclk arrival
(Hooghly-MCS integration notes, section Boundary timing) with a smallest
input delay of 0, so the hold repair gives each input path at least the
gap between that register's early arrival and the capturing register's
late arrival, plus the hold time. The worst control input paths::

    R7   mesh_req_write to request_write_q: a port buffer and five
         repeating inverters and buffers (R7's control pins lay up to
         197 um from their registers), 173.0 ps from the pin to D, no
         delay cell
    R9   mesh_req_addr[28] to request_line_q[22]: input buffer (38.0 ps)
         and delay cells HB4, HB2, HB1 (199.3 ps), 244.0 ps from the pin
    R10  mesh_req_addr[30] to request_line_q[24]: input buffer HB1
         (40.5 ps) and delay cells HB4, HB1 (142.7 ps), 186.0 ps from the pin

With the pins within 46 um of their registers in R9, the wire and its
repeaters no longer supplied the hold delay, and the hold repair added delay
cells, which cost far more at SS than the hold check needs at FF; the gap between the reference
register's late arrival and the capturing register's early arrival shrank
only from 45.3 ps to 30.5 ps. In R10 the hold repair left fewer delay cells
on these paths (the worst data and control paths carry four delay cells, R9's
seven and R7's three), and both groups stand above R7. Why R10's repair needed fewer was not traced.
