Electrical round on the routed ECO database: trial on signoff-12
================================================================

Run ``signoff-12`` (``runs/signoff_9dfb832.rst``) failed sign-off on one
pin: ``u_aset/_19750_/X``, an ``sg13g2_a21o_1`` whose net to one scan flop
442 um away carried 303.4 fF against the 300 fF limit at the slow corner,
after the ECO's rerouting had lengthened it from 285.3 fF. The ECO judges
the nets that it reroutes on an estimate, so such a miss shows only on an
extraction after the ECO.

``flow/eco/electrical.tcl`` is a round on the routed ECO database, on
sign-off's parasitics of that same database. It lists the slew and
capacitance misses on the extraction, sizes each driver up in its own
family to the smallest size that clears its limit (read on the same
extraction after each swap), buffers the net at its driver with an
``sg13g2_buf_8`` where no size does, leaves clock nets to the clock steps,
and then, like the ECO, legalizes with every unchanged cell locked,
routes the nets whose pins changed or moved, repeats antenna repair up to
three times, fills and writes ``6_1_fill.odb``. ``make electrical`` runs it
as the variant ``electrical`` after a ``--only parasitics`` sign-off run on
the ECO database, and ``make signoff`` now signs off that variant.

Why the ECO left the pin
------------------------

Read from the ECO's log of signoff-12 and ``flow/eco/repair.tcl``; no
session was run for it. The ECO reads sign-off's SPEF of the routed base
database, and its first capacitance report equals sign-off's there
(``u_proj/ortho_wdata_q[15]$_DFF_P_/Q`` at 520.99 fF in both). It then
calls ``repair_design -slew_margin 20 -cap_margin 20`` and buffers at the
driver only the nets that ``report_check_types`` still lists, and that
report applies the bare Liberty limit, not the margin::

    [INFO RSZ-0036] Found 73 capacitance violations.
    [INFO RSZ-0038] Inserted 94 buffers in 146 nets.
    eco: 15 nets buffered at the driver

``u_aset/mac_coef[104]`` carried 285.3 fF at the driver on that extraction,
over the 240 fF that the margin leaves but under 300 fF, and it came out of
the ECO unchanged (``sg13g2_a21o_1`` driving the flop alone, in the SPEF of
the final database). So ``repair_design`` left it, and the fallback did
not see it. The log does not list the nets that ``repair_design`` judged,
so why it left this one (most likely its Steiner estimate of the net, under
the margined limit) is inferred, not shown. The ECO's rerouting then took it to 303.4 fF. The fallback
should pick its nets with the same 20% margin as ``repair_design``; that is
a change to the ECO and is not made in the flow of this record, so the
electrical round catches such nets after the ECO.

Trial
-----

On the ECO database of signoff-12 with the SPEF files of its sign-off run
(variant ``eco2`` in the run's checkout, 12 threads; the round was started
by the ORFS ``run`` target with the script of the working tree, which is
the one committed with this record)::

    worst slack max 0.09
    worst slack min 0.03
    electrical: 1 pins over the slew or capacitance limit on the extraction
    u_aset/_19750_/X                        0.30    0.30   -0.00 (VIOLATED)
    electrical: u_aset/_19750_ sg13g2_a21o_1 to sg13g2_a21o_2
    electrical: 1 drivers sized up, 0 nets buffered
    electrical: 4 nets to route again
    [INFO GRT-0014] Routed nets: 4
    [INFO DRT-0199]   Number of violations = 0.
    electrical: antenna round 1, 0 violations

The slack lines are the round's own reading of sign-off's parasitics before
any edit, and agree with sign-off (+0.085 and +0.028 ns). The ``a21o_2`` is
one site wider, so legalization moved a neighbour and four nets were routed
again. Detailed routing went through the whole block once more and ended
clean; the round took about 19 minutes.

Sign-off then ran on the round's ``6_1_fill.odb`` with ``--only
electrical,slack`` (``-D variant=eco2 -D stage=6_1_fill``, its own
``--out``):

::

    PASS  electrical   28 of 28 items passed, 1976 s
    PASS  slack        51 of 51 items passed, 1977 s
    figures: period_ns=8.47 setup_slack_ns=0.085443 hold_slack_ns=0.027982
    SIGNOFF PARTIAL emu_engine (not signed off): 2 passed; not run: ...

So on sign-off's own extraction of the round's database the capacitance
miss is gone, no slew, capacitance or fanout miss is left in any mode or
corner, and setup (+0.0854 ns) and hold (+0.0280 ns) are where they were.

This is a trial on the database of a run, not a clean ``make signoff``: the
flow's report, GDS and the other sign-off checks were not run on the
round's database. A clean run with the round in ``make signoff`` is the
next step; it adds the ``--only parasitics`` run on the ECO database (33
minutes on signoff-12, most of it the timing that the option brings
along), the round and the flow's report and GDS, about 70 minutes, to the
5 h 11 min of signoff-12.
