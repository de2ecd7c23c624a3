Mutant check stopped on the RTL as Yosys reads it
=================================================

The first ``signoff run --only mutants`` stopped before drawing any mutant,
because four runs that pass on the RTL in Verilator failed on the RTL as
Yosys reads it::

    error run: with no mutant on, run test=reset_core,seed=1 of mbd_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL, after: MISMATCH reset_core at
    13912000, exp_data cycle 13912: dut 3fe00000000202d0 model 3fe0000000020360

The same held for ``reset_both`` seed 3, ``random`` seed 5 and ``registers``
seed 3. We rebuilt the same flat read in a folder of our own, swapped single
modules (``mbd_regs`` and ``mbd_lanes`` read by Yosys passed inside the RTL)
and compared waves of both builds around the first difference. Everything
matched up to the hysteresis write of row 5, which the read design stored as
zeros. read_slang turns the variable part-select write
``hysteresis[16*stage3_row+:16] <= ...`` into a shift with a negative offset,
and Verilator 5.046 places the data at bits 0 to 15 whatever the offset (its
SELRANGE warning in the build log). A ten-line test of that construct gave
the data at bits 16 x row in Icarus and at bits 0 to 15 in Verilator. So the
netlist meant the right thing, and its simulation did not.

``mbd_hysteresis`` now decodes the row and writes constant slices, which
every tool reads alike, with the same behaviour at the ports. After the fix:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - bench on the Yosys read, 12 runs
     - 8 pass
     - 12 pass
   * - mutants, all modules
     - not drawn
     - 93.3% (28 of 30)
   * - mutants, control logic
     - not drawn
     - 90.0% (18 of 20)
   * - coverage, lines and branches
     - 99.7%, 98.6%
     - 99.7%, 98.6%

These figures come from a run on the working tree just before the bench's
reset sweeps were widened (resets from four fab cycles ahead of the address
phase, more offsets). With that bench, committed in b2fc736, the check stops
again before drawing: ``test=reset_ahb`` seed 2 gives ``ahb_hreadyout`` 0
where the model gives 1 at fab cycle 8448 on the Yosys read, and passes on
the RTL in Verilator. Its cause is not found yet, and it is listed in
``signoff/pending``.

The four survivors want better tests and are listed in the README. Not
repeated here: gate-level simulation of the synthesized netlist, which runs
in the whole sign-off run.
