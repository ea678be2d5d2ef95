Sign-off of the ECO layout
==========================

The whole sign-off ran on the layout of commit 8297856 after its timing ECO,
with ``-D layout=eco`` and ``--record``, and gave SIGNOFF PASS. These are the
report's check lines, with its notes shortened to the ones that limit what
was judged.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  macros       7 of 7 items passed, 74 s
   PASS  bench        18 of 18 items passed, 76 s
   PASS  crossings    6 of 6 items passed, 165 s
   PASS  coverage     3 of 3 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 261 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        42 of 42 items passed, 266 s
   PASS  corners      11 of 11 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  routing      5 of 5 items passed, 558 s
   PASS  mutants      2 of 2 items passed, 598 s
   PASS  gatesim      24 of 24 items passed, 628 s
   PASS  power        6 of 6 items passed, 636 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 716 s
   PASS  ir           2 of 2 items passed, 745 s
   PASS  constrained  19 of 19 items passed, 801 s
   PASS  exceptions   3 of 3 items passed, 801 s
   PASS  clocks       28 of 28 items passed, 801 s
   PASS  sdc          25 of 25 items passed, 801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bmrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The notes that limit the verdict:

- The DRC deck ran on 74 of the die's 368 windows, as the command draws them
  for a die of this size. Another ``--seed`` draws other windows.
- Paths that touch ``fakeram_256x64`` are estimates, since the macro has a
  typical timing view only and takes a 10% derate.
- The power and IR drop of the macros are the 3 mW per macro that the
  specification states.
- The netlist is compared with the RTL at ``scan_en`` = 0, and 211 of 39,870
  compare points rest on 20,000 random cycles rather than a proof. The
  equivalence proof of ``make equivalence`` covers the whole netlist from
  reset.
- LVS traces the GDS's metal and vias to the cells' pins, and extracts no
  device, because the kit has no LVS deck.
