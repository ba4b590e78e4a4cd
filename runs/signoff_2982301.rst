Run signoff-13: the whole flow with the electrical round, from a clean checkout
===============================================================================

``make signoff NUM_CORES=12`` in a new worktree of 2982301, with an empty
build folder, from synthesis to the project's checks in one make. It is the
first clean run with the electrical round after the ECO (``make
electrical``, record Electrical round on the routed ECO database).

- Started at 04:09 on 2026-12-25 from a clean checkout of 2982301. The
  checkout was not moved during the run.
- The flow's stages, the ECO and the electrical round ended at 09:04;
  sign-off and the project's checks were running when this version of the
  record was written, and their results are not in it.

Repeats exactly
---------------

The flow's inputs are those of run ``signoff-12`` (9dfb832) with the
electrical round added after the ECO, and every stage that both runs have
gave the same result at 12 threads:

==============================  =========================================
database                        signoff-12 and signoff-13
==============================  =========================================
synthesized netlist             same SHA-1 (``1_2_yosys.v``, 89402eb1)
routed and filled base          same SHA-1 (``5_3_fillcell``, c6a025ec)
ECO's ``6_1_fill.odb``          same SHA-1 (c2292fb2)
electrical round's database     same SHA-1 as the trial's (083018d6)
==============================  =========================================

Only the global route's ``.odb`` differs in its SHA-1; its log is the same
line for line apart from times and the worktree's path, and the detailed
route that follows it gave the same database. The ECO's log is the same
line for line (``eco:`` lines, slack, repair counts and router passes).

The electrical round
--------------------

On sign-off's extraction of the ECO database (``--only parasitics`` with
its own ``--out``)::

    worst slack max 0.09
    worst slack min 0.03
    electrical: 1 pins over the slew or capacitance limit on the extraction
    electrical: u_aset/_19750_ sg13g2_a21o_1 to sg13g2_a21o_2
    electrical: 1 drivers sized up, 0 nets buffered
    electrical: 4 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    electrical: antenna round 1, 0 violations

Stage times, 12 threads
-----------------------

=============================  ==========
stage                          time
=============================  ==========
synthesis                      3 min 15 s
floorplan and grid             57 s
placement                      15 min 6 s
clock tree                     19 min 42 s
global route (no repair)       10 min 55 s
detailed route                 64 min 32 s
fill, finish, final report     10 min 27 s
sign-off parasitics for ECO    32 min 50 s
ECO                            66 min 40 s
ECO report and GDS             9 min 17 s
sign-off parasitics, ECO db    34 min 27 s
electrical round               16 min 11 s
its report and GDS             about 9 min
=============================  ==========
