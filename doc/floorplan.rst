Floorplan and power grid
========================

The block is one flat die, 1.4 times as wide as it is tall, with the pixel
stream entering on the west edge and the abundances leaving on the east
edge. The 14 SRAMs sit in rows around a 250 um keep-out for the chip's
process and temperature monitor, and the logic fills the space between
them. ``flow/floorplan.py`` holds the figures of the outline, the keep-out,
the macros and the pins, and writes the floorplan as Tcl for the flow's
floorplan step (``build/flow/floorplan.tcl``), which finds the macros and
ports by query. ``flow/pdn.tcl`` defines the grid, and
``flow/hooks/post_pdn.tcl`` puts back the rail stacks that pdngen drops
beside the SRAMs and adds the supply taps.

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

The plan expected 600,000 um2 of cells, which the script would turn into a
die of 2,023 x 1,445 um. The active-set unit alone took 916,091 um2 of
synthesized cells on run synthesis (98e33f7) and 798,658 um2 at d295b0f
(Engine specification, section Units), so the outline follows the measured
area. Since RTL freeze it is a locked goal of sign-off (``die_area_um2`` at
most 5,323,500 um2, that is 2,730 x 1,950 um). The script places the lane
banks down to a width of 2,016 um. At 2,009 um, the next outline that it
can derive, a row of four banks no longer fits east of the keep-out, and
the script stops because bank 1 overlaps the keep-out.

Keep-out
--------

The keep-out is a 250 um square centred at 40% of the die width and 35% of
its height, (967.0, 557.5) to (1,217.0, 807.5) on this die. It holds a hard
placement blockage, routing obstructions on Metal1 to Metal5, and no rows,
so no rail and no Metal5 strap crosses it. The TopMetal1 straps pass over
it. Every obstruction covers exactly the square. On this outline with 8 um
TopMetal1 straps no via of a strap that stops at the edge reaches inside
(the layout check of ``flow/check_floorplan.py`` passed on the routed
database of run signoff-12). On the 2,688 x 1,920 um outline with 16 um
straps, Metal5 to TopMetal1 vias of straps that end at the keep-out's top
edge did reach 50 nm into it (record Power grid trials before the unit RTL,
section Vias at the keep-out's edge), so the check must run again whenever
the outline or the grid changes.

Macros
------

No SRAM is turned a quarter, so their Metal4 supply pins stay upright under
the Metal5 straps. Their signal pins all lie on the bottom edge of the
master, so an SRAM with its pins down is placed R0 and one with its pins up
is mirrored top to bottom (MX). Channels between macros are at least 40 um,
and 60 um where a macro's pins face another macro. The script checks both
and the core and keep-out edges, and writes nothing if one fails. The
floorplan Tcl finds each macro by its master and by the role in its
instance path (``u_ingress/u_pixbuf/u_macro``,
``u_proj/g_lane[l].u_lane/u_bank/u_macro``,
``u_ortho/g_endm[i].u_endm/u_macro``,
``u_ortho/g_basis[i].u_basis/u_macro`` and ``u_ortho/u_gram/u_macro``),
with the index taken from the last bracket. The table gives the places that
``python3 flow/floorplan.py --tcl`` writes for the 2,730 x 1,950 um outline.

==============  ===================  ======  ==========================================
macro           lower left, um       orient  place and reason
==============  ===================  ======  ==========================================
``u_basis[0]``  287.52, 1,740.06     R0      flush with the top, pins down onto the
``u_basis[1]``  1,112.16, 1,740.06           orthogonalization unit, the pair
                                             centred over the keep-out
``u_endm[0]``   15.36, 847.56        MX      at the west edge, 40 um above the
``u_endm[1]``   472.32, 847.56               keep-out's top, pins up to the same
                                             unit, clear of the active-set unit
``u_gram``      2,298.24, 1,488.48   R0      at the east edge, 60 um under the basis
                                             row (basis pins face its back), pins
                                             down to the active-set unit and the
                                             output FIFO
``u_bank[l]``   1,257.12 + 276.96    MX, R0  lanes beside the keep-out on its east,
                x floor(l / 2);              one column per lane pair: even lanes on
                15.12 (even l) or            the core's south edge pins up, odd
                688.38 (odd l)               lanes with their tops level with the
                                             keep-out's top pins down, lanes 0 and 1
                                             at the west end
``u_pixbuf``    15.36, 380.52        MX      at the west edge, 40 um below the
                                             keep-out, pins up to the ingress logic
==============  ===================  ======  ==========================================

Each row of banks needs 3 x 276.96 + 236.8 = 1,068 um (a bank is 236.8 um
wide, and the 40 um channel is rounded up to the track grid), and sits
40 um east of the keep-out. On a narrower core the script pulls the row
west until it ends at the core edge, and the check above then fails. The
lanes lie between the two bank rows, beside the keep-out, where the package
thermal model puts the hottest logic. The band bus from the pixel buffer
has to pass south of the keep-out to reach them, since no signal may cross
it.

Rows
----

The rows are cut under every macro and at the keep-out, and every row
segment shorter than 60 um is removed, so the channels between macros
carry no cells. A shorter segment can lie between two TopMetal1 straps of
one net and so be cut off from that net, as the first placement showed in
the channels between the banks. Rows stop 2 um from a macro's sides and
3 um from its top and bottom (``flow/hooks/tapcell.tcl``). The SRAMs' n-well
reaches 0.225 um below their edge and a row's n-well 0.39 um above its top,
so a row must end 2.4 um from a macro to keep the 1.8 um between wells of
different nets (NW.b1), and run signoff-1 left only 2.1 um under the upper
lane banks.

Pins
----

Signal pins sit on the die edge, on Metal3 on the west and east edges and
on Metal2 on the south edge. Each edge's ports are spread evenly over the
span below, in the order of the port patterns as the table lists them, and
within a pattern by name and then by bit. Each pin is snapped to the
routing track grid (0.42 um on the west and east edges, 0.48 um on the
south edge).

=========  ===========================  ================================
edge       ports, in order              span
=========  ===========================  ================================
west       ``s_axis_*``                 the keep-out's height, 557.5 to
                                        807.5 um, clear of the pixel
                                        buffer
east       ``m_axis_*``                 847.16 to 1,448.48 um, 40 um
                                        clear of the upper bank row and
                                        of ``u_gram``
south      ``apb_*``, ``clk``,          55.36 to 1,217.12 um, from 40 um
           ``rst_n``, ``test_mode``,    inside the core's west edge to
           ``scan_en``,                 40 um west of the lane banks
           ``scan_phase``,
           ``scan_in*``, ``scan_out*``
=========  ===========================  ================================

Clock structure
---------------

``clk`` enters on the south edge at x = 866.88 um (Metal2) and reaches about
10,130 register and SRAM clock pins through the four group gates of
``emu_clkrst``, 117 enable gates (``sg13g2_slgcp_1``) and six second-level
gates in the orthogonalization datapath. A group is made of whole units
(Scan, section Groups), and the units spread over most of the die, so each
group's registers span 1.4 to 2.6 mm. Release 1.1 gave each gate a tree of
its own from the stock tree builder, 123 trees over the same area, each
padded to its slowest branch. It reached the registers through 14 to 26
cells and 5.0 ns (record Clock structure trials on the placement of
2982301).

The tree of ``clk`` is therefore built by script before the tree builder
runs (``flow/cts/regional_tree.tcl``, from ``flow/hooks/pre_cts.tcl``), in
four tiers.

Trunk and H-tree
~~~~~~~~~~~~~~~~

A trunk of ``sg13g2_buf_16`` runs from the pin along the south edge to
x = 1,365 um and north to the centre of the core, east of the keep-out,
with repeaters at most 1,000 um apart. From the root at the centre one
H-tree splits the core into 4 x 4 regions of 675 x 479 um: east and west,
then north and south, then again. Each branch point holds a
``sg13g2_buf_16``, and the last wire of each branch ends in a tap buffer at
the centre of its region's sinks. All 16 regions hold sinks. The H-tree's
branch points lie outside the keep-out. A tap whose centre falls in the
keep-out or on an SRAM goes to that macro's edge nearest to the branch
that feeds it, so that no H-tree net crosses a macro row
(``runs/tap_placement.rst``: with the edge nearest to the centre instead,
the tap of the region east of the keep-out stood north of the lane bank
row, its branch south of it, and the release run at 2edad46 read 533 of
its 570 sinks after 3.7 ns at global route). Every register is seven
buffers from the pin.

Gates at the taps
~~~~~~~~~~~~~~~~~

Each tap drives a copy of every group gate that has sinks in its region,
placed at the centre of those sinks. Each group gate copy drives copies of
the group's enable gates that have registers there, each copy taking at
most 64 of them within 450 um (half perimeter), and one ``sg13g2_buf_4``
for each such part of the group's own registers. A domain with 225 registers in one region thus gets four enable
gate copies there. The limit of 64 lets two buffer levels reach every
register, and so brings each enable gate's clock as close to its registers'
as the tree allows, which the enable's setup check against the gate needs.
The original instance of each gate keeps the first part in the region that
holds most of its sinks, so its net keeps its name (``clk_grp[g]`` for
group g), and the test modes' constraints define ``scan_clk<g>`` on every
copy of gate g. Each copy has the original's enables, and a tie cell of its
own where the original's test enable is tied.

The orthogonalization datapath's enable gate clocks six second-level gates
with 231 registers. A second-level gate adds a gate's delay, so it is
copied until each copy has at most eight registers, and each copy drives
one root buffer for them. The copies hang, eight at most to each, on copies
of their enable gate that the group gate copy drives directly, ahead of the
group tier's two levels.

On the placement of 2982301 this gave 49 group gates (4 originals and 45
copies) and 498 enable and second-level gates (123 originals) in run c6.

Zones
~~~~~

Over an SRAM only Metal5, which runs across, is free for signal wire, and
the channels between the macros of a row are full at global routing, so a
clock net with loads on both sides of a macro row routes round the row's
end. On run c6 two such nets in the region east of the keep-out routed
1,953 and 1,936 um for loads within 316 and 625 um, and their registers
came 0.4 to 0.5 ns late, which the placement estimate that the balance
uses did not see. The structure therefore treats macros whose heights
overlap by half and whose gaps are under 100 um as a row, cut at its
middle, and a row cuts a region when at least 16 of the region's sinks
lie on each side of it within its span. The sinks of a cut region are split
by side into zones, and the gate copies, parts and local trees are drawn
within one zone, so that no net below a tap crosses the row; a sink beside
a row's end takes the side of the row's cut line. On the placement of
2982301 only the upper lane bank row cuts regions, the two east of the
keep-out (292 sinks north and 259 south, 231 and 94). The tap's own nets
to the gate copies on the far side still cross it. This is run c8
(``runs/clock_structure_flow.rst``), which took the late tail away at no
cost in buffers or power: routed and extracted before the ECO, ``clk``
spreads 0.490, 0.362 and 0.259 ns at slow, typical and fast, and every
scan clock under 0.5 ns.

The four groups thus share one H-tree, and a group's gates and trees
overlap another group's only inside a region. The scan groups keep their
units, so the RTL and the chains do not change. The APB clock mux stays
beside the APB registers in the southwest. The tree builder builds the APB
tree on ``apb_clk`` alone (``-clk_nets apb_clk``), and in test mode the
mux's test input takes the output of the nearest copy of group gate 0.

Local trees
~~~~~~~~~~~

Every gate output drives one root ``sg13g2_buf_16`` beside the gate, so
the weak gate drives no long wire. Below it, the loads are halved along the
longer side of their box into parts of at most eight (the Liberty fanout
limit), each with a buffer at its centre, level by level. Every net of a
tier gets the same number of levels: three below a group gate copy (two
where no copy drives more than 64 loads), two below an enable gate copy or
direct buffer, one below a second-level gate copy. A
small net gets a single buffer at its upper level. A leaf whose registers
lie within 120 um (half perimeter) is an ``sg13g2_buf_8``; every other
buffer, the group tier's leaves among them, which drive gates across a
region, is an ``sg13g2_buf_16``. Sinks are placed by their pins, so an
SRAM's clock pin on its bottom edge joins the registers beside that edge
and not the macro's centre, 100 to 200 um away. Every register outside the
second-level gates is then 14 cells from the pin: seven buffers, a group
gate, three buffers, an enable gate or direct buffer, and two buffers.
Every tree cell whose point falls on an SRAM or in the keep-out is moved to
the edge nearest to the loads it serves before legalization, so the cells
of one path stay on one side of a macro.

Balance
~~~~~~~

After the structure, the tree step delays early branches with chains of
small buffers (``flow/cts/balance.tcl``), as release 1.1 did, but towards
the arrival that 95% of the sinks reach rather than towards the latest. The
registers behind the second-level gates arrive up to 0.6 ns after the
median, and balancing every other register up to them would add that to
the whole block's insertion delay. The ECO balances once more on sign-off's
extraction, but only branches more than 0.45 ns before the latest sink.

Layers
~~~~~~

Clock nets that drive only buffers and gates (the trunk, the H-tree and the
upper levels of the local trees) are routed on Metal4 and Metal5
(``set_routing_layers -clock``, ``flow/hooks/fastroute.tcl``). Their
resistance per micron is a quarter of Metal2's and Metal3's, and the
placement estimate's 2.5 ohm/um for clock wire made each 1,000 um trunk
segment cost 0.3 ns at the slow corner. Leaf nets route like signals, on
Metal2 to Metal5. Every clock net is on the default rule, because the tree
builder's double-width rule made the router retry the whole design once for
each such net in the crowded channel east of the keep-out, for over 25
minutes on the tree of 6cb41a2 (``flow/hooks/pre_global_route.tcl``).

Expected figures
~~~~~~~~~~~~~~~~

On the placement of 2982301, slow corner, calibrated estimates (records
Clock structure trials on the placement of 2982301 and Clock structure in
the flow):

===================================  ==================  ==================
figure                               release 1.1         regional tree
===================================  ==================  ==================
tree alone: mean insertion delay     3.763 ns (t0)       2.990 ns (r13)
tree alone: clock buffers            3,882               2,530
tree step: mean insertion delay      4.399 ns (base)     3.284 ns (c6)
tree step: clock buffers and area    5,774, 195,835 um2  4,144, 120,908 um2
tree step: clock wire, boxes         465 mm              359 mm
tree step: clock power, default      32.9 mW             22.8 mW
activity, typical
global route: median arrival         4.768 ns            3.257 ns
global route: ``clk`` spread,        1.430, 1.137,       0.619, 0.503,
slow, typical, fast                  0.965 ns            0.388 ns
===================================  ==================  ==================

Sign-off read 5.011 ns of latency and 43.54 mW of clock power on release
1.1, 1.05 times the base flow's median arrival at global route and 1.32
times its tree step's clock power at default activity. The same ratios
predicted about 3.4 ns and 30 mW for the regional tree. On release 1.1's
RTL the flow's rehearsal reh measured 3.199 ns and 26.84 mW
(``runs/signoff_rehearsal_db0c127.rst``), and release 1.2, with the RTL
mends and the endmember SRAMs at the west edge, 2.971 ns and 26.80 mW
(run signoff-16, ``runs/signoff_696bcd0.rst``). Of the tree step's 4,144
buffers, 1,580 are the balance's chains, which is where power can still be
saved.

The structure's figures move with the route of its trunk. With the
endmember SRAMs centred over the keep-out (the floorplan before ed0108e),
the trunk's last net ran straight up at x = 1,359 um across the lane 1
bank and the eastern endmember SRAM, over which only Metal5 (horizontal)
is free, so global routing took it round them through what the channels
left: that one net read 0.146 ns on reh, 0.247 ns on the release run's placement of
2edad46 and 0.310 ns in trial t1 on the same placement, and every sink
moves with it (``runs/tap_placement.rst``). On the mends' placement the
median arrival at global route is 3.44 to 3.54 ns, against 3.21 ns on
reh's.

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

Pitches are per net, and the two nets alternate, so a strap of the other net
lies halfway between. The rails reach TopMetal1 through stacked vias of at
most four columns, which leave most of the Metal2 to Metal4 tracks beside a
strap free. Each Metal5 strap lies centred on a rail of its own net (VSS
rails are 7.56 um apart starting at the core edge, VDD rails one row, 3.78
um, higher), so it never covers the stack of a rail of the other net. Each
Metal5 strap meets the TopMetal1 straps through two rows of TopVia1 cuts
1.68 um apart, because the rail stack under the strap puts its own row of
cuts on the strap's centre line. With three rows at the default pitch the
middle row merged with the stack's cuts into 3.78 um bars, which broke the
cut size and spacing rules (TV1.a, TV1.b) 4,534 times on run signoff-1. VDD!
covers only the lowest 38 um of an SRAM, and the 15 um pitch keeps at least
two macro straps on it. The SRAM grid keeps 1 um clear of a macro's top and
bottom edges and 3 um clear of its sides. pdngen drops every rail stack
whose enclosure reaches into that halo, and with 2 um at the top and bottom
the rail under the upper bank row kept stacks at only 10 of its 30 VDD
straps (in the grid rebuilt on the routed database of run signoff-1, commit
ae4f952, which has no run record of its own). Rows end 2.0 to 2.5 um from a
macro's side, so the side halo must reach past them: at 2 um a TopMetal1
strap over a row end got both a rail stack and a stretched macro strap with
its own cuts, which merged into the TopVia1 bars of run signoff-3 (46 TV1.a
and 63 TV1.b markers beside ``u_endm[0]`` and the east lane banks). The SRAM
grid's TopVia1 cuts also follow the two-row pattern of the spread grid, so
no crossing carries two patterns (run grid-drc-1, record Grid DRC: TopMetal1
space at the tap straps and merged TopVia1 cuts beside the SRAMs). pdngen
also drops the rail stack on a TopMetal1 strap that merely crosses the side
halo's edge, where the stack itself would stand on the rail; the grid hook
copies the stack of the same rail from its nearest complete crossing into
each such place where the rail covers it and no other net or macro lies
within 1 um (42 stacks on the floorplan of signoff-8; without them a row end
beside lane bank 2 hung 52 um from its last stack and carried that run's
worst shift drop, VDD 2.100%). The Metal5 straps are a grid of their own in
``pdn.tcl``, because ``pdngen`` takes a Metal5 strap in the rails' grid for
a layer that the rails must reach and stops (record Power grid trials before
the unit RTL, section Metal5 straps in the rails' grid).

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

With the grid rebuilt on the routed database of run signoff-1 (commit
ae4f952), the static drop in scan shift fell from 2.59% (VDD) and 1.67%
(VSS) to 1.01% and 1.29%, and the unmixing drop that sign-off reads from
1.36% and 0.66% to 0.45% and 0.47%. On release 1.0 (run signoff-12), with
the rail stacks that the grid hook puts back beside the SRAMs, unmixing
drops VDD 0.410% and VSS 0.508% in sign-off at 78.9 mW. Scan shift drops
VDD 1.573% and VSS 1.460% at its own power of 145.00 mW (1.966% and 1.825%
at 1.25 times), with 0.03 points of margin on VDD. That figure comes from
``make shift-ir`` run by hand on the same database with sign-off's typical
SPEF, because the shift IR check inside that run's ``make signoff`` read
the flow's own SPEF and stopped without a figure (record Run signoff-12:
the whole flow from a clean checkout, one capacitance miss left).
On release 1.2 (run signoff-16) unmixing drops VDD 0.319% and VSS 0.342%
in sign-off at 62.17 mW, and scan shift VDD 1.440% and VSS 1.409% at its
own power of 142.00 mW (1.800% and 1.761% at 1.25 times), from the shift
IR check inside that run's ``make signoff``.
