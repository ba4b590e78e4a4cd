Shift IR: rail stacks that the grid dropped at row ends beside the SRAMs
=======================================================================

The project's shift IR check failed on the routed base database of run
``signoff-8`` (ba45525) at VDD 2.100% (limit 1.6%) and 2.625% at 1.25 times
the power (limit 2%); run ``signoff-3`` had read 1.317%. This record traces
the miss to the grid and checks the fix on that same database.

What was read
-------------

The check's voltage file (``VDD.voltage.csv`` of ``flow/checks/shift_ir.py``
on ``6_final.odb`` with its ``6_final.spef``) puts all 66 supply pins over
1.6% on the two rows whose shared VDD rail is at y = 34.02 um, from
x = 1,214 to 1,254.2 um, all cells of lane 2 beside lane bank 2's SRAM. The
voltage falls towards x = 1,254 um and is flat from 1,232 um on.

The grid shapes there, read from the database by odb:

- the Metal1 rails of these rows run from x = 15.36 to 1,254.72 um, where the
  SRAM's halo begins;
- the VDD TopMetal1 straps cross them at 1,148.86, 1,198.86 and
  1,248.86 um (8 um wide, 50 um pitch);
- the rail stacks (Via1 to TopVia1) stand at 1,152.86 and 1,202.86 um, but
  not at 1,252.86 um. The strap there crosses the edge of the SRAM grid's
  halo (3 um at the sides since 15c8d15), and pdngen drops every rail stack
  on such a strap, although the stack is 1.52 um wide (3.14 um on Metal5)
  and would stand on the rail, clear of the halo.

So the last 52 um of the rail hang from the stack at 1,202.86 um. The grid
record of 15c8d15 (``runs/drc_grid.rst``) counted 100 stacks lost this way
and judged them on the placement of that day, where no busy cells sat at
such a row end.

Fix
---

``flow/hooks/rail_stacks.tcl``, called at the start of the post-grid hook:
where a rail of VDD or VSS passes under a TopMetal1 strap of its own net, the
rail covers the whole stack (1.6 um either side of the strap's centre) and no
stack is there, the stack of the same rail at its nearest complete crossing
is copied shape for shape, unless a shape of another net or a macro comes
within 1 um of it.

Checks
------

======================================================  ==================================
check                                                   result
======================================================  ==================================
stacks added on signoff-8's floorplan database          42 (none left out by the clearance test)
kit deck, TopMetal1, TopVia1, Metal(n), Via(n) tables   no violation (floorplan database with
on that grid, streamed with the flow's merge step       the 42 stacks; the new stack at
                                                        1,252.86, 34.02 um has the same
                                                        shapes on every layer as the one at
                                                        1,152.86 um in the GDS)
shift IR on signoff-8's routed base database with the   VDD 1.577% (1.971% at 1.25 times),
42 stacks added (signal wires not rerouted)             worst at 2,419.53, 1,818.46 um;
                                                        VSS 1.475% (1.844%) unchanged
======================================================  ==================================

Against the limits of 1.6% and 2% this passes with 0.023 and 0.029 points to
spare; the worst point has moved to the active-set unit's reciprocal near the
north edge, which the stacks do not touch.

Not run
-------

The stacks were added to the routed database for the drop analysis only;
its signal wires were not rerouted around them, so that database is not a
layout. The fix takes effect in the flow from the floorplan on, and the next
routed run gives the drop, the kit's deck and LVS on it. The grid record
counted 100 fewer rail stacks after the halo change; the 42 above are put
back, and the other 58 were not traced one by one. Where a rail ends within
1.6 um of a strap's centre no stack fits, and such a rail hangs at most one
strap pitch.
