Mutant checks of revision 1.1
=============================

Sign-off draws 30 mutants over all modules (85% must be caught) and 20 in
control logic (70%) at each level. The revision's RTL gives new draws at both
levels. This record names every survivor of the four draws, the control
draws included, with the test that now catches it or the reason why no port
shows it.

Runs
----

The first figures come from the bench of commit a34a32e, the later ones from
commit 18eb666, each run from a copy of the checkout with::

    signoff run signoff/rag_node.toml -j 4 --only design,bench,coverage,mutants --out build/verif/node-function
    signoff run signoff/rag_top.toml -j 4 --only design,bench,coverage,mutants --out build/verif/top-function

=========== =========== ================ ================
Level       Draw        a34a32e          18eb666
=========== =========== ================ ================
rag_node    all         27 of 30         27 of 30
rag_node    control     18 of 20         18 of 20
rag_top     all         26 of 30         26 of 30
rag_top     control     16 of 20         17 of 20
=========== =========== ================ ================

The clean run of the release (commit 2f4ccfd, ``runs/release_1_1.rst``)
repeated both draws: node 27 of 30 and 19 of 20, top 26 of 30 and 17 of
20, with the survivors named below except node control 95.

Caught by new tests
-------------------

Node control survivor 99 holds ``u_loop.void_pending`` at 0. When the loop
locks with no release in the cycle after the locking one, the release after
it should be void, and with the mutant it counts, so the window fills one
release early and the stream gives three zero samples after the lock instead
of four. The bench had accepted zero words in the first output frame after a
resynchronization, so nothing looked. ``ready`` now resynchronizes once while
hub time is frozen (``time_ref`` held across the end of a 300-cycle stall),
which puts a release gap after the lock, and checks that frame word by word.
The mutant fails there::

    ERROR @1433: rd_time 60496, sample 3 after the relock of streams 1111: word 80002657, expected 00000000

Top control survivor 91 holds bit 0 of ``u_node1.u_unpack.group`` at 1, so
partition 1 never marks a block start, never clears a mark before a write
and never runs its overflow check. Only the nearest stream overflowed in any
run. ``wrap`` now overflows streams 1, 2 and 3 once each (a timestamp with
bits 14 and 15 flipped on the line, so the frame claims a slot whose previous
frame the reader still needs) and checks ``DISCARDS``, ``FRAMES_BAD`` and the
samples around the lost frame. The mutant writes the frame, and the samples
differ from cycle 15261.

Survivors with no effect at the ports
-------------------------------------

rag_node, all modules:

- 2 never resets ``u_loop.read_slot``. The locking cycle loads it before any
  counting release reads it, and the records, marks and stale clearing use it
  only on counting releases.
- 9 holds the read enable of a bank on in scan mode. In func mode it is on
  anyway, and in scan mode the wrapper forces the read data to zero.
- 16 never resets ``u_buffer.record_valid``. After a core reset the stream is
  disabled, and the enable that follows restarts it, which clears every
  record before its link opens.

rag_node, control logic:

- 95 also updates ``u_crc.remainder`` at word 50. That value is never read:
  the check at word 50 compares the remainder from before the update, and
  word 0 of the next frame starts again from all ones. No run caught it.
  The runs that did not list it proved it equivalent, or set it aside, and
  drew a spare. Which of the three verdicts a run gives depends on whether
  the mutant check's proof finishes within its processor-time limit, which
  load decides (``runs/mutant_95.rst``).
- 112 lets a void release take two words into the interpolator's kept words.
  Void releases give zero samples, a lock clears the kept words' valid bits,
  and the first sample that uses kept words (the third counting release)
  reads only words taken by the second and third, or an oldest word that the
  window's offset leaves out.

rag_top, all modules (the same four survived release 1.0's draw, see
``rag_top_mutants.rst``):

- 0 lets bank 0 of ``u_node0`` be written in scan mode. The interface leaves
  the buffers undefined from capture mode to the next core reset.
- 13 releases the reset synchronizer of ``u_node2`` one edge early, while the
  core still holds the default configuration, so the partition's clock gate
  stays closed.
- 18 keeps the configuration resend flag through a register port reset. The
  resend carries the default set that the core already holds.
- 23 opens the shift group clock gates in func mode, where they feed only the
  deselected inputs of the clock muxes.

rag_top, control logic:

- 93 inverts ``u_node3.u_gain.busy`` and 102 the whole ``busy`` of
  ``u_node3``. Both feed only the partition's root gate enable, which the
  enable itself holds open while the stream runs. Once the stream is
  disabled the gate may stop with samples in flight, but the stream has left
  the sum at once, and the restart at its next enable clears its state.
- 95 never resets ``u_node0.u_buffer.has_reference``, which the restart at
  the stream's enable clears, as for node survivor 16.

These reasons come from reading the RTL and the interface. None is proved
equivalent by a tool.
