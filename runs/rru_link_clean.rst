rru_link rebuilt from a clean checkout
======================================

The partition's part of ``make signoff``: ``make link-abstract`` on a fresh
clone of 773631b (a clone of the project's repository into an empty folder,
with its own empty ``build/``), 8 threads, beside CI and the top's project
checks. It ran every stage from synthesis to the repaired layout and the
three timing views, in one go, in 110 minutes (``real 110m14.573s``).

Compared with the main build's files that the partition's recorded
sign-off and the top's sign-off read (SHA-256, first 16 digits):

.. code-block:: text

   file                           main build        clean checkout
   results/2_floorplan.odb        62af5ff63506...   62af5ff63506...  same
   results/3_place.odb            be02b605cedc...   be02b605cedc...  same
   results/4_cts.odb              2aeb553faf92...   2aeb553faf92...  same
   results/5_route.odb            c0caf9045eee...   c0caf9045eee...  same
   eco/results/6_final.odb        853486461d62dabd  853486461d62dabd same
   eco/results/6_final.v          afa6874537c4f3f2  afa6874537c4f3f2 same
   views/rru_link.lef             201a7207278e27ca  201a7207278e27ca same
   eco/results/6_final.gds        9bb2a21aa0b53904  3c59bcdc33963645 differs
   eco/results/6_final.spef       df07443271dea322  77a95f0561941026 differs
   views/rru_link_slow.lib        64e684c073819fc4  fba3d34f5a4fc4e4 differs
   views/rru_link_fast.lib        81973a96f4033387  23fc09ec1266ae1c differs
   views/rru_link_typical.lib     5955d1db959cba32  1c781d50ad7a7438 differs

What differs, read in the files:

- GDS: of its 5,444,430 records, the same number in both, only the library's
  header (BGNLIB) and 159 structure headers (BGNSTR) differ, which carry the
  dates of writing. Every other record is equal.
- SPEF: only its ``*DATE`` line.
- Liberty: in each of the three views the same 12 changed line pairs, all
  in the pin ``scan_en`` (lines 476 to 512). In the slow view, read in full,
  its four timing groups (setup and hold against ``clk`` and against
  ``ring_clk``) come in another order with the same values; in the fast and
  typical views only the line numbers of the diff were compared.
- The synthesized netlist (``results/1_2_yosys.v``) differs in its source
  attributes, which name the checkout's path; the floorplan built from it
  is byte for byte the same.

So the committed files rebuild the partition's layout exactly from a clean
checkout.

A first ``signoff run signoff/rru_link.toml -j 12`` in the clone was stopped
after 45 minutes, at the end of a working session, while its mutants check
ran, with 25 checks passed and none failed.

The next session ran it again in full, ``signoff run signoff/rru_link.toml
-j 6`` in the clone of 1cd3185 (whose files differ from 773631b only in
records and the README), beside the top's rebuild in the same clone. It took
76 minutes, 63 of them in the mutants check:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4553 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS rru_link: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.006494 hold_slack_ns=0.00015 ...

The verdict and figures equal the main build's recorded sign-off. The lock
is not compared there, because the clone has none to compare.

``make signoff`` on the same clone, brought to c78c615, ran this sign-off
again with the partition's stages taken from their stamps (80 minutes at
``-j 8``, beside the top's second repair round): ``SIGNOFF PASS rru_link:
28 passed``, the same figures, and ``make scan-sim-link`` passed all 16
chains (``runs/rru_top_clean.rst``).
