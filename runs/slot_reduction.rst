Lock slot reduction proof
=========================

Review row R1.1-9 found that the lock's modulo-21 sum runs from -8 to 90
(13 to 111 once 21 is added), not to 83. With ``s_last = 20`` and a frame
difference of 447 the sum is 89, which a reducer sized for 83 takes to slot
26. No bench run locks at such a difference. We proved the reduction in
``node_loop`` over its whole input range with the slot proof
(``make slot-proof``, ``tests/slot_reduction``) and saw the proof fail on a
copy of ``node_loop`` whose reducer is sized for 83.

Runs
----

Every run used ``rtl/node/node_loop.sv`` of commit 8990ba5, unchanged in
the working tree, with SBY 0.68, Yosys 0.69 with ``read_slang`` and Yices
2.7.0 on two processes (basecase and induction). Wall times are those of
the whole script.

============================== ============================================ =========
RTL                            Result                                       Wall time
============================== ============================================ =========
``node_loop.sv`` of 8990ba5    PASS, basecase and induction at depth 1      1.2 s
105 step removed               FAIL, ``slot_here``, ``slot_next`` and       0.6 s
                               ``slot_at_lock``
============================== ============================================ =========

The passing run ends with::

    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    slot-proof PASS: lock slot is (s_last + difference) mod 21 for every slot and difference (1 s)

The proof takes about a second, so CI runs it as ``ci-slot-proof``.

Reducer sized for 83
--------------------

The copy removes the 105 step of ``modulo_21``, so that its largest sum is
104, or 83 before 21 is added. ``diff`` must show the three lines of the
first step replaced by one::

    mkdir -p build/slot_proof/mutant
    sed -e "/sum >= 7'd105/,/return 5'(sum - 7'd105)/d" \
        -e "s/end else if (sum >= 7'd84)/if (sum >= 7'd84)/" \
        rtl/node/node_loop.sv > build/slot_proof/mutant/node_loop.sv
    diff rtl/node/node_loop.sv build/slot_proof/mutant/node_loop.sv
    SLOT_PROOF_OUT=build/slot_proof/mutant tests/slot_reduction/run.sh build/slot_proof/mutant/node_loop.sv

It fails at the first step::

    summary:   failed assertion slot_reduction.slot_at_lock at slot_reduction.sv:111.13-111.63
    summary:   failed assertion slot_reduction.slot_here at slot_reduction.sv:109.13-109.65
    summary:   failed assertion slot_reduction.slot_next at slot_reduction.sv:110.13-110.65
    DONE (FAIL, rc=2)
    counterexample: s_last 17, difference 508, crossing 1: lock_slot_here 21 (expected 0), lock_slot_next 22 (expected 1), lock_slot 22 (expected 1)

A difference of 508 is ``64 x 7 + 60``, so the sum is ``7 + 60 + 17 + 21
= 105``, the first that the copy no longer reduces. It gives 21 instead of
0, and 22 instead of 1 for the next slot.

We also evaluated the case of the finding on the same harness, with
``s_last`` 20, ``lock_offset`` 28,608 (447 frames of 64 pairs), ``rd_time``
0 and ``rd_en`` 0::

    yosys -m slang -p "read_slang --ignore-assertions build/slot_proof/mutant/node_loop.sv --top node_loop; \
        expose -input w:lock_offset w:lock_slot_base; expose w:lock_slot w:lock_slot_here w:lock_slot_next; \
        read_slang tests/slot_reduction/slot_reduction.sv --top slot_reduction; prep -top slot_reduction; flatten; \
        eval -set lock_slot_base 20 -set lock_offset 28608 -set rd_time 0 -set rd_en 0 -show lock_slot -show loop.slot_sum"

``slot_sum`` is 110 in both. The copy gives slot 26 (``5'11010``) and the
real RTL gives 5, which is ``(20 + 447) mod 21``.

A second copy, whose ``lock_crossing`` leaves out the two-pair step with
``rd_en``, failed only ``slot_at_lock`` (``s_last`` 19, difference -24, slot
16 where 17 is due), so the crossing arm is reached too.

Not checked
-----------

The proof takes the frame difference as bits 15 to 6 of ``lock_offset +
rd_time``. That this equals ``F - n_last`` rests on ``lock_base`` being
``n_last << 6`` plus ``lock_offset``, which both registers load from the
same reference every cycle. The proof does not check this, nor that
``read_slot`` takes ``lock_slot`` in the locking cycle. The bench covers
those only through the samples after each lock, at the differences that its
runs reach. ``s_last`` from 21 to 31 is
left out because no slot record holds it. The RTL's own assertions are not
read by this flow.
