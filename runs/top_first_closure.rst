Top: first placement and closure
================================

The first placement of the top (commit 2010976) missed setup at the slow
corner with ideal clocks by 402 ps, with a TNS of -264 ns over 13,838 cells.
The worst paths, read from the placement's timing report, had four causes:

- ``rst_n`` reached core registers through the reset synchronizer's test
  bypass. Synthesis had merged the bypass mux into the logic behind it, so
  case analysis on ``test_mode`` no longer cut the path (-402 ps).
- The synchronous core reset left ``u_core_reset`` and reached about 3,600
  registers over the 314 x 380 um die in one cycle (-630 ps in an earlier
  run).
- The candidate merge's grant logic chained the round-robin priority through
  the four lanes' valid flags (-263 ps).
- ``out_data`` was driven by weak cells placed far from the north edge
  (-268 ps).

The fixes went into the RTL and the flow together: the synchronizer module
is kept whole in synthesis; each top unit takes the core reset through a
register of its own, placed in its fence region, with eight copies in the
registers for the threshold table; the merge keeps a one-hot priority and
its grants are short functions of registered flags; and free cells join the
nearest fence before the clock tree, so port and repair buffers stay beside
their loads.

=================  ====================  ====================
figure             first placement       after the fixes
=================  ====================  ====================
setup WNS, SS      -402 ps               +76 ps (placed),
                                         +101 ps (sign-off)
setup TNS          -264 ns               0
hold WNS, FF       not timed             +9.3 ps (sign-off)
cells              13,838                17,189 (routed)
IR drop            not run               1.32%
=================  ====================  ====================

The sign-off figures are from ``--only timing,layout`` on commit ee7b93a,
with the lane timed by its Liberty views. That run did not count the lanes'
own power in the top's drop; the first whole run of the top did, and found
2.06% (run record *Top: first whole sign-off run*).
