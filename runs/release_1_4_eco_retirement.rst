Release 1.4: release 1.3.1's ECO build retired
==============================================

Release 1.4 is a full-layer revision, and the read qualification that
release 1.3.1 added by metal only is now in ``rtl/`` (a bank is read when
``rd_en`` is high and the loop takes a word from that bank, checked by
``taken_words_read`` in ``rag_node``). The patched copy of the RTL, the ECO
file and both variant layouts therefore have nothing left to build, and
make no longer carries them. Releases 1.3 and 1.3.1 are built from commit
b9c5768: a checkout of that commit and ``make signoff`` rebuild both
releases at both levels, with the patch, the ECO file and the four sign-off
configurations (``runs/release_1_3_4.rst``).

What was retired and what stays
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
   * - ``eco/rag_node_read_qualification.patch``, ``eco-rtl`` and ``build/eco/rtl``
     - removed, the change is in ``rtl/``
   * - ``eco/rag_node.eco``
     - removed
   * - ``rag_node-eco``, ``rag_top-eco``, their views, ``signoff/eco/``
     - removed, with ``designs/LEVEL_eco.json``
   * - ``checks-eco``, ``gls-eco``, the ECO views in ``make handoff``
     - removed; ``sram-rules`` traces the partition's bench alone
   * - ``SYNTH_KEEP_NETS_rag_node``
     - removed; the three loop nets were kept only for release 1.3.1's taps
   * - ``eco/release_1_3.LEVEL.sums``
     - removed; ``make base-sums`` records release 1.4's
   * - ``flow/common/base_sums.py``
     - kept, run by ``make base-sums`` and ``test-eco-refuse``
   * - ``flow/common/spares.tcl``, ``check-reach-*``, ``test-spare-reach``
     - kept; every placement still places the spare groups
   * - ``flow/common/eco.tcl``, ``flow/rag_top/eco.tcl``
     - kept, see below
   * - ``eco_edit.tcl``, ``eco_route.tcl``, ``eco_load.tcl``, ``eco_splice.py``
     - removed, see below
   * - ``tests/eco_assertion``
     - now ``tests/read_qualification``, on ``rtl/``

The stage scripts
-----------------

``flow/common/eco.tcl`` is not an ECO script in the sense of release
1.3.1. It is the routed repair of every partition build: make runs it
between ``5_route.odb`` and ``6_1_fill.odb`` against the capture
constraints, and ``flow/rag_top/eco.tcl`` does the same for the top in a
functional and a capture pass. Both stay as they are.

The edit, scratch route, splice and load scripts ran only in the release
1.3.1 variant. With that variant gone make would never run them, so they
would drift from the tools and the database without any check noticing. They
are also bound to release 1.3: the edit script reads the format of
``eco/rag_node.eco``, whose instance and net names are those of release
1.3's netlist, and the scratch route was tuned to the handful of nets of
that change. We therefore removed them. A later metal-only change on
release 1.4's base takes them, with the ``eco.mk`` rules that ran them, from
commit b9c5768 and proves them again on its own base, as release 1.3.1 did
(``runs/release_1_3_1.rst``). What such a change needs from release 1.4
itself stays in make and runs in ``make signoff`` as the step ``eco-base``:

- ``make base-sums`` writes the checksums of both levels' final DEF and GDS
  to ``build/base_sums/release_1_4.LEVEL.sums``. The release build runs it,
  and the two files are then committed in ``eco/``, where they take
  precedence over the build folder's.
- ``make test-eco-refuse`` first requires the partition's own final DEF and
  GDS to pass against those sums, and then a copy whose DEF differs by one
  line to be refused. The earlier form only checked the refusal, which a
  base that matched no sums at all would also have passed.
- ``make test-spare-reach`` shows that the reach check fails on a copy
  without one spare group.

Read qualification test
-----------------------

``tests/read_qualification/run.sh`` (``make test-read-qualification``,
part of ``make signoff``) copies the checkout below the build folder twice
and runs sign-off's bench check of the partition on each. The copy of
``rtl/`` as it stands must pass. The other gets
``tests/cases/read_qualification_bad.patch``, which reads bank 1 on a need
registered at the previous release, and must fail on ``taken_words_read``.

We ran it twice, on the RTL of the self-test commits. Both times the bad
copy failed as required, caught by ``taken_words_read`` in 11 of the 12
bench runs::

    fail run/test=lower: %Error: rag_node.sv:523: Assertion failed in rag_tb.dut.u_node0.taken_words_read: 'assert' failed.

The unchanged copy failed too, so the test as a whole has not passed yet.
Neither failure is the assertion's, and no assertion fired in that copy:

.. list-table::
   :header-rows: 1

   * - Checkout
     - Unchanged copy
   * - commit c3f0c21, clean worktree
     - all 12 runs fail on the SRAM monitor's "a BIST input not tied to 0" at
       4.255 ns, since the committed monitor predates the self-test pins
   * - working tree of the same time, with the testbench changes not yet
       committed
     - 11 of 12 runs pass; ``idle`` fails on a write to ``MBIST_CTRL`` that
       the bench does not expect to be taken

It has to be run again once the testbench follows the self-test.

Make targets after the change
-----------------------------

Every remaining target was expanded with ``make -n`` in a scratch build
folder whose partition views were empty stubs, because the top's flow reads
them by path and has no rule for them. ``signoff``, ``handoff``, ``ci``,
``checks``, ``gls``, ``eco-base``, ``base-sums``, ``test-eco-refuse``,
``test-read-qualification``, ``sram-rules``, ``rag_node``, ``rag_top``,
``rag_top-views``, ``ci-place``, ``ci-node-early``, ``ci-top-early``,
``rag_node-equivalence``, ``rag_node-routed-equivalence``,
``rag_node-report``, ``rag_node-outline-derived``, ``chains-rag_top``,
``density-rag_top``, ``short-reset``, ``test-views``, ``test-spare-reach``
and ``xcheck`` all expand without a missing rule. ``make -n signoff`` and ``make -n ci``
still end with a count of failed steps, because their summary loops run
under ``-n`` and find no logs (``make -n ci`` ends the same way at commit
90b6425). Nothing else
was run: ``base-sums`` and ``test-eco-refuse`` need release 1.4's routed
layouts, which did not exist yet.
