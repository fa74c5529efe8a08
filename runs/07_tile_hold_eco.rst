Hold ECO on the routed tile (stopped before the end)
====================================================

The tile's sign-off run left hold 3.3 ps short on nine hop outputs at FF. flow/tile/eco.tcl repairs that on
the routed database of run 10 instead of rerunning the flow: it reads the sign-off command's own SPEF for the
slow and fast corners, removes the fill, repairs hold with the flow's 10 ps margin, legalizes, drops the
wires of every net on a new or moved cell and routes them again, then fills. It ran on 8 threads::

    [INFO RSZ-0046] Found 94 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 65 hold buffers.
    eco: 194 nets to reroute

The 94 endpoints are those under the 10 ps margin, not only the nine that sign-off failed. The detailed
router then reworked the whole tile rather than the 194 nets, at about 9 minutes an iteration, with 694
violations early in its second iteration. The run was stopped in that iteration to leave the machine to the CI run, so no
routed ECO database, GDS or sign-off result of it exists yet, and the views and ``signoff/vtx_tile.toml``
still use 9_route.odb. Limiting the router to the touched nets is the next step for this stage.
