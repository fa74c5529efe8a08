Bench: the threshold of bin pair 0
==================================

A one-line fault in the peak finder passed every bench run at commit 252b244. Line 104 of
``vtx_top_peak_finder`` compared ``pair`` with ``6'd64`` instead of ``6'd63``. The literal truncates to 0,
so the event's number, threshold and saturation sum are taken into the peak finder's context one cycle late,
while bin pair 0 is being judged. The number and the saturation sum are read only at the last pair, and the
event record does not change between frame cycles 30 and 31, so only one thing changes at the ports: bins 0
and 1 are judged against the threshold of the frame before the event's load frame. That shows only when the
threshold changes at exactly that frame start and the event has a peak in bin 0 or 1 whose height lies
between the two thresholds.

No run did that. The commits in traffic of run ``commit`` leave the frame of the change open, and the
checker accepts both sets there. Its commits on exact edges carry events drawn to tell mixtures of tile
settings and threshold apart, not peaks in the first pair.

Test
----

Run ``commit`` now ends with twelve frames (24 to 35 after its last core reset) whose threshold is
committed on exact edges, 7 and 2 in turn, with the saturating set otherwise. Eleven of the frames carry an
event, back to back, and one follows an empty frame. Each event has vertical inner and horizontal outer
lines that cross on bin centres: a peak of 2 to 6 votes in bin 0 or 1, another between the thresholds
elsewhere and, in half of the events, one of 12 votes. Bin 0 and bin 1 each meet a rising and a falling
threshold. The generator asserts that each of these events has one possible set and that the words of the
fault match neither set. The new events come from a random generator of their own, so the stimulus before
them is unchanged, and so are the other eleven cases.

``make own-bench-faults`` (tests/own/bench_faults.sh, in CI) keeps the fault as
tests/own/bench_faults/peak_context_late.patch. It applies each patch there to a copy of the sources,
builds the bench with Verilator and a latch model of the kit's clock-gating cell, and requires the run that
the patch names to end in BENCH FAIL with the patch's message. The same run must first pass on the sources
as they are.

.. list-table::
   :header-rows: 1

   * - bench
     - sources
     - sources with the fault
   * - commit 252b244 (``signoff run --only design,bench``)
     - 16 of 16 items pass
     - 16 of 16 items pass; ``make own-bench-faults`` fails with ``peak_context_late not caught: test=commit
       ended with 'BENCH PASS'``
   * - commit dc90b13 (``signoff run --only design,bench``)
     - 16 of 16 items pass; run ``commit`` 7,667 cycles (6,899 before), 95 groups (84), 1.08 s
     - 15 of 16; run ``commit`` fails on the eleven new events and nothing else; ``make own-bench-faults``
       passes, 1 of 1 caught

The first and the last error lines of run ``commit`` on the fault::

    ERROR at edge 7194: event 22 (closed at edge 6953) matches no configuration in 0..0, observed: 3160005
      expected config 0: 1160000
    ERROR at edge 7258: event 23 (closed at edge 7017) matches no configuration in 0..0, observed: 3173602
      expected config 0: 2170004 3173602
    ...
    11 errors
    BENCH FAIL

Event 22 (threshold 1, then 7) sends its bin-0 peak of 5 votes, which its own threshold drops. Event 23
(7, then 2) loses its bin-0 peak of 4 votes. The event after the empty frame fails too, so the fault takes
the threshold of the frame before and not that of the event before.

``signoff run CONFIG --only lock,design,bench,coverage,mutants`` at dc90b13 passed at both levels with the
figures of release 1.2: the top's default draw 29 of 30 and 19 of 20, the tile's 28 of 30 and 19 of 20,
the top's lines 99.88% and branches 98.02%, the tile's 100% and 100%.

CI passed at dc90b13 in a fresh clone with an empty HOME and no environment but PATH, at low priority
beside ``make signoff``: 11 passed, 0 failed, 910 s, ``bench_faults`` among them.

What went unchecked
-------------------

- The second peaks fall on random bins, so the same fault at another bin pair is caught only for the
  eleven pairs that these events reach. The last pair (bins 94 and 95) is not among them.
- These frames use the thresholds 1, 2 and 7 alone, and their sets differ in the threshold alone, so a
  fault that mixes other fields of two sets at a frame start is not aimed at here.
- ``make own-bench-faults`` builds the bench in its own way, not in the sign-off command's environment.
  The sign-off command's bench gave the same verdicts on the sources and on the fault.
