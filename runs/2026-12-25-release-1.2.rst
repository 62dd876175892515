Release 1.2: sign-off of all four configurations from a clean checkout, 2026-12-25
==================================================================================

A clean checkout of commit 8f69b29 ran ``make signoff SIGNOFF_CORES=8
SIGNOFF_FLAGS=--release`` under ``env -i`` with an empty ``HOME``. It
synthesized the frozen RTL at 0.909 ns and at 0.833 ns, built the base, the
ECO revision, the compact level and the 1.2 GHz level, passed the own checks
of each (floorplan, targets, scan shift simulation, four-state runs, the
ECO's changed cells) and ran the whole sign-off of the four configurations
one after another, 8 cores each. The whole command took 104 minutes (6,225
s). Sign-off was version 1.6d.

The rebuilt layouts were the recorded ones. The routed DEF of each level had
the same SHA-256 as the one that its recorded sign-off read: base 5eee8ddf...,
ECO 49a09eb8..., compact 873c08b7... and 1.2 GHz 9507c9cb.... The base's and
the compact level's DEFs are also those of release 1.1, so the changes to the
shared flow library moved no released layout.

=============================== ============ ========= ======== ======= ========
Configuration                   Verdict      Checks    Setup    Hold    Time
=============================== ============ ========= ======== ======= ========
signoff/bayamo_tbp.toml         SIGNOFF PASS 29 passed +24.7 ps +9.0 ps 1,259 s
signoff/bayamo_tbp_eco.toml     SIGNOFF PASS 30 passed +13.9 ps +7.9 ps 1,328 s
signoff/bayamo_tbp_compact.toml SIGNOFF PASS 29 passed +18.5 ps +9.1 ps 1,365 s
signoff/bayamo_tbp_fast.toml    SIGNOFF PASS 29 passed +15.8 ps +9.9 ps 1,528 s
=============================== ============ ========= ======== ======= ========

Setup is the worst slack at SS and hold the worst at FF, as each report gives
them, against 0.909 ns for the first three and 0.833 ns for the 1.2 GHz
level. Each run had ``--release``, so its lock, goals and record checks ran,
and each record check passed against runs/signoff.csv. The ECO's goals gave
882 changed cells again, against its bound of 1,727. The time is the last
check's finishing time in each report. Checks that did not apply: frozen
(all but the ECO), antenna, rebuilt, levels and faults.

Excerpt of the 1.2 GHz level's run:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  lvs          7 of 7 items passed, 327 s
  PASS  slack        36 of 36 items passed, 601 s
  PASS  ir           2 of 2 items passed, 1099 s
  PASS  drc          3 of 3 items passed, 1201 s
          note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1381 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS bayamo_tbp_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes of the four runs repeat the open items of the release notes. Sign-off's
RTL check left 92 of its 50,566 compare points on random cycles in the base,
ECO and compact runs and 93 in the 1.2 GHz run, the budget multiply's product
registers, and the project's own equivalence runs prove the routed netlists.

In the same checkout, ``make views`` then wrote the hand-off views of the
four layouts, and their model checks agreed with the blocks within 0.64 ps at
SS and FF. ``make top-trial`` passed on each of them. The slacks with the
models differed from flat timing by up to 5.1 ps on the long-net pins of
link 2's QM descriptor in the three earlier layouts and up to 5.9 ps (hold at
SS, ``qm2_desc_data[35]``) in the 1.2 GHz level, against the 6 ps allowed on
those pins, and within 2 ps elsewhere.
