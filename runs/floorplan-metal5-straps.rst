Metal5 straps over the rows
===========================

The first power grid had Metal5 straps across the whole core, 2 um wide at a
75.6 um pitch, besides the TopMetal1 straps and the Metal1 rails. The grid
generator stopped (commit ``ba3c0b3``):

::

    [WARNING PDN-0178] Remaining channel (20.1600, 279.5000) - (1788.4800, 295.0600) on Metal1 for nets: VSS
    [WARNING PDN-0178] Remaining channel (20.1600, 317.3000) - (37.9200, 332.8600) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

It reported 55 such bands, all on VSS. The Metal5 straps run parallel to the
Metal1 rails, so they reach none of them, and the generator could not give the
rails under and between them a connection to TopMetal1. Moving the straps to
mid-row, where no rail lies under them, changed nothing.

The grid now keeps Metal5 straps only across the SRAMs, where they meet the
Metal4 supply stripes, and in the core ring. The rails connect straight to the
TopMetal1 straps. The floorplan then finished, and every supply shape of VDD
and VSS is connected (``PSM-0040`` for both nets). Static drop was not yet
analysed.
