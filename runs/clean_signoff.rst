Sign-off from a clean checkout
==============================

``make signoff`` ran once in a fresh clone of commit 502011c, with an empty
``build/``, and gave SIGNOFF PASS. It built the layout from synthesis to GDS,
extracted it with the sign-off command, ran the timing ECO on that
extraction, ran the whole sign-off on the ECO layout, and then the project's
own checks, the skid entry proof, the lane report, the hand-off views, the
pin table and the picture, all of which passed. It took about 50 minutes on
this machine beside DRC seed runs.

Commit 502011c changes only the bench, the model's cases, the proof and the
documents against commit d1646f5, whose clean run this record held before.
The layout came out the same: the final and the ECO DEF equal those of the
clean run of d1646f5 byte for byte, so every layout figure is unchanged. Its
figures agree with ``runs/signoff.csv`` (the ``record`` check).

Check lines
-----------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 47 s
   PASS  structure    6 of 6 items passed, 59 s
   PASS  grid         7 of 7 items passed, 61 s
   PASS  macros       7 of 7 items passed, 87 s
   PASS  bench        18 of 18 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  crossings    6 of 6 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  electrical   13 of 13 items passed, 407 s
   PASS  parasitics   3 of 3 items passed, 409 s
   PASS  slack        36 of 36 items passed, 415 s
   PASS  corners      11 of 11 items passed, 416 s
   PASS  lvs          7 of 7 items passed, 497 s
   PASS  power        6 of 6 items passed, 742 s
   PASS  gatesim      24 of 24 items passed, 784 s
   PASS  routing      5 of 5 items passed, 794 s
   PASS  drc          3 of 3 items passed, 809 s
   PASS  rtl          7 of 7 items passed, 864 s
   PASS  mutants      2 of 2 items passed, 870 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  exceptions   3 of 3 items passed, 982 s
   PASS  constrained  19 of 19 items passed, 982 s
   PASS  clocks       28 of 28 items passed, 982 s
   PASS  sdc          25 of 25 items passed, 982 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bmrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The notes that limit what was judged:

- The DRC deck ran on 74 of the die's 368 windows. Further seeds are in the
  record of the SRAM pin work.
- Paths that touch ``fakeram_256x64`` are estimates, since the macro has a
  typical timing view only and takes a 10% derate.
- ``rtl`` compares the netlist with the RTL at ``scan_en`` = 0, and 209 of
  39,888 compare points rest on 20,000 random cycles. The equivalence proof
  of ``make equivalence`` covers the whole ECO netlist from reset.
- LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, because the kit has no LVS deck.
- One mutant of 30 and two of 20 in control logic survive. ``make
  skid-proof`` proves that the first changes nothing, and
  ``tests/README.rst`` argues the other two.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checks`` (clocks, lane capture, utilization, SLVT)
     - 28 and 3 passed, none failed
   * - ``make check-floorplan``
     - 51 passed, none failed
   * - ``make scan-check`` on the ECO netlist
     - 11 chains shifted, no miss
   * - ``make reset-x-check``
     - 7 outputs known after the minimum reset from X
   * - ``make skid-proof``
     - proved by k-induction, and the cone check passed
   * - ``make equivalence`` on the ECO netlist
     - equivalent (exit 0)

Worst paths
-----------

These are the worst path of each mode at SS and FF in the sign-off's own
reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack (ps)
     - Start
     - End
   * - func, SS, setup
     - +5.6
     - ``u_slice3.stage4_sum[6]``
     - ``u_slice3.u_slicer.reliability[0]``
   * - func, SS, hold
     - +25.6
     - ``cfg_data[18]``
     - ``u_burst.skid_word[18]``
   * - func, FF, setup
     - +167.4
     - ``lane2_valid``
     - ``u_lane2.capture_valid``
   * - func, FF, hold
     - +9.6
     - ``u_slice5.stage4_sum[5]``
     - ``u_slice5.stage4_sum[2]``
   * - shift, SS, setup
     - +145.2
     - ``u_lane0.fifo_entries[37]``
     - ``u_align.read_pointer[2][0]`` (crossing bound)
   * - shift, SS, hold
     - +25.6
     - ``cfg_data[18]``
     - ``u_burst.skid_word[18]``
   * - shift, FF, setup
     - +428.9
     - ``u_lane0.fifo_entries[37]``
     - ``u_align.read_pointer[2][0]`` (crossing bound)
   * - shift, FF, hold
     - +5.9
     - ``lane1_data[12]``
     - ``u_lane1.capture_data[12]``

The worst setup path, at SS in the functional mode:

.. code-block:: text

   Startpoint: u_slice3.stage4_sum[6]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_slice3.u_slicer.reliability[0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by core_clk)
                                           0.9872   data arrival time
                                           0.9928   data required time
                                           0.0056   slack (MET)

The worst hold path, at FF in shift:

.. code-block:: text

   Startpoint: lane1_data[12] (input port clocked by lane1_clk)
   Endpoint: u_lane1.capture_data[12]$_DFF_P_
             (rising edge-triggered flip-flop clocked by lane1_clk)
                                           0.0633   data arrival time
                                           0.0573   data required time
                                           0.0059   slack (MET)

What changed
------------

Against the clean run of commit d1646f5, the bench gained two runs and
merged the three runs of ``resets`` into one run of three passes, so it still
has 12. The new runs hold the ``slicer_carry`` case, which kills the carry
mutant of slice 7, and the ``reset_edges`` case, which puts a configuration
word into each of the three edges before ``cfg_ready`` falls for a core reset,
once with all clocks at one period and once with the lane clocks 1 ps slower
and then 1 ps faster than ``core_clk``. Every reset is now held to 8 edges of
each clock that it clears. No RTL, constraint or flow file changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run of d1646f5
     - This run
   * - final and ECO DEF
     - ``a9b126176356``, ``2b2cd7cb6ea4`` (SHA-256)
     - the same
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.2%, 97.9%
     - 99.2%, 97.9%
   * - longest bench run (cycles)
     - 5,911
     - 11,516
   * - RTL simulation of all runs (s)
     - 0.57
     - 0.88
   * - ``rtl`` compare points on random cycles
     - 519 of 39,888
     - 209 of 39,888
   * - bench, mutants and gatesim checks, seconds beside other runs
     - 85, 595, 662
     - 90, 870, 784
