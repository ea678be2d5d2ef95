Release 2.3
===========

Release 2.3 is built from its RTL. The RTL holds ``TRACK_HOLD``, which
release 2.2 added as a metal-only change, and mends five faults of the burst
map and the lane alignment that showed at the ports of release 2.2. This
record gives the faults, the layout runs that led to the release and the
sign-off of the release.

Faults of release 2.2
---------------------

Each fault was seen with the project's bench on release 2.2's RTL, in a case
that keeps every rule of the interface and the integration notes. The cases
are in ``tests/cases`` and ``tests/README.rst`` describes them.

.. list-table::
   :header-rows: 1

   * - Case
     - What release 2.2 did
     - Cause
   * - ``map_passed``
     - A next entry whose start a ``SET_TIME`` or a loss of alignment had
       passed was never dropped, and every later entry waited behind it.
     - The drop of the next entry was judged only before the entry was
       checked, and a checked entry left only through its start.
   * - ``map_back_to_back``
     - The entry after a 16-word burst with no gap was dropped.
     - The check took the word time after the start word, S + 1, as its
       reference.
   * - ``map_wrap``
     - Entries past the wrap of the 32-bit word time were dropped, and one a
       few words back was kept.
     - Starts and ends were compared as plain unsigned numbers.
   * - ``lane_reset_stale``
     - A lane reset between a rise of valid and alignment lost the next
       segment.
     - While unaligned the core kept the flagged words of a segment that
       ended before it aligned, and started on them.
   * - ``short_segment``
     - A segment of one word shifted the next segment by a word.
     - The same.

The specification now compares times in serial-number order, names the
reference time of each next-entry check, drops a passed next entry late,
and adds ``LANE_STILL`` (the Burst map and time and the Lane capture and
alignment sections of the Witherod-BMRX specification). The model, the RTL
and the five cases follow it, and four planted faults, one for each mend,
fail the bench.

The planted fault ``core_reset_lane`` no longer fails the bench. It keeps
lane 2's write side out of the core reset, and ``LANE_STILL`` discards the
words that such a lane writes alone. The model found no input within the
interface's rules that shows it, at all 120 timing corners of
``core_reset_ignore``. It left the sign-off's fault list, and its patch
stays in ``tests/faults``.

Layout runs
-----------

Every run below started from synthesis, at eight threads pinned to eight
cores, and took the timing ECO on the sign-off command's own extraction.
"Sign-off" is the sign-off run of ``signoff/bmrx.toml`` on the ECO layout.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - 1
     - release 2.2's function in RTL, the flow of release 2.1
     - Sign-off failed. Setup missed by 0.04 ps at one end, from
       ``group_stored`` to ``total_moment`` in the statistics unit, and the
       cell area was 14,018 um2 against the goal of 14,000.
   * - 2
     - the RTL of release 2.3
     - Sign-off failed on setup, by 24.6 ps at the write data of ``u_hist1``
       and by up to 3.1 ps at three slicer ``reliability`` registers. Cell
       area 13,963.1 um2, 99,133 placed cells.
   * - 3 to 5
     - the ECO of run 2 again, with a higher area price, then with a high
       effort and no hold padding, then with a larger leaf buffer above the
       ``thresholds`` registers
     - The slicer paths stayed 2.5 to 3.4 ps short in the ECO's own timing,
       and the larger leaf made them 7.9 ps short. Each was stopped before
       routing.
   * - A
     - a setup margin of 20 ps in the flow's repairs, 5 ps in the ECO
     - The ECO left the slicer paths 1.1 ps short, and the cell area
       before the ECO was already 13,990.6 um2. Stopped after the ECO.
   * - B
     - every stage's timing aimed at the sign-off's
     - Setup read -133 ps after placement and -183 ps after the tree, far
       past what repair reaches without area. Stopped before routing.
   * - C
     - the ECO of run 2 without hold padding, with the registers of paths
       that still miss on SLVT flops
     - The slack check passed, +1.2 ps of setup and +3.6 ps of hold. Cell
       area 13,962.5 um2.
   * - D
     - as C, with the registers of every path under the 5 ps margin
     - The slack check passed, +1.6 ps of setup and +3.6 ps of hold. This
       is the ECO of release 2.3.

The miss at ``u_hist1`` came from the ECO's own hold repair. The write data
``wd_in[41]`` met hold narrowly, and the repair padded it with a delay cell
next to the macro pin, 91 um from the NOR2 that drives the net. Routed, the
NOR2 drove the whole net into the delay cell, with a slew of 297 ps, and the
path lost 25 ps. The ECO times on the sign-off's own extraction, so its hold
repair now pads no end that meets the margin.

The slicer paths run from the ``thresholds`` registers of the statistics
unit through 19 gates, every one of them SLVT after the ECO, to each slice's
``reliability`` register. The router's report of the failing paths gave
482 ps of logic, 72 ps of buffers and 28 ps of skew against them, with the
launch registers on a late leaf. The flow's own extraction read the same
path 37 ps better than the sign-off's, and the clock insertion about 100 ps
earlier. The registers are the only cells that no repair touches, since the
scan flops are barred from it, so the ECO now gives the registers at both
ends of each path under the margin the SLVT flop of their kind.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran once in a fresh clone of commit ae19bac, with an empty
``build/``, on eight cores while DRC seeds ran on others. It built release
2.3 from synthesis to GDS with the spare cells, extracted it with the
sign-off command, ran the timing ECO on that extraction and the whole
sign-off of ``signoff/bmrx.toml`` on the ECO layout, then the project's own
checks, the skid entry and store window proofs, the equivalence proof, the
lane report, the hand-off views, the pin and spare tables, the abstract
check and the picture. Every step passed, and make ended with exit 0 after
82.8 minutes.

The ECO DEF (SHA-256 ``cacdc4a29313``) equals the one that CI built at
commit c0afdab and the one whose figures ``runs/signoff.csv`` records, so
the ``record`` check compared every main figure and passed. The ECO gave 31
registers the SLVT flop of their kind, 13 ``reliability`` registers of the
slicers and 18 of the statistics unit, two ``thresholds`` bits among them.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Clocks and lane capture (``make checks``)
     - 30 passed. Insertion 351.9 ps (SS) and 214.7 ps (FF), skew 43.3 ps
       (SS) and 27.3 ps (FF), over 11,904 registers and 12 macro pins
   * - Utilization and SLVT (``make checks``)
     - 3 passed. 68.2% of the core, SLVT 25.0% of cells
   * - Spares (``make check-spares``)
     - 6 passed. 51 groups of 13 cells on the 20 um grid, none used
   * - Floorplan and scan on the placed layout
     - 53 passed
   * - Scan shift through the ECO netlist
     - 11 chains, no miss. 12,429 scan flops on the chains, and the 102
       spare flops on none
   * - Four-state reset run
     - 7 outputs known and the decision stream idle
   * - Skid entry and store window proofs
     - both proved by k-induction on the burst controller of release 2.3
   * - Equivalence of the ECO netlist with the RTL
     - equivalent
   * - Abstract against release 1.2's
     - 0 differences in the outline and 191 pins
   * - Hand-off views read back against flat timing
     - the models up to 7.3 ps optimistic at the lane pins and 18.0 ps at
       ``dec_*``

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  macros       7 of 7 items passed, 109 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  bench        18 of 18 items passed, 129 s
   PASS  crossings    6 of 6 items passed, 262 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  equiv        6 of 6 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 478 s
   PASS  electrical   13 of 13 items passed, 480 s
   PASS  slack        36 of 36 items passed, 494 s
   PASS  corners      11 of 11 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 751 s
   PASS  power        6 of 6 items passed, 1114 s
   PASS  routing      5 of 5 items passed, 1114 s
   PASS  gatesim      24 of 24 items passed, 1265 s
   PASS  rtl          7 of 7 items passed, 1321 s
   PASS  ir           2 of 2 items passed, 1410 s
   PASS  drc          3 of 3 items passed, 1484 s
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  constrained  19 of 19 items passed, 1588 s
   PASS  clocks       28 of 28 items passed, 1588 s
   PASS  exceptions   3 of 3 items passed, 1588 s
   PASS  sdc          25 of 25 items passed, 1589 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 162 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release run
-----------

``signoff run signoff/bmrx.toml -D layout=eco --release`` ran on the layout
that the clean run built, in the same checkout, and gave SIGNOFF PASS in
38.0 minutes, while DRC seeds ran on other cores. The release bars allow no
open item and no extra bench, and ``signoff/pending`` is empty.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  crossings    6 of 6 items passed, 386 s
   PASS  macros       7 of 7 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  bench        18 of 18 items passed, 522 s
   PASS  coverage     3 of 3 items passed, 589 s
   PASS  parasitics   3 of 3 items passed, 675 s
   PASS  electrical   13 of 13 items passed, 675 s
   PASS  slack        36 of 36 items passed, 680 s
   PASS  corners      11 of 11 items passed, 688 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  power        6 of 6 items passed, 1045 s
   PASS  rtl          7 of 7 items passed, 1203 s
   PASS  gatesim      24 of 24 items passed, 1469 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  routing      5 of 5 items passed, 1552 s
   PASS  clocks       28 of 28 items passed, 1606 s
   PASS  constrained  19 of 19 items passed, 1606 s
   PASS  exceptions   3 of 3 items passed, 1606 s
   PASS  sdc          25 of 25 items passed, 1606 s
   PASS  drc          3 of 3 items passed, 1875 s
   PASS  mutants      2 of 2 items passed, 1995 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 264 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Continuous integration
----------------------

``.ci/run`` ran in a fresh clone of commit c0afdab with an empty ``HOME``
and an empty ``build/``, on seven cores while a sign-off run held the
others. All 19 steps of ``make ci`` passed, and it ended with exit 0 after
2,298 s. Its ECO DEF is the clean run's.

DRC seeds
---------

``signoff run signoff/bmrx.toml -D layout=eco --only drc --seed N`` ran on
the same ECO layout for the seeds 1 to 6, each on 74 of the 368 windows. Every
run passed with no marker beyond a stock block. Seed 0 is the clean run's
own draw.
