Top power grid under the feed rows
==================================

The whole sign-off run of 2a76977 failed only the static drop: 1.70% on VSS
at the south end of the spine, against the specification's 1.5% for the top,
and 1.48% on VDD. Three earlier attempts (an LVT top tree, no hold repair on
the global-route estimate, a second M9 set) had taken it down from 1.99%.

Where the drop was
------------------

We read the sign-off's voltage and segment current files of that run
(``ir/VSS.voltage.csv``, ``ir/VSS.current.csv``). Two things stood out:

- The drop was high everywhere, not only in the south. Cells right under the
  VSS feed at (137.5, 50) um were at 5.9 mV, and the lanes' supply pins at
  7 to 9 mV, even on a feed row.
- The largest currents of the grid, 5 to 7.4 mA, ran in M9 within a few um
  of each feed. The chip grid's feed rows are at y = 50k um (VSS) and
  25 + 50k um (VDD), while M8 ran each rail every 10.8 um from y = 4.0 um,
  so the nearest M8 strap of the rail lay 0.4 to 5 um from a feed. The feed's
  whole current ran that far along a 2 um M9 strap (0.2 ohm/um at the
  sign-off's 0.401 ohm a square), for example::

      M9 (62.5, 150.79) to (62.5, 153.99)   5.65 mA
      M9 (62.5, 250.79) to (62.5, 251.59)   7.43 mA

  At 1 to 1.5 mV an um, that alone cost up to about 4 mV.

The spine's own current is small: under 2 mA crossed y = 25 um in all
layers between x = 100 and 190 um. Its south end is the worst point because
it is farthest from a VSS feed, on top of the offset above.

Fix
---

Commit f47caf9 changes only M8 and M9, which carry no signal:

- M8 runs each rail every 50/7 um (7.143 um), VSS from y = 7.143 um and VDD
  halfway between, so that a strap of each rail lies under every feed row
  (VSS at 50.001 um, VDD at 25.000 um, and so on).
- M9 runs each rail every 25/3 um (8.333 um) in one set, VSS at
  x = 4.167 + 8.333k um and VDD halfway between, so that the feeds at
  x = 12.5 + 25k um (VSS) and 25k um (VDD) lie on straps. This replaces the
  two sets every 25 um.

Both layers keep 2 um straps, their largest width, with 1.6 um and 2.2 um
between the rails. The sources in the sign-off configuration are unchanged.

Result
------

The top was rebuilt from its floorplan stage. The sign-off's power and ir
checks alone (``--only levels,power,ir``, with each lane at the 62.74 mW of
its own run) then gave:

=====  ================  ================
rail   2a76977           f47caf9
=====  ================  ================
VSS    1.697% (11.9 mV)  1.112% (7.79 mV)
VDD    1.478% (10.3 mV)  1.199% (8.39 mV)
=====  ================  ================

The worst VSS point is still at the south end of the spine (137.8, 3.2 um);
the worst VDD point is there too (146.7, 0.3 um). The whole sign-off runs
of this grid are in the run record *Release 1.1*.

These are the densest such grids. A pitch that keeps every feed on a strap
of its rail is 50/q um on M8 and 25/q um on M9 for an odd q, and the next
ones (50/9 and 5 um) leave less than the 1 um that 2 um straps need between
the rails.
