Sign-off from a clean checkout
==============================

``make signoff`` ran once in a fresh clone of commit 21a8c56, with an empty
``build/``, and gave SIGNOFF PASS on both configurations. It built release
1.1 from synthesis to GDS, extracted it with the sign-off command, ran the
timing ECO on that extraction and the whole sign-off of ``signoff/bmrx.toml``
on the ECO layout, then the project's own checks, the skid entry proof, the
lane report, the hand-off views, the pin table and the picture. Then it built
release 1.2 by ``make record-decay-signoff``: the record decay ECO on release
1.1's database, the check of its frozen exceptions, the whole sign-off of
``signoff/bmrx_record_decay.toml``, the project's own checks on the ECO
layout, its lane report, hand-off views, picture and the comparison of paths.
Every step passed, and make ended with exit 0 after 81.7 minutes on this
machine.

Release 1.1 came out the same as before. Its ECO DEF equals that of the clean
run of commit 502011c byte for byte (SHA-256 ``2b2cd7cb6ea4``), so every
figure of release 1.1 is unchanged. Release 1.2's ECO DEF
(``34b8bc06acfa``) equals the one that the working tree's runs built, whose
figures ``runs/signoff.csv`` records. Both runs' figures agree with that
file (the ``record`` check).

Release 1.1 check lines
-----------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  design       14 of 14 items passed, 61 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  macros       7 of 7 items passed, 89 s
   PASS  bench        18 of 18 items passed, 91 s
   PASS  crossings    6 of 6 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 198 s
   PASS  electrical   13 of 13 items passed, 244 s
   PASS  parasitics   3 of 3 items passed, 245 s
   PASS  slack        36 of 36 items passed, 250 s
   PASS  corners      11 of 11 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 411 s
   PASS  mutants      2 of 2 items passed, 428 s
   PASS  routing      5 of 5 items passed, 518 s
   PASS  gatesim      24 of 24 items passed, 518 s
   PASS  power        6 of 6 items passed, 587 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 688 s
   PASS  exceptions   3 of 3 items passed, 753 s
   PASS  clocks       28 of 28 items passed, 753 s
   PASS  constrained  19 of 19 items passed, 753 s
   PASS  sdc          25 of 25 items passed, 753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 check lines
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  grid         7 of 7 items passed, 51 s
   PASS  structure    6 of 6 items passed, 69 s
   PASS  macros       7 of 7 items passed, 71 s
   PASS  bench        18 of 18 items passed, 86 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  crossings    6 of 6 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 255 s
   PASS  electrical   13 of 13 items passed, 262 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  corners      11 of 11 items passed, 273 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  frozen       10 of 10 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 498 s
   PASS  routing      5 of 5 items passed, 537 s
   PASS  power        6 of 6 items passed, 581 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  drc          3 of 3 items passed, 709 s
   PASS  exceptions   3 of 3 items passed, 728 s
   PASS  constrained  19 of 19 items passed, 729 s
   PASS  clocks       28 of 28 items passed, 729 s
   PASS  sdc          25 of 25 items passed, 729 s
   PASS  rtl          7 of 7 items passed, 753 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx_record_decay: 30 passed; not applicable: antenna, rebuilt, levels, faults

The notes that limit what was judged are those of release 1.1, and for
release 1.2 these.

- ``frozen`` allows the 4,457 removed cells of the old decay logic, which
  ``signoff/bmrx_record_decay.except.toml`` lists, and judges every other
  start cell, the clock tree, ports, pins, pin order, outline and the wiring
  on M8, V8 and M9.
- The DRC deck ran on 74 of the die's 368 windows of release 1.2's layout,
  with the default seed only.
- ``rtl`` compares at ``scan_en`` = 0, and 209 of 39,888 compare points rest
  on 20,000 random cycles. ``make equivalence`` proves the whole ECO netlist
  equal to the patched RTL from reset.
- The mutants of release 1.2 are those of release 1.1's draw. The same three
  survive, which ``make skid-proof`` and ``tests/README.rst`` settle.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - ``make checks`` (clocks, lane capture, utilization, SLVT)
     - 28 and 3 passed, none failed
     - 28 and 3 passed, none failed
   * - ``make check-floorplan``
     - 51 passed on the placed DEF
     - 51 passed on the ECO's DEF before fill
   * - ``make scan-check``
     - 11 chains shifted on the ECO netlist, no miss
     - 11 chains shifted on the record decay netlist, no miss
   * - ``make reset-x-check``
     - 7 outputs known after the minimum reset from X
     - the same, on the patched RTL
   * - ``make skid-proof``
     - proved by k-induction
     - the burst controller is unchanged
   * - ``make equivalence``
     - the ECO netlist equivalent to the RTL (exit 0)
     - the record decay netlist equivalent to the patched RTL (exit 0)
   * - ``make record-decay-except-check``
     -
     - the committed exceptions list the 4,457 removed cells
   * - ``make record-decay-paths``
     -
     - ``runs/record_decay_paths.rst``

Worst paths
-----------

Release 1.1's worst paths are as before: setup +5.6 ps from
``u_slice3.stage4_sum[6]`` to ``u_slice3.u_slicer.reliability[0]`` (func,
SS), and hold +5.9 ps from ``lane1_data[12]`` to
``u_lane1.capture_data[12]`` (shift, FF). Release 1.2 keeps that setup path
as its worst. Its worst hold is the scan path below, at FF in both modes.

.. code-block:: text

   Startpoint: u_stats.store_counts[40][6]$_DFF_P_
   Endpoint: u_stats.stored_counts[40][5]$_DFF_P_ (scan input)
                                           0.0005   slack (MET)

Both flops took SLVT cells for setup on the cone's paths, and the scan path
between them is a start net that the ECO holds from repair.
