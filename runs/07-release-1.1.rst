Release 1.1
===========

Run R8a: the mutant bar
-----------------------

Release 1.0 left one item open, the mutant bar of the whole draw: 25 of 30
caught against 26 (run R7). Survivor 9 inverts bit 6 of the awaiting-data
write pointer in the compare that tells the write-data port whether some
accepted write still awaits data. With write credits at ``QUEUE_DEPTH`` (24),
at most 24 writes await data, so the mutant differs from the design only
while no write awaits data: it then takes a beat that the design drops. Such
a beat comes only without a credit, a case for which the interface gave no
response.

The RTL has dropped such beats since the freeze (the write-data port takes a
beat only while its awaiting-data flag is set). The interface specification,
section Write data, now states that response, and the hazards run presents
beats without a credit while no write awaits data: one with the block idle,
and two in the cycles right after the last beat of a line, each followed by
writes and reads of the lines that check their data. On the RTL with mutant 9
applied by hand (the assertions of the port left out, as the mutant check
leaves them out), the hazards run fails on the next write's data::

    ERROR WR to line 00a00c0 (rank 0 bg 3 bank 0 row a0 col 0) slice 0 does
          not carry the data of tag 308 (its first word is that of tag 2941)
    hazards finished after 29147 mclk cycles with 13 errors
    BENCH FAIL

R8a ran lock, design, bench, coverage, mutants and gatesim of the sign-off
command on commit 0454e1d, with the netlists of R7's layout, in 20 minutes at
eight cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  bench        18 of 18 items passed, 253 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  gatesim      24 of 24 items passed, 906 s
    PASS  mutants      2 of 2 items passed, 1169 s
            all: 86.667 % (at least 85), 26 of 30 caught
            control: 90 % (at least 70), 18 of 20 caught
    SIGNOFF PARTIAL hooghly_mcs (not signed off): 6 passed

Mutant 9 is caught by the hazards run. The survivors are 5, 8, 11 and 15 of
the whole draw and 96 and 97 of the control draw, as in R7. The mutant row of
the pending list was removed with the test, since nothing fails under it.
The figures of the bench are those of R7 (4 mclk a line, 4.991 mixed), since
the step is in the hazards run and not in the workload run.
