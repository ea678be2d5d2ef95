Release 2.1
===========

Sign-off from a clean checkout
------------------------------

``make signoff`` ran once in a fresh clone of commit 2863219, with an empty
``build/``, and gave SIGNOFF PASS. It built release 2.1 from synthesis to
GDS with the spare cells, extracted it with the sign-off command, ran the
timing ECO on that extraction and the whole sign-off of ``signoff/bmrx.toml``
on the ECO layout, then the project's own checks, the spare check, the skid
entry proof, the equivalence proof, the lane report, the hand-off views, the
pin and spare tables, the abstract check and the picture. Every step passed,
and make ended with exit 0 after 42.0 minutes on eight cores of this
machine, while DRC seeds ran on the other seven.

The ECO DEF (SHA-256 ``a221b28605b3``) equals the one that the working tree
of commit 62c716f built, whose figures ``runs/signoff.csv`` records, so the
``record`` check compared every main figure and passed. The run left every
committed file as it was but for the commit line of
``doc/lane_capture.rst``. The picture, the pin table and the spare table
came out byte for byte.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Clocks and lane capture (``make checks``)
     - 30 passed. Insertion 356.1 ps (SS) and 216.3 ps (FF), skew 53.2 ps
       (SS) and 34.8 ps (FF), over 11,893 registers and 12 macro pins
   * - Utilization and SLVT (``make checks``)
     - 3 passed. 67.9% of the core, SLVT 25.0% of cells
   * - Spares (``make check-spares``)
     - 5 passed. 51 groups of 13 cells on the 20 um grid
   * - Floorplan and scan on the placed layout
     - 53 passed
   * - Scan shift through the ECO netlist
     - 11 chains, no miss. 12,418 scan flops on the chains, and the 102
       spare flops on none
   * - Four-state reset run
     - 7 outputs known and the decision stream idle
   * - Skid entry proof
     - proved by k-induction, cone check passed
   * - Equivalence of the ECO netlist with the RTL
     - equivalent
   * - Abstract against release 1.2's
     - 0 differences in the outline and 191 pins
   * - Pin table and spare table of the integration notes
     - unchanged

The project's diagnostic of the SRAM pin edges (``scripts/sram_pin_gaps.py``)
read the same ECO DEF and found "0 gaps under 40 nm at the stripe ends, 0
pins narrower than 44 nm". Every connected pin of the 12 macros is reached
by an M4 wire and none by a via. The unused outputs of the snapshot macros
(16, 32 and 48 in ``u_snap0`` to ``u_snap2``) are left open as before.

Check lines
~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  design       14 of 14 items passed, 35 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  crossings    6 of 6 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 172 s
   PASS  macros       7 of 7 items passed, 233 s
   PASS  bench        18 of 18 items passed, 234 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 332 s
   PASS  slack        36 of 36 items passed, 334 s
   PASS  corners      11 of 11 items passed, 334 s
   PASS  rtl          7 of 7 items passed, 552 s
   PASS  power        6 of 6 items passed, 697 s
   PASS  routing      5 of 5 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 754 s
   PASS  exceptions   3 of 3 items passed, 777 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  clocks       28 of 28 items passed, 778 s
   PASS  sdc          25 of 25 items passed, 778 s
   PASS  ir           2 of 2 items passed, 818 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  mutants      2 of 2 items passed, 992 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 59 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release run
-----------

``signoff run signoff/bmrx.toml -D layout=eco --release`` ran on the layout
that the clean run built, in the same checkout, and gave SIGNOFF PASS in
18.3 minutes. The release bars allow no open item and no extra bench, and
``signoff/pending`` is empty.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  grid         7 of 7 items passed, 41 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  macros       7 of 7 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  bench        18 of 18 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 317 s
   PASS  crossings    6 of 6 items passed, 320 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  electrical   13 of 13 items passed, 366 s
   PASS  parasitics   3 of 3 items passed, 369 s
   PASS  slack        36 of 36 items passed, 372 s
   PASS  corners      11 of 11 items passed, 372 s
   PASS  routing      5 of 5 items passed, 529 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  power        6 of 6 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 802 s
   PASS  exceptions   3 of 3 items passed, 814 s
   PASS  clocks       28 of 28 items passed, 814 s
   PASS  constrained  19 of 19 items passed, 814 s
   PASS  sdc          25 of 25 items passed, 814 s
   PASS  drc          3 of 3 items passed, 908 s
   PASS  ir           2 of 2 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1017 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 68 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of commit 59018d9 with an empty ``HOME``
and an empty ``build/``, on seven cores while DRC seeds ran on the others.
All 17 steps of ``make ci`` passed, and it ended with exit 0 after 1,086 s.
Commit 59018d9 adds the power tables of release 2.1 to commit 2863219, and
changes no source that CI reads.

``.ci/run`` ran again in a fresh clone of commit e6b7458, which adds the
store window proof and its test as CI steps, the ``level_order`` case and
the spare check's dont_touch flags. All 19 steps passed, and it ended with
exit 0 after 1,350 s on seven cores while DRC seeds ran on the others.

Sign-off at commit fc33709
--------------------------

Commit fc33709 adds the ``level_order`` case, with its planted fault, and
the store window proof, and changes no source of the layout. ``signoff run
signoff/bmrx.toml -D layout=eco`` ran at that commit on the same ECO layout
(SHA-256 ``a221b28605b3``), on seven cores beside the DRC seeds, and gave
SIGNOFF PASS. Coverage rose to 723 of 725 lines (99.7%) and 298 of 299
branches (99.7%), and the fault check failed the bench on all seven planted
faults. The mutants stayed at 28 of 30 and 18 of 20, and every figure that
the record check compares was unchanged.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 29 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  macros       7 of 7 items passed, 676 s
   PASS  bench        18 of 18 items passed, 906 s
   PASS  power        6 of 6 items passed, 920 s
   PASS  electrical   13 of 13 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 939 s
   PASS  slack        36 of 36 items passed, 940 s
   PASS  corners      11 of 11 items passed, 941 s
   PASS  coverage     3 of 3 items passed, 969 s
   PASS  rtl          7 of 7 items passed, 1228 s
   PASS  ir           2 of 2 items passed, 1255 s
   PASS  routing      5 of 5 items passed, 1409 s
   PASS  exceptions   3 of 3 items passed, 1441 s
   PASS  constrained  19 of 19 items passed, 1441 s
   PASS  clocks       28 of 28 items passed, 1441 s
   PASS  sdc          25 of 25 items passed, 1441 s
   PASS  gatesim      24 of 24 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  mutants      2 of 2 items passed, 2072 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       7 of 7 items passed, 160 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

