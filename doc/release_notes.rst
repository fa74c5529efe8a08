Guadalope-VTX release notes
===========================

A release is named by a commit, since the repository carries no git tags. That commit adds the record of
the release build, and its flow files are those of the commit at which the build ran. Each build is one
``make signoff``, from an empty build folder in a fresh clone for releases 1.0 and 1.1.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - built at
     - record
   * - 1.0
     - 5324a1a
     - b93a706
     - runs/22_release_build_1_0.rst
   * - 1.1
     - e717ad8
     - 6a368d8
     - runs/24_release_build_1_1.rst
   * - 1.2
     - 93fa057
     - d4dd9e2
     - runs/28_release_1_2_reset_handshakes.rst

Release 1.2
-----------

Release 1.2 closes the register interface's handshakes while ``s_axi_aresetn`` is low. The pin itself
gates ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``, so they
fall with it and no request is taken while it is low. Every register still takes the synchronized reset,
and the release of the pin is unchanged. Releases 1.0 and 1.1 kept those outputs open for the first two
edges that sampled the pin low (runs/28_release_1_2_reset_handshakes.rst). The interface, the specification
and the integration notes describe the new behaviour under Resets.

Release 1.1's ``PEAKS_DROPPED`` counter is part of the sources since this release, and the tile and the top
are routed from RTL by the release 1.0 flow, with no ECO. Release 1.1's ECO scripts, patches and
configuration stay in the tree outside the build and CI, and they run at commit 7653773.

Release 1.2 rests on one ``make signoff`` at commit d4dd9e2 in a clone beside the limits
(runs/28_release_1_2_reset_handshakes.rst): SIGNOFF PASS for ``vtx_tile`` (29 passed) and ``vtx_top`` (31
passed), and every own check passed. ``signoff run --release`` then passed on copies of that build, for
``vtx_tile`` (30 passed) and ``vtx_top`` (32 passed, with a fault planted in a scan chain). Unlike the
builds of releases 1.0 and 1.1, its build folder did not start empty at that commit. It started empty at
commit 7653773 for the tile and at f49c505 for the top, and make brought it to d4dd9e2, redoing every stage
whose inputs' content had changed. The tile's sources did not change, and its LEF and six Liberty views equal
the committed views of tile run 36 byte for byte. The top is routed from RTL (top run 43), after top run 42
stopped on a clock net's slew and the far tiles' clock branch was placed anew. A first ``make signoff``, at
a26f5b3, failed only the comparison of the top's hold views with the routed top, at the five handshake
outputs; the view writer was corrected (commit bfed258) and the top's three hold views written again, and
nothing else changed.

Release 1.2 has these weaknesses:

- Top run 43 was built once, so no second build compared its databases stage by stage.
- The pin ``s_axi_aresetn`` reaches the handshake logic through gates as well as through its synchronizer.
  The sign-off configuration lists those destinations as an ``other`` crossing with its reason, which the
  sign-off command prints as not verified; the bench checks the outcome on every edge around the pin's
  moves.
- Of the mutant draws, only the default draw ran on release 1.2's sources: 29 of 30 and 19 of 20 at the top,
  28 of 30 and 19 of 20 at the tile. One of the top's mutants counted as a survivor in the ``make signoff`` at
  a26f5b3 and was marked equivalent in the one at d4dd9e2, with the same sources; the sign-off command ran a
  different proof script for it in each run. The draws with seeds 7 and 1 reached 25 of 30 at the top on
  release 1.1's sources (runs/26_mutant_draws.rst).
- Figures of the top rest on typical-only SRAM views and are estimates.

Work between releases 1.1 and 1.2 that changed no design file:

- The bench gained tests for the holes that mutant draws with four more seeds found, and the draws were
  run again at every level (runs/26_mutant_draws.rst). Survivors that change no output are proved so by
  ``make formal-equivalence``, where z3 decides them.
- Every 32-bit counter is proved, from the reset and AXI pins, up to its wrap at 2^32
  (``make formal-counters``, runs/25_counter_proofs.rst).
- The integration notes give the power of release 1.1 by unit, class and threshold-voltage flavour, with
  the recoveries that it points to (section Power of release 1.1).
- The ECO scripts open with one line, and a rebuild of their stages gave the same files
  (runs/27_script_comments_rebuild.rst).

Release 1.1
-----------

Release 1.1 adds the read-only counter ``PEAKS_DROPPED`` at 0x5C (see the register map in the interface
document). It counts the peaks that an event loses because four were kept, so that the peak threshold can
be tuned from the counters.

It was made the way a block owner makes a functional change after sign-off. Release 1.0's RTL, bench,
scripts and databases stayed as they were and still rebuild at commit 7653773. The RTL and bench changes
are patches in eco/ that make applied to a copy under build/, and the layout change is a scripted ECO on release 1.0's routed
top (runs/23_eco1_peaks_dropped.rst). The new registers' fan-in cones come from the patched RTL's synthesis
by register name, and a small patch in front of the 32 read-data flops and the SLVERR flop ORs the counter
into the released read multiplexer. The new cells sit in free sites of the control strip beside their
fan-in and fan-out (runs/img/vtx_top_eco1_patch.png). No cell of release 1.0 moves, and only the nets of
new and changed pins are routed again.

The ECO has its own sign-off configuration, signoff/vtx_top_eco1.toml. It includes the locked ``vtx_top``
limits unchanged, compares the final database with release 1.0's in its ``[frozen]`` table (ports, pins,
pin order, outline and placement kept) and proves the ECO netlist against the patched RTL's synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top run 41)
     - release 1.1 (ECO run 2)
     - source
   * - cells added, removed, resized, moved
     -
     - 332 added (estimate 268, goal at most 340), 0 removed, 0 resized, 0 moved
     - sign-off ``frozen`` and ``goals``
   * - nets routed again
     -
     - 601 changed (goal at most 700), 406 of them nets of new and changed pins
     - sign-off ``frozen``, 2_patch report
   * - run time of the ECO stages
     -
     - 24 minutes from the released database to the final one, 8 threads
     - build/vtx_top_eco1/logs/times.txt
   * - top's own cells, synthesized
     - 28,758
     - 29,110
     - sign-off ``size``
   * - placed cells, cell area
     - 32,501, 4,683.4 um2
     - 32,833, 4,727.3 um2
     - sign-off ``placement``
   * - setup at SS, both modes
     - +39.4 ps
     - +39.8 ps
     - sign-off ``slack``
   * - hold at FF
     - +9.0 ps
     - +0.5 ps, at ``counters.peaks_dropped[0]``
     - sign-off ``slack``
   * - worst slew at SS
     - 276.3 ps
     - 276.3 ps, on the same released net
     - sign-off ``electrical``
   * - static IR drop, VDD and VSS
     - 2.02%, 2.12%
     - 2.02%, 2.12% (estimate)
     - sign-off ``ir``
   * - power at TT
     - 222.3 mW
     - 222.4 mW (estimate)
     - sign-off ``power``
   * - flat timing with the tiles, SS and FF, both modes
     - setup +39.4 ps, hold +18.8 / +4.9 ps
     - setup +39.8 ps, hold +18.5 / +0.5 ps
     - ``make eco1-own-flat-timing``
   * - skew across the array, SS and FF
     - 38.5, 32.5 ps
     - 38.5, 32.5 ps
     - ``make eco1-own-flat-timing``
   * - top views against the routed top
     - 2.7, 1.6 ps
     - 2.7, 1.6 ps
     - ``make eco1-own-top-view-compare``
   * - scan chains
     - 70,009 flops, chain 66 of 769
     - 70,059 flops, chain 66 of 819
     - ``make eco1-own-scan-top``
   * - channels, pin alignment
     - 7.992 / 7.944 um, 1.912 um
     - the same
     - ``make eco1-own-alignment``
   * - four-state reset
     - pass, 2,093 samples
     - pass on the patched RTL, 2,093 samples
     - ``make eco1-own-reset-x``

The release build at commit 6a368d8 (runs/24_release_build_1_1.rst) built release 1.0 and the ECO in
4 hours 22 minutes at 8 threads. Every database, netlist and view of the tile, the top and the ECO equals
those of runs/22 and of ECO run 2 byte for byte (SPEF and GDS files apart from their dates), compared by
tests/own/compare_builds.py. SIGNOFF PASS came for ``vtx_tile`` (28 passed), ``vtx_top`` (30 passed) and
``vtx_top_eco1`` (30 passed), and every own check on both tops passed. In that clone ``lock`` was not
applicable, because signoff looks for the locked limits beside the repository. The limits at that commit
pass ``signoff lock`` in a checkout beside them. ``signoff run --release`` on the ECO's configuration passed
on ECO run 2's database (32 passed, ``record`` 15 of 15) and again on the release build, from a clone
beside the limits (32 passed, ``lock`` and ``record`` passing, 40 minutes).

Release 1.1 has these weaknesses:

- The hold slack of the new counter's bit 0, which feeds itself through one XOR gate, is 0.5 ps with 8 ps
  of uncertainty included. The ECO's repair stage inserts delay buffers only on a negative slack, and in
  its three tries the reroute behind it left nets without a wire or stopped on DRT-1231 (runs/23), so the
  margin was left as routed.
- The bench counts ``PEAKS_DROPPED`` to 599 at most. The counters' upper bits and the wrap at 2^32 are
  proved instead (runs/25_counter_proofs.rst), from the count inputs of the counters onward.
- The release runs of ``vtx_tile`` and ``vtx_top`` were not repeated on the 1.1 build. Their runs in
  runs/22 read files equal to that build's.

Release 1.0
-----------

Release 1.0 rests on one ``make signoff`` at commit b93a706, run from an empty build folder in a fresh
clone that was not moved while it ran (runs/22_release_build_1_0.rst). Both levels passed their whole
sign-off runs (SIGNOFF PASS: ``vtx_tile`` 29 passed, ``vtx_top`` 31 passed), and every own check passed
in the same run. These are the scan shift through every chain of both levels, the four-state reset, flat
timing of both levels at SS and FF in both modes with the skew across the array, hold buffers, SLVT share,
utilization, channels, pin alignment, and both levels' views against flat timing and the routed top.

Every database, netlist, LEF and Liberty view of that build equals the previous clean build's byte for
byte (tile run 36 and top run 41, runs/21_make_signoff_top_run_41.rst), apart from the dates in the SPEF
and GDS files, and the committed views equal it. ``signoff run --release`` passed on both levels:
``vtx_tile`` with 30 passed on that build, and ``vtx_top`` with 32 passed on the previous clean build, whose
files are equal to it. The commits after b93a706 change the release-only scan fault's command and
signoff's ``patience`` in the top's configuration, add a fault script for the top's view comparison, and
change documents. No flow stage reads them, and outside ``--release`` they change no verdict.

The top's flow gives one database from one input. A second build of the same top, made from the same
inputs beside the clean run, equals it byte for byte at every stage, from synthesis to the views
(runs/21). Three fixes made that possible. The top's legalization no longer mirrors cells. The marker
stage (``6_2_markers``) reroutes only the nets of the cells it moves and the markers' own nets, since
rerouting every net turned one marker into 6, then 4, then 2. A partial reroute that stops on a pin
without an access point (DRT-1231) routes again in a new session with that pin's net added. The top's
Liberty views give each clock's clock tree paths as measured over all its sinks, since
``write_timing_model`` wrote one end from the tiles' clock pins alone (the SS minimum of ``clk`` was
210.9 ps where the registers see 466.7 ps).

The RTL, the SRAM models and the design files are frozen at commit 9356287. A later change to rtl/,
models/, design.json or designs/ needs a reason from a report, a review or a failing test.

Figures of the top rest on typical-only SRAM views and are estimates. The locked limits add 4 mW and
2 mW to each SRAM's own Liberty power, so the IR check counts about 7 mW and 5 mW where the requirements
count 4 mW and 2 mW. This is stricter than the requirements and is left as locked.
