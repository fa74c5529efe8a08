# Guadalope-VTX

Guadalope-VTX is the displaced-vertex finder of a muon trigger processor, built in ASAP7 at 1.0625 GHz. For
every bunch crossing it intersects up to 32 inner-station segments with up to 32 outer-station segments,
keeps the crossings that lie in the fiducial region and near a track stub, votes them into a histogram of
12 radial by 8 transverse bins and sends its local maxima as vertex candidates. It takes one event every 64 cycles. The work is
spread over a 4 x 4 array of one hardened tile (`vtx_tile`) beside a control strip in the top (`vtx_top`),
which holds the link receivers, three SRAM event buffers, the distributor, the peak finder and an AXI4-Lite
register file.

![placed top: 4 x 4 tiles above the control strip with the SRAMs](runs/img/vtx_top_place.png)

The design is described in doc/: the specification (`doc/specification.rst`), the ports and registers
(`doc/interface.rst`), the integration notes (`doc/integration.rst`) and the findings of the design review
(`doc/design_review.rst`).

## Status

Not signed off. The tile has had one whole sign-off run on the final RTL: 17 checks pass, DRC and LVS pass on
the GDS streamed since, and hold at FF misses by 3.3 ps on nine hop outputs. The top is placed, has its clock
trees and is globally routed, but is not detail-routed and has had no whole sign-off run. The figures below
are from commit 9241ef9, in the runs named in runs/. Figures of the top rest on typical-only SRAM views and
are estimates.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, tile | 941.176 ps | setup slack +5.3 ps | tile sign-off run (runs/06_tile_signoff.rst) |
| hold at FF, tile | 8 ps uncertainty, 125 ps margin on hop outputs | -3.3 ps on 9 of 110 hop outputs | tile sign-off run |
| core clock at SS, top | 941.176 ps | +9.5 ps at global route, estimate | top run 17 |
| hold at FF, top | 8 ps uncertainty | -2.3 ps at global route, estimate | top run 17 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12, 12% over the plan | runs/01_trial_synthesis.rst |
| top's own cells | 15,000 planned, 30,000 locked | 28,775 synthesized with SRAMs; about 32,100 placed after hold repair | runs/01, runs/05 |
| tile utilization | 57% of routed cells | 55.4% | tile sign-off run |
| hold buffers | under 8% of tile cell area | 5.1% (run 8); 2,955 buffers in run 10, area not yet measured | runs/04_tile_route.rst |
| SLVT share | at most 28% of cells | 3.3% (run 8) | runs/04_tile_route.rst |
| static IR drop | 0.5% tile, 2.5% top | tile 0.40%; top not run | tile sign-off run |
| clock skew | within 100 ps across the array | tile's own 59.8 ps; across the array not measured | tile sign-off run |
| scan chains | at most 1,200 flops | tile 4 of 1,085 to 1,087; top 7 of 767 to 769 and 1 of 212 | own scan check |
| channels | at most 10 um | 7.83 um; pin alignment not measured | top run 7 |
| coverage | 90% lines and branches | top 99.9% and 98.3%, tile 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 | top 28 of 30 and 19 of 20, tile 28 of 30 and 19 of 20 | signoff mutants |
| DRC and LVS, tile | no class of error beyond a stock block's | pass | signoff --only drc,lvs |

Closed: the specification, interface, design-review table, reference model, full-size RTL of both levels,
the self-checking bench (12 runs, all passing), coverage and mutants on both levels, the constraints of both
modes, the flow of the tile to GDS and views, placed timing of both levels, the four-state reset simulation
and the scan shift check. Open, and listed in `signoff/pending`: the tile's hold on nine hop outputs (the hold ECO stage
`make tile-eco` is written, and its first run was stopped before the end, runs/07_tile_hold_eco.rst) and its figure record, the top's detailed route, whole sign-off run, IR drop, DRC and LVS, flat timing across the
levels, the skew measurement across the array and the pin-alignment check.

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
| `make tile-place`, `make top-place` | a level through detailed placement, under build/ |
| `make tile-route`, `make tile-views` | the tile through detailed route, and its GDS, LEF, Liberty per corner, netlist, SPEF and DEF |
| `make top-cts`, `make top-groute` | the top's clock trees and global route |
| `make tile-eco` | hold ECO on the routed tile, with the parasitics of an earlier sign-off run |
| `make own-checks` | the four-state reset simulation and the scan shift through the tile's chains |
| `python3 tests/gen_cases.py` | regenerates the bench cases |
| `signoff run signoff/vtx_top.toml` | the whole sign-off of a level |
