Sign-off from a clean checkout
==============================

``make signoff`` ran once in a fresh clone of commit d1646f5, with an empty
``build/``, and gave SIGNOFF PASS. It built the layout from synthesis to GDS,
extracted it with the sign-off command, ran the timing ECO on that
extraction, ran the whole sign-off on the ECO layout, and then the project's
own checks, the lane report, the hand-off views, the pin table and the
picture, all of which passed. It took about 55 minutes on this machine beside
other work.

Its figures agree with ``runs/signoff.csv``, which an earlier run of the same
flow in the work tree wrote with ``--record``. The two runs made the same
final and ECO DEF, byte for byte, so the flow repeats at its fixed thread
count.

Check lines
-----------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  macros       7 of 7 items passed, 73 s
   PASS  bench        18 of 18 items passed, 85 s
   PASS  crossings    6 of 6 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 211 s
   PASS  equiv        6 of 6 items passed, 239 s
   PASS  parasitics   3 of 3 items passed, 306 s
   PASS  electrical   13 of 13 items passed, 307 s
   PASS  slack        36 of 36 items passed, 312 s
   PASS  corners      11 of 11 items passed, 319 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  mutants      2 of 2 items passed, 595 s
   PASS  routing      5 of 5 items passed, 627 s
   PASS  power        6 of 6 items passed, 629 s
   PASS  gatesim      24 of 24 items passed, 662 s
   PASS  ir           2 of 2 items passed, 790 s
   PASS  drc          3 of 3 items passed, 801 s
   PASS  rtl          7 of 7 items passed, 803 s
   PASS  exceptions   3 of 3 items passed, 920 s
   PASS  constrained  19 of 19 items passed, 921 s
   PASS  clocks       28 of 28 items passed, 921 s
   PASS  sdc          25 of 25 items passed, 921 s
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
- ``rtl`` compares the netlist with the RTL at ``scan_en`` = 0, and 519 of
  39,888 compare points rest on 20,000 random cycles. The equivalence proof
  of ``make equivalence`` covers the whole ECO netlist from reset.
- LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, because the kit has no LVS deck.
- Two mutants of 30 and two of 20 in control logic survive (see the README).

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

The RTL changed after the freeze for review cases S5 and S6 (``cfg_first``
and resets synchronized on both edges), and once more for a setup miss that
the first whole run of the new RTL showed: ``cfg_valid`` enabled all 34 flops
of the skid entry and missed by 3.3 ps at SS, so the skid entry now loads in
every cycle in which it is empty. That run also failed the port register
window (the configuration input registers up to 36.8 ps after the mean
arrival, against 36.2 ps) and the netlist runs from all ones, where the bench
judged the outputs one edge before the synchronized reset reached them. The
clock stage now hangs those registers on small buffers above their leaves,
and the bench judges outputs from the fifth core edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of commit 8297856
     - This run
   * - synthesized cells
     - 87,730
     - 90,279
   * - placed cells
     - 103,393
     - 104,216
   * - cell area (um2)
     - 14,313
     - 14,342
   * - setup slack, func SS (ps)
     - +1.4
     - +5.6
   * - hold slack, worst (ps)
     - +5.8 (shift, FF)
     - +5.9 (shift, FF)
   * - ``core_clk`` insertion, SS (ps)
     - 331.8
     - 346.4
   * - ``core_clk`` skew, SS (ps)
     - 28.5
     - 36.2
   * - port registers from the mean, SS (ps)
     - not recorded
     - 10.4
   * - routed utilization
     - 69.2%
     - 69.3%
   * - SLVT share
     - 24.9%
     - 25.0%
   * - IR drop, worst rail
     - 1.74%
     - 1.64%
   * - power on the workload (mW)
     - 128.96
     - 129.11
   * - coverage, lines and branches
     - 98.9%, 96.7%
     - 99.2%, 97.9%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - bench runs
     - 12
     - 12 (with multi-pass runs)
