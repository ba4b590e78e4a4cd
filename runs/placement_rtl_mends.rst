Placements of the RTL mends: the output sum's first cycle
=========================================================

The three RTL mends (sum-to-one in the active-set unit, the pseudo-inverse
row layout at 9 and 10 lanes, the end of a run in STATUS) were placed with
the flow of release 1.2 (outline of release 1.1, ``make place
NUM_CORES=3``) to see their cost before the release run. The timing is
``flow/report_timing.tcl`` on ``3_place.odb`` in ``func`` at the slow
corner with ideal clocks, and utilization is the layout check's figure.

=========================  ==============  ==============  ==============  ==============
figure                     n1 (c533159)    n2 (b5d42e8)    ci (1ac7c9c)    reh (db0c127)
=========================  ==============  ==============  ==============  ==============
RTL                        first guard     guard and the   fill split      release 1.2's
                                           packer's fill   over 2 cycles   flow, old RTL
setup WNS, func slow       +0.287 ns       -0.035 ns       -0.031 ns       -
placed cells, um2          1,584,702       1,645,022       1,640,397       1,575,273
utilization at placement   47.8%           49.02%          48.93%          47.66%
=========================  ==============  ==============  ==============  ==============

On n2 the worst setup paths of the block all ended in the fill's first
cycle, ``u_aset/a[318]`` through the rounding carry chain, a pair compare
and a group compare into ``u_aset/group_key[60]``::

    7.889   data arrival time
    7.854   data required time
   -0.035   slack (VIOLATED)

Seven ``group_key`` bits and ``group_index[0]`` were negative. The unit's
own synthesis had put the same path at +0.77 ns (plain mapping). The fix
(7c26c4b) registers the larger word of each pair in the first cycle and
finishes the groups of four, eight and sixteen in the second, with the same
words and cycles and 64 more flip-flops; the stage's worst slack in the
unit's synthesis went from +1.20/+0.77 ns to +1.86/+1.35 ns (flow/plain).
On the placement of the head with the split (1ac7c9c, from the local CI
run's legalized placement) no path of the fill is among the worst. The
worst setup paths, -0.031 ns, now run from the multiply-accumulate units'
``base_held`` registers into the W file's column candidates, a path that
the mends did not touch and that moved with the larger unit's placement;
earlier placements of the flow started from worse (placement-4, -0.954 ns)
and were closed by the clock tree step's repair and the ECO. Its placed
cells are 1,640,397 um2 (48.93%).

The fill adds about 60,000 um2 of placed cells. From placement to the end
of the ECO, run reh grew its cells by 9.4% (1,575,273 to 1,723,460 um2), so
the head's cells would reach about 1,795,000 um2 after the ECO, 51.95% over
release 1.1's outline, on the edge of 53% within 1 point (n2's: 52.05%).
