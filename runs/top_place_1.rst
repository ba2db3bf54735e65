Top, first placement with stand-in pair views
=============================================

Run: ``make place LEVEL=top`` at TAPS = 8, with a pair abstract made from the
pair's synthesized netlist and floorplan, before any placement of the pair.
Its timing view therefore held no real pair timing, and its obstruction
covered M1 to M6 over the whole pair.

Result: die 532.9 x 206.0 um (2.59:1), PLL gaps 15.1 and 15.0 um, 25,702 cells
placed, SLVT 21.4%. WNS -1276 ps, TNS -349.5 ns, worst hold +34 ps. Global
route: total overflow 150,605, with about 3,330 of the first 20,000 overflow
markers in the column below the PLL and 1,365 and 1,969 in the gaps beside it.

The worst path ran from ``u_lms.gen_tap[0].u_tap.regressor_q[7]`` to
``product_high[18]``: about 860 ps of logic and 900 ps of wire and slew
buffers. The placement regions of the top's units were inclusive, and only the
registers carried their unit's name after synthesis, so the registers were
pulled into the regions and their logic left behind.

Fix that followed: the regions are dropped, the pair's real placed abstract
replaces the stand-in, and the LMS stages are checked against synthesis's own
estimate before any RTL change.

Not judged: every figure here rests on the stand-in views.
