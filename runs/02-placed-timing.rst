Placed timing
=============

Placement at depth 24 (run P2) missed the placed limit on mclk: -51.5 ps
worst slack and -321.8 ps total over 9 endpoints, against the limit of -42
ps (5% of the period). fclk had +38.3 ps. The worst paths ran through the
bank bits of every queue entry, which both selected a 64-to-1 multiplexer of
the registered bank-ready vectors and fed the pick loop's compare with the
issued command, so each bank flop drove 16 or more loads through an INVx1.
The fixes were made in the RTL only; constraints and flow settings stayed as
they were. Each run is ``make synth place place-slack``.

::

    | Run | Change | mclk WNS / TNS (ps), failing | fclk WNS (ps) | Cells | Registers |
    | 0 | none (start) | -51.5 / -321.8, 9 | +38.3 | 69,753 | 15,189 |
    | 1 | bank readiness registered per entry, pick copy of the entry bank, command copies | +6.8 / 0, 0 | +48.9 | 71,524 | 15,341 |
    | 2 | column preference straight from flops | -5.9 / -14.4, 4 | +28.1 | 71,367 | 15,342 |
    | 3 | bank vectors with the bank's own state last | +33.4 / 0, 0 | +15.6 | 71,139 | 15,342 |
    | 4 | awaiting-data flag registered in the request ingress | +39.4 / 0, 0 | +48.3 | 71,178 | 15,343 |
    | 5 | trial: run 4 without the pick copy of the entry bank (reverted) | -27.0 / -90.4, 7 | +26.4 | 70,247 | 15,055 |

Changes that held (run 4 is the final state and was reproduced exactly):

- Each queue entry registers its own bank's ready bits, instead of the bank
  state registering four 64-bit vectors and every entry selecting from them.
  The value seen by the readiness logic is the same in every cycle, so the
  readiness lag stays at three picks.
- The entry keeps a second copy of its bank for the pick loop's compare.
  Run 5 took it out and lost 66 ps, so the 900 cells it costs stay.
- The scheduler keeps registered copies of the issued command for each
  queue and for the bank timers.
- The column preference is taken straight from flops, and the bank-ready
  vectors are built with the bank's own open state entering last.
- The request ingress registers its awaiting-data flag from two precomputed
  compares.

The function at the ports was compared cycle by cycle with the RTL before
the changes, under random traffic, settings changes and resets (9 seeds of
200,000 cycles for the command path at depths 16, 24 and 48, and 6 for the
request ingress): no difference. A formal proof of the command path at
depth 4 gave no verdict within 1,500 s and is not counted.

Worst paths after run 4: mclk +39.4 ps (a window timer to an entry's
bank_row_ready, 17 levels), fclk +48.3 ps (the mesh_rret_data outputs).
