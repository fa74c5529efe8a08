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

## Status

Not signed off. The locked limits now hold both outlines to a die area (7,653 um2 for the tile and
168,300 um2 for the top), so the tile was shrunk from 88.56 um to 87.21 um (7,605.6 um2), sized from the
growth that the signed-off tile had shown, and the top to 381.564 x 438.210 um (167,205 um2). No level
passes its sign-off run yet.

The top (top run 31) was rebuilt on the 87.21 um tile with a new clock tree: one H-tree leaf per tile at
the channel crossings, a repeated branch up the middle channel for the link row, and a balance on the
routed wires at SS, TT and FF. The link row's port skew, the top's only failing check in run 29, now
passes at every corner. The tile clock pins spread by 4.0 ps at SS instead of 46 ps, and the skew across
the array is 34.6 ps against 100 ps (106.7 ps before). Setup at `scan_out[27]`, which flat timing had
missed by 17.2 ps, now has +55.4 ps in the sign-off run, and the top's own paths have +44.5 ps in flat
timing. The tile's clock gates are balanced against each other,
which took the spread inside a tile from 60.5 ps to 30.6 ps at SS.

The tile took three runs on the new outline (tile runs 30, 32 and 34, runs/14_tile_runs_30_34.rst), and
none passes. The last one, which the committed scripts build, has a grid that passes the IR drop at both
rails, but a fanout repair in its ECO put trees of small buffers on a select net: setup misses by
179.2 ps on 6 endpoints, 33 pins exceed the slew limit at SS, and the routed cells fill 57.59% of the core,
0.09 points over the band. The top run 31 was placed and routed against the views of tile run 30, and its
sign-off run reads those of tile run 34, so its check of the tile's LEF fails.

The top's sign-off run gives SIGNOFF FAIL with 28 checks passing: setup +44.5 ps at SS, hold +9.3 ps at
FF, port skew, clock slew, IR drop (1.82% VDD, 2.39% VSS), DRC, LVS, routing, equivalence, crossings, the
bench, gate-level simulation, coverage, mutants, the committed views and the planted faults pass. It fails
the tile's LEF check and the levels check, both because of the tile, and its clocks check on a stale
pending row. The tile's IR drop passes at 0.38% and 0.39%. Flat timing fails only on the tile's own
setup miss, and the tile's views differ from flat timing by up to 63.4 ps on the bus inputs, which is
not traced yet.

Each miss is listed in `signoff/pending` with its figure and run, and in runs/14_tile_runs_30_34.rst and
runs/15_top_run_31.rst with its cause and next step. Figures come from the scripts of commit 1b4bab5
(tile run 34, the top's sign-off run and own checks) and commit 76ade45 (top run 31's database).
Figures of the top rest on typical-only SRAM views and are estimates. CI (`.ci/run`) passed in a fresh clone
on commit c20fdcd (6 passed, 0 failed, 772 s); the later commits change only documents.

RTL freeze: the RTL, the SRAM models and the design files are frozen at commit 9356287. A later change
to rtl/, models/, design.json or designs/ needs a reason from a report, a review or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| tile outline | die area at most 7,653 um2 | 87.21 x 87.21 um, 7,605.6 um2 | tile run 34, sign-off goal |
| top outline | die area at most 168,300 um2 | 381.564 x 438.210 um, 167,205 um2 | top run 31, sign-off goal |
| core clock at SS, tile | 941.176 ps | setup -179.2 ps on 6 endpoints (runs 30 and 32: +33.6 and +31.6 ps) | tile sign-off run 34 (runs/14_tile_runs_30_34.rst) |
| hold at FF, tile | 8 ps uncertainty, 125 ps margin on hop outputs | +8.6 ps (run 30: -0.08 ps) | tile sign-off run 34 |
| core clock at SS, top | 941.176 ps | setup +44.5 ps, both modes; `scan_out[27]` +55.4 ps | top sign-off run 31 (runs/15_top_run_31.rst) |
| hold at FF, top | 8 ps uncertainty | +9.3 ps | top sign-off run 31 |
| clocks of the top | port skew 5% of the period (47.1 ps), clock slew 60 ps at TT | port skew 16.7 / 10.6 / 19.0 ps at SS / TT / FF; clock slew 45.6 ps | top sign-off run 31 |
| flat timing of both levels | no negative slack | top paths +44.5 ps (SS functional), +181.0 ps (FF); hold +21.3 ps (SS), +8.5 ps (FF); the tiles' own setup miss -179.2 ps at SS | `make own-flat-timing`, top run 31 with tile run 34 |
| skew across the array | 100 ps (50 tile pins, 50 inside a tile) | 34.6 ps at SS (tile pins 4.0, inside 30.6), 20.7 ps at FF | `make own-flat-timing`, top run 31 |
| tile views against flat timing | 10 ps | 63.4 ps setup, 51.2 ps hold at SS; 33.8 ps at FF | `make own-view-compare`, top run 31 with tile run 34 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12, 12% over the plan; 33,127 placed | runs/01_trial_synthesis.rst, tile run 34 |
| top's own cells | 15,000 planned, 30,000 locked | 28,758 synthesized with SRAMs | top sign-off run 31 |
| tile utilization | 57% of the core, within half a point | 57.59% (run 30: 57.47%) | `make own-tile-area`, tile run 34 |
| hold buffers | under 8% of tile cell area | 5.01% (2,971 buffers) | `make own-tile-area`, tile run 34 |
| SLVT share | at most 28% of cells | 0.51% | `make own-tile-area`, tile run 34 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.38% (VDD) and 0.39% (VSS); top 1.82% (VDD) and 2.39% (VSS) | sign-off runs, tile run 34 and top run 31 |
| max slew | 320 ps | top met at every corner; tile 33 pins over at SS, up to 350 ps | sign-off runs |
| scan chains | at most 1,200 flops, every flop on a chain | tile 4 of 1,005 to 1,007 flops; top 64 tile chains and its own 7 of 767 to 769 and 1 of 212; all 70,009 flops flushed on top run 31 with tile run 34 | `make own-scan-tile`, top scan flush |
| channels | at most 10 um | 7.830 um between columns, 8.022 um between rows | `make own-alignment`, top run 31 |
| pin alignment | straight, at most 2 um over the channel | 1,272 tile-to-tile nets straight, worst 1.546 um over | `make own-alignment`, top run 31 |
| coverage | 90% lines and branches | pass at both levels | sign-off runs |
| mutants | 26 of 30, 14 of 20 | pass at both levels | sign-off runs |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off runs |
| routing | no router marker | 0 at both levels | sign-off runs |

Closed: the specification, interface (with the outcome of every pair of requests that can meet, driven
on its exact edge by bench run `registers`), design-review table, reference model, full-size RTL of both
levels, the self-checking bench (12 runs, all passing), coverage and mutants on both levels, the
constraints of both modes, both outlines within their die-area goals, the top's clock tree (port skew,
tile-pin spread and skew across the array), the top from RTL to GDS with its ECO stages, the four-state
reset simulation, the scan shift checks, hold-buffer area, SLVT share, channel widths and pin alignment,
the committed LEF and Liberty views of both levels under views/, and a planted fault for every own check
but flat timing and view comparison (runs/13_own_checks_fail.rst). Open, and listed in `signoff/pending`:
the tile's setup and slew after its ECO's fanout repair, the tile's utilization (0.09 points over), the
top's LEF and levels checks, which need the top rebuilt on the final tile, flat timing (the tile's own
miss) and the difference between the tile's views and flat timing. Not run this session: `make signoff`
as one command from an empty build, and `signoff run --release`.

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
| flow/ | Yosys and OpenROAD scripts, one per stage; checks/ holds the floorplan and scan target checks |
| signoff/ | sign-off configuration and the specification's locked limits; `signoff/pending` lists open items |
| views/ | the LEF and Liberty views of both levels, generated by `make views-commit` |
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
| `make signoff` | every level from the build's state (an empty build/ rebuilds from RTL): the tile to its views, its sign-off run, the top to GDS, its run, the top's hand-off views and the own checks; each step runs and the summary names those that failed |
| `make tile-place`, `make top-place` | a level through detailed placement, under build/ |
| `make tile-route`, `make tile-eco`, `make tile-views` | the tile through detailed route, its ECO on the routed database (slew, fanout and hold), and its GDS, LEF, Liberty per corner, netlist, SPEF and DEF from the ECO database |
| `make top-groute`, `make top-route`, `make top-eco`, `make top-gds` | the top's clock trees and global route, detailed route, the ECO stages on the routed top (the clock balanced on the routed wires at SS, TT and FF: the tile clock pins by the H-tree's threshold flavours and the link row by its delay buffers; slew and hold on extracted parasitics; the router's last markers with the cells beside them moved; the clock again, by flavour only), final database and GDS |
| `make views` | the top's hand-off views in build/views/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make views-commit` | copies the LEF and Liberty views of both levels over the committed ones in views/, which every sign-off run compares with a rebuild |
| `make own-checks` | the four-state reset simulation and the scan shift through the tile's chains |
| `make own-scan-top`, `make own-tile-area`, `make own-alignment`, `make own-flat-timing`, `make own-view-compare` | scan shift through the top's 72 chains, hold-buffer area, SLVT share and utilization of the tile, channel widths and pin alignment of the top, flat timing of both levels with the skew across the array in its two parts and the worst hold hop between neighbouring tiles, and the tile's port slacks through its Liberty views against flat timing; `make own-scan-top` first brings the top's final database up to date, so it is not run beside a flow run in the same build |
| `python3 tests/gen_cases.py` | regenerates the bench cases |
| `signoff run signoff/vtx_top.toml` | the whole sign-off of a level |
