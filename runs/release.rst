Release runs
============

A release run applies the release bars, allows no open item, and leaves out
any extra bench. ``signoff/pending`` is empty, so nothing was open in either.

Release 1.2
-----------

``signoff run signoff/bmrx_record_decay.toml --release`` ran on the ECO
layout that ``make signoff`` had built in the clean checkout of commit
21a8c56 (``runs/clean_signoff.rst``), and gave SIGNOFF PASS. It took 18.4
minutes on eight cores.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 50 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  size         2 of 2 items passed, 61 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    6 of 6 items passed, 80 s
   PASS  macros       7 of 7 items passed, 164 s
   PASS  parasitics   3 of 3 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 256 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  slack        36 of 36 items passed, 258 s
   PASS  corners      11 of 11 items passed, 262 s
   PASS  crossings    6 of 6 items passed, 266 s
   PASS  bench        18 of 18 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 281 s
   PASS  frozen       10 of 10 items passed, 391 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  routing      5 of 5 items passed, 581 s
   PASS  exceptions   3 of 3 items passed, 701 s
   PASS  clocks       28 of 28 items passed, 701 s
   PASS  constrained  19 of 19 items passed, 702 s
   PASS  sdc          25 of 25 items passed, 702 s
   PASS  power        6 of 6 items passed, 730 s
   PASS  rtl          7 of 7 items passed, 812 s
   PASS  gatesim      24 of 24 items passed, 817 s
   PASS  ir           2 of 2 items passed, 860 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1082 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx_record_decay: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are those of the clean run, and the ``record`` check held all 18
of them to ``runs/signoff.csv``. Its goals are met, its frozen check passed
with the 4,457 removed cells excepted, and its worst paths are those of the
clean run: setup +5.6 ps (func, SS) on release 1.1's slicer path, and hold
+0.5 ps (FF, both modes) on the scan path from ``store_counts[40][6]`` to
``stored_counts[40][5]``.

Release 1.1
-----------

The release run of release 1.1 ran on the layout of the clean checkout of
commit 502011c, which the clean run of commit 21a8c56 rebuilt byte for byte,
so it was not run again.

``signoff run signoff/bmrx.toml -D layout=eco --release`` ran on the ECO
layout that ``make signoff`` had built in the clean checkout of commit
502011c, and gave SIGNOFF PASS. The run used ten
cores and took about 19 minutes beside other work.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 65 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  macros       7 of 7 items passed, 96 s
   PASS  crossings    6 of 6 items passed, 127 s
   PASS  bench        18 of 18 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  parasitics   3 of 3 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 312 s
   PASS  slack        36 of 36 items passed, 323 s
   PASS  corners      11 of 11 items passed, 333 s
   PASS  coverage     3 of 3 items passed, 356 s
   PASS  lvs          7 of 7 items passed, 431 s
   PASS  routing      5 of 5 items passed, 698 s
   PASS  power        6 of 6 items passed, 776 s
   PASS  rtl          7 of 7 items passed, 826 s
   PASS  gatesim      24 of 24 items passed, 939 s
   PASS  exceptions   3 of 3 items passed, 952 s
   PASS  clocks       28 of 28 items passed, 952 s
   PASS  constrained  19 of 19 items passed, 952 s
   PASS  sdc          25 of 25 items passed, 952 s
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1055 s
   PASS  mutants      2 of 2 items passed, 1121 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the clean run, and the ``record`` check held all 17
of them to ``runs/signoff.csv``. The worst paths are the clean run's:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - func, SS
     - +5.6, ``u_slice3.stage4_sum[6]`` to ``u_slice3.u_slicer.reliability[0]``
     - +25.6, ``cfg_data[18]`` to ``u_burst.skid_word[18]``
   * - func, FF
     - +167.4, ``lane2_valid`` to ``u_lane2.capture_valid``
     - +9.6, ``u_slice5.stage4_sum[5]`` to ``u_slice5.stage4_sum[2]``
   * - shift, SS
     - +145.2, ``u_lane0.fifo_entries[37]`` to ``u_align.read_pointer[2][0]``
     - +25.6, ``cfg_data[18]`` to ``u_burst.skid_word[18]``
   * - shift, FF
     - +428.9, ``u_lane0.fifo_entries[37]`` to ``u_align.read_pointer[2][0]``
     - +5.9, ``lane1_data[12]`` to ``u_lane1.capture_data[12]``

Its notes are those of the clean run. The ``rtl`` check rested 209 of
39,888 compare points on random cycles in both, the DRC deck drew the same 74
windows, since both use seed 0, and the mutants check left the same
survivors, one of 30 and two of 20.
