Lane: first sign-off runs
=========================

The first whole sign-off run of the routed lane failed two checks besides
the run record. Both had a cause in the layout, not in the design.

DRC found 168 markers of rule M4.S.2 at the pins of the SRAM macros::

    FAIL  drc          3 of 4 items passed, 1101 s
    FAIL  ir           0 of 2 items passed, 1251 s

The fakeram abstracts place signal pins 24 nm from the ends of the macros'
own M4 supply stripes. With those shapes streamed into the GDS, the deck
reads them as spacing faults of the block. The kit's own flow streams the
fakerams as empty cells, and we now do the same, so the sign-off treats them
as black boxes by their LEF pins. DRC and LVS then passed.

The static drop was 1.20% against the lane's 0.5% share, worst at the
reference memory in the south-east corner. M5 and M6 straps went from a
5.4 um to a 2.7 um pitch, with the M5 pair placed so that a VDD strap crosses
the middle of the reference memory. The drop fell to 0.62% and then to 0.474%.

The clock tree first hung the SRAM clock pins on the register tree after it
was built, as is common. They came out 220 ps late and hold repair needed
about 6,000 buffers. Asking for the lead as skew in the tree and re-stitching
the scan chains by clock leaf after the tree brought that to 862 buffers at
the tree and 33 at routing.

=====================  =================  ===============
figure                 first run          second run
=====================  =================  ===============
verdict                FAIL (drc, ir,     FAIL (record)
                       record)
setup WNS, SS          +34.3 ps           +37.5 ps
hold WNS, FF           +7.4 ps            +7.7 ps
IR drop                1.20%              0.474%
DRC markers            168                0
utilisation            54.13%             53.68%
=====================  =================  ===============

Still open after the second run: the record check, which needs a run with
``--record``, and the utilisation of 53.68% against the 53% target, which led
to the outline of 136 x 188 um (run record *Rebudget and lane outline*).
