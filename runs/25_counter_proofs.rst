Counter proofs
==============

The top has seven 32-bit counters in release 1.0 and eight in release 1.1, which adds ``PEAKS_DROPPED``. No
simulation reaches 2^32 counts, so the wrap and the upper counter bits can only be checked by a proof.
``make formal-counters`` proves every counter of both releases with SBY: release 1.0 from rtl/, and release
1.1 from the patched copy that ``make eco1-src`` writes to build/vtx_top_eco1/src/rtl/. Work folders are
under build/formal/.

Boundary
--------

The formal bench (tests/formal/counters_formal.sv) holds ``vtx_top_reset`` with both reset synchronizers,
``vtx_top_registers`` and ``vtx_top_counters``, wired as in ``vtx_top``. Its inputs are the pins ``rst_n``
and ``s_axi_aresetn``, the AXI channels, ``commit_acknowledge`` and the count inputs of
``vtx_top_counters`` (``event_accepted`` up to ``saturation``, and ``peaks_dropped_step`` in release 1.1).
The count inputs are free, so the counters are proved for any sequence of counts, on every edge. The proof
therefore covers each counter from the edge on which its count input is sampled to the AXI read that
returns it, and from the ``CTRL`` write at the AXI pins to the clear. The edges from the top's pins to the
count inputs (c + 4, c + 3, k + 1 and F - 1 in the Counters table of the Guadalope-VTX interface) are made
by the rest of the top and are left to the bench.

One solver step is one ``clk`` edge. ``s_axi_aclk`` is made in the bench as ``clk`` gated by a latch on
every other edge, which ``formalff -declockgate`` turns into a clock enable of the register file, so the
edge numbers of the interface document map one to one onto steps. The phase starts free, so both
alignments of ``rst_n`` to ``s_axi_aclk`` are covered. The bench has no assumption. Every flop, the
counters included, starts at any value, and the checks start once two ``rst_n`` samples have been taken
and the register interface reset has been seen once, since the state of the AXI slave is undefined before
that. The counters are 32 bits wide and unconstrained in the induction, so the wrap is proved for every
value and not only reached.

Properties
----------

Each counter has its own instance of tests/formal/counter_check.sv, so a property is named
``check_<counter>.<property>``. An edge t below is a ``clk`` edge, E is the ``s_axi_aclk`` edge on which a
write takes effect and A the one that accepts a read.

.. list-table::
   :header-rows: 1

   * - property
     - statement
   * - ``core_reset_pin``
     - ``core_reset`` rises on edge L + 1 and falls on edge R + 1, where L and R are the first edges that
       sample ``rst_n`` low and high
   * - ``core_reset_value``
     - the counter is 0 after every edge that samples the core reset (L + 2 up to R + 1)
   * - ``count_step``
     - unless that edge samples the core reset or a clear, the counter after edge t is the counter before
       it plus the count sampled on edge t - 1, modulo 2^32. A count is 1 for the five strobes and
       ``cand_valid``, and ``saturation`` or ``peaks_dropped_step`` when ``saturation_valid`` is high. A
       count sampled in the core reset adds nothing
   * - ``count_wrap``
     - a sum above 2^32 - 1 gives the sum less 2^32 (0xFFFF_FFFF + 1 gives 0)
   * - ``clear_edges``
     - ``clear_counters`` is high on edges E + 1 and E + 2 after a ``CTRL`` write with ``CLEAR``
       (``wdata`` bit 8 with ``wstrb`` bit 1) that takes effect on E, and on no other edge
   * - ``clear_value``
     - the counter is 0 after E + 1 and E + 2, whatever count lands on them
   * - ``read_value``
     - a read accepted on A returns the counter as it stood before A with OKAY, and 0 for reads accepted
       on L + 2 up to R + 1
   * - ``read_cleared``
     - a read accepted on E + 2 returns 0
   * - ``write_refused``
     - a write to the counter gets SLVERR
   * - ``unmapped_read_value``, ``unmapped_write_refused``
     - release 1.0 only: 0x5C reads 0 with SLVERR, and a write to it gets SLVERR
   * - ``address_half_kept``, ``data_half_kept``, ``write_halves``
     - the bench's model of the held write halves agrees with the slave's, without which the induction
       ends UNKNOWN

Together these give the outcome of the interface document for a ``CLEAR`` on the edge of a count. A count
that lands on E + 1 or E + 2 is lost, one sampled on E + 2 lands on E + 3 and is kept, and a read accepted
on E returns the count before the clear. Because ``count_step`` has no term for ``s_axi_aresetn``, a
register interface reset leaves the counters running.

Each counter also has four covers: the wrap from 0xFFFF_FFFF, a clear on an edge where a count lands on a
nonzero counter, a read returning a nonzero count, and a read on E + 2. They start from any state, so they
show that the conditions of the properties can occur in the bench, not that they follow a reset.

Runs
----

The runs used Yosys 0.69+post with ``read_slang``, SBY v0.68 and Z3 4.13.3, on the engine ``smtbmc z3``:
k-induction of depth 8 for the proofs and a search of depth 12 for the covers, with at most four solver
processes. Both proofs pass on basecase and induction.

.. list-table:: ``make formal-counters`` and ``make formal-counters-fault`` on 2026-12-28
   :header-rows: 1

   * - task
     - RTL
     - checks
     - result
     - time
   * - ``release_1_0``
     - rtl/
     - 56 assertions
     - PASS, proved by k-induction
     - 16 s
   * - ``release_1_1``
     - patched copy
     - 61 assertions
     - PASS, proved by k-induction
     - 17 s
   * - ``cover_1_0``
     - rtl/
     - 28 covers
     - PASS, all reached
     - 3 s
   * - ``cover_1_1``
     - patched copy
     - 32 covers
     - PASS, all reached
     - 8 s
   * - ``fault``
     - patched copy, ``PEAKS_DROPPED`` cut to 31 bits
     - 61 assertions
     - FAIL at ``check_peaks_dropped.count_step``, as expected
     - 3 s

The four tasks of ``make formal-counters`` run side by side. In the run below they took 18 s, or 19 s with
make and 46 s of processor time. Earlier runs that day took 14 to 16 s on the shared machine::

    PASS counters_release_1_0: proved, 16 s
    PASS counters_release_1_1: proved, 17 s
    PASS counters_cover_1_0: 28 covers reached, 3 s
    PASS counters_cover_1_1: 32 covers reached, 8 s
    formal-counters: 18 s

    SBY  0:25:47 [build/formal/counters_release_1_1] summary: engine_0 (smtbmc z3) returned pass for basecase
    SBY  0:25:47 [build/formal/counters_release_1_1] summary: engine_0 (smtbmc z3) returned pass for induction
    SBY  0:25:47 [build/formal/counters_release_1_1] summary: successful proof by k-induction.
    SBY  0:25:47 [build/formal/counters_release_1_1] DONE (PASS, rc=0)

A task passes only on SBY's PASS. FAIL, UNKNOWN, TIMEOUT (20 minutes), ERROR or a missing status fails the
target (tests/formal/sby_result.sh). With an induction depth of 1 in place of 8, ``release_1_1`` ended
UNKNOWN and the script reported it as a failure.

We also tried ``abc pdr`` on ``release_1_1``, with an earlier version of the bench. It had not decided after
four minutes and was stopped, so the proofs stay on k-induction.

Bad inputs
----------

``make formal-counters-fault`` copies the patched RTL to build/formal/counters_cut/, cuts
``PEAKS_DROPPED`` to 31 bits with sed (``peaks_dropped <= {1'b0, peaks_dropped[30:0] + 31'(dropped_step)}``)
and runs the same proof. It succeeds only when the proof fails, and at ``check_peaks_dropped.count_step`` alone::

    SBY  0:25:53 [build/formal/counters_fault] engine_0.basecase: ##   0:00:02  Assert failed in counters_formal: check_peaks_dropped.count_step
    SBY  0:25:53 [build/formal/counters_fault] summary:   failed assertion counters_formal.\check_peaks_dropped.count_step at counter_check.sv:62.7-62.47 step 4
    SBY  0:25:53 [build/formal/counters_fault] DONE (FAIL, rc=2)
    PASS counters_fault: FAIL at check_peaks_dropped.count_step as expected, 3 s

In its trace the counter stands at 0x7FFF_FFE0 and a count of 40 gives 0x0000_0008 in place of
0x8000_0008. A cut counter still wraps correctly at 2^32, so ``count_wrap`` holds there and only the step
fails.

Six more faults were run by hand on the patched copy with the same proof, and were not kept as targets.

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - the counters clear only when no count lands
     - FAIL at ``clear_value`` of every counter
   * - ``SATURATED_VOTES`` read without the core reset mask
     - FAIL at ``check_saturated_votes.read_value``
   * - the count register ``step`` not cleared by the core reset
     - FAIL at ``count_step`` of five single-bit counters
   * - ``CLEAR`` taken with ``wstrb`` bit 0 in place of bit 1
     - FAIL at ``clear_edges``
   * - ``saturation_high_next`` incremented from itself in place of from the upper bits
     - FAIL at ``check_saturated_votes.count_step`` and ``count_wrap``
   * - ``saturation_high_next`` reset to 0 in place of 1
     - PASS, see below

The last one passes because it does not change the behaviour. ``saturation_high_next`` holds the upper 20
bits plus one and is loaded on every edge, and no carry can reach the upper bits on the edge after a reset
or a clear, so its reset value is never used.

Notes and open points
---------------------

The counters' comment says the one-edge lag of ``saturation_high_next`` is safe because saturation is added
at most once a frame. The proof holds with ``saturation_valid`` free on every edge: after a carry the lower
12 bits are at most 2046, so an 11-bit addend cannot carry on the next edge. No frame rule is needed.

No counter behaviour disagrees with the interface document. One sentence there can be read two ways. Its
Resets table says that after ``s_axi_aresetn`` is released "a read there returns reset values". The RTL,
like the specification's Resets table (``s_axi_aresetn`` alone leaves core state untouched), keeps the
counters through a register interface reset, and a counter read then returns the running count, not 0.
The sentence holds for the staged registers.

Not proved here: the edges from the top's pins to the count inputs and the count figures themselves (for
example P - 4 for ``PEAKS_DROPPED``), which rest on the bench; the staged registers, commit and status
fields of the register file; and the state before the first register interface reset.
