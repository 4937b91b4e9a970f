First release run of 1.1, stopped before the ECO
================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of commit 784d4f6, which splits the wide clock
leaves (``first_run_1_1.rst``). The block signed off on the installed kit:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS fse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power was 52.8 mW (36.9 mW of it memories), setup +18.5 ps at SS, hold +7.3 ps at FF, and the sign-off clock-pin slew
at TT 29.3 ps. The own clock check passed, but the worst pin of the tree had moved from the split leaf to the input of
its buffer:

.. code-block:: text

   SS func clock slew max 58.8 ps at clkbuf_leaf_6_axi_clk/A limit 60 ps pins 6686 over 0 PASS

Since the ECO keeps the clock tree, we timed the same database on the updated kit before the ECO ran
(``signoff run signoff/fse_eco.toml -D database=build/fse/final --only parasitics``, then ``scripts/check_clocks.tcl`` with
the updated Liberty and those parasitics):

.. code-block:: text

   SS func clock slew max 60.1 ps at clkbuf_leaf_6_axi_clk/A limit 60 ps pins 6686 over 1 FAIL

The ECO level would have failed its own clock check, so the run was stopped there and the ECO did not run.

Cause and fix
-------------

The split of the previous fix had hung both halves' leaf buffers on the leaf's own input net. That net, driven by a
BUFx16f of the divided clock's first level at y = 102 um, then reached seven leaf buffers at the north edge and four at
y = 39 to 45 um, 60 um away. The clock tree stage now hangs each half's buffer on the nearest net of the same tree that
feeds leaf buffers, and gives a feeding net whose worst load is above 50 ps at SS in the stage's estimate a BUFx24
driver. That touched one feeding net of each tree. On the same placement the stage's estimate of the worst pin of either
tree fell from 62.0 ps to 54.0 ps, setup after the stage stayed at +11.6 ps, and the ``axi_clk`` mean insertion is
294.8 ps against 290.4 ps for ``clk``.

The memory clock pins of this run arrived at FF 1 to 16 ps earlier than in release 1.0 (``make memory-clock-arrival``,
late arrival 169.5 to 189.0 ps against 176.0 to 194.7 ps), with 15.6 to 17.0 ps of slew at FF and 32.0 to 33.4 ps at SS
(22.1 to 40.3 ps in release 1.0).
