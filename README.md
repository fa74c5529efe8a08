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

Not signed off. Neither level has had a whole sign-off run yet. The tile has been placed, clock-tree
synthesized and globally routed on the final RTL with its timing met at SS, and routed once on an earlier
RTL. The top has been placed around the tile abstracts. The figures below are from commit FIGCOMMIT and the
runs named in runs/.

| target | limit | measured | source |
|---|---|---|---|
| core clock at SS | 941.176 ps | tile WNS +13.2 ps placed, +5.6 ps at global route | tile run 10 |
| | | top WNS -228 ps placed (all on scan_in into the tiles, since excepted in functional mode) | top run 7 (estimate) |
| hold at FF | 8 ps uncertainty | tile +10.0 ps at global route, after hold repair | tile run 10 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12 (12% over the plan) | runs/01_trial_synthesis.rst |
| top's own cells | 15,000 planned, 30,000 locked | 28,775 synthesized, SRAMs included | runs/01_trial_synthesis.rst |
| tile utilization | 57% of routed cells | 55% at global route (4,294 um2 in 88.56 um) | tile run 10 |
| hold buffers | under 8% of tile cell area | 5.1% (3,056 buffers) | tile run 8 |
| SLVT share | at most 28% of cells | 3.3% | tile run 8 |
| scan chains | at most 1,200 flops | tile 4 chains of 1,085 to 1,087; top 7 of 767 to 769 and 1 of 212 | own scan check |
| channels | at most 10 um | 7.83 um | top run 7 |
| clock skew across the array | 100 ps | not measured | |
| static IR drop | 0.5% tile, 2.5% top | not run | |
| coverage | 90% lines and branches | 99.9% lines, 98.3% branches | signoff coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | signoff mutants |

Closed: the specification, interface, design-review table, reference model, full-size RTL of both levels,
the self-checking bench (12 runs, all passing), coverage and mutants, the constraints of both modes, the
flow through placement of both levels, and placed timing of the tile. Open, and listed in
`signoff/pending`: whole sign-off runs of both levels, the top's clock tree and routing, post-route hold
repair of the tile, IR drop, DRC and LVS, flat timing across the levels, and the skew and pin-alignment
measurements. Only SIGNOFF PASS from `signoff` counts as signed off, and no level has it yet.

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
| `python3 tests/gen_cases.py` | regenerates the bench cases |
| `signoff run signoff/vtx_top.toml` | the whole sign-off of a level |
