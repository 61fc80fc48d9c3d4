Whole sign-off runs of b093513
==============================

Both levels were judged whole on the layouts of commit b093513, the lane
first and the top six minutes later, each with ``--record``::

    SIGNOFF PASS rdr_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record
    SIGNOFF FAIL calcite_rdr (not signed off): 28 passed; failed: levels;
    not applicable: frozen, antenna, rebuilt, faults, record
            fail rdr_lane: no run of its own has judged this GDS

The lane passes every check: setup +27.6 ps at SS and hold +5.9 ps at FF in
both modes, clock latency 536 ps with 28 ps of skew, IR drop 0.474% of its
0.5% share, no DRC or router violation, coverage 100% of lines and 99.6% of
branches, mutants 28 of 30 and 15 of 20 in control logic. Its utilisation is
53.19%, which the sign-off reports and does not judge; the 53% target stays
open in the pending list.

The top passes everything but ``levels``: setup +90.5 ps, hold +9.0 ps, IR
drop 1.23% of its 1.5% share with the upper-grid feed points, crossings with
the kit-cell reset bypass, LVS and DRC on the merged GDS, structure with the
listed unread inputs, and mutants 28 of 30 and 18 of 20. ``levels`` failed
because the top's run began while the lane's report was still being written.
We ran ``--only levels`` once the lane's run had ended, and it passed on the
same GDS and RTL. The fix is procedural: the lane's run must end before the
top's starts, which ``make signoff`` does. A whole rerun of the top (about 50
minutes) was not made in this session.
