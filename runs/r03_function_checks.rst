==================================
R03 Testbench, coverage and mutants
==================================

Run: ``signoff run signoff/dimapur_ctx.toml --only
lock,design,bench,coverage,mutants`` on commit 003dd65 and again in a clean
clone of commit b44b0b2 by the CI command.

The results are listed below.

==========  ========================================================
Check       Result
==========  ========================================================
design      PASS, 14 of 14 items
bench       PASS, 11 runs, 22 s of simulation in all
coverage    PASS, lines and branches at or above 90%
mutants     PASS, 2 of 2 items (bars 26 of 30 and 14 of 20)
==========  ========================================================

The workload run printed ``FIGURE slice_cycles 56471`` (table 56,320,
+0.27%). Its slices measured 40,025, 56,394, 56,400 and 56,471 cycles in the
first tile.

Two mutants survived. Both stay listed, since no test of the interface can
reach them.

* ``rtl/ctx_weight_load.sv:130``, ``~load_open_pulse`` stuck at 1 in the
  word write enable. The mutant writes a word of the old load in the cycle
  in which ``CTRL.LOAD`` reopens the load. The new load rewrites every weight
  word before ``WSET_OK`` sets, and no tile starts before that, so the stale
  word can never be read. The interface also requires the host to send no
  beat while it writes ``CTRL.LOAD``.
* ``rtl/ctx_regs.sv:132``, bit 11 of the upper half of ``TILES`` stuck at 0.
  The bit first changes after 2^27 tiles, which no run of the bench can
  reach.
