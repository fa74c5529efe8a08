# Guadalope-VTX

Guadalope-VTX is the displaced-vertex finder of a muon trigger processor, built in ASAP7 at 1.0625 GHz. For
every bunch crossing it intersects up to 32 inner-station segments with up to 32 outer-station segments,
keeps the crossings that lie in the fiducial region and near a track stub, votes them into a histogram of
12 radial by 8 transverse bins and sends its local maxima as vertex candidates. It takes one event every
64 cycles. The work is spread over a 4 x 4 array of one hardened tile (`vtx_tile`) beside a control strip
in the top (`vtx_top`), which holds the link receivers, three SRAM event buffers, the distributor, the
peak finder and an AXI4-Lite register file.

![routed top: 4 x 4 tiles above the control strip with the SRAMs](runs/img/vtx_top_route.png)

The specification, the ports and registers, the integration notes, the design review, the flow with its
make targets and the release notes are in doc/. Run records are in runs/.

## Targets and results

Release 1.2 is signed off. `make signoff` at commit d4dd9e2 gave SIGNOFF PASS for `vtx_tile` (29 passed)
and `vtx_top` (31 passed), and every own check passed (runs/28_release_1_2_reset_handshakes.rst). The tile's
figures are those of tile run 36, which the release 1.2 build rebuilt byte for byte. The top's figures are
those of top run 43 and its sign-off run. Figures of the top rest on typical-only SRAM views and are
estimates.

| target | limit | measured | source |
|---|---|---|---|
| tile outline | die area at most 7,653 um2 | 87.48 x 87.48 um, 7,652.8 um2 | tile run 36, sign-off goal |
| top outline | die area at most 168,300 um2 | 383.130 x 439.020 um, 168,201.7 um2 | top run 43, sign-off goal |
| core clock at SS, tile | 941.176 ps | setup +15.6 ps | tile run 36, sign-off |
| hold at FF, tile | 8 ps uncertainty, 125 ps margin on hop outputs | +2.1 ps | tile run 36, sign-off |
| core clock at SS, top | 941.176 ps | setup +53.6 ps, both modes | top run 43, sign-off |
| hold at FF, top | 8 ps uncertainty | +8.5 ps | top run 43, sign-off |
| clocks of the top | port skew 5% of the period (47.1 ps), clock slew 60 ps at TT | `clk` 10.3 / 12.3 / 21.9 ps at SS / TT / FF, `axi_clk` 4.8 ps at each against 94.1 ps; slew 47.6 ps | top run 43, sign-off |
| flat timing of both levels | no negative slack | setup +53.6 ps at SS, hold +4.9 ps at FF (function mode); shift mode +3,726.6 and +4.9 ps; every neighbour hop 142.2 ps of hold or more at FF | `make own-flat-timing`, top run 43, tile run 36 |
| skew across the array | 100 ps (50 tile pins, 50 inside a tile) | 34.4 / 30.9 ps at SS / FF; tile pins 4.7 / 6.6 ps, inside a tile 29.8 / 24.3 ps | `make own-flat-timing`, top run 43 |
| tile views against flat timing | 10 ps | setup 4.8 ps, hold 4.1 ps at SS; 4.2 and 2.0 ps at FF | `make own-view-compare`, top run 43 |
| top views against the routed top | 10 ps | setup 3.0 ps, hold 2.6 ps at SS; 1.8 and 0.9 ps at FF | `make own-top-view-compare`, top run 43 |
| throughput | 64 cycles per event | 64 (`FIGURE cycles_per_event`) | bench run workload |
| tile cells | 26,000 planned, 52,000 locked | 29,174 synthesized at `RADIAL_BINS` = 12, 12% over the plan; 32,826 routed | runs/01_trial_synthesis.rst, tile run 36 |
| top's own cells | 15,000 planned, 30,000 locked | 29,122 synthesized with SRAMs; 26,267 placed, buffers and ties aside | top run 43, sign-off |
| tile utilization | 57% of the core, within half a point | 56.91% | `make own-tile-area`, tile run 36 |
| hold buffers | under 8% of tile cell area | 4.78% (2,818 buffers) | `make own-tile-area`, tile run 36 |
| SLVT share | at most 28% of cells | 0.48% | `make own-tile-area`, tile run 36 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.36% (VDD) and 0.43% (VSS); top 2.02% (VDD) and 2.12% (VSS) | sign-off runs, tile run 36 and top run 43 |
| max slew | 320 ps | top worst 267.3 ps at SS | sign-off runs, tile run 36 and top run 43 |
| scan chains | at most 1,200 flops, every flop on a chain | longest 1,007 flops; all 70,059 flops of the top flushed on 72 chains, 4,026 of the tile on 4 | `make own-scan-top`, `make own-scan-tile`, top run 43 |
| channels | at most 10 um | 7.992 um between columns, 7.944 um between rows | `make own-alignment`, top run 43 |
| pin alignment | straight, at most 2 um over the channel | every tile-to-tile net straight, worst 1.912 um over | `make own-alignment`, top run 43 |
| four-state reset | no control output unknown after reset | pass, 2,093 samples | `make own-reset-x` |
| coverage | 90% lines and branches | 99.9% lines, 98.0% branches (top), 100% and 100% (tile) | sign-off runs of release 1.2 |
| mutants | 26 of 30, 14 of 20 | default draw 29 of 30 and 19 of 20 at the top, 28 of 30 and 19 of 20 at the tile; on release 1.1, seeds 2 and 3 passed at both levels and seeds 7 and 1 reached 25 of 30 at the top | sign-off runs of release 1.2, runs/26 |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | sign-off runs |
| routing | no router marker | 0 at both levels | sign-off runs |

## Releases

| release | commit | contents | signed off by |
|---|---|---|---|
| 1.0 | 5324a1a | the tile and the top | `make signoff` from an empty build at b93a706, SIGNOFF PASS on both levels and every own check, `--release` on both levels (runs/22) |
| 1.1 | e717ad8 | release 1.0 with ECO 1, the `PEAKS_DROPPED` counter at 0x5C | `make signoff` from an empty build at 6a368d8, SIGNOFF PASS for `vtx_tile`, `vtx_top` and `vtx_top_eco1` and every own check, `--release` on the ECO (runs/24) |
| 1.2 | 93fa057 | release 1.1's function in the sources, with the AXI4-Lite readies and response valids closed while `s_axi_aresetn` is low, routed from RTL without an ECO | `make signoff` at d4dd9e2 in a build that started empty at 7653773 (tile) and f49c505 (top) and was brought up to that commit by make, SIGNOFF PASS on both levels and every own check, `--release` on both levels (runs/28) |

doc/release_notes.rst gives what each release contains, how it was built and its weaknesses. Release
1.1's ECO scripts and checks (flow/eco1/, flow/eco1.mk, flow/eco1_checks.mk), its patches in eco/, its
design file, signoff/vtx_top_eco1.toml and views/eco1/ stay in the tree outside the build and CI, since
release 1.2 has their changes in the sources. They run at commit 7653773.

## Build and test

```
bash .ci/run                         # the test command, about 20 minutes; prints N passed, N failed
make signoff                         # every level from RTL to GDS with its sign-off and own checks, about 4.5 hours
make tile-route top-route            # each level through detailed route, under build/
signoff run signoff/vtx_top.toml     # the sign-off of one level
```

`.ci/run` runs `signoff run --only lock,design,bench,coverage,mutants` on `signoff/vtx_tile.toml` and on
`signoff/vtx_top.toml`, the configuration of the sources (the tile's coverage is measured in the top's
bench, where the tile stands). It also runs the four-state reset, the RTL faults that the bench must
catch (`make own-bench-faults`), the counter proofs and the shorter mutant proofs, the tile flow through
global placement with its target checks and scan flush, the top's synthesis, and the early sign-off run on
each level. Release 1.1's configuration is not in CI. CI passed at commit dc90b13 in a fresh clone with an
empty HOME and no environment but PATH (11 passed, 0 failed, 15 minutes at low priority beside `make
signoff`). doc/flow.rst lists every make target.

## Tools

The installed ASAP7 machine's tools: Yosys with read_slang, SBY with Z3, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7 platform of the OpenROAD flow scripts in
`$FLOW_HOME/platforms/asap7`, and the sign-off command `signoff`, which judges every level. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Open items

- Release 1.2's `make signoff` did not start from an empty build at one commit: make brought a build that
  started empty at 7653773 (tile) and f49c505 (top) up to d4dd9e2. Top run 43 was built once, so no second
  build compared its databases.
- One mutant of the top's default draw (`buffers.late` stuck at 1 in a tile's stub loading) counted as a
  survivor in `make signoff` at a26f5b3 and was marked equivalent and replaced by a caught draw at d4dd9e2,
  with the same RTL, bench and configuration (28 and 29 of 30). The sign-off command ran a different proof
  script for it in each run (runs/28).
- The reset pin's paths into the handshake logic are listed as an `other` crossing, which the sign-off
  command takes on its written reason without verifying it. The bench checks the outcome.
- Release 1.1's hold slack is 0.5 ps, at the new counter's bit 0 (`counters.peaks_dropped[0]`). The ECO's
  repair stage inserts delay buffers only on a negative slack, and in its three tries the reroute behind it
  left nets without a wire or stopped on DRT-1231 (runs/23).
- The mutant draws with seeds 7 and 1 reach 25 of 30 at the top and on release 1.1, against 26. Their
  survivors are proved or argued to change no output, or are a 32-bit counter's upper bit. Of the 54
  distinct survivors of the fifteen draws, 26 are killed by new tests, 16 are proved to change no output (`make formal-equivalence`), one
  is answered by the counter proofs, two proofs are undecided and nine are argued without a proof
  (runs/26_mutant_draws.rst).
- The top's scan flush runs in Icarus and takes about 46 minutes a top (runs/24). No faster simulator was
  tried, because Verilator would need its own models of the kit's cells.
- The release runs of `vtx_tile` and `vtx_top` were not repeated on the 1.1 build, whose files equal those
  that their runs in runs/22 read.
- The release 1.0 flow scripts that open with more than one line of comment (the scan stitching, the tile
  abstract and timing views, the pin map and the GDS writer) keep them, since any change to them rebuilds
  release 1.0.
- Run `commit` checks that bins 0 and 1 take the threshold of the event's own load frame
  (runs/29_threshold_first_pair.rst). Its second peaks fall on random bins, so a fault of the same kind at
  another bin pair is caught only for the eleven pairs that they reach, not for the last pair, and those
  frames use the thresholds 1, 2 and 7 alone.
- Figures of the top rest on typical-only SRAM views and are estimates.

The figures in this README come from the runs it names; the README was last brought up to date at the
commit that completes runs/29_threshold_first_pair.rst.
