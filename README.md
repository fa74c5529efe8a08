# Guadalope-VTX

Guadalope-VTX is the displaced-vertex finder of a muon trigger processor, built in ASAP7 at 1.0625 GHz. For
every bunch crossing it intersects up to 32 inner-station segments with up to 32 outer-station segments,
keeps the crossings that lie in the fiducial region and near a track stub, votes them into a histogram of
12 radial by 8 transverse bins and sends its local maxima as vertex candidates. It takes one event every 64 cycles. The work is
spread over a 4 x 4 array of one hardened tile (`vtx_tile`) beside a control strip in the top (`vtx_top`),
which holds the link receivers, three SRAM event buffers, the distributor, the peak finder and an AXI4-Lite
register file.

![routed top: 4 x 4 tiles above the control strip with the SRAMs](runs/img/vtx_top_route.png)

The design is described in doc/: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the findings of the design review
(`doc/design_review.rst`).

## Releases

| release | commit | contents | signed off by |
|---|---|---|---|
| 1.0 | 5324a1a | the tile and the top as built by `make signoff` at commit b93a706 | `make signoff` from an empty build at b93a706: SIGNOFF PASS on both levels and every own check; `signoff run --release` passed on both levels (runs/22) |
| 1.1 | e717ad8 | release 1.0 with ECO 1, the `PEAKS_DROPPED` counter at 0x5C, made by the patches in eco/ and the stages in flow/eco1/ on release 1.0's final top, as built by `make signoff` at commit 6a368d8 | `make signoff` from an empty build at 6a368d8: SIGNOFF PASS for `vtx_tile`, `vtx_top` and `vtx_top_eco1` and every own check on both tops, release 1.0 rebuilt byte for byte and the ECO equal to ECO run 2 (runs/24); `signoff run --release` on the ECO passed on that build (32 passed, 40 minutes) and on ECO run 2 (runs/23) |

The repository does not carry git tags, so a release is named by its commit in this table: the commit that adds its release build's record, whose flow files are those of the commit that the build ran at.

Release 1.1 adds the read-only counter `PEAKS_DROPPED` at 0x5C (doc/interface.rst), which counts the peaks
that an event loses because four were kept, so that the peak threshold can be tuned from the counters. It is
made the way a block owner makes a functional change after sign-off: release 1.0's RTL, bench, scripts and
databases stay as they are and still rebuild, the RTL and bench changes are patches in eco/ that make
applies to a copy under build/, and the layout change is a scripted ECO on release 1.0's routed top
(runs/23_eco1_peaks_dropped.rst). The new registers' fan-in cones come from the patched RTL's synthesis by
register name, and a small patch in front of the 32 read-data flops and the SLVERR flop ORs the counter into
the released read multiplexer. The new cells sit in free sites of the control strip beside their fan-in
and fan-out (runs/img/vtx_top_eco1_patch.png), no cell of release 1.0 moves, and only the nets of new and
changed pins are routed again. The ECO's own sign-off configuration, signoff/vtx_top_eco1.toml, includes
the locked `vtx_top` limits unchanged, compares the final database with release 1.0's in its `[frozen]`
table (ports, pins, pin order, outline and placement kept) and proves the ECO netlist against the patched
RTL's synthesis.

| figure | release 1.0 (top run 41) | release 1.1 (ECO run 2) | source |
|---|---|---|---|
| cells added, removed, resized, moved | - | 332 added (estimate 268, goal at most 340), 0 removed, 0 resized, 0 moved | sign-off `frozen` and `goals` |
| nets routed again | - | 601 changed (goal at most 700), of which 406 nets of new and changed pins | sign-off `frozen`, 2_patch report |
| run time of the ECO stages | - | 24 minutes from the released database to the final one, 8 threads | build/vtx_top_eco1/logs/times.txt |
| top's own cells, synthesized | 28,758 | 29,110 | sign-off `size` |
| placed cells, cell area | 32,501, 4,683.4 um2 | 32,833, 4,727.3 um2 | sign-off `placement` |
| setup at SS, both modes | +39.4 ps | +39.8 ps | sign-off `slack` |
| hold at FF | +9.0 ps | +0.5 ps, at `counters.peaks_dropped[0]` | sign-off `slack` |
| worst slew at SS | 276.3 ps | 276.3 ps, on the same released net | sign-off `electrical` |
| static IR drop, VDD and VSS | 2.02%, 2.12% | 2.02%, 2.12% (estimate) | sign-off `ir` |
| power at TT | 222.3 mW | 222.4 mW (estimate) | sign-off `power` |
| flat timing with the tiles, SS and FF, both modes | setup +39.4 ps, hold +18.8 / +4.9 ps | setup +39.8 ps, hold +18.5 / +0.5 ps | `make eco1-own-flat-timing` |
| skew across the array, SS and FF | 38.5, 32.5 ps | 38.5, 32.5 ps | `make eco1-own-flat-timing` |
| top views against the routed top | 2.7, 1.6 ps | 2.7, 1.6 ps | `make eco1-own-top-view-compare` |
| scan chains | 70,009 flops, chain 66 of 769 | 70,059 flops, chain 66 of 819 | `make eco1-own-scan-top` |
| channels, pin alignment | 7.992 / 7.944 um, 1.912 um | the same | `make eco1-own-alignment` |
| four-state reset | pass, 2,093 samples | pass on the patched RTL, 2,093 samples | `make eco1-own-reset-x` |
| coverage, mutants | 99.9% lines, 98.3% branches; pass | 99.9% lines, 98.0% branches; 29 of 30 and 19 of 20 | sign-off |

The ECO's figures come from ECO run 2 at commit 40ef388 in the development build, whose release 1.0 part
is the release build of runs/22 copied unchanged. One `make signoff` from an empty build in a fresh clone
at commit 6a368d8 (runs/24_release_build_1_1.rst) then built release 1.0 and the ECO again in 4 hours
22 minutes at 8 threads: every database, netlist and view of the tile, the top and the ECO equals those
builds' byte for byte (SPEF and GDS files apart from their dates), and SIGNOFF PASS came for `vtx_tile`
(28 passed), `vtx_top` (30 passed) and `vtx_top_eco1` (30 passed), with every own check on both tops
passing (`make signoff: every step passed`). In that clone `lock` was not applicable, since signoff looks for
the locked limits beside the repository; the limits at that commit pass `signoff lock` in the development
checkout, and the release run below, from a clone beside them, passed `lock`. The figures above are
therefore those of that build too.

The hold slack of release 1.1 is the new counter's
bit 0 feeding itself through one XOR gate, which meets hold, 8 ps of uncertainty included, by 0.5 ps. The
ECO's repair stage inserts delay buffers only on a negative slack, and in its three tries the reroute
behind it left nets without a wire or stopped on DRT-1231 (runs/23), so the margin was left as routed.

`signoff run --release` on the ECO's configuration passed on ECO run 2's database (SIGNOFF PASS, 32 passed,
`record` 15 of 15 against runs/signoff.csv), and again on the release build of runs/24 (SIGNOFF PASS, 32
passed, `lock` and `record` passing). The bench reaches a `PEAKS_DROPPED` of 599 at most, so counter bits
10 to 31 are never set in a test and the wrap at 2^32 is not simulated; a draw of mutants with another seed
(`--seed 7`) misses its bar at 23 of 30 with release 1.1's bench and 22 of 30 with release 1.0's, all in
release 1.0's logic. The top's scan flush still runs in Icarus (46 minutes for each top in runs/24); no
faster simulator was tried.

## Status of release 1.0

Release 1.0 is commit 5324a1a, which adds the status below. It rests on one `make signoff` at
commit b93a706, run from an empty build folder in a fresh clone that was not moved while it ran
(runs/22_release_build_1_0.rst). Both levels passed their whole sign-off runs (SIGNOFF PASS: `vtx_tile`
29 passed, `vtx_top` 31 passed), and every own check passed in the same run (`make signoff: every step
passed`): the scan shift through every chain of both levels, the four-state reset, flat timing of both
levels at SS and FF in both modes with the skew across the array (38.5 ps), hold buffers, SLVT share,
utilization, channels, pin alignment, and both levels' views against flat timing and the routed top.
Every database, netlist, LEF and Liberty view of that build equals the previous clean build's byte for
byte (tile run 36 and top run 41, runs/21_make_signoff_top_run_41.rst; the SPEF and GDS files differ in
their dates alone), and the committed views equal it. `signoff run --release` passed on both levels:
`vtx_tile` with 30 passed on that build, `vtx_top` with 32 passed on the previous clean build, whose files
are equal to it. The commits after b93a706 change the release-only scan fault's command and signoff's
`patience` in the top's configuration (the fault's clean flush had run under the scan script's default
limit of one hour), add a fault script for the top's view comparison, and change documents. No flow stage reads them, and
outside `--release` they change no verdict (`patience` only lengthens signoff's time-outs).

The top's flow now gives one database from one input. A second build of the same top, made from the
same inputs beside the clean run, equals it byte for byte at every stage, from synthesis to the views
(runs/21). Three fixes made that possible this time: the top's legalization no longer mirrors cells
(commit 1799c5f); the marker stage (`6_2_markers`) reroutes only the nets of the cells it moves and the
markers' own nets, since rerouting every net turned one marker into 6, then 4, then 2; and a partial
reroute that stops on a pin without an access point (DRT-1231) routes again in a new session with that
pin's net added, which routed the database where the previous clean build had stopped to 0 violations.
The top's Liberty views now give each clock's clock tree paths as measured over all its sinks, since
`write_timing_model` wrote one end from the tiles' clock pins alone (the SS minimum of `clk` 210.9 ps
where the registers see 466.7 ps).

Figures come from the clean `make signoff` of runs/21 (tile run 36, top run 41, commit abfeaaa), which the
release build of runs/22 (commit b93a706) rebuilt byte for byte with the same sign-off figures, and
runs/signoff.csv is as both runs recorded it, unless a row names another run. Figures of the top rest on
typical-only SRAM views and are estimates. CI (`.ci/run`), which now also runs release 1.1's patched
bench, the early sign-off run on its synthesis and the test of make signoff's scheduler, passed in a
fresh clone with an empty HOME on commit 6a368d8 (10 passed, 0 failed, 13.5 minutes); the later commits
change documents and add the build comparison script.

RTL freeze: the RTL, the SRAM models and the design files are frozen at commit 9356287. A later change
to rtl/, models/, design.json or designs/ needs a reason from a report, a review or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| tile outline | die area at most 7,653 um2 | 87.48 x 87.48 um, 7,652.8 um2 | tile run 36, sign-off goal |
| top outline | die area at most 168,300 um2 | 383.130 x 439.020 um, 168,201.7 um2 | top run 41, sign-off goal |
| core clock at SS, tile | 941.176 ps | setup +15.6 ps | tile run 36, sign-off |
| hold at FF, tile | 8 ps uncertainty, 125 ps margin on hop outputs | +2.1 ps | tile run 36, sign-off |
| core clock at SS, top | 941.176 ps | setup +39.4 ps, both modes | top run 41, sign-off |
| hold at FF, top | 8 ps uncertainty | +9.0 ps | top run 41, sign-off |
| clocks of the top | port skew 5% of the period (47.1 ps), clock slew 60 ps at TT | port skew of `clk` 22.5 / 15.7 / 13.1 ps at SS / TT / FF (`axi_clk` 29.5 / 21.7 / 17.1 ps against 94.1 ps); clock slew 44.3 ps | top run 41, sign-off |
| flat timing of both levels | no negative slack | setup +39.4 ps (SS), +205.7 ps (FF); hold +18.8 ps (SS), +4.9 ps (FF); both modes; every neighbour hop at least 140.3 ps of hold at FF | flat timing script (`make own-flat-timing`), top run 41 with tile run 36 |
| skew across the array | 100 ps (50 tile pins, 50 inside a tile) | 38.5 ps at SS (tile pins 8.7, inside 29.8), 32.5 ps at FF (8.2, 24.3) | flat timing script, top run 41 |
| tile views against flat timing | 10 ps | 4.8 ps setup, 4.1 ps hold at SS; 4.1 ps setup, 2.2 ps hold at FF (37.2 ps at SS with the scalar views of top run 38) | view comparison script (`make own-view-compare`), top run 41 with tile run 36 |
| top views against the routed top | 10 ps | within 2.7 ps at SS and 1.6 ps at FF at every port, with the views for hold (125.7 ps of output hold without them in top run 38) | view comparison script (`make own-top-view-compare`), top run 41 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12, 12% over the plan; 32,826 routed | runs/01_trial_synthesis.rst, tile run 36 |
| top's own cells | 15,000 planned, 30,000 locked | 28,758 synthesized with SRAMs | top run 41, sign-off |
| tile utilization | 57% of the core, within half a point | 56.91% | `make own-tile-area`, tile run 36 |
| hold buffers | under 8% of tile cell area | 4.78% (2,818 buffers) | `make own-tile-area`, tile run 36 |
| SLVT share | at most 28% of cells | 0.48% | `make own-tile-area`, tile run 36 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.36% (VDD) and 0.43% (VSS); top 2.02% (VDD) and 2.12% (VSS) | sign-off runs, tile run 36 and top run 41 |
| max slew | 320 ps | met at every corner on both levels; top worst 276.3 ps at SS (330.5 ps in top run 37) | sign-off runs, tile run 36 and top run 41 |
| scan chains | at most 1,200 flops, every flop on a chain | tile 4 of 1,005 to 1,007 flops; top 64 tile chains and its own 7 of 767 to 769 and 1 of 212; all 70,009 flops flushed | `make own-scan-tile`, `make own-scan-top`; tile run 36, top run 41 |
| channels | at most 10 um | 7.992 um between columns, 7.944 um between rows | alignment script (`make own-alignment`), top run 41 |
| pin alignment | straight, at most 2 um over the channel | every tile-to-tile net straight, worst 1.912 um over | alignment script, top run 41 |
| four-state reset | no control output unknown after reset | pass, 2,093 samples | `make own-reset-x` |
| coverage | 90% lines and branches | 99.9% lines, 98.3% branches (top) | sign-off runs |
| mutants | 26 of 30, 14 of 20 | pass at both levels | sign-off runs |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off runs |
| routing | no router marker | 0 at both levels | sign-off runs |

Closed: the specification, interface (with the outcome of every pair of requests that can meet, driven
on its exact edge by bench run `registers`), design-review table, reference model, full-size RTL of both
levels, the self-checking bench (12 runs, all passing), coverage and mutants on both levels, the
constraints of both modes, both outlines within their die-area goals, the sign-off of both levels in one
`make signoff` from an empty build (tile run 36, top run 41), the top's clock tree (port skew, tile-pin
spread and skew across the array), the top from RTL to GDS with its ECO stages, rebuilt byte for byte by a
second build, the four-state reset simulation, the scan shift checks of both levels, flat timing, the views
of both levels against flat timing and the routed top, hold-buffer area, SLVT share, the tile's
utilization, channel widths and pin alignment, the committed LEF and Liberty views of both levels under
views/ (equal to both clean builds'), `signoff run --release` on both levels (`vtx_tile` 30 passed,
`vtx_top` 32 passed, runs/22), release 1.1 (ECO 1) with its sign-off, views and own checks, built with
release 1.0 by one `make signoff` from an empty build (runs/24), and a planted fault for every own check but flat timing and the two view
comparisons, whose failing runs on bad input are recorded instead (runs/13_own_checks_fail.rst). Nothing
is listed in `signoff/pending`, since no check fails. Open: no target. The top's power and IR-drop
figures rest on typical-only SRAM views and stay estimates; the top's scan flush takes an hour in Icarus,
so a release run of the top takes about three hours; the surviving mutants below stand as listed; and
release 1.1's weaknesses stand as given under Releases (0.5 ps of hold on the new counter's bit 0, no
simulated count above 599, the mutant draw with seed 7, and the repair stage's post-route insertion, which
has not completed a reroute).

Surviving mutants. The top's two are equivalent and have no test: bit 1 of the divisor in step 3 of the
reciprocal (`rtl/tile/vtx_tile_reciprocal.sv`), where the compared value always ends in binary 11, which
all 2,048 mantissas confirm, and the stub SRAM's write enable held high (`rtl/top/vtx_top_sequencer.sv`),
which rewrites only addresses that are written again before their next read. That second proof rests on
the project's SRAM model, which returns the old word on a write cycle. The tile's run keeps three
survivors. None has a test that kills it, and each is argued equivalent by reading the RTL, not by a
proof. Bit 1 of lane A's index register inverted (`rtl/tile/vtx_tile_bus.sv`) is inverted again in the
next tile, and within a tile it only swaps buffer slots k and k xor 2 of an inner group, so the same 64
pairs are formed in another order and vote the same bins. A clock gate's test enable stuck at 1
(`rtl/common/vtx_clock_gate.sv`) only keeps the gate open, which changes power. The bus reset ignored
where it clears `vote_valid` in selection (`rtl/tile/vtx_tile_select.sv`) leaves a vote valid for the
first cycle of a reset only, because `candidate_valid` is cleared in that cycle, and the accumulator's
counters take the reset before a vote in that cycle. A core reset lasts at least 16 cycles. The locked
limits add 4 mW and 2 mW to each SRAM's own Liberty power, so the IR check counts about 7 mW and 5 mW
where the requirements count 4 mW and 2 mW. This is stricter than the requirements and is left as locked.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file: `vtx_pkg`, wrappers in common/, the tile in tile/, the top in top/ |
| models/ | behavioural models of the two fakeram7 macros, for simulation |
| model/ | bit-exact reference model in Python |
| tb/, tests/ | self-checking testbench of `vtx_top`; `tests/gen_cases.py` writes tests/cases/ |
| constraints/ | SDC for each level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage; checks/ holds the floorplan and scan target checks; eco1/ and eco1.mk, eco1_checks.mk hold the stages, views and checks of release 1.1 |
| signoff/ | sign-off configuration and the specification's locked limits; `signoff/pending` lists open items |
| views/ | the LEF and Liberty views of both levels with their views for hold (`*_min.lib`), generated by `make views-commit`, and those of release 1.1 in views/eco1/, generated by `make eco1-views-commit` |
| eco/, designs/vtx_top_eco1.json | the patches of release 1.1 to the RTL and to the model, case generator and bench, and the design file of the patched copy |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the tools installed on the ASAP7 machine: Yosys with read_slang, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3, GNU make, the OpenROAD flow scripts' ASAP7 platform in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges every level. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design and bench checks on both levels, mutants and coverage, the early sign-off run on each level, the tile flow through global placement with its target checks; prints `N passed, N failed` |
| `make signoff` | every level and release 1.1 from the build's state (an empty build/ rebuilds from RTL), in steps that flow/signoff_steps.sh starts as soon as the steps they follow have ended and the memory they book (`SIGNOFF_MEMORY`, 44 GB) is free: the tile to its views; its sign-off run and scan flush beside the top's build; from the top's final database, ECO 1 beside the top's views; the top's sign-off run beside the ECO's views and the scan flushes of both tops; the ECO's sign-off run; flat timing and the view comparisons of each top once its sign-off outputs are there. Every step runs, and the summary names those that failed |
| `make tile-place`, `make top-place` | a level through detailed placement, under build/ |
| `make tile-route`, `make tile-eco`, `make tile-views` | the tile through detailed route, its ECO on the routed database (slew, setup and hold), and its GDS, LEF, Liberty per corner with its view for hold, netlist, SPEF and DEF from the ECO database |
| `make top-groute`, `make top-route`, `make top-eco`, `make top-gds` | the top's clock trees and global route, detailed route, the ECO stages on the routed top (the clock balanced on the routed wires at SS, TT and FF: the tile clock pins by the H-tree's threshold flavours and the link row by its delay buffers; slew and hold on extracted parasitics; the router's last markers with the cells beside them moved and only their nets rerouted; the clock again, by flavour only; repeaters along the routed wire of each net whose slew is within 40 ps of the limit, with only those nets rerouted; a partial reroute that stops on a pin without an access point, DRT-1231, routes again in a new session with that pin's net added), final database and GDS |
| `make views` | the top's hand-off views in build/views/: GDS, LEF, Liberty per corner with its view for hold (`*_min.lib`, for `read_liberty -min`), netlist, SPEF and SDC |
| `make views-commit` | copies the LEF and Liberty views of both levels over the committed ones in views/, which every sign-off run compares with a rebuild |
| `make own-checks` | the four-state reset simulation and the scan shift through the tile's chains |
| `make eco1-src`, `make eco1-synth` | release 1.1: the copy of the sources under build/vtx_top_eco1/src with the patches of eco/ applied and the bench cases written again, and its synthesis by the frozen script |
| `make eco1-final`, `make eco1-views`, `make eco1-views-commit`, `make eco1-image` | the ECO on release 1.0's final top (`2_patch`, `2_extract`, `3_repair`, `5_final`), its hand-off views in build/views_eco1/, the copy of its LEF and Liberty to views/eco1/, and its layout pictures with the ECO's cells marked |
| `make signoff-eco1`, `make eco1-own-reset-x`, `make eco1-own-scan-top`, `make eco1-own-alignment`, `make eco1-own-flat-timing`, `make eco1-own-top-view-compare` | the ECO's sign-off run and the own checks on the ECO top, written under build/own_checks_eco1/ |
| `make own-scan-top`, `make own-tile-area`, `make own-alignment`, `make own-flat-timing`, `make own-view-compare`, `make own-top-view-compare` | scan shift through the top's 72 chains, hold-buffer area, SLVT share and utilization of the tile, channel widths and pin alignment of the top, flat timing of both levels with the skew across the array in its two parts and the worst hold hop between neighbouring tiles, the tile's port slacks through its Liberty views against flat timing, and the top's port slacks through its own Liberty views (with the views for hold) against the routed top; `make own-scan-top` first brings the top's final database up to date, so it is not run beside a flow run in the same build |
| `python3 tests/gen_cases.py` | regenerates the bench cases |
| `signoff run signoff/vtx_top.toml` | the whole sign-off of a level |
