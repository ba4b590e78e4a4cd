Floorplan and power grid
========================

The block is one flat die, 1.4 times as wide as it is tall, with the pixel
stream entering on the west edge and the abundances leaving on the east
edge. The 14 SRAMs sit in rows around a 250 um keep-out for the chip's
process and temperature monitor, and the logic fills the space between
them. ``flow/floorplan.py`` holds every figure below and writes the
floorplan as Tcl for the flow's floorplan step (``build/flow/floorplan.tcl``),
which finds the macros and ports by query. ``flow/pdn.tcl`` defines the
grid, and ``flow/hooks/post_pdn.tcl`` adds the supply taps.

Outline
-------

Utilization here is placed standard cells (no fill or decap) plus macros,
over the core less the keep-out, and the target is 53%. The outline comes
from the standard-cell area of the first routed database, 1,797,428 um2 on
run signoff-1 (RTL of 0c426e5), with 3% more for the repair that the
calibrated wire estimates and the ECO add, 1,851,351 um2. With 860,643 um2
of macros:

* core less keep-out: (1,851,351 + 860,643) / 0.53 = 5,116,970 um2
* core: 5,116,970 + 250 x 250 = 5,179,470 um2
* die height H from (1.4 H - 30)(H - 30) = 5,179,470 with a 15 um margin:
  1,949 um, rounded up to 1,950 um; width 1.4 H = 2,730 um

The core is snapped to the site grid, (15.36, 15.12) to (2,714.88,
1,931.58), 5,173,522 um2. The cell area of signoff-1 alone would fill 52.0%
of the core less the keep-out. The earlier outline, 2,751 x 1,965 um, came
from the area at the floorplan of 98e33f7 plus 15% and gave 51.19% on
signoff-1. Sign-off's own figure counts the whole core and reads about 0.6
points lower. On release 1.0 (run signoff-12, commit 9dfb832) the placed
cells take 1,811,062 um2 and utilization is 52.27% (sign-off's figure
51.64%).

Because the outline is sized for the finished block, ``flow/check_floorplan.py``
judges utilization only on a database with a clock tree. On a placed
database, as in CI, it prints the figure as a note.

The plan expected 600,000 um2 of cells and a die near 2,030 x 1,450 um. The
active-set unit alone now takes 916,091 um2 of synthesized cells, so the
outline follows the RTL down again when that unit shrinks. Below a width of
about 2,012 um the lane banks no longer fit in one row of four east of the
keep-out, and the script stops with a channel or core error.

Keep-out
--------

The keep-out is a 250 um square centred at 40% of the die width and 35% of
its height, (967.0, 557.5) to (1,217.0, 807.5) on this die. It holds a hard
placement blockage, routing obstructions on Metal1 to Metal5, and no rows,
so no rail and no Metal5 strap crosses it. The TopMetal1 straps pass over
it. Every obstruction covers exactly the square. On this outline with 8 um
TopMetal1 straps no via of a strap that stops at the edge reaches inside
(``flow/check_floorplan.py`` on the floorplan of the 2,730 x 1,950 um
outline). A trial outline of 2,688 x 1,920 um with 16 um straps did put
TopVia1 cuts there, so the check must run again whenever the outline or the
grid changes.

Macros
------

No SRAM is turned a quarter, so their Metal4 supply pins stay upright under
the Metal5 straps. Their signal pins all lie on the bottom edge of the
master, so an SRAM with its pins down is placed R0 and one with its pins up
is mirrored top to bottom (MX). Channels between macros are at least 40 um,
and 60 um where a macro's pins face another macro. The script checks both
and the core and keep-out edges, and writes nothing if one fails.

==============  ===========  ======  ==============================================
macro           lower left   orient  place and reason
==============  ===========  ======  ==============================================
``u_basis[0]``  296, 1755    R0      flush with the top, pins down onto the
``u_basis[1]``  1121, 1755           orthogonalization unit, the pair centred
                                     over the keep-out
``u_endm[0]``   664, 853     MX      40 um above the keep-out, pins up to the
``u_endm[1]``   1121, 853            same unit, centred over the keep-out
``u_gram``      2319, 1504   R0      at the east edge, 60 um under the basis row
                                     (basis pins face its back), pins down to
                                     the active-set unit and the output FIFO
``u_bank[l]``   1266 + 277   MX, R0  lanes beside the keep-out on its east, one
                x (l / 2)            column per lane pair: even lanes on the
                                     south edge pins up, odd lanes 40 um beside
                                     the keep-out's top pins down, lanes 0 and 1
                                     at the west end
``u_pixbuf``    15, 386      MX      at the west edge, 40 um below the keep-out,
                                     pins up to the ingress logic
==============  ===========  ======  ==============================================

Each row of banks needs 4 x 236.8 + 3 x 40 = 1,067 um, and sits 40 um east
of the keep-out; on a narrower die it would move east as far as the core
allows. The lanes lie between the two bank rows, beside the keep-out, where
the package thermal model puts the hottest logic. The band bus from the
pixel buffer runs under the keep-out to them.

Rows
----

The rows are cut under every macro and at the keep-out, and every row
segment shorter than 60 um is removed, so the channels between macros
carry no cells. A shorter segment can lie between two TopMetal1 straps of
one net and so be cut off from that net, as the first placement showed in
the channels between the banks.

Pins
----

Signal pins sit on the die edge, on Metal3 on the west and east edges and
on Metal2 on the south edge, spread evenly over the span below in the order
of their names and bits.

=========  ===========================  ================================
edge       ports                        span
=========  ===========================  ================================
west       ``s_axis_*``                 the keep-out's height, 562.8 to
                                        812.8 um, clear of the pixel
                                        buffer
east       ``m_axis_*``                 852.6 to 1,463.6 um, between the
                                        upper bank row and ``u_gram``
south      ``apb_*``, ``clk``,          55.4 to 1,225.8 um, west of the
           ``rst_n``, ``test_mode``,    lane banks
           ``scan_*``
=========  ===========================  ================================

Clock structure
---------------

``clk`` enters on the south edge at x = 866.7 um (Metal2), where the pin
order of the south group puts it. It feeds the four group gates of
``emu_clkrst`` and nothing else, apart from the phase counter and the
reset synchronizers. Below each group gate sit the registers of that
group and the enable gates (``sg13g2_slgcp_1``) of its units, 117 in all,
and below each enable gate the registers it clocks. A group is made of
whole units, but the units spread over most of the die, so every group
tree spans 1.4 to 2.6 mm. The APB registers run on ``apb_pclk`` through
``u_clkrst/u_apb_clk_mux``, which stays beside them in the southwest.

Before the tree is built, every gate is moved to the mean position of its
sinks and legalized (``flow/hooks/pre_cts.tcl``). The enable gates go
first, then the group gates, whose sinks include the enable gates. On the
placement of cac91f7 this put the group gates at these points.

=========  ==================  ======================  =====================
group      gate, um            registers and gates     sink spread, um
=========  ==================  ======================  =====================
0          824, 389            438 and 29 gates        2,066 x 1,213
1          1,083, 1,043        722 and 17 gates        2,558 x 1,761
2          1,938, 998          1,300 and 28 gates      2,150 x 1,662
3          1,562, 813          47 and 38 gates         1,369 x 1,308
=========  ==================  ======================  =====================

An enable gate placed by the placer sat beside its enable logic, up to
1.2 mm from its registers (``u_aset/u_gate_operand``), and the group gates
sat beside the clock pin. The move alone left the spread of the tree
builder's arrivals as it was (3.82 to 5.59 ns slow against 3.71 to 5.50 ns),
because the spread comes from the trunks below the gates.

The tree builder runs with trunk buffers 200 um apart, clusters of at most
8 sinks within 60 um (the Liberty fanout limit is 8), and without
obstruction awareness. The keep-out has no rows, so no clock buffer can be
placed in it, and the legalizer moves a branch point that falls inside it
or inside an SRAM to the nearest row, 116 um at most on the trial placement.
Clock wires cannot cross the keep-out below TopMetal1, so they go around
it. With obstruction awareness the tree builder moved such branch points
itself and read 0.4 ns more insertion (median 4.31 against 3.93 ns slow).

The kit's clock gates come in one size, and the tree builder puts a gated
tree's root buffer at the centre of that tree's sinks, 200 to 400 um from
the group gate (on the routed database of run signoff-8 group 1's gate
drove 0.372 pF and 2.81 ns of slew at the slow corner). After the tree,
every clock gate whose farthest load lies over 100 um away gets an
``sg13g2_buf_16`` beside it, which takes the wire; the gate's own net keeps
its name, ``clk_grp[g]`` for group g, which the test modes' constraints
look up (``clock_balance::buffer_gates``). On the tree of 0799f28 the four
group gates and the orthogonalization datapath's gate got one each.

The cluster limit holds at the leaves only. Where all of a small tree's
leaf buffers lie within one buffer distance, the tree builder drives them
from the root buffer alone. On the tree of 88dc1e6 the APB registers' root
drove 32 leaf buffers and each lane's gated datapath clock 16. After the
tree the loads of every clock net over 8 are halved along the longer side
of their box until no part has more than 8, and each part gets a buffer
of the root's size at its centre (``clock_balance::split_fanout``). All
sinks of such a tree gain the same stage, 20 buffers for the nine nets.

The tree builder can also leave a register 0.6 to 1.1 mm from the leaf that
drives it. On the tree of 50b310d the Gram read registers beside their
SRAM hung on a group 1 leaf 1.0 mm away, at 276 ps of clock slew at the
typical corner against the 150 ps allowed. Such sinks are grouped within
200 um, and each group gets repeaters at most 400 um apart on the way from
its driver (32 buffers on 12 nets). Being the latest sinks, they also moved
the balanced arrivals of ``clk`` to 4.333 to 4.548 ns slow, from 4.652 to
4.977 ns. The ECO checks every clock pin once more on the extracted tree.
A pin over 140 ps at the slow corner gets its driver sized up to
``sg13g2_buf_16``, or a repeater where the driver is already that size. The
SRAMs' clock pins need this, since they lie up to 400 um from the origin of
their cell, by which the tree step places its buffers.

Clock nets are routed on the default rule, Metal2 to Metal5. A
double-width rule on the root nets made the router retry the whole design
once for each such net in the crowded channel east of the keep-out, for
over 25 minutes on the tree of 6cb41a2, so the tree's rule is taken off
before global routing. The crowding of that channel itself is not yet
fixed.

The tree builder balances each gated branch only coarsely, so the tree
step then delays every early branch with chains of buffers to the latest
sink (``flow/cts/balance.tcl``), and the ECO does it once more on
sign-off's extracted arrivals. That is the last resort, not the
structure: the chains hold about 1,900 buffers and raise the insertion to
about 5.6 ns slow. A tree whose trunks match the spread of the groups
would need far fewer.

Power grid
----------

============  ===============  =======  ========  =================================
layer         direction        width    pitch     role
============  ===============  =======  ========  =================================
Metal1        horizontal       0.44 um  7.56 um   followpins on the rows
Metal5        horizontal       3.0 um   37.8 um   spreads the tap current across
                                                  the TopMetal1 straps; stops at
                                                  the keep-out
Metal5, SRAM  horizontal       2.0 um   15 um     crosses each macro's Metal4
                                                  supply pins
TopMetal1     vertical         8.0 um   50 um     main straps, to the die edge,
                                                  over the keep-out too
TopMetal1     vertical         22 um    at taps   the strap of each tap, widened
                                                  over the full height
============  ===============  =======  ========  =================================

Pitches are per net, and the two nets alternate, so a strap of the other
net lies halfway between. The rails reach TopMetal1 through stacked vias of
at most four columns, which leave most of the Metal2 to Metal4 tracks
beside a strap free. Each Metal5 strap lies centred on a rail of its own
net (VSS rails are 7.56 um apart starting at the core edge, VDD rails half
a row higher), so it never covers the stack of a rail of the other net.
Each Metal5 strap meets the TopMetal1 straps through two rows of TopVia1
cuts 1.68 um apart, because the rail stack under the strap puts its own row
of cuts on the strap's centre line. With three rows at the default pitch the
middle row merged with the stack's cuts into 3.78 um bars, which broke the
cut size and spacing rules (TV1.a, TV1.b) 4,534 times on run signoff-1.
VDD! covers only the lowest 38 um of an SRAM, and the 15 um pitch keeps at
least two macro straps on it. The SRAM grid keeps 1 um clear of a macro's
top and bottom edges and 3 um clear of its sides. pdngen drops every rail
stack whose enclosure reaches into that halo, and with 2 um at the top and
bottom the rail under the upper bank row kept stacks at only 10 of its 30
VDD straps. Rows end 2.0 to 2.5 um from a macro's side, so the side halo
must reach past them: at 2 um a TopMetal1 strap over a row end got both a
rail stack and a stretched macro strap with its own cuts, which merged into
the TopVia1 bars of run signoff-3 (46 TV1.a and 63 TV1.b markers beside
``u_endm[0]`` and the east lane banks). The SRAM grid's TopVia1 cuts also
follow the two-row pattern of the spread grid, so no crossing carries two
patterns (run record ``drc_grid.rst``). pdngen also drops the rail stack on
a TopMetal1 strap that merely crosses the side halo's edge, where the stack
itself would stand on the rail; the grid hook copies the stack of the same
rail from its nearest complete crossing into each such place where the
rail covers it and no other net or macro lies within 1 um (42 stacks on the
floorplan of signoff-8; without them a row end beside lane bank 2 hung
52 um from its last stack and carried the worst shift drop). The Metal5 straps are a grid of their own in
``pdn.tcl``, because ``pdngen`` takes a Metal5 strap in the rails' grid for
a layer that the rails must reach and stops (run ``grid_trials.rst``).

The block has no ring and nothing above TopMetal1. Each net meets the
chip's TopMetal2 straps at five taps, which are the block's supply pins:
a 24 x 10 um piece of the TopMetal1 strap nearest each point, at the die
edge. A tap feeds about a fifth of its net's current into that one strap,
so the strap is 22 um wide from edge to edge. At each tap point one net
taps north and the other south, on neighbouring straps 25 um apart, so two
widened straps of different nets face each other there. At 24 um they left
1 um between them against the 1.64 um of rule TM1.b (50 markers on
signoff-3). At 22 um they keep 3 um, and 2 um beside the 24 um tap piece.

=====  ===============================  ===============================
edge   VDD                              VSS
=====  ===============================  ===============================
north  10%, 50% and 90% of the width    30% and 70%
south  30% and 70%                      10%, 50% and 90%
=====  ===============================  ===============================

With the grid rebuilt on the routed database of run signoff-1, the static
drop in scan shift fell from 2.59% (VDD) and 1.67% (VSS) to 1.01% and
1.29%, and the unmixing drop that sign-off reads from 1.36% and 0.66% to
0.45% and 0.47%. On release 1.0 (run signoff-12), with the rail stacks
that the grid hook puts back beside the SRAMs, scan shift drops VDD 1.573%
and VSS 1.460% at its own power (1.966% and 1.825% at 1.25 times), and
unmixing VDD 0.410% and VSS 0.508% in sign-off (``runs/signoff_9dfb832.rst``).
