# Equivalence proofs of surviving mutants

The sign-off mutant draw leaves some mutants that no bench run catches. Several of them change no output
of the design for any input that the specification allows, and a test cannot kill those. For each such
mutant we prove here that the original and the mutated RTL give the same outputs in every cycle.

Run every proof with `make formal-equivalence`, and the planted fault with
`make formal-equivalence-fault`. Each proof writes its copies, netlists and SBY folders to
`build/formal/equivalence/NAME/`. `EQUIVALENCE_JOBS` sets how many SBY tasks of one proof run at once
(2 from `make`). A task takes one solver process, a k-induction two. The whole set takes about an hour
with two jobs.

## How a proof is built

1. `mutate.py` copies `rtl/` to the proof's build folder and applies the mutant as a text edit, which
   must match exactly once.
2. Yosys reads the original and the mutated unit the same way (`read_slang`, flatten, memories to
   flops). The ICG cell is modelled by `clock_gate_cell.v`, and `formalff -declockgate` turns each
   gated clock into an enable on its flops.
3. `product.py` joins the two netlists into one module with shared inputs and matches registers by
   name. A register that must hold the same value in both copies is merged: the mutant reads the
   original's register, and the two next states are compared instead (`next_equal`). Logic that the
   mutant leaves alone then folds into one copy, so the solver sees only what differs. The other
   registers stay in both copies, and the miter's own lemmas relate them. `product.txt` lists what was
   merged and compared.
4. The miter (`NAME_miter.sv`) states the input assumptions and asserts `next_equal`, equal outputs and
   the lemmas that the mutant needs.
5. SBY proves the miter with smtbmc and z3. Small units use k-induction. Where that was too slow, the
   1-induction is written as bounded checks, which z3 finishes much sooner: a base check from the start
   state and a step check from any state that meets the invariants, split into tasks by group of
   invariants where that helps. In a step task an invariant is assumed in the first state and
   asserted in the second, and each task may assume in its first state what another task asserts.

Merging is sound because `next_equal` is itself proved in every reachable state: while the merged
registers have equal next states, the merged model and the two separate copies run in step. All proofs
start from a state that both copies share, with no other constraint on it unless a reset comes first.

## Proofs

| proof | mutant | unit | input assumptions |
|---|---|---|---|
| `reciprocal` | `vtx_tile_reciprocal.sv:48`, bit 1 of the divisor stuck at 1 in the third comparison of step 3 | `vtx_tile_reciprocal` | none |
| `reciprocal_remainder` | `vtx_tile_reciprocal.sv:62`, bit 2 of the remainder into step 3 stuck at 1 | `vtx_tile_reciprocal` | none, outputs compared once the pipe is filled |
| `vote_reset` | `vtx_tile_select.sv:103`, the bus reset ignored where it clears `vote_valid` | `vtx_tile` | reset at power-up, at least 16 cycles each time |
| `pipe_gate` | `vtx_clock_gate.sv:9`, test enable of the tile's `pipe_gate` stuck at 1 | `vtx_tile` | none |
| `intersect_busy` | `vtx_tile_intersect.sv:82`, `valid_pipe[i]` stuck at 1 in `busy` | `vtx_tile` | none |
| `pipe_enable_busy` | `vtx_tile.sv:180`, `intersect_busy` stuck at 1 in `pipe_enable` | `vtx_tile` | none |
| `pipe_enable_reset` | `vtx_tile.sv:180`, `reset` stuck at 1 in `pipe_enable` | `vtx_tile` | none |
| `clear_late` | `vtx_tile_accumulator.sv:95`, bin 29 of bank 0 cleared in drain cycle 15 | `vtx_tile_accumulator` | reset at power-up, frame schedule |
| `clear_inverted` | `vtx_tile_accumulator.sv:95`, bin 1 of bank 1 cleared in drain cycles 1 to 47 | `vtx_tile_accumulator` | reset at power-up, frame schedule |
| `bus_frame_reset` | `vtx_tile_bus.sv:29`, the bus stage's reset ignored where it clears `frame` | `vtx_tile` | no frame marker with the tile reset |
| `stub_write_enable` | `vtx_top_sequencer.sv:147`, `stub_we` stuck at 1 | `stub_buffer_unit` | reset at power-up |
| `stub_write_enable_pin` | `vtx_sram_64x28.sv:11`, `stub_we` stuck at 1 at the macro's `we_in` | `stub_buffer_unit` | reset at power-up |
| `fifo_entry` | `vtx_top_write_fifo.sv:50`, `do_push` stuck at 1 where entry 7 is written | `outer_fifo_unit` | reset at power-up |
| `window_age` | `vtx_top_assembler.sv:160`, bit 5 of `age + 6'd1` stuck at 1 | `vtx_top_assembler` | reset at power-up |
| `lost_count` | `vtx_tile_accumulator.sv:151`, bit 6 of the lost-vote count stuck at 0 | `vtx_tile_accumulator` | reset at power-up, frame schedule |

The assumptions come from the specification. Resets: the core reset lasts at least 16 cycles and is
applied before operation, and the tile reset is that reset delayed along the column bus. Distribution
and Latencies between units: the frame counter starts when the core reset ends and a marker goes out
every 64 cycles, on the same column bus registers as the tile reset, so it reaches a tile a few cycles
after its reset ends and never with it. The accumulator proofs assume that the first marker after a
reset comes within 63 cycles and every later one exactly 64 cycles after the one before, and that the
tile's row does not change.

### Reciprocal

The third comparison of a radix-4 step compares `{remainder, 2'b11}` with the divisor m. With bit 1 of
m forced to one, the divisor changes only when that bit is zero, and then to m + 2. No value ending in
binary 11 lies in `[m, m + 2)` for such an m, so the digit never changes. The whole module is proved,
every register merged.

In the second reciprocal mutant the remainder written into step 3 has bit 2 forced. That remainder is
`(2^21 - 1) mod m`, and the last digit does not change for any m. The start state of the pipe need not
belong to any mantissa, so the outputs are compared from the fifth clock on. In the tile the pipe clock
runs from a pair's issue to its crossing, so a valid pair always meets a filled pipe.

### Vote reset

Without its reset, `vote_valid` can be set in the cycle after the first reset cycle, from the
`candidate_valid` of the cycle before the reset. It is cleared again in the next cycle, since the reset
cleared `candidate_valid`. In that one cycle the reset is still high, so the vote delay and the
accumulator ignore the vote, and the pipe clock gate is open anyway. The lemmas say exactly this, with
a counter of the reset's length.

### Pipe clock gate held open

Four mutants hold the tile's pipe clock gate open: the test enable stuck at 1, the intersection's
`busy` stuck at 1, and two terms of `pipe_enable` stuck at 1. The original stops the pipe only when the
tile is masked and no valid pair is in the pipe or the vote delay, so the pipe's data registers differ
only while they carry no valid pair. Each pipe register gets a depth, the number of gated registers on
its longest path from the pipe's inputs (21 at most, listed in `product.txt`). A register at depth d
is equal in both copies once the gate has been open for d cycles in a row, and a valid bit at depth d
implies that it has.

Two checks make up each proof. The merged check (`pipe_gate_merged`) merges every register and shows,
from any state of equal copies, that an open gate gives equal next states everywhere, that the
registers outside the pipe's data get equal next states in any case, and that the outputs are equal.
Since a register reads no register of its own or a greater depth, this carries equality from the
depths below d to depth d in one open cycle, and it is also the base case. The step check
(`pipe_gate`) starts from any state that meets the invariants and assumes that carry.

### Accumulator clear

Each draining bin is read in its drain cycle and cleared at the end of it, and its bank counts again
only after drain cycle 63. Clearing bin 29 one cycle later, or bin 1 in cycles 1 to 47 (its group gate
is open in cycles 0 to 3), changes the bin only where nothing reads it. This needs the drain cycle to
run on without a jump, which the frame schedule gives once the first marker has set it, while before
that marker the first bank counts and the other holds the zeros of the reset.

### Lost-vote count

The tile's count of lost votes restarts at drain cycle 0 and adds at most one a cycle. A vote is
counted in its bin or lost, and only a bin at 31 loses one, so each bin's count and the lost votes are
disjoint parts of the window's votes, and once a vote is lost the window has had 31 more. The miter
counts the window's votes itself and states this bin by bin, which z3 handles far better than a sum
over the 96 bins. A window lasts at most 82 cycles (the first one after a reset, stretched by the first
marker), so the count stays at 51 or below and bit 6 is never set. The counting bank starts each window
empty, since the draining bank clears two bins a cycle before the banks swap.

### Bus stage frame

The mutated bus stage passes the frame marker on while its reset input is high. Since the marker never
comes with the reset, the stage takes the same zero. The miter assumes this of the tile's inputs and
checks that the tile's own stage hands the same on to the next row from the second cycle, so the proof
chains over the rows. In the first cycle the assumption is a condition on the start state of the
stages in front, which holds for a start of zeros.

### Stub write enable

Two mutants hold the stub SRAM's write enable at 1, one at the sequencer's register and one at the
macro's pin. Every stub read then also writes the stub FIFO's head word into the word just read. The
read itself still returns the old word, since the SRAM model returns the old word on a write cycle. The unit (`stub_buffer_unit.sv`) is the top from the link rows to the column bus,
assembler, slot table, stub write FIFO, sequencer, stub SRAM and bus driver, wired as in `vtx_top`. The
station write FIFOs, station SRAMs, configuration and tiles lie outside, and their signals are inputs
and compared outputs. Only the SRAM words and the SRAM read register are kept in both copies. A word
may differ only if no read of it can come before its next write:

- a word of the load slot that is still to be read in this frame never differs;
- a word below the stub count of a queued event, of the open event or of the next event differs only
  while its write is in the stub FIFO or on its way to the SRAM;
- other words (free slots, words above the count, words read this frame) may differ.

These rest on invariants of the slot table and the FIFO: the open, next, queued and load slots are
distinct, `busy` is exactly their set, no FIFO entry or pending write belongs to the load slot, and
none to the queue head when it is taken. The step tasks check the structure, the words and the outputs
separately. The words task checks one free address, which stands for every address, and assumes the
invariants of that word alone, since a word's next state depends on its own and the shared state only.

### Write FIFO entry

In the mutated FIFO, entry 7 takes the pushed address and word whenever the write pointer is at it,
with or without a push. The unit (`outer_fifo_unit.sv`) is the sequencer with the outer write FIFO,
the FIFO's pushes free. The FIFO is popped in every odd frame cycle and grows by one word a cycle at
most, so it is full only in an odd cycle, when its head leaves. Entry 7 is then overwritten as it
leaves, and at other times only while it is free. The SRAM inputs are compared where the SRAM model
uses them: the address while `ce_in` is high and the write data while `we_in` is also high.

### Window age

With bit 5 of the incremented age forced, the age runs 1, 34, 35, ..., 63 and then wraps to 32, while
the original's runs 1, 2, ..., 32. Both reach 32 in the same cycle, and the age is only compared with
32 (the window time-out).

## Not proved here

| mutant | reason |
|---|---|
| `vtx_tile_bus.sv:40`, bit 1 of `a_index` inverted | Rows 0 and 2 store inner segment k in slot k xor 2 and issue the same 64 pairs in another order (pair p becomes p xor 16). Buffers, pipe and accumulator then differ in nearly every cycle, and the copies agree only on the whole event's histogram. An inductive invariant would carry the votes of up to 32 pairs, which is the intersection datapath evaluated 32 times, and a bounded check from reset needs about 200 cycles of two tiles. |
| `vtx_tile_vote_delay.sv` reset write to the wrong entry, `vtx_tile_sequencer.sv:73` `pair_valid` reset to 1, tiles without reset | The stale vote lands in a bank that is drained in a frame without an event, and only the top's event tracking ignores that histogram. The unit would be the tile array with the column adder, event information and peak finder. |
| `vtx_tile_buffers.sv` config and stub writes by index, mask bit without reset | These rest on what lane B carries in each frame cycle, so the unit would be the sequencer, configuration, bus driver and tile buffers. |
| `vtx_top_sequencer.sv:147`, `inner_we` stuck at 1 | The argument of the stub proof holds for the inner SRAM, but the unit carries two 256-word memories and a 34-entry FIFO. Not covered by these proofs. |
| `vtx_tile.sv:180`, reset term of `pipe_enable` inverted | Within a reset the mutant's gate can close while the original's is open, so the pipe proof, which has the mutant's gate always open, does not apply as built. Not covered by these proofs. |
| `vtx_tile_buffers.sv:75`, reset term of an inner word's gate | The word is used only with its valid bit set, but it reaches the pair registers and the pipe either way, so the proof needs equality qualified by valid bits through the whole pipe. Not covered by these proofs. |

## Planted fault

`reciprocal_fault` forces bit 2 of the same divisor instead, which does change the quotient. The same
proof must fail, and `make formal-equivalence-fault` passes only if it does.

## Undecided proofs

Two more survivors have proofs that z3 has not decided, so `make formal-equivalence-open` fails. They
run through `strip_prove.sh`, which calls `prove.sh` in a tree of links where `mutate.py` is replaced by
`strip_mutate.py`, whose table adds these two mutants. The planted fault of this method,
`make formal-equivalence-strip-fault`, turns the OR in `pipe_enable` into an AND, which stops an unmasked
tile's pipe, and the merged check fails on it.

| target | mutant | unit | assumptions |
|---|---|---|---|
| `formal-equivalence-strip-pipe-enable-inverted` | `vtx_tile.sv:180`, the reset term of `pipe_enable` inverted | `vtx_tile` | none |
| `formal-equivalence-strip-inner-write-enable` | `vtx_top_sequencer.sv:147`, `inner_we` stuck at 1 | `strip_inner_buffer_unit` | a core reset comes first |

Times of the runs on 2026-12-28, each stopped where it says no result:

| proof | task | time |
|---|---|---|
| `strip_pipe_enable_inverted_merged` | bounded, depth 1 | 8 s |
| `strip_pipe_enable_inverted` | `valid`, `registers`, `outputs` | 75, 69 and 292 s |
| `strip_pipe_enable_inverted` | `next` | no result after 45 min |
| `strip_inner_write_enable` | `base` | 1000 s |
| `strip_inner_write_enable` | `structure` | no result after 25 min |
| `strip_inner_write_enable` | `words` | no result after 31 min |
| `strip_inner_write_enable` | `outputs` | not run |

### Inner station write enable

With `inner_we` stuck at 1, every inner read also writes the inner FIFO's head word into the word being
read. The SRAM model returns the old word in a write cycle, so the read is right, and the word is then
wrong until the slot's next event writes it again. The argument is the one of `stub_write_enable`, and
the miter carries the same lemmas for the inner path: 256 words in eight slots of 32, a 34-entry FIFO
whose pointers wrap at 34, and word k of the load slot read in frame cycle 2k + 1. The unit
`strip_inner_buffer_unit` is `stub_buffer_unit` with the inner FIFO and SRAM inside and the stub FIFO
and SRAM outside. The same four bounded tasks (`base`, `structure`, `words`, `outputs`) make up the
induction.

### Pipe enable with the reset term inverted

The mutant's enable is `!reset || !process_masked || ...`. Outside a reset its pipe gate is always
open, as in the `pipe_gate` mutant. Inside a reset it closes while the tile is masked and no stage
holds a valid pair, where the original's gate is open. So both copies now have a gate that can close,
and each closes only with every valid bit at 0. We reuse the `pipe_gate` invariants with one change:
the run of open cycles counts the cycles in which both gates are open. The merged check (depth 1)
shows that both gates open give equal next states, that registers outside the pipe's data agree with
either gate closed, and the base case. The step check (depth 2) proves the invariants. It is split into
four tasks (`valid`, `registers`, `next`, `outputs`), each of which assumes every invariant in the first
state and checks one group in the second, because the whole step did not finish in 30 minutes.
