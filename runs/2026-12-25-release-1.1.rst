Release 1.1: sign-off of all three configurations from a clean checkout, 2026-12-25
===================================================================================

A clean checkout of commit b53ddd4 ran ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` under ``env -i`` with an empty ``HOME``. It
synthesized the frozen RTL, built the base, the ECO revision and the compact
level, passed the own checks of each (floorplan, targets, scan shift
simulation, four-state runs, the ECO's changed cells) and ran the whole
sign-off of the three configurations one after another, 8 cores each. The
whole command took 81 minutes. Sign-off was version 1.6d.

The rebuilt layouts were the recorded ones: the base's flow figures repeated
(setup +17.7 ps at SS, hold +8.1 ps at FF on the extracted wires), and the
compact level's routed DEF had the same SHA-256 as the one of its recorded
run (873c08b7...).

=============================== ============ ========= ======== ======= ========
Configuration                   Verdict      Checks    Setup    Hold    Time
=============================== ============ ========= ======== ======= ========
signoff/bayamo_tbp.toml         SIGNOFF PASS 29 passed +24.7 ps +9.0 ps 1,390 s
signoff/bayamo_tbp_eco.toml     SIGNOFF PASS 30 passed +13.9 ps +7.9 ps 1,347 s
signoff/bayamo_tbp_compact.toml SIGNOFF PASS 29 passed +18.5 ps +9.1 ps 1,602 s
=============================== ============ ========= ======== ======= ========

Setup is the worst slack at SS and hold the worst at FF, as each report gives
them. Each run had ``--release``, so its lock, goals and record checks ran,
and each record check passed against runs/signoff.csv. The ECO's goals gave
882 changed cells (63 added, 15 resized, 804 moved, none removed) against
its bound of 1,727. Checks that did not apply: frozen (base and compact),
antenna, rebuilt, levels and faults.

Excerpt of the compact level's run (the last lines of each check, with the
notes that stand for all three runs):

::

  PASS  lvs          7 of 7 items passed, 415 s
  PASS  slack        36 of 36 items passed, 408 s
  PASS  ir           2 of 2 items passed, 1242 s
  PASS  drc          3 of 3 items passed, 1402 s
          note: the deck ran on 66 of the die's 330 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1602 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bayamo_tbp_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes of all three runs repeat the open items of the release notes: the
macros are black boxes with typical-only timing views, so paths through them,
their power and the IR drop are estimates; DRC ran on a sample of windows (77
of 384 in the revisions, 66 of 330 in the compact level); three mutants
survive; and the RTL equivalence check of sign-off compares with
``scan_en`` at 0 and rests 92 of its 50,566 compare points on random cycles,
where the project's own equivalence run proves the routed netlists.

In the same checkout, ``make views`` then wrote the hand-off views of the
three layouts, and their model checks agreed with the blocks within 0.6 ps at
SS and FF. ``make top-trial`` passed on each of them: every sampled pin was
reached, and the slacks with the models differed from flat timing by up to
5.1 ps on the long-net pins of link 2's QM descriptor (6 ps allowed) and
within 2 ps elsewhere.
