Global-route balance and tree trials, 9f9f149 and de91e59
=========================================================

Two flows on the RTL of 0c426e5 with the flow scripts of the commits
named, each in a work tree of its own, with the synthesized netlist of
signoff-1 taken over unchanged (its RTL, constraints and synthesis
settings were the same). Neither reached detailed routing: run global-
route-3 was stopped after global routing, and run clock-tree-4 was ended
by the machine's shutdown after its tree step. Their databases and
pictures were lost with that machine; the figures below were read from the
logs while the runs went on.

Run global-route-3 (9f9f149)
----------------------------

The tree step balanced ``clk`` to 5.204 to 5.415 ns at the slow corner,
and setup after the tree's repair was -2.11 ns. Global routing ended with no
overflow (Metal2 44.9%, Metal3 42.9% used). The commit's post-global-route
hook then balanced the tree again on the calibrated estimate of the global
routes, where ``clk`` read 5.16 to 6.54 ns. Its passes raised the latest
sink to 7.40 ns and left 1.13 ns of spread, and setup came out 0.24 ns
worse after them. The global-route repair then ran for 18 minutes and
ended at -0.980 ns, with 981 hold endpoints under the margin.

Decision: the balance on global routes was taken out again (de91e59); the
tree keeps the balance of the tree step.

In the same run the enables of group gate 2 were traced: the phase decode
at (890, 70) um drove the gate at (1,636, 943) um over one net with 5.4 ns
of slew and -1.7 ns of setup, which ``repair_timing`` left alone. A trial
session with ``repair_design`` ahead of it gained 1.20 ns there, and both
the tree and global-route steps now run it first (9626dc2).

Run clock-tree-4 (de91e59)
--------------------------

Outline 2,730 x 1,950 um, 713 rows; the keep-out check passed on the new
floorplan. Placement ran on 8 threads and the tree step on 10.

=====================================  ==========================================
item                                   figure
=====================================  ==========================================
``clk`` after the tree's balance       5.432 to 5.721 ns slow, 2.425 to 2.830 ns
                                       fast
setup after repair_design and          -1.107 ns, 415 endpoints
repair_timing
hold buffers of the tree step          569
test-mode hold                         154 pins, 153 delay cells
=====================================  ==========================================

The tree step first stopped at the test-mode hold pass, because the port
``scan_phase`` met hold inside the margin (+0.045 ns) and the insertion
found no pin to buffer (``key "." not known``). The step now skips such a
port (3fe9686), and the run went on with that fix. Its last post-tree
repair read -1.145 ns when the machine was shut down.
