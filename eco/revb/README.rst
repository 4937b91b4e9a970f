Revision B
==========

Revision B is the first metal-only functional change of the block. It is made on the kit-update database with spare
cells, so the RTL, bench, model and case sets of the checkout stay as they are. The patches in this folder describe the
change, and ``make revb-source`` applies them to a copy in ``build/fse_revb/src``.

A codeword with more than 15 errored symbols whose 30 syndromes are all zero carries an error pattern that is itself a
codeword of the code. Revision A calls it miscorrected with nothing corrected (L = 0, no roots), while a real decoder
would see no error at all. Revision B can show such a codeword as class 3 (undetected) on the outcome port, and we make
that change in metal.

Registers and port
------------------

.. list-table::
   :header-rows: 1

   * - Register or port
     - Revision A
     - Revision B
   * - ``ID``
     - 0x4653_4501
     - 0x4653_4502
   * - ``CONTROL`` bit 1, ``UNDETECTED_CLASS``
     - reads 0, writes ignored
     - written with ``WSTRB[0]`` like bit 0, read back, reset to 0 by the configuration reset (both resets low)
       and kept through either reset alone
   * - ``out_class``
     - the class register
     - bit 1 is the class register's bit 1 OR (``UNDETECTED_CLASS`` AND the class register's bit 0 AND every
       ``out_corrected`` bit zero), bit 0 is the class register's bit 0

Only the port changes. The outcome registers keep class 1, and the event counters (``MISCORRECTED`` among them), the
interval counts and the capture directory count the codeword as miscorrected, as in revision A. With bit 1 clear,
revision B behaves as revision A at every port but ``ID``.

The RTL keeps the form above, a register followed by the OR at the port, because equivalence compares the layout with
the resynthesized RTL register by register. The new register is ``cfg_undetected_class`` in ``fse_registers``, and its
read-back takes the place of the tie cell that revision A reads as ``CONTROL`` bit 1. That cell stays in the layout,
unconnected. The revision byte comes from ``fse_revision`` with ``REVISION`` set to 0x02, so two tie pairs are rewired.
Every register of revision A keeps its RTL name. In the resynthesized netlist the flop of class bit 1 is named after the
net that it drives, which is now ``outcome_class[1]`` instead of the port ``out_class[1]``.

Patches
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Change
   * - ``rtl.patch``
     - ``rtl/fse.sv``, ``rtl/fse_axi_port.sv``, ``rtl/fse_registers.sv``
     - ``CONTROL`` bit 1, revision 0x02, the ``out_class`` OR
   * - ``bench.patch``
     - ``tb/fse_tb.sv``, ``tb/fse_reference.sv``, ``tb/README.rst``
     - ``ID`` and ``CONTROL`` in the bench's model, the port rule in the outcome monitor, bit 1 in the random
       configuration of the reset runs, generator multiples, the run ``+test=undetected``, and the case folder as the
       define ``CASE_FOLDER``
   * - ``model.patch``
     - ``model/engine.py``, ``model/gen_cases.py``, ``model/patterns.py``
     - ``CONTROL`` bit 1 and the port rule in the engine, the generator polynomial, the set ``undetected`` and a
       self-check of its placement
   * - ``cases.patch``
     - ``tests/cases``
     - the set ``undetected``, written by the patched model, and the ``ID`` reads of every other set

We carry the case files in the patch rather than generate them in the build. ``python3 model/gen_cases.py``, run in
the copy, writes the same files.

The undetected case
-------------------

The error pattern is alpha^s x^i g(x), where g(x) is the generator polynomial with the roots alpha^0 to alpha^29. Its
31 coefficients are all nonzero, so it has 31 errored symbols. Record index i stands for the locator alpha^(543 - i),
so the coefficient of x^p goes to index 543 - p. The model and the bench both check that every syndrome of the pattern
is zero, and the model's self-check also shows that the mirrored placement (the coefficient of x^p at index p) gives
nonzero syndromes, so such a case would leave no class 3 and test nothing (design review, M6).

The run ``+test=undetected`` plays the set ``undetected`` and then checks:

- ``CONTROL`` bit 1 written, not written without ``WSTRB[0]``, kept through a core reset and an AXI reset alone, and
  cleared by both together
- two passes with the bit clear and set, each with generator multiples, codewords of the code, miscorrections with 1 to
  15 corrected symbols, uncorrectable, empty and corrected codewords, so that each term of the OR is exercised
- after each pass, ``MISCORRECTED`` read directly, then every counter, the interval counts and the directory against
  the bench's model, which counts by the class register
- generator multiples across an AXI reset and a core reset in mid-traffic with the bit set

The run fails unless every zero-syndrome codeword of the pass with the bit set leaves as class 3, and unless at least
one class 3 outcome leaves in the run.

Checks
------

``signoff/fse_revb.toml`` includes the locked limits and describes the revision B database on the updated kit. Its
``[frozen]`` table starts from ``build/fse_revb/start.odb``, a copy of the final database of ``fse_eco``. The function
checks need only the copy and the updated kit::

   make updated-kit revb-source
   signoff run signoff/fse_revb.toml --only design,bench --out build/revb_function -j 4

With the twelve runs the bench simulates for about 35 s in all, 3 s of it in ``+test=undetected``. ``make revb-synth``
writes the resynthesized netlist ``build/fse_revb/synth.v`` that equivalence compares against. Against revision A
synthesized from the same checkout it has one flop more, ``cfg_undetected_class``.
