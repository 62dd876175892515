Bayamo-TBP release notes
========================

Release 1.0
-----------

Release 1.0 ships both revisions of ``bayamo_tbp`` from one frozen RTL: the
base, with the TX DMA pins on the north edge, and the ECO revision, with them
on the lower half of the east edge and the after-ECO port budgets (PHY 65%,
TX DMA 50%). Release 1.0 is commit 1321701 of the main branch. The design,
its scripts and its checks are unchanged since 507c3ca (commit f4cfc0f only
adds to tools/README.rst), and the later commits add records and documents.

Both configurations passed ``signoff run --release``, the ECO's on commit
65fa033, which differs from 1321701 only in records and documents:

=============================== ========== ============ =========
Configuration                   Run on     Verdict      Checks
=============================== ========== ============ =========
``signoff/bayamo_tbp.toml``     1321701    SIGNOFF PASS 29 passed
``signoff/bayamo_tbp_eco.toml`` 65fa033    SIGNOFF PASS 30 passed
=============================== ========== ============ =========

A clean checkout of 1321701 ran ``make signoff SIGNOFF_CORES=8`` in 57
minutes. It rebuilt the base and the ECO, passed the own checks of both, and
both whole sign-offs ended in SIGNOFF PASS with the recorded figures (base
setup +24.7 ps and hold +9.0 ps, ECO setup +13.9 ps and hold +7.9 ps, 877
changed cells). Its check of the locked limits had no lock to compare with
there, and passed in the release runs above.

The figures are in the README and in runs/, and the hand-off views are made
by ``make views`` (doc/integration.rst says what each holds).

What the release leaves open or estimates:

- The SRAM macros have typical-only timing views and no layout. Paths through
  them, their power and the IR drop are estimates, and DRC and LVS treat them
  as black boxes.
- Sign-off's DRC checks a sample of 77 of the die's 384 windows.
- Three mutants survive. The run record "Sign-off of the frozen RTL" shows
  why none of them can be seen at the ports.
- Most of the 2,200 hold buffers of the base sit on the input pin paths. The
  cause is analysed and not changed (run record "Closure of the base: hold
  repair by class").
- The ECO's frozen check keeps ports, clock tree, logic and outline, but not
  placement, because the cells of the DMA port paths move. ``make eco-check``
  counts those moves against the 2% limit.
- The Liberty models carry no derate or clock uncertainty, and the abstract
  LEF has not yet been used in a top-level place and route.
