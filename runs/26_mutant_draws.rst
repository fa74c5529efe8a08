Mutant draws with seeds 7, 1, 2 and 3
=====================================

The default mutant draw passes its bars at both levels, but a draw with ``--seed 7`` missed the bar of
26 of 30 at the top. A bar met by one draw and missed by another says that the bench has holes that the
first draw did not hit. We ran the default draw and the draws of seeds 7, 1, 2 and 3 on ``vtx_tile``,
``vtx_top`` and ``vtx_top_eco1``, answered every survivor, and ran the draws again on the new bench.

Runs
----

Before: the bench of release 1.1 (commit 7855388), each draw by ``signoff run CONFIG --only mutants
--seed N -j 4`` in a clone with its own build folder, and the default draw from the sign-off runs of the
release build (runs/24_release_build_1_1.rst). After: the bench of commit 948cb5c, by the same command in
a clone at that commit beside the locked limits, whose build folder is a copy of the release build, and
the default draw from ``signoff run CONFIG --only lock,design,bench,gatesim,coverage,mutants -j 4`` there.
Each figure below is mutants caught of 30 over all modules and of 20 in control logic. The bars are 26 and
14.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - survivors after
   * - ``vtx_tile``
     - default
     - 28, 19
     - 28, 19
     - 3, 4, 110
   * -
     - seed 7
     - 29, 19
     - 29, 20
     - 21
   * -
     - seed 1
     - 29, 19
     - 30, 19
     - 98
   * -
     - seed 2
     - **22**, 18
     - 26, 20
     - 4, 11, 14, 28
   * -
     - seed 3
     - 28, 17
     - 30, 17
     - 90, 94, 101
   * - ``vtx_top``
     - default
     - 29, 19
     - 29, 19
     - 6, 92
   * -
     - seed 7
     - **22**, 18
     - **25**, 19
     - 3, 13, 17, 18, 24, 109
   * -
     - seed 1
     - **22**, 17
     - **25**, 19
     - 2, 12, 22, 23, 32, 102
   * -
     - seed 2
     - 28, 18
     - 29, 18
     - 8, 95, 96
   * -
     - seed 3
     - 27, 19
     - 30, 20
     - none
   * - ``vtx_top_eco1``
     - default
     - 29, 19
     - 29, 19
     - 6, 92
   * -
     - seed 7
     - **23**, 18
     - **25**, 19
     - 3, 13, 17, 18, 24, 109
   * -
     - seed 1
     - **22**, 17
     - **25**, 19
     - 2, 12, 22, 23, 32, 102
   * -
     - seed 2
     - 28, 16
     - 29, 18
     - 8, 95, 96
   * -
     - seed 3
     - 27, 20
     - 30, 20
     - none

The draws of release 1.1 are nearly those of ``vtx_top``, since the draw comes from each expression's
text and the patches change four files.

The runs of ``--only lock,design,bench,gatesim,coverage,mutants`` on the release build's netlists passed
on all three configurations (6 passed each). The bench takes 13.0 s of RTL simulation at the top, 14.0 s
on release 1.1 and 14.5 s at the tile (12.3 s before), coverage is 99.9% of lines and 98.3% of branches at
the top (98.0% on release 1.1, 100% at the tile), and gatesim passed on the synthesized and final
netlists from all four starts. No file that a flow stage reads changed, so the databases and views of
releases 1.0 and 1.1 are those of the release build.

What the bench gained
---------------------

Every new test comes from the specification, and the bench's twelve runs stay twelve. Most survivors
were counters of one bin in one bank of one tile, which only a vote to that very bin exercises, and
buffer slots that only a partial event leaves stale.

- vertex7: events two frames after a full event in the same half that leave inner, outer or stub slots
  empty, crossings rejected in every bin, every bin filled to 31 and then offered crossings just outside
  the stub window with ``SATURATED_VOTES`` read exactly, crossings at -w - 1, -w, w and w + 1 around every
  stub slot in both halves, and 40 and 24 votes in every bin of every tile in both banks.
- precision: lattice lines through one point whose determinant runs from 1 to 4096 with both signs, which
  reaches every mantissa of the reciprocal, in every tile.
- burst: the event buffer filled twice to six accepted events with two drops (a window time-out and a
  poisoned event), so that every slot is handed out, released and handed out again, and both station
  FIFOs run over.
- commit: events that close 30 cycles before a frame start while the next event's words arrive, and nine
  events that carry ``SATURATED_VOTES`` past 2^12 in one reset epoch.

The checker now allows one frame of latency for each accepted event queued ahead of an event, which the
specification's one event a frame implies and the new burst run needs.

Survivors and their answers
---------------------------

A survivor is named by level, draw and number (``top:7:13`` is number 13 of ``vtx_top``'s seed-7 draw).
Release 1.1's draws give the same answers as ``vtx_top``'s and are left out, apart from two of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - survivors
     - mutant
     - answer
   * - tile:1:18, tile:2:15, tile:2:95, tile:3:23, tile:7:96, top:1:92, top:1:94, top:2:0, top:3:1,
       top:3:94, top:7:6, top:7:97, eco1:2:103, eco1:2:109
     - a bit of one bin's counter, its saturation compare or its increment, or the lost-vote sum of one
       bank
     - killed by vertex7, every bin of every tile counting to 31 in both banks
   * - tile:2:105
     - a rejected crossing counted as a vote
     - killed by vertex7, full bins offered crossings outside the stub window
   * - tile:2:22, tile:2:25, top:1:15
     - stale outer or stub slot taken as valid
     - killed by vertex7, partial events after full ones
   * - top:7:2
     - bit 0 of the negated y window
     - killed by vertex7, crossings at the window edges
   * - tile:2:10, tile:3:25, top:1:13
     - the y scale's partial products and the normalizer's shift position
     - killed by precision, determinants from 1 to 4096
   * - top:1:26, top:3:24
     - event slots not freed, or freed twice
     - killed by burst, the buffer filled and emptied twice
   * - top:7:8
     - the stub FIFO's slot match reads the wrong entry
     - killed by commit, events closing just before a frame start
   * - top:3:18
     - bit 6 of the upper part of ``SATURATED_VOTES``
     - killed by commit, the counter past 2^12
   * - tile:default:4, top:1:12, top:1:22, top:7:17, tile:2:4
     - the tile's pipe clock gate held open
     - proved, ``make formal-equivalence-pipe-gate`` and ``-pipe-open``
   * - tile:default:110
     - the bus reset ignored where it clears ``vote_valid``
     - proved, ``-vote-reset``, with the reset's minimum length
   * - tile:1:98
     - the bus stage's reset ignored where it clears the frame marker
     - proved, ``-bus-frame``
   * - tile:2:11, top:default:6
     - the reciprocal's last digit (remainder and divisor bits)
     - proved, ``-reciprocal-remainder`` and ``-reciprocal``
   * - tile:3:90
     - bit 6 of a tile's lost votes of an event
     - proved, ``-lost-count``, with the frame schedule
   * - tile:7:21, top:7:109
     - one bin cleared in another drain cycle
     - proved, ``-clear``, with the frame schedule
   * - top:default:92, top:1:32
     - the stub SRAM's write enable held high
     - proved, ``-stub-write-enable``, after a core reset
   * - top:2:8
     - the outer FIFO's entry at the write pointer written in every cycle
     - proved, ``-fifo-entry``, after a core reset
   * - top:1:2
     - bit 5 of the event window's age
     - proved, ``-window-age``, after a core reset
   * - top:7:13
     - bit 13 of ``CANDIDATES_SENT``
     - long counter. ``make formal-counters`` fails on this mutant in about 5 s. A run would need 8,192
       candidate words after a reset or a clear, about 2,048 events or 131,000 cycles, where the longest
       run sends 1,501
   * - tile:2:14
     - the reset term of the pipe gate's enable inverted
     - open. The proof (``make formal-equivalence-strip-pipe-enable-inverted``) was undecided after 45
       minutes in one of its four step tasks
   * - top:7:18
     - the inner station SRAM's write enable held high
     - open. The proof (``make formal-equivalence-strip-inner-write-enable``) passed its base case and
       was undecided after 25 and 31 minutes in two step tasks
   * - tile:default:3
     - bit 1 of lane A's index register inverted in every tile
     - argued, no proof. Rows 0 and 2 form the same 64 pairs in another order, so only a whole event's
       histogram agrees, and a proof would have to carry 32 pairs through the pipe
   * - tile:2:28, tile:3:101
     - one vote delay entry, or the pair valid bit, keeps a value through the tile reset
     - argued, no proof. One stray vote lands in the bank of a frame that carries no event, whose
       histogram the top ignores, so a proof needs the whole array with the top's event tracking
   * - tile:3:94
     - inner word 7 of half 0 loads bus data during a reset
     - argued, no proof. The word is used only with its valid bit set, which the reset clears
   * - top:1:23, top:7:24
     - the bus driver never sends the tile reset
     - argued, no proof. Frames 0 and 1 after a core reset carry no event, and the drains clear every bank
       before the first event is counted. A proof would carry every tile register through about 150
       cycles
   * - top:1:102, top:2:95, top:2:96
     - stub slot 7 or configuration words written by other lane B words
     - argued, no proof. The words that also match are overwritten before use in the lane B schedule
   * - top:7:3
     - tile (2,2)'s half 1 mask bit loses its reset
     - argued, no proof. In a scratch copy of the RTL a probe saw the bit at 0 at the end of every reset
       of the runs mask, core_reset and release

Draws that still miss the bar
-----------------------------

The draws of seeds 7 and 1 miss the bar of 26 of 30 at the top and on release 1.1, with 25 of 30. No test
can kill their survivors. In seed 7, number 17 and 109 are proved to change no output, 13 is the long
counter that the counter proof answers, 18 has an undecided proof, and 3 and 24 are argued. In seed 1,
numbers 2, 12, 22 and 32 are proved, and 23 and 102 are argued. The sign-off command replaces a mutant
only when its own proof decides within about a minute, which it did not for these, so they count as
survivors in its figure.

Not done
--------

Nine survivors are answered by argument alone (tile:default:3, tile:2:28, tile:3:101, tile:3:94,
top:1:23 with top:7:24, top:1:102, top:2:95, top:2:96 and top:7:3), and two proofs are undecided. The
CANDIDATES_SENT run was not added, since at the bench's speed its 131,000 cycles would more than double
the RTL runs and much more the gate-level ones. ``make formal-equivalence formal-equivalence-fault`` passed in a
clone at commit 045649e with its own empty build folder, in 47 minutes at two jobs (28 PASS lines, the
fault's proof failing as it must). That is too long for CI, which runs only the proofs under a minute each
(``make formal-equivalence-quick``) and the planted fault.
