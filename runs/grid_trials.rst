Power grid trials before the unit RTL
=====================================

The grid was built before the orthogonalization and active-set units had
landed, on a temporary netlist in the build folder: the committed top level,
the SRAM wrappers and the units then in the repository, with small
placeholder modules for those two units. The placeholder is not in the
repository. The outline was the plan's 2,023 x 1,445 um. Only the floorplan
and grid steps were run, so no figure here is a timing or drop result.

Metal5 straps in the rails' grid
--------------------------------

With the followpins, the Metal5 straps and the TopMetal1 straps in one core
grid, ``pdngen`` stopped::

    [WARNING PDN-0178] Remaining channel (15.3600, 18.6800) - (937.4400, 34.2400) on Metal1 for nets: VDD
    ...
    [ERROR PDN-0179] Unable to repair all channels.

There were 108 such channels, one band around each Metal5 strap over the
full width. The same grid without the Metal5 straps left only one channel,
a 3 um sliver of rows between the keep-out and the first lane bank. Narrower
straps (2 um) centred on rails of their own net did not help, nor did
dropping the via column limit or the extension to the boundary, nor a
Metal1 to Metal5 connection. With the Metal5 straps in a second grid of
their own, ``spread``, with only a Metal5 to TopMetal1 connection, the grid
was built, and the sliver went once rows under 20 um were removed. The
spread straps stop at the keep-out's routing blockage on their own (no
Metal5 shape inside it).

A Metal5 strap over a rail of the other net would still take that rail's
stack up to TopMetal1, so each strap is 3 um wide and centred on a rail of
its own net: VSS rails lie at even multiples of 3.78 um above the core
edge, so VSS straps start 7.56 um up and VDD straps follow 18.9 um higher,
37.8 um apart per net.

Running ``pdngen`` twice
------------------------

The first version of ``flow/pdn.tcl`` ran ``pdngen`` itself to add the taps
after it. The flow then ran ``pdngen`` again, which had not finished after
15 minutes. The grid script now only defines the grids, and the taps are
added in the flow's hook after the grid step (``flow/hooks/post_pdn.tcl``).

Vias at the keep-out's edge
---------------------------

On the 2,688 x 1,920 um outline with 16 um TopMetal1 straps, the floorplan
check found six VDD via shapes inside the keep-out. They were Metal5 to
TopMetal1 vias of spread straps that end on the keep-out's top edge, whose
Metal5 enclosure reached 50 nm below it (y 796.95 um against 797.0 um). A
TopVia1 obstruction over the square did not move them. With the Metal5
obstruction 2 um wider than the square, a ``pdngen`` run on that placed
database left no shape of either net inside the keep-out. The wider
obstruction was taken out again before any flow ran with it (commit
1ea1afa), so the floorplan script draws the Metal5 obstruction exactly over
the square, and the 2,730 x 1,950 um outline has no via there (the layout
check of run signoff-12 passed).

