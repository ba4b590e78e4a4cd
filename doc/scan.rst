Scan
====

Every functional flop of the engine is a scan flop, and the flops are split
into four scan groups that shift on four staggered clocks. In a test mode the
phase counter in ``emu_clkrst`` opens the gate of group g only in phase g, so
each group gets one pulse of ``clk`` (its high phase, 4.24 ns wide) every four
core periods, one period after the group before it. A shift cycle is the four
pulses in the order 0, 1, 2, 3 and lasts 33.88 ns. Because no two groups ever
clock together, the current of a shift step is spread over four core periods.

There are 16 chains. Chain c lies mostly in group c/4, and it may start in
the group above or end in the group below (section `Chains and lockup
latches`_). The chain definition that goes with the scan-inserted netlist
gives, for every chain, the order of its cells from ``scan_in[c]`` to
``scan_out[c]`` and the group of its first and last flop. ``scan_in[c]`` is
timed against the group of chain c's first flop and ``scan_out[c]`` against
that of its last flop, as the chain definition gives them.

Groups
------

Each unit, or part of a unit, is put on a group in ``emu_engine`` by the
clock that it gets, and every flop behind its functional clock gates belongs
to that group. The lanes are spread over the groups by the ``LANE_GROUP``
table, so that the four groups carry about equal flop counts. The APB
registers run on group 0 in a test mode, through the clock mux in
``emu_clkrst``.

=====  ================  =================================================
group  SDC clock         units
=====  ================  =================================================
0      ``scan_clk0``     ingress, extreme tracker, control, APB registers,
                         the active-set unit's vector registers
                         (``clk_vec``), lanes 0 and 4
1      ``scan_clk1``     orthogonalization unit, projection array,
                         lanes 1, 2 and 5
2      ``scan_clk2``     active-set unit (``clk`` and ``clk_mac``), lane 6
3      ``scan_clk3``     active-set W register file (``clk_w``), lanes 3
                         and 7
=====  ================  =================================================

The hand-off chain definition of run signoff-10 gives 2,547, 2,667, 2,551 and
2,508 scan flops to groups 0 to 3, 10,273 in all. The RTL and the scan scripts
are the same at release 1.0, and run signoff-12 has the same 10,273 scan flops
in 16 chains of 642 or 643 flops. Four chains a group would then differ by
6.4%, so the chains are cut across the groups (below) and three of them cross
a group. Chain 3 starts with 21 flops of group 1, chain 8 ends in 78 flops of
group 1 and chain 12 in 61 flops of group 2, so ``scan_in[3]`` is sampled at
group 1's pulse, and ``scan_out[8]`` and ``scan_out[12]`` change after the
pulses of groups 1 and 2. On the first placement, before the groups were
balanced (record Scan on the first placement, RTL 17f27e7), the groups held
889, 2,495, 3,837 and 2,508 flops.

Three kinds of flop in ``emu_clkrst`` stay plain flops, because the shift
itself depends on them:

=================================  ============  =========================================
register                           clock         job
=================================  ============  =========================================
``u_clkrst.phase[1:0]``            ``clk``       phase counter that opens the group gates
``u_clkrst.test_en``               group 3       registered scan enable
``u_clkrst.scan_phase``            group 0       marks group 0's pulse for the tester
=================================  ============  =========================================

Chains and lockup latches
-------------------------

Within a group all flops shift on the same edge, so a chain that stays in
its group needs nothing special. A chain may also run from one group into a
lower-numbered group. Take a chain whose flop A is in group 3 and whose next
flop B is in group 2. A takes a new bit at 25.41 ns into the cycle, and B
samples at 16.94 ns into the next cycle, 25.41 ns later, so B gets exactly
the bit that A held for one cycle. The crossing goes through a lockup latch
(``sg13g2_dllrq_1``, reset tied high) clocked by A's own clock. The latch is
opaque while A's clock is high and lets A's new value through when the pulse
ends, so the crossing holds its old value through A's pulse whatever the
skew between the two groups.

The other direction loses a bit. If A were in group 0 and B in group 1, B
would sample 8.47 ns after A took its new bit, in the same cycle, so A and B
would always hold the same value. A latch does not help, because A's pulse
has ended long before B samples. Timing analysis passes such a chain, since
every path meets setup and hold, so the rule is enforced by the stitching
script, by the floorplan check and by the scan simulation.

The flops are swapped for their scan twins after the floorplan
(``flow/scan/replace.tcl``), with every SCE on the registered scan enable
and every SCD on the flop's own output. The chains are stitched in the flow
after global placement (``flow/scan/stitch.tcl``). If every group's flops
split into four chains whose lengths are within 5% of every other chain, no
chain crosses a group. Otherwise the groups are taken in the order 3, 2, 1,
0 and cut into 16 chains of equal length, so a chain that holds the end of
one group continues into the next lower one. This gives at most three
crossings. Within a group the flops are ordered along a Hilbert curve over
the core, which keeps each chain in one area, and a windowed 2-opt pass then
shortens the path. The first part of a chain is turned so that its end
nearer the ``scan_in`` pin comes first, and each later part so that it
starts at its end nearer the end of the part before.

A flop whose output feeds only one other flop's D input may be the first
stage of a synchronizer. The signoff crossing check fails if such a flop
drives anything but its second stage, so it never ends a chain and never
sits in front of a lockup latch. It can sit anywhere else, because the check
does not judge scan paths.

Every chain ends in an AND gate with ``test_mode`` (``scan_out_gate_<c>``),
so ``scan_out`` is held at 0 in functional mode. The RTL drives
``scan_out`` to 0, and the stitching script removes those tie cells. Each
scan port gets a buffer of its own at its pin (``scan_in_buffer_<c>``,
``scan_out_buffer_<c>``), because the ports are still unused when the flow
buffers the others.

Chain definition
----------------

The stitching script writes its chain plan to ``scan_chains.txt`` in the
flow's results folder. The definition that goes with the scan-inserted
netlist is traced again from the final database by ``flow/checks/chains.py``
(``make chains``, and ``make views`` for the hand-off), which follows every
chain through the final netlist as well, because the repairs after the tree
and in the ECO add cells to the chains (delay cells for hold, for example)
after stitching. Both files have the same
format. Each chain starts with a line that gives its ports, its length in
flops, and the group and clock of its first and last flop. One line follows
for each cell from ``scan_in`` to ``scan_out``, a flop with its group or a
lockup latch with the group whose clock it takes. Chain 1 of the first
placement, cut short::

    chain 1 scan_in[1] scan_out[1] length 608 head 1 scan_clk1 tail 0 scan_clk0
      flop 1 u_proj/row_shift[50]$_DFFE_PN0P_
      ...
      lockup 1 scan_lockup_1_327
      flop 0 u_ctrl/ctrl_rel_valid$_DFF_PN0_
      ...

Test procedure
--------------

The tester sees the groups only through ``scan_phase``, which toggles at
every group 0 pulse. The procedure below uses the port budgets of the
interface specification (section Test modes): inputs change 13.5 ns after
the pulse of the group that registers them, and outputs are strobed 13.5 ns
before that group's next pulse.

#. With ``clk`` stopped, set ``test_mode`` and ``scan_en`` to 1 and pulse
   ``rst_n`` low. This resets every flop that has a reset, the phase counter
   included.
#. Start ``clk``. The first rising edge pulses group 0, so ``scan_phase``
   rises in the first core cycle. The registered scan enable is still 0 until
   the first group 3 pulse, so the first shift cycle is not used.
#. Shift. For chain c, ``scan_in[c]`` is applied 13.5 ns after the pulse of
   the chain's first group and is sampled at that group's next pulse.
   ``scan_out[c]`` changes at the pulse of the chain's last group. A bit
   applied in cycle r leaves in cycle r + L - 1, where L is the number of
   flops in the chain (a lockup latch adds no stage).
#. Capture. Lower ``scan_en`` 13.5 ns after a group 3 pulse (cycle n). The
   enable register takes it at the group 3 pulse of cycle n + 1, so every
   group captures once in cycle n + 2, in the order 0, 1, 2, 3. Raise
   ``scan_en`` again 13.5 ns after the group 3 pulse of cycle n + 1. Group 3
   still captures in cycle n + 2, because the enable register changes on the
   same edge.
#. Unload. At the pulse of its last group in cycle n + 2 a chain shows the
   captured value of its last flop, and each later cycle shows the flop
   before it. The next pattern is loaded at the same time.

A functional clock gate passes every pulse while the registered scan enable
is 1, so every flop shifts. In capture the gates follow their functional
enables, and a flop behind a closed gate keeps its loaded value.

Checks
------

The scan shift simulation (``tests/scan/check.sh NETLIST CHAINS DB``, which
calls ``tests/scan/run.py``; ``make scan-sim STAGE=6_final`` gives it the
final netlist and the chain definition that ``make chains`` traces) runs the
flow's netlist in Icarus, with the cells modelled from the kit's typical
Liberty and the kit's SRAM models. Liberty leaves out
the two clock gates, so their models are written in
``tests/scan/clock_gates.v``. The testbench acts as the tester above. It
finds the groups from ``scan_phase`` alone, with the phase counter driving
the group gates as in silicon, and it checks that ``scan_phase`` first
toggles in the first core cycle. It shifts random bits through every chain
for 2L + 8 cycles of the longest chain, runs one capture cycle and unloads
for another L + 10 cycles. The run passes when:

- every chain passes at least its own length of shifted bits, and every bit
  leaves its chain L - 1 cycles after it went in,
- every flop that saw a clock edge in the capture cycle took its D input,
  and each group had at least one such flop,
- the unloaded bits are the captured values in chain order,
- ``scan_out`` is 0 once ``test_mode`` is 0,
- over the last eight shift cycles every flop holds the bit of its chain
  position, so two flops swapped in the netlist fail even when they capture
  equal values.

On the final netlist of run signoff-1 all sixteen chains passed, and the
netlist with two flops of chain 0 exchanged failed as it must. On the final
netlist of release 1.0 (run signoff-12) ``make scan-sim`` passed again.
``check.sh`` passes only when the netlist with two flops exchanged and both
bad inputs below fail as they must and the allowed crossing passes, so that
pass covers the three bad inputs too. The run record gives only the
verdict.

Two bad inputs are part of the test, each made from the stitched database by
``tests/scan/rewire.py``. In one, the last flop of a group 0 chain is moved
to the head of a group 1 chain behind a lockup latch, which is the crossing
of finding DR-05 of the design review. The simulation must report lost bits
on that chain. In the other, every SCE pin is driven by the ``scan_en`` port
instead of the registered enable (finding DR-06). ``scan_en`` then falls
13.5 ns after a group 3 pulse, between the next pulses of groups 0 and 1,
so groups 1 to 3 capture one cycle early and group 0 alone in the intended
cycle, and the capture check fails. A third run moves a flop the allowed way
(from group 1 into group 0) and must pass.

The simulation has zero delays, so it checks the connection and the order of
the chains, the stagger and the enable register, but no timing. Flops that
capture an unknown value (the SRAM read registers, whose memories are never
written here) are not compared, and their count is printed.

The floorplan check (``flow/check_floorplan.py``) holds the database to the
same rules: every flop except the four above is a scan flop, every SCE comes
from ``u_clkrst.test_en``, there are 16 chains with every scan flop on
exactly one of them, each chain lies mostly in group c/4, every crossing goes
down through a lockup latch on the launching group's clock, no chain ends on
or crosses from a possible synchronizer first stage, the lengths are within
5%, and the chain definition matches the database.
