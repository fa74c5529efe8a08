ECO 1: the PEAKS_DROPPED counter on the released top
=====================================================

Release 1.1 adds one read-only register, ``PEAKS_DROPPED`` at 0x5C, to the released top. The peak finder
counts, for each event, the peaks that found its list of four full, and the counters add that figure on the
edge before the event's first candidate word, as they add the saturation sum. The RTL change is
eco/eco1_rtl.patch (peak finder, counters, register file and the top's wiring, 50 new flops), and the bench
change is eco/eco1_bench.patch. ``make eco1-src`` applies both to a copy under build/vtx_top_eco1/src, and
the frozen synthesis script runs there unchanged. The tile is not touched.

The ECO starts from the released final database (build/vtx_top/6_final.odb of top run 41) and moves none
of its cells.

Estimate and method
-------------------

Before the first run, flow/eco1/patch_cones.py took the fan-in cones of the 50 new registers from the
patched synthesis (29,129 cells against 28,758 for release 1.0). The cones hold 50 flops and 180 gates, of
which 32 are buffers. The buffers only repeat a signal, so they were left out, which gives 198 cells.

The changed registers are the 32 ``s_axi_rdata`` flops and the SLVERR bit ``s_axi_rresp[1]``. Their cones in
the patched synthesis are the whole read multiplexer, 425 gates, against 448 gates in release 1.0's
synthesis, and taking them would have replaced the released multiplexer. Release 1.0 reads 0 with SLVERR at
0x5C, so we kept the released multiplexer and put a small patch in front of the 33 flops instead: a hit on
word address 0x17 with ``arvalid`` and ``arready`` (five gates), the counter ORed into each data bit behind
``~core_reset`` (a NOR2 and an OR2 per bit), and SLVERR masked on a hit (one AND2). That is 70 gates, and the
sign-off equivalence check proves the patched netlist against the patched synthesis.

The estimate was therefore 268 cells, and the ECO's goals (signoff/vtx_top_eco1.toml) allow 340 added
cells, a quarter more for hold buffers, with no cell removed or moved.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - ``1_synth``
     - flow/top/synth.tcl in the copy
     - patched RTL to netlist; files.synth of the ECO's sign-off
   * - ``2_patch``
     - flow/eco1/patch.tcl
     - creates the cone cells (flops as SDFH scan flops, names kept) and the read patch, places each cell
       at the mean of the cells it connects to, removes fill within 3 um, legalizes the new cells with every
       other cell locked, takes clock and scan enable from the nearest released counter or peak-finder flop,
       splices the 50 flops into the chain after ``counters.inner_words_dropped[11]``, and routes only the
       nets of new and changed pins
   * - ``2_extract``
     - flow/eco1/extract.tcl
     - parasitics of the patched database
   * - ``3_repair``
     - flow/eco1/repair.tcl
     - hold buffers (BUFx2 RVT) on the patch's own nets, placed and routed as in ``2_patch``
   * - ``5_final``
     - flow/eco1/final.tcl
     - final database, DEF, netlist and parasitics; the views follow from flow/eco1_checks.mk

ECO run 1
---------

The patch placed 268 cells (total displacement 719.6 um, at most 6.5 um for one cell) and routed 342 nets
to 0 router violations in 1,591 s. Its first repair run extracted parasitics in the same session, which
drops the router's patches from the database, and the router then reported 945,845 violations and
crashed:

::

    Completing 90% with 945845 violations.
    Segmentation fault      timeout 4h openroad -exit -no_init -no_splash -threads 8 flow/eco1/repair.tcl

Extraction then moved to a session of its own (``2_extract``), as the released top's flow does before its
ECO. The repair added 52 hold buffers, since the counter reaches the read data through two gates where the
released counters go through the whole multiplexer: hold was -13.2 ps at ``s_axi_rdata[3]`` before them.

The sign-off run of ECO run 1 failed on routing, LVS and parasitics, with 28 checks passing:

::

    FAIL  routing      4 of 5 items passed, 462 s
            fail opens: 12 of 34509 signal nets open: eco1_net25224 (eco1_48491/A2 on M1 at 203.607 25.803 um
            does not reach eco1_48486/Y), ...

The 12 nets had no wire and no guide. The stages had started the incremental global route after creating
the new cells and nets, so it saw only the nets whose cells the placer then moved. Nets whose cells were
already on legal sites were never routed, and the router reported no violation for them. The fix starts the
incremental global route before the first edit in both stages, and each stage now fails when a signal net
with two or more pins is left without a wire.

ECO run 2
---------

The patch itself was unchanged but for two RVT buffers (BUFx2) behind each read-data term, which give the
counter's path to the read data about 25 ps of delay, so that the patch has 332 cells. Hold buffers placed
after routing were tried twice more first: in both tries the repair's reroute left 104 nets without a
wire, some of them with guides, the second time with the incremental global route started after the
timing queries. A third try ran the router in a new session, as the released flow does after DRT-1231, and
stopped on a pin without an access point::

    [ERROR DRT-1231] Pin peak_finder.list_valid\[0\]$_SDFF_PN0_/SE does not have access point

So ``3_repair`` now inserts a buffer only where hold is negative on the routed parasitics, which it did not
find, and its reroute has not yet completed in any run. The stage times were 41 s (synthesis), 1,296 s
(``2_patch``, 406 nets routed again, 0 router violations, 2,368 fill cells taken out and filled again),
14 s, 42 s and 52 s, and 3 x 138 s for the Liberty views side by side.

The sign-off run of signoff/vtx_top_eco1.toml on ECO run 2 passed::

    PASS  frozen       5 of 5 items passed, 111 s
    PASS  equiv        6 of 6 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS vtx_top_eco1: 31 passed; not applicable: antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top run 41)
     - ECO run 2
   * - cells added, removed, resized, moved
     - -
     - 332, 0, 0, 0 (estimate 268, goal 340)
   * - nets changed (frozen check)
     - -
     - 601 (goal 700); 406 routed again by the script, the rest by the router's rip-up
   * - setup at SS
     - +39.4 ps
     - +39.8 ps
   * - hold at FF
     - +9.0 ps
     - +0.5 ps, ``counters.peaks_dropped[0]``
   * - read data hold at FF (flow's timing)
     - -
     - -13.2 ps in ECO run 1 without delay, +10.8 ps with the two buffers
   * - worst slew at SS
     - 276.3 ps
     - 276.3 ps (the same released net)
   * - IR drop VDD, VSS
     - 2.02%, 2.12%
     - 2.02%, 2.12%
   * - power at TT
     - 222.3 mW
     - 222.4 mW
   * - placed cells, cell area
     - 32,501, 4,683.4 um2
     - 32,833, 4,727.3 um2
   * - wire length
     - 283,928 um
     - 286,382 um

A ``signoff run --release`` on the same database, started beside the record run, the flat timing and the
scan flush, was ended by the kernel's out-of-memory killer at 17:15 after its power check (a signoff
process of 9.8 GB), and gave no verdict. It was run again alone, with 14 cores, and passed::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vtx_top_eco1: 32 passed; not applicable: antenna, faults

The own checks on the ECO top passed: the scan flush of all 70,059 flops on 72 chains (chain 66 now holds
819 flops), the four-state reset of the patched RTL (2,093 samples), flat timing with the tiles at SS and FF
in both modes (setup +39.8 ps, hold +18.5 ps at SS and +0.5 ps at FF, skew across the array 38.5 and 32.5
ps), channels and pin alignment (1.912 um), and the top's views against the routed ECO top (2.7 and 1.6 ps).

The pictures runs/img/vtx_top_eco1.png and runs/img/vtx_top_eco1_patch.png (``make eco1-image``) mark the
ECO's cells in red: the read patch beside the register file at the south edge, and the counter beside the
peak finder and the other counters.

Not checked or open
-------------------

- ``make signoff`` from an empty build in a clean checkout, which builds release 1.0 and then the ECO, was
  not run. ECO run 2 was built in a copy of the release build of runs/22, so its release 1.0 part is that
  build's.
- The ECO's configuration lists no planted fault of its own: its own checks are the scripts of release 1.0,
  whose faults are planted in release 1.0's configuration.
- The hold margin of the new counter's bit 0 is 0.5 ps. The post-route insertion path of ``3_repair`` has
  not completed a reroute.
- The incremental global route's behaviour was read from its results, not from its source. The stages fail
  on an unrouted net, and the frozen and routing checks of sign-off cover what they miss.
