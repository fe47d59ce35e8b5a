Batch writes and refresh through an mclk reset: runs R15 and R16
================================================================

Simulation of main (commit 4348bb1, the RTL of layout R14) through its ports
found that an mclk reset cleared each rank's refresh interval and owed counts
while the DRAM ran on (review row D-10), and the row predictors still did not
choose write-drain batches (D-8). This record covers the tests written first,
the review of the plan for both changes, the RTL, the layouts B1 and R15 and
the whole sign-off runs R15 and R16 on R15.

Tests first
-----------

The testbench took the rules before the RTL changed. Its checker now carries
each rank's refresh count through an mclk reset during which
``dfi_init_complete`` stays high, and checks that the first command to each
rank after an mclk reset is a PREab to that rank. New steps in the refresh
run pulse ``mclk_rst_n`` for 16 cycles every 2,016 to 4,016 cycles for four
``T_REFI``, reset the block while a read stream keeps rank 0 four refreshes
behind, and hold a reset of ``T_REFI`` - 300 cycles on a rank that owes
five. The drain run starts with three batch-write steps. On the RTL of
4348bb1 they failed::

    ERROR rank 0: 0 REFab in 18720 mclk cycles of mclk resets every 2016 to
      4016 cycles, expected at least 3 (T_REFI 4680)
    ERROR rank 0 owes 5 refreshes (0 issued in the 24046 cycles since cycle
      42441, ...)
    ERROR REFab to rank 0 24452 cycles after the last one, limit 24046
    ERROR the drain issued the ACT of older write 1 (bank group 2) in cycle
      1931, before the batch write's ACT (cycle 1955) and WR (cycle 1959) to
      row 0310 ...

The drain run's two further steps follow the review: a write whose row's
counter reads reach ``KEEP_OPEN_THRESHOLD`` while it waits must go ahead of
older writes, and writes passed over by a drain must go ahead of later batch
writes. Each failed on a copy of the new RTL without its rule (the marks
from command reads tied off, the pass-over flag never set)::

    ERROR marks kept current: the drain issued the ACT of older write 1 (bank
      group 2) in cycle 2762, before the ACT (cycle 2786) and WR (cycle 2790)
      of the write to row 0360, ...
    ERROR passed-over writes: the drain opened row 0390 for the later batch
      writes in cycle 3456, before the ACT in cycle 3476 of a write passed
      over by the drain before

Review
------

The plan for both changes was reviewed before the RTL was written, and the
review's nine findings are rows P-1 to P-9 of Hooghly-MCS design review. The
first bound on the length of an mclk reset, ``T_REFI`` - 300 cycles, missed
the case of a rank that owes five while ``T_RFC`` or a write's recovery holds
it back, and is now ``T_REFI`` - max(``T_RFC``, 250) - 320. A REFab in the
command register when the reset asserts never reaches the DFI and is no
longer counted. Writes that a drain passes over become batch writes for the
next drain, and every counter read after a command updates the marks of the
queued writes to its row, so that a lookup dropped for want of the SRAM port
is made good. The mclk copies of the settings still return to their reset
values at an mclk reset, so the integration notes have the PHY hold
``dfi_init_complete`` low through every mclk reset for a DRAM that those
values do not serve.

RTL
---

The scheduler keeps each rank's interval and owed counts through an mclk
reset unless ``dfi_init_complete`` is low, reading the pin through a register
that the reset does not clear. The row predictor looks up the counter of each
write as it enters the queue, with the SRAM port last, and every counter read
after a command reaches the marks of the queued writes to the same bank and
row hash. The write queue's age matrix orders its main select by class, then
age, from flops alone, so the pick loop gains no gate level, and the starved
select stays in arrival order. Synthesis gives 60,250 cells in place of
57,598.

The first bench on the new RTL failed its random run on the watchdog of
60,000 mclk cycles, with no data, protocol or starvation error. The run drew
its settings from the same random stream as its traffic, whose use follows
the design's timing, so seed 1 drew other settings on the new RTL. Seeds 1
to 40 on both RTLs with one testbench showed two kinds of phase: about 6
mclk cycles a request, and about 18 where ``STARVE_AGE`` is below about 350
and most requests starve and are served one at a time. A run takes 27,777
to 87,644 cycles, and seeds 2 and 3 already missed the watchdog on the old
RTL. The run now draws settings and traffic from a stream of its own, and
each phase has a bound derived from its settings (tb/README.rst, section
Bounds). Over the 120 phases the new RTL took 0.973 of the old RTL's cycles,
with no class of settings systematically slower. The refresh run's new
steps were shortened (four ``T_REFI`` of mclk resets in place of eight) with
the same failures on the old RTL, and the bench takes about 31 s of its 40 s
on a quiet machine.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layout
     - Change
     - Result
   * - B1
     - The new RTL on R14's flow
     - Routed setup +8.5 ps (fclk), hold +6.9 ps at FF; sign-off slack 54 of
       54 (+14.0 ps setup, +5.8 ps hold) and electrical 28 of 28. Clock tree
       FAIL: mclk skew 62.5 ps and shift insertion 382.0 ps at SS. The
       latest sinks were the write clocks of read-buffer macros 6, 5 and 8
       behind their BUFx8 macro clock buffers (311.6 ps in func) and one
       write-queue leaf of 60 registers (305.6 ps), the earliest the mclk
       copies of the settings (248.9 ps)
   * - R15
     - The drivers of the latest sinks of each fast clock take SLVT on the
       routed database, which keeps every footprint and wire, until the
       spread is within 54 ps in the flow's own timing (nine drivers, six
       of them macro clock buffers; the flow read 57.3 ps at the end, where
       no SLVT swap was left among the latest drivers)
     - Clock tree PASS: mclk skew 54.4 ps, insertion 303.7 ps in func and
       373.9 ps in shift at SS; fclk unchanged (40.8 ps, 368.8 ps). Routed
       setup +8.5 ps, hold +6.9 ps at FF, as on B1

Layout R15
----------

Layout R15 holds 77,385 placed standard cells (60,250 from synthesis), 5.8%
of them SLVT, and fills 59.1% of the core at the floorplan and 67.5% before
fill. The flow's routed timing read +8.5 ps setup and +6.9 ps hold at FF,
with no router DRC.

The whole sign-off run with ``--record`` on R15 (commit 4877a41's files;
17 figures written to ``signoff.csv``)::

    PASS  bench        18 of 18 items passed, 1069 s
    PASS  slack        54 of 54 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 1176 s
    PASS  gatesim      24 of 24 items passed, 1969 s
    FAIL  mutants      1 of 2 items passed, 2334 s
            fail all: 80 % (at least 85), 24 of 30 caught
    figures: ... synth_cells=60226 power_mw=68.698 setup_slack_ns=0.013972
      hold_slack_ns=0.005812 ...
    SIGNOFF FAIL hooghly_mcs (not signed off): 29 passed; failed: mutants

IR drop read 1.20% on VDD and 1.71% on VSS, coverage 100% of lines and
branches, and 17 of 20 control mutants were caught. The mutant draw over all
modules follows the RTL, and on this RTL it caught 24 of 30. Survivors 4, 6
and 8 lie in the batch-write logic: the compare that drops a lookup while
an update of the same counter is in flight, one entry's mark from a counter
read after a command, and one pair (entries 12 and 22) of the write queue's
class order, which the bench's steps did not reach with the entries and
cycles that they used. Survivors 7, 11 and 18 (the odd write-buffer read
enable, one write-buffer read clock, one bit of the slot release FIFO's
read-pointer synchronizer) look equivalent in a zero-delay simulation.

Better tests then went into the drain run (commit fa1102e). Four steps
queue 24 writes (23) into an empty queue, so write k takes entry k, and
check the whole order of the idle drain against class-then-age order with a
stall bound. Two rounds mark a write in every entry through a counter read
after a command, and two send each write 0 to 43 fclk after the read that
updates its row's counter. On the sign-off's mutated netlist::

    mutant 6: ERROR class order, round 1: ACT 6 of the drain went to write 18
      (batch), expected write 15 (batch) in class-then-age order
    mutant 8: ERROR class order, round 0: no ACT or WR for 175 mclk cycles in
      a drain with 10 of 24 ready writes queued
    mutant 4: ERROR lookup beside an update, round 1: ACT 12 of the drain
      went to write 13 (batch), expected write 12 (batch) in class-then-age
      order

The function checks on the same RTL (run R15f, ``make function``: lock,
design, bench, coverage and mutants) then passed: bench 12 of 12 in 26.1 s
of simulation, coverage 100% of lines and branches, mutants 27 of 30 over
all modules and 17 of 20 in control logic. The pending row that the miss
had taken was removed.

The own checks on the same layout all passed but one: clock tree (above),
SLVT share, layout area, scan shift through all 16 chains, scan capture,
clock controllers on RTL, netlist and routed delays, read latency (4 mclk),
X check, command-path runs, gate race, and every demonstration. ``make
equivalence-final`` ended INCONCLUSIVE, as on R14. The floorplan check (with
the pending row at 59.1%), the placed and routed slack checks and router DRC
passed.

CI's script on clean clones of commits 0a3d5c7 (with the pending row for
the mutant bar) and fa1102e (with the new tests and without the row), each
with an empty HOME, passed (``make test``: function checks, flow, placed and
routed slack, router DRC, floorplan check, early sign-off, scan shift; the
mutant check open on the first and passed on the second), and each rebuilt
R15's final DEF byte for byte.

Run R16: whole sign-off on R15
------------------------------

R15's own whole run and R15f split the pass over two runs with the
testbench changed between them, so the whole sign-off ran again with
``--record`` on layout R15 at commit 10e6168, whose RTL, constraints, flow
and layout are R15's and whose testbench is fa1102e's. ``make finish
handoff`` first found the layout up to date and wrote the hand-off views
equal to the committed ones. Run R16 took 51 minutes at eight threads::

    PASS  bench        18 of 18 items passed, 815 s
    PASS  slack        54 of 54 items passed, 837 s
    PASS  ir           2 of 2 items passed, 2100 s
    PASS  gatesim      24 of 24 items passed, 2433 s
    PASS  mutants      2 of 2 items passed, 2668 s
            note: survivor 7 (all): rtl/dfi_write_data.sv:77:
              u_dfi_write_data.buffer_read_odd inverted
    PASS  clocks       27 of 27 items passed, 3025 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hooghly_mcs: 30 passed; not applicable: frozen, antenna,
      levels, record

Mutants caught 27 of 30 over all modules (90%, bar 85%) and 17 of 20 in
control logic (85%, bar 70%), with the survivors of R15f (7, 11, 18; 95,
96, 105). The bench's 12 runs took 26.4 s of simulation, coverage read 100%
of 1,206 lines and 463 branches, and IR drop 1.20% on VDD and 1.71% on VSS.
The 17 recorded figures equal R15's, so ``signoff.csv`` is unchanged byte
for byte (setup +14.0 ps, hold +5.8 ps, 68.70 mW, 60,226 synthesized cells
in the sign-off's count).

.. list-table::
   :header-rows: 1

   * - Check
     - R15 (whole run)
     - R15f (function checks)
     - R16 (whole run)
   * - Verdict
     - SIGNOFF FAIL, 29 passed
     - SIGNOFF PARTIAL
     - SIGNOFF PASS, 30 passed
   * - Mutants, all / control
     - 24 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
   * - Setup, hold
     - +14.0 ps, +5.8 ps
     - not run
     - +14.0 ps, +5.8 ps

The project's own checks were not run again: their inputs (RTL, tests,
scripts, flow, constraints and layout) are those of R15's own checks,
since commits 4877a41 to 10e6168 change only the testbench, the documents
and the run records. ``make equivalence-final`` therefore stays INCONCLUSIVE.

What was not done
-----------------

The lookup steps catch mutant 4 only because one of the 44 offsets puts a
write's lookup on the cycle after the update's SRAM read, which a change in
the crossing or pick latency could move. The order checks assume that no
REFab falls between an ACT and its WR, which holds for their ``T_REFI`` of
8,000 cycles. The refresh run's longest-reset step uses ``T_REFI`` - 300 cycles on a rank
that ``T_RFC`` no longer holds, so the bound's case of a rank held by
``T_RFC`` rests on the derivation. An mclk reset inside a long fclk reset is
not run. A batch mark cleared by a falling counter is not tested, and the
counters are not modelled from the DFI in general, since a dropped lookup
is not seen at the ports. The mclk copies of the settings still return to
their reset values at an mclk reset (P-3), which the integration notes
cover by a rule for the PHY. The mclk skew aim of 50 ps is missed (54.4 ps),
and the skew swap stopped at 57.3 ps in the flow's own timing with no swap
left among the latest drivers. Under a low ``STARVE_AGE`` most requests
starve and the throughput falls to about a third, on both RTLs.
