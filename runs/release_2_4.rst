Release 2.4
===========

Release 2.4 is built from its RTL. It mends a fault of the burst map that
showed at the ports of release 2.3: an entry sent with the least lead behind
many entries that a ``SET_TIME`` had passed was lost, or started on the
kernel left in the loop. This record gives the fault, the mend, the layout
runs that led to the release and the sign-off of the release.

Fault of release 2.3
--------------------

After a ``SET_TIME`` in a gap of valid passed k waiting entries, release
2.3 dropped the first of them at the first word read and each entry behind
it in a cycle of its own. The entry that the MAC had sent behind them was
checked only after the whole chain, and its prefetch landed about k + 4
cycles after the first word. With a lead of k + 3 words or less its start
word came first and dropped it. With a lead of k + 4 it was staged in the
cycle before its start, and the swap went ahead, but the loop's clock gate
for the swap cycle had been decided a cycle earlier from the staged flag,
so the gate stayed closed and the burst ran on the kernel and state that
the last burst had left in the loop. The same late staging followed any
chain of drops while words were read, such as entries that start inside
the running burst.

The case ``map_chain`` shows both outcomes. On release 2.3's RTL the run of
the sign-off's bench that holds it failed at expected event 40, where the
burst of ONU 3 came in place of ONU 7, whose entry behind 13 passed entries
had a lead of 16. Runs of the same bench with the case cut to one part gave
the burst of ONU 7 behind 13 passed entries at a lead of 17 with other
reliabilities from its first word, the entry behind 15 passed entries lost,
and the entry behind 11 overlapping entries run where the mended
specification drops it. ``tests/README.rst`` gives each part.

Mend
----

The Burst map and time section of the Witherod-BMRX specification now
holds three rules, and the model and ``rtl/burst_ctrl.sv`` follow them.

.. list-table::
   :header-rows: 1

   * - Rule
     - What it does
   * - A passed next entry is dropped once the time of the next word read
       lies past its start, with or without a word.
     - The chain of a ``SET_TIME`` in a gap runs before the next segment's
       words, from the cycle after the ``SET_TIME``.
   * - The check drops an entry whose start lies less than ``STAGE_LEAD``
       (5) words after the time of the next word read.
     - A kept entry is staged at most five cycles after its check, so every
       kept entry starts on its own state. Only a chain of eleven or more
       drops while words are read, outside the MAC rules, meets the bound.
   * - The loop's clock gate opens for a swap whose entry is staged in the
       cycle before it.
     - Every swap loads the burst's state. The store window proof shows it.

Two planted faults, a passed entry dropped only at a word and a check
without ``STAGE_LEAD``, fail the bench. The gate of release 2.3 passes the
bench, since only input outside the MAC rules stages an entry that late
with no burst in the loop, and fails the store window proof in 20 cycles.

The bound's margin for input within the MAC rules rests on the delay from
the ``SET_TIME`` to the next segment's first word. In a bench run outside
the committed cases, with 15 passed entries, the entry behind them at a
lead of 16 and the ``SET_TIME``'s last word in the last cycle before valid
rose, the first word came 5 or 6 cycles after the ``SET_TIME`` at 8 sets of
lane phases. The entry was checked with 5 or 6 words left and ran each
time. With 5 words left the margin is none. The case generator keeps every
``SET_TIME`` 16 words from a read, so the committed cases do not hold this
timing.

Layout runs
-----------

Every run below started from synthesis, at eight threads pinned to seven
or eight cores, with the flow and ECO of release 2.3 unless the row says
otherwise. Cell area is the sign-off's figure after the ECO where the run
reached it, else the same count on the last DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - E
     - the RTL of release 2.4
     - Synthesis reached the clock within 60 ps by its estimate and built
       for it, 88,751 cells and 20,305 um2, where release 2.3's RTL had
       missed by 138 ps and given 85,416 cells and 19,944 um2. After the ECO
       the cell area was 14,198 um2, 198 um2 over the goal, with 252 um2
       more logic than release 2.3.
   * - F and G
     - synthesis with a price on the period, 0.7% and 0.6% of area for 1%
       of the period
     - 19,979 and 19,726 um2 by synthesis, but placement and the clock tree
       left thousands of ends failing. G reached the ECO at -48.4 ps and a
       total of -29,249 ps on the sign-off's extraction. Both were stopped.
   * - H
     - E's synthesis, the repairs spending slack beyond their target on
       area
     - 14,067 um2 before the ECO. Stopped.
   * - J
     - synthesis aimed at area
     - 14,063 um2 before the ECO, 640 um2 of it in buffers. Stopped.
   * - I
     - synthesis aimed at area, the repairs spending slack beyond their
       target on area
     - 86,850 cells by synthesis, 13,986 um2 after the ECO with logic equal
       to release 2.3's to 1 um2. The sign-off's slack check passed with
       +1.4 ps of setup and +4.0 ps of hold. This is the layout of release
       2.4.

The ECO of run I sized 247 cells and gave 10 ``reliability`` registers of
the slicers the SLVT flop of their kind. It has 40 um2 more hold delay cells
than release 2.3, 1,259 against 841, which the repairs of the placement
and clock tree stages add when they spend slack.

Sign-off record
---------------

The whole sign-off of run I's ECO layout ran with ``--record`` in a working
tree of commit ecb620b and gave SIGNOFF PASS, with the lock not compared in
that tree. Its figures replace release 2.3's in ``runs/signoff.csv``.

Sign-off from a clean checkout
------------------------------

``make signoff`` ran once in a fresh clone of commit c0d8def, next to the
locked limits, with an empty ``build/``, the flow on eight cores while CI
and DRC seeds ran on the others. It built release 2.4 from synthesis to GDS
with the spare cells, extracted it with the sign-off command, ran the timing
ECO on that extraction and the whole sign-off of ``signoff/bmrx.toml`` on
the ECO layout, then the project's own checks, the skid entry and store
window proofs, the equivalence proof, the lane report, the hand-off views,
the pin and spare tables, the abstract check and the picture. Every step passed, and make ended with exit 0 after
94.7 minutes.

The ECO DEF (SHA-256 ``926fff948128``) equals run I's, whose figures
``runs/signoff.csv`` records, so the ``record`` check compared every main
figure and passed (18 of 18). The lock check compared the limits with the
locked copy and passed.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Clocks and lane capture (``make checks``)
     - 30 passed. Insertion 360.0 ps (SS) and 228.1 ps (FF), skew 57.1 ps
       (SS) and 41.2 ps (FF), over 11,904 registers and 12 macro pins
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
     - both proved by k-induction on the burst controller of release 2.4
   * - Equivalence of the ECO netlist with the RTL
     - equivalent
   * - Abstract against release 1.2's
     - 0 differences in the outline and 191 pins
   * - Hand-off views read back against flat timing
     - the models up to 6.9 ps optimistic at the lane pins and 18.2 ps at
       ``dec_*``

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  macros       7 of 7 items passed, 145 s
   PASS  bench        18 of 18 items passed, 151 s
   PASS  crossings    6 of 6 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 468 s
   PASS  parasitics   3 of 3 items passed, 622 s
   PASS  electrical   13 of 13 items passed, 623 s
   PASS  slack        36 of 36 items passed, 642 s
   PASS  corners      11 of 11 items passed, 673 s
   PASS  lvs          7 of 7 items passed, 861 s
   PASS  gatesim      24 of 24 items passed, 1289 s
   PASS  power        6 of 6 items passed, 1410 s
   PASS  rtl          7 of 7 items passed, 1690 s
   PASS  routing      5 of 5 items passed, 1782 s
   PASS  ir           2 of 2 items passed, 1845 s
   PASS  drc          3 of 3 items passed, 1937 s
   PASS  mutants      2 of 2 items passed, 1971 s
   PASS  exceptions   3 of 3 items passed, 2138 s
   PASS  clocks       28 of 28 items passed, 2138 s
   PASS  constrained  19 of 19 items passed, 2138 s
   PASS  sdc          25 of 25 items passed, 2138 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       17 of 17 items passed, 350 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bmrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of the sign-off run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4
   * - Setup, func SS and shift SS
     - +1.4 ps, +135.9 ps
   * - Hold, shift FF and func FF
     - +4.0 ps, +10.4 ps
   * - Cell area, placed cells
     - 13,986.1 um2, 99,675
   * - Power, SRAM, the rest
     - 80.54 mW, 37.58 mW, 42.96 mW
   * - Static IR drop, VDD and VSS
     - 1.63%, 1.01%
   * - Port registers against the mean ``core_clk`` arrival
     - 27.2 ps at ``skid_word`` of the burst controller (SS)
   * - Coverage, lines and branches
     - 99.6%, 99.4%
   * - Mutants, all and control
     - 93.3% (28 of 30), 75% (15 of 20), the seven survivors of release 2.3
   * - Planted faults
     - 17 of 17 fail the bench

Release run
-----------

``signoff run signoff/bmrx.toml -D layout=eco --release`` ran on the clean
run's layout, on seven cores once the clean run had ended, and gave SIGNOFF
PASS (30 checks) in 47.7 minutes. The release bars allow no open item and no
extra bench, and ``signoff/pending`` is empty.

CI
--

``.ci/run`` ran in a fresh clone of commit ecb620b with an empty ``HOME``,
on seven cores while the recorded sign-off run held the other eight. All 20
steps passed in 2,499 s. The commits after ecb620b change the sign-off
record, run records and documents, none of which CI reads.

DRC seeds
---------

``signoff run signoff/bmrx.toml -D layout=eco --only drc --seed N`` ran on
run I's ECO layout, the same DEF as the clean run's, for the seeds 1 to 4,
each on 74 of the 368 windows. Every run passed with no marker beyond a
stock block. Seed 0 is the clean run's own draw.
