Own checks seen to fail
=======================

Besides the sign-off command, the tile and the top are held to the project's own checks: the scan flush
through every chain of both levels, the four-state reset simulation of the RTL, the tile's hold-buffer
area, SLVT share and utilization, the top's channel widths and pin alignment, flat timing of the top with
its 16 tile copies, and the floorplan, scan and constraint checks that CI runs on the globally placed tile
and top. A check that is only ever seen to pass may be blind, so each one was run on an input with a known
fault and seen to fail.

How the faults are planted
--------------------------

Every own check except flat timing and the two view comparisons has a ``[[fault]]`` entry at the end of
``signoff/vtx_tile.toml`` or ``signoff/vtx_top.toml``. The faults check of a sign-off run plants each entry
in its own copy of the project and build, so an entry makes its bad input from the repository and from what
``make signoff`` leaves in build/. A fault in a source file is a patch (the reset bench, the tile's
functional SDC). A fault in a built file is a build line that runs ``tests/own/faults/cut_scan.py`` on a
netlist or ``tests/own/faults/damage_db.tcl`` on a database. The entry's command then runs the check the
way make does. The faults check asks the command to pass on a clean copy and to fail on the damaged one,
printing the entry's ``says`` line.

The scan flushes call ``tests/own/scan_shift.sh`` directly. Through make they would first rebuild the
databases behind the netlists, because a copy leaves out most built files over 1 MB, and each entry lists
the large files that it reads under ``needs``. Both damage scripts write in place and refuse a path through
a symbolic link. The shared build folder on the build machine is such a link, so a build line that is run
by hand in the project stops before it damages the build.

Runs of 2026-12-25
------------------

We ran every fault but the top's scan flush by hand, with the scripts of commit f3a9df9, in a copy of the
project made as signoff makes one: the patch or build line, then the command, and the same command on the
unchanged inputs. The inputs were the files in build/ at the time. The tile's routed database was being
rebuilt, so the tile's area check read the database of the signed-off 88.56 um tile (hold ECO), and the
tile's scan flush read the netlist written from it. The tile's CI checks read the global placement of the
87.21 um tile that is now being built. The top's checks read run 26's global placement (which runs 27 to
29 share) and run 29's final database, netlist and sign-off outputs. The top's three entries that are not
kept for a release were then run by signoff as well::

    signoff run signoff/vtx_top.toml --only faults --out build/scratch_faults/vtx_top -j 3 -v

    PASS  faults       3 of 3 items passed, 214 s
            pass alignment_east_column: the command exited with 2 and printed 'FAIL channel_x 10.368 10.000'
            pass top_ci_check_overlap: the command exited with 1 and printed 'FAIL macros tiles.g_column\\[0\\].g_row\\[0\\].tile and tiles.g_column\\[0\\].g_row\\[1\\].tile overlap'
            pass reset_never_released: the command exited with 2 and printed 'X-CHECK: watchdog at clk edge 6001 in phase reset'
            note: 1 faults are planted only at a release

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 18 14

   * - check
     - bad input
     - line printed
     - good input
     - run
   * - scan flush of the tile (``tests/own/scan_shift.sh``)
     - SI of ``accumulator.count[0]`` left open in the tile netlist
     - ``SCAN: FAIL chain 3: scan_out[3] stays unknown for 1600 shifts, so the chain is cut or longer``
     - ``SCAN SHIFT PASS``, 4 chains of 4,026 flops
     - 2026-12-25, signed-off tile
   * - scan flush of the top (``tests/own/scan_shift.sh``)
     - SI of ``_51089_`` left open in the top netlist
     - not run
     - passed on run 29's netlist, 70,009 flops
     - release only
   * - four-state reset (``tests/own/reset_x.sh``)
     - a bench that never releases ``rst_n``
     - ``X-CHECK: watchdog at clk edge 6001 in phase reset``
     - ``X-CHECK PASS``, 0 unknown outputs
     - 2026-12-25, frozen RTL, also by signoff
   * - hold buffers, SLVT and utilization (``tests/own/tile_area.tcl``)
     - every third RVT or LVT cell on its SLVT twin (10,941 of 32,824 cells)
     - ``FAIL slvt_share 33.58% 28.00%``
     - ``PASS slvt_share 0.37% 28.00%``, see below
     - 2026-12-25, signed-off tile
   * - channels and pin alignment (``tests/own/alignment.tcl``)
     - the east column of tiles 2.160 um further east
     - ``FAIL channel_x 10.368 10.000``
     - ``OWN CHECK PASS``, channels 8.208 and 8.016 um
     - 2026-12-25, top run 29, also by signoff
   * - flat timing (``tests/own/flat_timing.sh`` and ``.tcl``), FF functional
     - ``clock_tile_0_1`` as ``HB4xp67_ASAP7_75t_R`` in the top's sign-off netlist
     - ``FAIL array_skew_FF 247.4 100``
     - ``OWN CHECK PASS``, skew 81.0 ps
     - 2026-12-25, top run 29, no fault entry
   * - tile floorplan and scan targets (``flow/checks/tile_targets.tcl``)
     - SI of ``accumulator.count[0]`` taken off its net in the placed database
     - ``FAIL scan_chains: chain 3 does not reach scan_out[3]; 744 flops off every chain``
     - ``tile targets: 17 checked, 0 failed``
     - 2026-12-25, 87.21 um tile
   * - tile constraints (``flow/checks/tile_constraints.tcl``), functional
     - no ``set_output_delay`` on the hop outputs
     - ``FAIL constrained_func: Warning: There are 106 output ports missing set_output_delay.``
     - ``tile constraints (func): 0 failed``
     - 2026-12-25, 87.21 um tile
   * - CI check of the top (``flow/top/ci_check.tcl``), functional
     - tile (0,1) placed on tile (0,0)
     - ``FAIL macros tiles.g_column\[0\].g_row\[0\].tile and tiles.g_column\[0\].g_row\[1\].tile overlap``
     - ``ci check: 0 findings``
     - 2026-12-25, top run 26, also by signoff

The tile's shift-mode constraints and the top's CI check in shift mode run the same scripts with the other
SDC and have no fault of their own.

After these runs the alignment entry was changed to move the east column by 3.024 um, and to expect only
``FAIL channel_x``. The 87.21 um tile leaves a column channel of 7.830 um, which a 2.160 um move would
widen to 9.990 um, inside the limit. The changed entry has not been run yet.

Tile area on the signed-off tile
--------------------------------

The signed-off 88.56 um tile fails the two-sided utilization band with and without the fault. The band
counts the routed cells over the core, without taps::

    PASS slvt_share 0.37% 28.00%
    FAIL utilization 55.11% 56.50% to 57.50%

The fault is therefore judged by its own line, ``slvt_share``, which passes on the good input. The 87.21 um
tile of tile run 30 lies inside the band (``PASS utilization 57.47%``), so the entry's clean run passes on
it.

Flat timing
-----------

Flat timing has no ``[[fault]]`` entry, and its failing run is recorded here instead. The check reads the
sign-off outputs of both levels, and a copy made by the faults check keeps nothing of a sign-off run's
folder but its report. The whole check also fails on the good input, at SS in functional mode (setup
-17.2 ps on ``scan_out[27]`` and a skew of 106.7 ps across the array in top run 28, listed in
``signoff/pending``).

We ran the FF functional session alone (``FLAT_CORNERS=FF FLAT_MODES=func tests/own/flat_timing.sh``) in a
copy of the project, once on run 29's sign-off outputs and once with ``build/signoff/vtx_top/layout/final.v``
edited so that ``clock_tile_0_1``, the H-tree leaf that drives tiles (1,0) and (1,1), is the hold buffer
``HB4xp67_ASAP7_75t_R`` instead of a ``BUFx12f_ASAP7_75t_L``. Each session took about 290 s on 2 threads
and 6.7 GB. The registers of the two tiles came 166 ps later. Setup failed at ``scan_out[23]`` from tile
(1,1), and hold at 117 endpoints in the tiles, the worst a column-bus input of tile (1,0) fed by the top::

    tiles.g_column[1].g_row[0].tile           4026     541.0     583.5      42.5
    tiles.g_column[1].g_row[1].tile           4026     541.8     584.3      42.5
    skew over 64416 tile registers 247.4
    hold in the tiles: worst slack -146.3 at tiles.g_column[1].g_row[0].tile/bus_a_data_out[5]$_DFF_P_/D, 117 endpoints below 0
    FAIL flat_setup_FF_func -37.4 0
    FAIL flat_hold_FF_func -146.3 0
    FAIL array_skew_FF 247.4 100

The same session on the unchanged netlist printed ``PASS flat_setup_FF_func 111.1 0``,
``PASS flat_hold_FF_func 1.8 0`` and ``PASS array_skew_FF 81.0 100``, the figures of run 28.

View against flat timing
------------------------

The comparison of the tile's port slacks through its views with flat timing (``tests/own/view_compare.sh``)
has no fault entry either, since it reads both levels' sign-off outputs. It was run by hand with a missing
top SPEF and on damaged copies of its tables, on 2026-12-25, and failed each time::

    SS view: exit 1 ...  view compare: /tmp/view_compare/no_spef/SS.spef not found
    view compare: ... flat_SS_func.tsv has no closing row count, so it was cut short
    view compare: ... holds 428 rows, not the 431 it ends with
    view compare: ... has no row for tiles.g_column[0].g_row[2].tile scan_out
    view compare: ... "nan" is no slack, in "tiles.g_column[0].g_row[0].tile	scan_out	188.51	nan"

Each ended with ``OWN CHECK FAIL``. With ``VIEW_DIFF_LIMIT=60`` the undamaged SS tables of that run passed
at 59.9 ps, which shows that the limit is read.

Top views against the routed top
--------------------------------

The same script with ``VIEW_LEVEL=top`` (``make own-top-view-compare``) compares the top's port slacks
through its own Liberty views with the routed top. It had been seen to pass only, until it was run on
2026-12-27 on a damaged copy of top run 41's views: ``tests/own/faults/slow_view_arc.py`` copied the views
folder of the clean build of runs/21_make_signoff_top_run_41.rst and added 20 ps to every ``cell_rise`` and
``cell_fall`` value of ``cand_valid``'s arc in the slow view, and the SS session ran in that build with
``VIEW_CORNERS=SS VIEW_TOP_VIEWS=<the damaged copy>``::

    slow_view_arc: 2 tables of pin cand_valid in /var/cache/fault-top-views/vtx_top_slow.lib moved by +20.0 ps
    cand_valid         |    -21.5   -246.0   -224.5 vtx_top |      1.5    658.5    656.9 vtx_top
    worst setup difference at SS: -21.5 ps at vtx_top cand_valid
    FAIL view_difference_top_SS_func 21.5 10
    OWN CHECK FAIL

On the undamaged views the same port reads -0.5 ps (view -225.0 ps, flat -224.5 ps, both counted from the
ideal clock edge), and the SS comparison passes at 2.7 ps. This run has no ``[[fault]]`` entry for the
reason given above: it reads the sign-off run's own outputs.

Not run
-------

The top's scan flush (``scan_top_cut``) is planted only at a release and was not run for this record. One
flush of run 29's netlist took about 52 minutes (18:25 to 19:18 by its logs), and signoff runs the command
twice, once clean and once damaged, each under its limit of 60 minutes for a command. The release run must
therefore not share the machine with a flow run. Only the entry's build line was tried, on a copy of run
29's netlist::

    cut_scan: _51089_ (SDFHx1_ASAP7_75t_L) SI taken off net6260 and left open

The tile's entries were not run by signoff, since the tile's routed database in build/ was being rebuilt.
