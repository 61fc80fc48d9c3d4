Top: first whole sign-off run
=============================

We ran the whole sign-off of the top on a copy of commit ee7b93a, with the
routed lane of commit f9d390e and that lane's own report beside it. It
failed seven checks::

    SIGNOFF FAIL calcite_rdr (not signed off): 22 passed; failed: structure,
    crossings, ir, drc, lvs, levels, record

Timing passed at every corner (setup +101 ps at SS, hold +9.3 ps at FF), as
did the bench, gate-level simulation, coverage and mutants. The failures and
what followed:

- ``structure``: 21 unread inputs, the AXI byte offset bits and write data
  bits that no register field holds. They are now listed under ``[[allow]]``
  with that reason.
- ``crossings``: ``axi_rst_n`` reached 181 registers of the AXI slave. The
  synthesized test bypass of the reset synchronizer was an OA222 cell with a
  consensus term, so case analysis on ``test_mode`` did not cut the port
  from the logic. The bypass is now built from kit cells (AO22 and an
  inverter) in the synchronizer wrapper (commit c799eae).
- ``lvs`` and ``drc`` (``gds/cells``): 150 cells were not drawn as in their
  libraries. The GDS merge had kept the LEF abstracts that the DEF reader
  draws. The cells are now overwritten from the kit's and the lane's GDS,
  and LVS passed on the merged GDS alone. The DRC markers of rules M1.A.1,
  M2.A.1 and M5.W.5 sat on those abstract shapes; a search of the rebuilt
  GDS for the three rules finds none.
- ``ir``: 2.06% on VDD and 1.85% on VSS against the top's 1.5% share, at the
  east edge of ``u_lane3``. The feed points stood on a 50 um grid of single
  points whose last column was 39 um from the east edge. They are now the
  crossings of the chip's upper grid, straps of each rail every 50 um, with
  every M9 strap of that rail. The drop is 1.23% in the timing and layout
  groups on commit b093513.
- ``levels``: the lane's own report said FAIL, because its record check had
  no row yet. ``record``: no row for the top. Both need a run with
  ``--record`` once the other checks pass.
