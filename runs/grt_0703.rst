GRT-0703 in the incremental global route of the ECO, routed database of signoff-5
==================================================================================

The ECO script once opened an incremental global route
(``global_route -start_incremental``) before its repairs and closed it after
the detailed placement of the new cells. On the routed database of signoff-2
(eco-2) that route stopped twice with::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

once inside ``repair_timing`` and once at the end, so the script now routes
the whole block globally after the repair. The logs of those two attempts
were not kept. This record finds the cause on a small case and judges
whether the incremental route can come back.

Every trial reads the routed and filled base database of signoff-5
(``6_final.odb`` of 94b88e8) in an OpenROAD session of one thread, started
through ORFS's ``run`` target as ``make eco`` does, with
``flow/eco/grt_0703_case.tcl`` as the script and the trial's name as the log
name. Two trials ran side by side on the shared machine. The script removes
the fillers, sources the flow's layer settings (``FASTROUTE_TCL`` and the
global-route hook), starts the router as the variant says, makes one edit,
legalizes the new cells with every unchanged cell locked, and closes the
route. For example::

    make -f /opt/orfs/flow/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/grt_0703 \
      FLOW_VARIANT=case NUM_CORES=1 run RUN_SCRIPT=flow/eco/grt_0703_case.tcl \
      RUN_LOG_NAME_STEM=remove ECO_ODB=<base results>/6_final.odb CASE_VARIANT=remove \
      CASE_BUFFERS=place31615 CASE_DUMP=build/grt_0703/remove.guides

The edits are the removal of ``place31615`` (an ``sg13g2_buf_4`` between
``net31109`` and ``net31614``), of 60 such placement buffers at once, a buffer
inserted on ``u_aset/g_mac[6].u_mac/shifted[16]``, and ten passes of setup
repair at a margin of 2.0 ns on the flow's constraints and the placement
estimate (484 endpoints under the margin), either with the ``unbuffer`` move
alone or with the flow's five moves (``SETUP_MOVE_SEQUENCE``).

The stop
--------

Removing one buffer is enough. The route stops inside ``remove_buffers``,
before any placement or wire change (trial remove)::

    case: incremental route started at 0.42 min
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: grt_0703_case.tcl, 118 GRT-0703

Inserting a buffer does not stop it: the new net is routed and the cut net
keeps its guides, since its pins stay in the same GCells (trial insert,
``rerouting 1 nets``). The setup repair that may only remove buffers stops
at its first move, with the resizer's message in place of the router's
(trial timing)::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_aset/u_wfile/g_column\[7\].candidate\[143\]$_DFF_P_/Q' and net
    'u_aset/u_wfile/g_column\[7\].candidate\[143\]' at grid (1083600, 1494000):
    found route to 1 pins, expected 3

Cause
-----

The routed database holds a wire and guides on every one of its 122,860
signal nets. On such a block ``-start_incremental`` sets up the router's
grid and capacities and counts every wire as a blockage, but it does not
turn the guides back into routes. The router's table of routes stays empty,
and the guides stay in the database. In the flow's own global-route step the
table is full, because the incremental route there follows a global route in
the same session.

When the resizer removes a buffer inside an incremental route, odb merges
the two nets and the router joins their routes at the buffer's two pin
positions, so that the merged net keeps its old topology. That join was
added by the OpenROAD pull request "grt: support remove buffers" for the
thread "GRT: merge the route guides of nets that were merged by buffer
removal". It looks for a segment of each net that ends at the pin's GCell,
and with an empty table there is none. In the stored copy of the router's
source that we read (``GlobalRouter.cpp``, ``findTopLayerOverPosition``,
called only from that join), this is the one place that raises GRT-0703.
The resizer's tree builder meets the same empty table in the setup repair.

So the stops of eco-2 did not come from the cells that the ECO adds, as the
script's comment said, but from buffers that the repair takes out.
``repair_timing`` removes buffers unless ``-skip_buffer_removal`` is given,
and the flow's move sequence now starts with ``unbuffer``. Which buffer
stopped eco-2 cannot be read again without its log. The record of eco-2
places the second stop at ``-end_incremental``, but in the source we read
GRT-0703 follows only a net merge (odb's post-merge callback), which
``-end_incremental`` does not make, so that placement stays unconfirmed.

A whole ``global_route`` before the start does not fill the table, because
the router routes only the nets without a wire (``Routed nets: 0``, trial
remove_fresh). Reading the flow's ``route.guide`` stops at once with
``GRT-0234 Cannot find net u_aset/u_recip/u_norm/net44289``, since that file
was written at global routing and the repairs and detailed routing changed
the nets after it. Destroying the changed nets' wires comes too late, as the
stop falls inside the edit. The router destroys the wire of each net it
routes again at ``-end_incremental`` in any case.

The route runs when the router first loads the database's guides as routes.
``grt::have_routes``, the router's own test for routes, does that when its
table is empty. With it before ``-start_incremental`` the one and the 60
removals merge without a stop, and the router routes again only the nets
whose join leaves a pin uncovered (3 of the 60).

The setup repair without routes
-------------------------------

The setup repair meets the same empty table by another path. Before it
removes a buffer, the resizer estimates the slews of the joined net from a
tree built on the global routes, even with the placement estimate selected
(``est::set_parasitics_src placement``). Inside an incremental route as read
this ends in RSZ-0074 (trial timing, above). With no incremental route open,
which is how ``repair.tcl`` runs its repairs, the session crashes at the
first move, with the unbuffer move alone (timing_whole) and with the five
moves of the flow (full_whole)::

    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*)
     5# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     7# rsz::UnbufferMove::doMove(sta::Path const*, float)

With the guides loaded first the repair runs, inside an incremental route
or outside one (timing_dbguides, timing_dbguides_whole, full_dbguides). The
five-move repair then resized 1,387 cells and swapped pins on 48, and the
router routed 428 of the 1,220 changed nets again at ``-end_incremental`` and
kept the guides of the rest. ``repair.tcl`` runs the same repair without
loaded routes and ended on eco-5. That session also read sign-off's
parasitics, so its slacks and first moves differ from these, and we did not
find why it escaped the crash.

Variants
--------

Router minutes count loading the guides, the start, and the end of the
incremental route, or the whole global route. They leave out the reading of
the database and the edit. Each trial ran once, beside other jobs on the
machine, so the minutes can be off by about 0.1.

=====================  ===================================  ========================  =============================================  =======
trial                  router start                         edit                      result                                         minutes
=====================  ===================================  ========================  =============================================  =======
remove                 as read                              1 buffer removed          GRT-0703 in ``remove_buffers``                 0.15
remove_destroy         as read, wires destroyed             1 buffer removed          GRT-0703 in ``remove_buffers``                 0.22
remove_fresh           whole route first                    1 buffer removed          0 nets routed first, then GRT-0703             0.37
remove_guides          guide file read                      none reached              GRT-0234 in ``read_guides``                    none
remove_dbguides        guides loaded                        1 buffer removed          routed, 0 nets routed again                    0.36
remove_whole           no incremental route                 1 buffer removed          whole route, 1 net routed                      0.16
batch_dbguides         guides loaded                        60 buffers removed        routed, 3 nets routed again                    0.39
batch_whole            no incremental route                 60 buffers removed        whole route, 60 nets routed                    0.18
insert                 as read                              1 buffer inserted         routed, 1 net routed again                     0.25
insert_destroy         as read, wires destroyed             1 buffer inserted         routed, 1 net routed again                     0.20
insert_dbguides        guides loaded                        1 buffer inserted         routed, 1 net routed again                     0.37
timing                 as read                              setup repair, unbuffer    RSZ-0074 in ``repair_timing``                  0.21
timing_dbguides        guides loaded                        setup repair, unbuffer    ended, nothing removed (RSZ-0062)              0.41
timing_whole           no incremental route                 setup repair, unbuffer    signal 11 in ``repair_timing``                 none
timing_dbguides_whole  guides loaded, no incremental route  setup repair, unbuffer    ended, whole route of 0 nets                   0.33
full_dbguides          guides loaded                        setup repair, five moves  ended, 428 of 1,220 changed nets routed again  0.34
full_whole             no incremental route                 setup repair, five moves  signal 11 in ``repair_timing``                 none
=====================  ===================================  ========================  =============================================  =======

Why the ECO keeps the whole route
---------------------------------

Loading the guides cures the stop on these cases, but the incremental route
does not pay here, so ``flow/eco/repair.tcl`` keeps the whole global route
and only its comment changes to give the cause.

* It saves no time. The whole route after the repair routes only the nets
  that lost their wires, with the other wires as blockages: 60 nets in 0.18
  min (batch_whole), and 2,369 nets in 19 s of routing in the log of eco-5.
  The incremental route took 0.39 min for the same 60 removals, 0.19 of
  them to load the guides and 0.19 to start.
* It rewrites the guides of every net. At ``-end_incremental`` the router
  saves the guides of all the routes in its table, and after the round trip
  17,879 of the 122,742 untouched nets carry other guide boxes than before
  (batch_dbguides). None of them covers other GCells on any layer, so the
  boxes are only split or joined differently, but the detailed router then
  reads guides for the whole block that no global route made. The whole
  route left every untouched net's guides as they were (0 of 122,742).
* The merged nets keep their old topology. For the 60 removals the loaded
  route covers 1,834 GCells in plan against 1,809 for a new route, and only
  one net has the same GCells on every layer in both. Either is a valid
  guide, and the detailed router was not run on either.
* ``grt::have_routes`` is an internal command of the router's Tcl namespace
  with no documented contract. The join itself has known faults in this
  version: the OpenROAD pull request "grt: fix layer stack when merging
  nets" describes merged routes with no shared layer where both pins of the
  removed buffer fall in one GCell, which later stop with GRT-0267, and the
  installed binary does not have that fix (it lacks the GRT-0298 message
  that the fix adds). The thread "Guide preservation on buffer removal"
  reports versions in which the join lost the old topology.

Not tried or not checked
------------------------

* The whole ECO script with the guides loaded was not run. It takes far
  longer than the 30 minutes allowed for a trial here (the log of eco-5 was
  written from 02:33 to 04:19, detailed routing included), so the cure is
  shown on one and on 60 buffer removals and on setup repairs, not on the
  ECO's mix of clock balancing, delay cells, resizing and rebuffer-chain
  removal by odb.
* No setup repair here removed a buffer (RSZ-0062 in every trial that
  ended), so the join of many removals inside a repair was seen only through
  ``remove_buffers``.
* Loading the guides once before the repairs and keeping the whole route
  (timing_dbguides_whole) avoided the crash in this case. It was not tried
  in ``repair.tcl``, and whether the whole route then leaves the untouched
  nets' guides as they were was read from the source, not measured.
* Detailed routing was not run after any variant.
* Why the incremental route served on the database of signoff-1 was not
  checked, since no database of signoff-1 was read here. Two readings fit
  the source: no
  buffer was removed inside the route there, or each removed buffer had both
  pins in one GCell, where the join appends the routes without looking for a
  segment. This is reasoning only.
* The CUGR router (``-use_cugr``) was not tried.
