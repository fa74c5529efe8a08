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
SIGNOFF PASS, and a rebuild from an empty build on a new machine gave the same database and figures. The
top was built from RTL in that build and taken through its ECO stages to GDS (top run 29, scripts of commit
2658719). Its whole sign-off run gives SIGNOFF OPEN (not signed off) with 28 checks passing. Setup, hold,
slew, IR drop, LVS, routing, equivalence, crossings, the bench, gate-level simulation, coverage, mutants
and DRC pass. What fails is the port
skew at TT and FF: the link row's registers are balanced at SS (18 ps from the mean register arrival) but
lie 48.2 ps (TT) and 67.2 ps (FF) from it, against 47.1 ps. The project's own flat timing adds two misses:
setup -17.2 ps at SS on `scan_out[27]` in functional mode, and a clock skew of 106.7 ps across the array
against 100 ps, since the tiles' clock pins spread by 46 ps once the H-tree is routed. The top's scan flush
passes on run 29's netlist. Each miss is listed in
`signoff/pending` and in runs/12_top_runs_26_29.rst with its cause. The tile's figures come from the
scripts of commit 48d7285 and those of the top from commit 2658719 (own checks on run 28, commit b99b2b1,
which differs only in how the final database is written). Figures of the top rest on typical-only SRAM
views and are estimates.

RTL freeze: the RTL, the SRAM models and the design files are frozen at commit 9356287. A later change
to rtl/, models/, design.json or designs/ needs a reason from a report, a review or a failing test.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS, tile | 941.176 ps | setup +6.3 ps | tile sign-off run, SIGNOFF PASS (runs/07_tile_hold_eco.rst) |
| hold at FF, tile | 8 ps uncertainty, 125 ps margin on hop outputs | +7.4 ps | tile sign-off run |
| core clock at SS, top | 941.176 ps | setup +6.1 ps (at `scan_out[27]`), both modes | top sign-off runs 28 and 29 (runs/12_top_runs_26_29.rst) |
| hold at FF, top | 8 ps uncertainty | +8.5 ps | top sign-off run 28 |
| clocks of the top | port skew 5% of the period, clock slew 60 ps at TT | clock slew met; port skew met at SS (link row 18 ps from the mean), 48.2 ps at TT and 67.2 ps at FF | top sign-off run 28 |
| flat timing of both levels | no negative slack | SS functional: setup -17.2 ps on `scan_out[27]`, hold +18.6 ps; SS shift: both met; FF functional: setup +111.1 ps, hold +1.8 ps | `make own-flat-timing`, top run 28 |
| skew across the array | 100 ps | 106.7 ps at SS (tile clock pins 527.0 to 573.2 ps, 60.5 ps inside each tile) | `make own-flat-timing`, top run 28 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12, 12% over the plan; 32,946 placed | runs/01_trial_synthesis.rst, tile sign-off run |
| top's own cells | 15,000 planned, 30,000 locked | 28,758 synthesized with SRAMs | top sign-off run 28 |
| tile utilization | 57% of routed cells | 55.5% of the core | `make own-tile-area` |
| hold buffers | under 8% of tile cell area | 5.27% (3,088 buffers) | `make own-tile-area` |
| SLVT share | at most 28% of cells | 0.37% | `make own-tile-area` |
| static IR drop | 0.5% tile, 2.5% top | tile 0.40%; top 1.77% (VDD, at tile (3,3)) and 2.24% (VSS, at the stub SRAM) | sign-off runs (top run 28) |
| max slew | 320 ps | top met at every corner (315.2 ps on the flow's extraction after two drivers moved to SLVT) | top sign-off run 28 |
| scan chains | at most 1,200 flops, every flop on a chain | tile 4 of 1,005 to 1,007 flops; top 64 tile chains and its own 7 of 767 to 769 and 1 of 212; all 70,009 flops flushed on run 29's netlist (run 28's timed out after 3,600 s beside a sign-off run, and was repeated with a 5,400 s limit) | `make own-scan-tile`, `make own-scan-top` |
| channels | at most 10 um | 8.208 um between columns, 8.016 um between rows | `make own-alignment` |
| pin alignment | straight, at most 2 um over the channel | 1,272 tile-to-tile nets straight, worst 2.000 um over, at the limit (top run 28) | `make own-alignment` |
| coverage | 90% lines and branches | top 99.9% and 98.3%, tile 100% and 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 | tile 93.3% and 95.0% of control mutants; the top passes, with two survivors shown equivalent (below) | signoff mutants |
| DRC and LVS | no class of error beyond a stock block's | tile pass; top LVS pass on run 29, DRC pass on run 29 | sign-off runs |
| routing | no router marker | tile 0; top 0 on run 29 | sign-off runs |

Closed: the specification, interface, design-review table, reference model, full-size RTL of both levels, the
self-checking bench (12 runs, all passing), coverage and mutants on both levels, the constraints of both
modes, the tile from RTL to GDS and views with its hold ECO and a passing sign-off run, the top from RTL to
GDS with its ECO stages and a whole sign-off run, the four-state reset simulation, the scan shift checks,
hold-buffer area, SLVT share, utilization, channel widths and pin alignment. Open, and listed in
`signoff/pending`: the top's port skew at TT and FF, flat timing on `scan_out[27]` and the skew across
the array. Two surviving mutants of the top are equivalent and have no test: bit 1 of the divisor in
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
