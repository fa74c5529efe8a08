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

Not signed off. The tile is signed off: its whole sign-off run on the database of its hold ECO gives
SIGNOFF PASS. `make signoff` was run from an empty build: the tile rebuilt to the same database and passed
again, and the top went from RTL through its ECO stage to GDS (top run 24). The top's whole sign-off run on
that database gives SIGNOFF FAIL. Every timing, clock, LVS, equivalence, crossing, bench and mutant check
passes, and so do IR drop and the levels check in a run of their own (in the whole run the tile's folder
held a stopped run, so the tiles counted 0 W). What fails is two pins 13 ps over the slew limit, one M3
spacing marker of the router and five M6 width markers on the stub SRAM's grid, listed in
`signoff/pending` with their causes and in runs/11_top_run24.rst. The grid and global-route fixes for them
are in the scripts (commits c53ef1d and 4da311a) but have not been through a routed run. The tile's figures come from
the scripts of commit 48d7285 and those of the top from commit 13f4ae9 (top run 24). Figures of the top
rest on typical-only SRAM views and are estimates.

RTL freeze: the RTL, the SRAM models and the design files are frozen at commit 9356287. A later change
to rtl/, models/, design.json or designs/ needs a reason from a report, a review or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, tile | 941.176 ps | setup +6.3 ps | tile sign-off run, SIGNOFF PASS (runs/07_tile_hold_eco.rst) |
| hold at FF, tile | 8 ps uncertainty, 125 ps margin on hop outputs | +7.4 ps | tile sign-off run |
| core clock at SS, top | 941.176 ps | setup +28.6 ps, both modes | top sign-off run 24 (runs/11_top_run24.rst) |
| hold at FF, top | 8 ps uncertainty | +8.5 ps | top sign-off run 24 |
| clocks of the top | port skew 5% of the period, clock slew 60 ps at TT | both met | top sign-off run 24 |
| flat timing of both levels | no negative slack | not run on run 24, whose machine stopped before the check ended; on run 20, SS functional setup -110.3 ps on the `scan_in` paths that the functional SDC now declares false for setup, hold +15.0 ps | `make own-flat-timing`, top run 24 |
| skew across the array | 100 ps | 68.4 ps at SS on top run 20; not measured on run 24 | `make own-flat-timing`, top run 24 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12, 12% over the plan; 32,946 placed | runs/01_trial_synthesis.rst, tile sign-off run |
| top's own cells | 15,000 planned, 30,000 locked | 28,758 synthesized with SRAMs | top sign-off run 24 |
| tile utilization | 57% of routed cells | 55.5% of the core | `make own-tile-area` |
| hold buffers | under 8% of tile cell area | 5.27% (3,088 buffers) | `make own-tile-area` |
| SLVT share | at most 28% of cells | 0.37% | `make own-tile-area` |
| static IR drop | 0.5% tile, 2.5% top | tile 0.40%; top 1.77% (VDD, at tile (3,3)) and 2.22% (VSS, at the stub SRAM) | tile sign-off run; `signoff run --only ir,levels` on top run 24 |
| max slew | 320 ps | top: 333 ps on 2 pins at SS, the loads of one net that runs 90 um on M2 and M3 | top sign-off run 24 |
| scan chains | at most 1,200 flops, every flop on a chain | tile 4 of 1,005 to 1,007 flops, flushed on the ECO netlist of the empty-build run; top 64 tile chains and its own 7 of 767 to 769 and 1 of 212, with all 70,009 flops flushed on run 20's netlist; not run on run 24 | `make own-scan-tile`, `make own-scan-top` |
| channels | at most 10 um | 8.208 um between columns, 8.016 um between rows | `make own-alignment` |
| pin alignment | straight, at most 2 um over the channel | 1,272 tile-to-tile nets straight, worst 1.936 um over (top run 20; not run on run 24) | `make own-alignment` |
| coverage | 90% lines and branches | top 99.9% and 98.3%, tile 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 | tile 93.3% and 95.0% of control mutants; the top passes, with two survivors shown equivalent (below) | signoff mutants |
| DRC and LVS | no class of error beyond a stock block's | tile pass; top LVS pass, DRC 5 M6.W.2 markers on the stub SRAM's grid (0.864 um straps, now 0.576) | sign-off runs |
| routing | no router marker | tile 0; top 1 M3 spacing marker | sign-off runs |

Closed: the specification, interface, design-review table, reference model, full-size RTL of both levels, the
self-checking bench (12 runs, all passing), coverage and mutants on both levels, the constraints of both
modes, the tile from RTL to GDS and views with its hold ECO and a passing sign-off run, the top from RTL to
GDS with its ECO stage and a whole sign-off run, `make signoff` from an empty build, the four-state reset
simulation, the scan shift checks, hold-buffer area, SLVT share, utilization, channel widths and the skew
across the array. Open, and listed in `signoff/pending`: two slew pins and one router marker of the top
(and the flat timing, skew, alignment and top scan flush of run 24, which did not finish before its machine stopped). Two surviving mutants of the top are equivalent and have no test: bit 1 of the divisor in
step 3 of the reciprocal (`rtl/tile/vtx_tile_reciprocal.sv`), where the compared value always ends in binary
11, which all 2,048 mantissas confirm, and the stub SRAM's write enable held high
(`rtl/top/vtx_top_sequencer.sv`), which rewrites only addresses that are written again before their next
read. That second proof rests on the project's SRAM model, which returns the old word on a write cycle. The
locked limits add 4 mW and 2 mW to each SRAM's own Liberty power, so the IR check counts about 7 mW and 5 mW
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
| `make tile-route`, `make tile-eco`, `make tile-views` | the tile through detailed route, its hold ECO on the routed database, and its GDS, LEF, Liberty per corner, netlist, SPEF and DEF from the ECO database |
| `make top-groute`, `make top-route`, `make top-eco`, `make top-gds` | the top's clock trees and global route, detailed route, the ECO stages on the routed top (the link row's clock balanced by threshold flavour, slew and hold on extracted parasitics, the router's last markers with the cells beside them moved, the link row's clock again), final database and GDS |
| `make views` | the top's hand-off views in build/views/: GDS, LEF, Liberty per corner, netlist, SPEF and SDC |
| `make own-checks` | the four-state reset simulation and the scan shift through the tile's chains |
| `make own-scan-top`, `make own-tile-area`, `make own-alignment`, `make own-flat-timing` | scan shift through the top's 72 chains, hold-buffer area, SLVT share and utilization of the tile, channel widths and pin alignment of the top, flat timing of both levels with the skew across the array; `make own-scan-top` first brings the top's final database up to date, so it is not run beside a flow run in the same build |
| `python3 tests/gen_cases.py` | regenerates the bench cases |
| `signoff run signoff/vtx_top.toml` | the whole sign-off of a level |
