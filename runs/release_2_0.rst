Release 2.0
===========

Sign-off from a clean checkout
------------------------------

``make signoff`` ran once in a fresh clone of commit 7f98aac, with an empty
``build/``, and gave SIGNOFF PASS. It built release 2.0 from synthesis to
GDS, extracted it with the sign-off command, ran the timing ECO on that
extraction and the whole sign-off of ``signoff/bmrx.toml`` on the ECO layout,
then the project's own checks, the skid entry proof, the equivalence proof,
the lane report, the hand-off views, the pin table, the abstract check and
the picture. Every step passed, and make ended with exit 0 after 49.6 minutes
on this machine. The continuous integration ran beside it on seven other
cores.

The ECO DEF (SHA-256 ``d70407368f9e``) equals the one that the working tree
built in attempt 5 of the power record, whose figures ``runs/signoff.csv``
records, so the ``record`` check compared every main figure and passed.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Clocks and lane capture (``make checks``)
     - 30 passed. Insertion 343.1 ps (SS) and 222.2 ps (FF), skew 39.5 ps
       (SS) and 36.7 ps (FF), over 12,404 registers and 12 macro pins
   * - Utilization and SLVT (``make checks``)
     - 3 passed. 69.8% of the core, SLVT 25.0% of cells
   * - Floorplan and scan on the placed layout
     - 51 passed
   * - Scan shift through the ECO netlist
     - 11 chains, no miss
   * - Four-state reset run
     - 7 outputs known and the decision stream idle
   * - Skid entry proof
     - proved by k-induction, cone check passed
   * - Equivalence of the ECO netlist with the RTL
     - equivalent
   * - Abstract against release 1.2's
     - 0 differences in the outline and 191 pins
   * - Pin table of the integration notes
     - unchanged

The project's diagnostic of the SRAM pin edges (``scripts/sram_pin_gaps.py``)
read the same ECO DEF in the working tree and found "0 gaps under 40 nm at the
stripe ends, 0 pins narrower than 44 nm".

Check lines
~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  macros       7 of 7 items passed, 67 s
   PASS  bench        18 of 18 items passed, 69 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  crossings    6 of 6 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  electrical   13 of 13 items passed, 309 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  corners      11 of 11 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  routing      5 of 5 items passed, 654 s
   PASS  mutants      2 of 2 items passed, 658 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  power        6 of 6 items passed, 736 s
   PASS  drc          3 of 3 items passed, 876 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  clocks       28 of 28 items passed, 958 s
   PASS  constrained  19 of 19 items passed, 958 s
   PASS  exceptions   3 of 3 items passed, 958 s
   PASS  sdc          25 of 25 items passed, 958 s
   PASS  rtl          7 of 7 items passed, 967 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 52 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release run
-----------

``signoff run signoff/bmrx.toml -D layout=eco --release`` ran on the layout
that the clean run built, in the same checkout, and gave SIGNOFF PASS. The
release bars allow no open item and no extra bench, and ``signoff/pending``
is empty.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  size         2 of 2 items passed, 37 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  design       14 of 14 items passed, 57 s
   PASS  macros       7 of 7 items passed, 81 s
   PASS  crossings    6 of 6 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  bench        18 of 18 items passed, 235 s
   PASS  coverage     3 of 3 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 307 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  corners      11 of 11 items passed, 311 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  power        6 of 6 items passed, 553 s
   PASS  rtl          7 of 7 items passed, 720 s
   PASS  routing      5 of 5 items passed, 740 s
   PASS  gatesim      24 of 24 items passed, 740 s
   PASS  ir           2 of 2 items passed, 777 s
   PASS  exceptions   3 of 3 items passed, 910 s
   PASS  constrained  19 of 19 items passed, 910 s
   PASS  clocks       28 of 28 items passed, 910 s
   PASS  sdc          25 of 25 items passed, 910 s
   PASS  drc          3 of 3 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1052 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 48 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels
