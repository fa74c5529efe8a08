Tile placement, runs 1 to 10
============================

Every run is the full-size tile, timed at SS (941.176 ps) with 5% OCV on cells and nets, 28 ps setup
uncertainty, scan flops, the RTL's clock gates, ideal clocks and placement parasitics, on 5 threads. The
outline is the synthesized area times 1.24 over 0.57, square, on the 0.27 um grid. The target at placement
is a WNS no worse than -47 ps (5% of the period).

Scan enable timed at the core clock (run 1)
-------------------------------------------

The flow leaves ``scan_en`` free during repair so that the chains get hold repair. Its SE pins were then
timed with the 490 ps functional input budget, and repair_design strung 18 BUFx16f on the 4,156-pin net::

    490.0  input external delay ... load_slew166/Y (BUFx16f) 1439.4 ... buffers.outer[59]/SE  slack -580.6

Sign-off holds ``scan_en`` by case analysis in both modes, so its setup never counts. The flow now drops
setup from ``scan_en`` and ``test_mode`` and keeps hold. WNS went to -449 ps, set by RTL depth.

Chain register on the wrong edge (run 2)
----------------------------------------

The placer put the chain register next to its output pins, so at FF the chain outputs had 47 ps of path
against the 133 ps that the neighbour skew needs, and the chain input had the whole tile ahead of its
register. The 106 bus and chain registers are now placed at their input pins before global placement, in
two staggered rows at the south (bus) and north (chain) edges. Every hop output then has 83 to 92 ps at FF,
as the specification expects.

RTL depth (runs 3 to 9)
-----------------------

The remaining misses were stages with 34 to 43 cells in series: the second division stage, the scale
multiply, the saturation count and the accumulator's drain read. The pipe was reworked (carry-save
multipliers, one radix-4 reciprocal step a stage, ``PAIR_LATENCY`` 15), after which only the drain read
failed, at -205 ps in run 8::

    accumulator.count_bank -> 64-step priority chain (about 40 cells) -> 7-bit add -> chain_sum1_out  slack -205

The read was a loop of compares over the bin pairs. Run 9 read it through an index mux per bank and met
timing (+4.2 ps), but Yosys mapped the indexed read as a wide shifter. Run 10 uses an explicit binary mux tree
on the drain cycle, with the bank chosen last.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS
     - TNS
     - hold at FF before repair
     - synth cells
   * - 8
     - 16 bins, priority drain read
     - -204.9 ps
     - -2,447 ps
     - -49.3 ps
     - 27,556
   * - 9
     - 12 bins, indexed drain read
     - +4.2 ps
     - 0
     - -48.3 ps
     - 29,645
   * - 10
     - 12 bins, drain mux tree
     - +13.2 ps
     - 0
     - -48.5 ps
     - 29,174

The worst path of run 10 starts at ``tile_id``, which the top ties to constants, and ends at the
saturation count::

    tile_id[2] (100.0 external) ... accumulator.saturated[6]/D  arrival 867.1  required 880.3  slack 13.2 (MET)

The hold misses before repair are the hop outputs against their 125 ps margin and the short scan links;
the clock-tree stage repairs them.

Not checked at this stage: shift-mode timing behind clock gates (OpenSTA stops the clock at an ICG whose
scan enable is held high), and the power grid after legalisation, which the CI check judges only at global
placement.
