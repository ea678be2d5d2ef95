Runs
====

Each row is a run of the flow that decided something. Timing is at the SS
corner in the functional mode unless the row says otherwise; placement rows
use ideal clocks, and the sign-off rows use the sign-off command's own
extraction. Hold is the worst of all modes and corners that the run timed.
DRC counts the KLayout deck's markers beyond those that stock blocks show.
Area is the cell area without macros. The records beside this table give the
paths and the causes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement, KERNEL_SPAN 5
     - placement
     - -874.5
     - -1,115,226
     - +30.2
     - not run
     - not run
     - 18,819
     - ``placement_timing.rst``
   * - statistics pipelined, KERNEL_SPAN 5
     - placement
     - -37.6
     - -537.4
     - +30.6
     - not run
     - not run
     - not recorded
     - ``placement_timing.rst``
   * - KERNEL_SPAN 3, two-tier outline
     - placement
     - -8.3
     - -14.8
     - +27.9
     - not run
     - not run
     - 13,489
     - ``sizing.rst``, ``placement_timing.rst``
   * - first routed layout
     - GDS, whole sign-off
     - -0.19
     - -0.19
     - -25.8 (shift, FF)
     - 0
     - 10,523
     - 14,359
     - ``first_signoff.rst``
   * - timing ECO of that layout
     - GDS, whole sign-off
     - +5.3
     - 0
     - +4.7 (shift, FF)
     - 0
     - 10,523
     - not recorded
     - ``first_signoff.rst``
   * - M7 straps in the grid, timing ECO
     - GDS, whole sign-off
     - +1.4
     - 0
     - +5.8 (shift, FF)
     - 0
     - 0
     - 14,313
     - ``first_signoff.rst``, ``signoff_release.rst``
   * - SRAM supply stripes pulled back, own buffer for the cfg_ready flop,
       RTL of 1079777 (the flow's own timing, no ECO)
     - GDS, DRC with ``--seed 1`` only
     - +30.8
     - 0
     - -20.9 (func, FF)
     - 1
     - 0
     - 14,397
     - ``sram_pin_access.rst``
   * - synchronized resets and ``cfg_first`` (commit 7d099a3), timing ECO
     - GDS, whole sign-off
     - -3.3
     - -3.3
     - +5.9 (shift, FF)
     - 0
     - 0
     - 14,348
     - ``clean_signoff.rst``
   * - skid entry loaded when empty, configuration input registers on
       buffers of their own (commit 85fca63), timing ECO
     - GDS, whole sign-off with ``--record``
     - +5.6
     - 0
     - +5.9 (shift, FF)
     - 0
     - 0
     - 14,342
     - ``clean_signoff.rst``
   * - the same from a clean checkout of commit d1646f5
     - ``make signoff``, and the release run
     - +5.6
     - 0
     - +5.9 (shift, FF)
     - 0
     - 0
     - 14,342
     - ``clean_signoff.rst``, ``release.rst``
   * - new bench runs and the skid entry proof, from a clean checkout of
       commit 502011c (the same layout, byte for byte)
     - ``make signoff``, and the release run
     - +5.6
     - 0
     - +5.9 (shift, FF)
     - 0
     - 0
     - 14,342
     - ``clean_signoff.rst``, ``release.rst``
   * - record decay ECO, new cells seeded at the mean of their neighbours
       (router's extraction)
     - ECO routed
     - not timed
     - not timed
     - not timed
     - 1,071 tracks
     - 29,944 router markers
     - not recorded
     - ``record_decay.rst``
   * - record decay ECO, seeds at the median of drivers and readers, repair
       on estimated and on routed wires (router's extraction)
     - ECO routed
     - -161
     - not recorded
     - +9.2 (FF)
     - 0
     - 0 router markers
     - not recorded
     - ``record_decay.rst``
   * - record decay ECO as committed in fb4b65d: cone built against budgets,
       fanout tree, isolation buffers and SLVT swaps
     - ECO to GDS, whole sign-off of release 1.2 with ``--record``
     - +5.6
     - 0
     - +0.5 (func and shift, FF)
     - 0
     - 0
     - 14,562
     - ``record_decay.rst``, ``record_decay_paths.rst``
   * - release 1.1 and release 1.2 from a clean checkout of commit 21a8c56
       (release 1.1 the same layout, byte for byte)
     - ``make signoff``, and the release run of release 1.2
     - +5.6, +5.6
     - 0, 0
     - +5.9 (shift, FF), +0.5 (func and shift, FF)
     - 0
     - 0
     - 14,342, 14,562
     - ``clean_signoff.rst``, ``release.rst``
   * - release 2.0, attempt 1: macro gates on the branch above the nearest
       ungated leaf
     - GDS, timing ECO, whole sign-off
     - +6.3
     - 0
     - +5.6
     - 0
     - 0
     - 14,460
     - ``power_recovery.rst``
   * - release 2.0, attempts 2 to 4: gates a level higher, gate and buffer
       together, SLVT gates and buffers
     - GDS, timing ECO, clock check, power check alone
     - not timed by the sign-off
     - not timed by the sign-off
     - not timed by the sign-off
     - 0
     - not run
     - not recorded
     - ``power_recovery.rst``
   * - release 2.0, attempt 5: three burst controller banks gated
     - GDS, timing ECO, whole sign-off with ``--record``
     - +5.7
     - 0
     - +6.2 (shift, FF)
     - 0
     - 0
     - 14,518
     - ``power_recovery.rst``
   * - release 2.0 from a clean checkout of commit 7f98aac (attempt 5, the
       same layout, byte for byte)
     - ``make signoff``, and the release run
     - +5.7
     - 0
     - +6.2 (shift, FF)
     - 0
     - 0
     - 14,518
     - ``release_2_0.rst``, ``power_recovery.rst``
   * - release 2.1 flow on release 2.0's RTL, hold repair free to use the
       kit's delay cells
     - GDS, timing ECO, sign-off slack and electrical
     - -33.2
     - -72.1
     - +5.1
     - 0
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - release 2.1 flow on release 2.0's RTL, resized cells put back, the
       ECO's threshold step last
     - GDS, timing ECO, sign-off slack and electrical
     - -35.0
     - -37.6
     - +6.0
     - 0
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - release 2.1 flow on release 2.0's RTL, setup repaired after the
       threshold step
     - GDS, timing ECO, sign-off slack and electrical
     - +5.1
     - 0
     - +6.2 (shift, FF)
     - 0
     - not run
     - not recorded
     - ``area_recovery.rst``
   * - release 2.1 in the working tree of commit 62c716f, with earlier
       stages of the same sources in its build folder
     - ``make signoff``
     - +6.5
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0
     - 13,889
     - ``area_recovery.rst``
   * - release 2.1 from a clean checkout of commit 2863219 (the same
       layout, byte for byte)
     - ``make signoff``, and the release run
     - +6.5
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0
     - 13,889
     - ``release_2_1.rst``, ``area_recovery.rst``
   * - release 2.1 layout at commit fc33709, with the ``level_order`` case
       and its planted fault
     - whole sign-off
     - +6.5
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0
     - 13,889
     - ``release_2_1.rst``
   * - release 2.1 layout, DRC seeds 1 to 318 over the SRAM pin-edge
       windows
     - sign-off DRC alone, 32 whole decks
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 13,889
     - ``sram_pin_access.rst``
   * - release 2.2, the ``TRACK_HOLD`` change on release 2.1's ECO layout,
       in the working tree of commit 8f24459
     - whole sign-off of ``signoff/bmrx_track_hold.toml``, recorded
     - +6.5
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0
     - 13,889
     - ``track_hold.rst``
   * - release 2.2 from a clean checkout of commit a79db06, after release
       2.1 (the same layouts, byte for byte)
     - ``make signoff``, and the release run
     - +6.5
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0
     - 13,889
     - ``track_hold.rst``
   * - release 2.2 layout, DRC seeds 1 to 35 over the windows of the change
     - sign-off DRC alone, 10 whole decks, all 24 windows judged
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 13,889
     - ``track_hold.rst``
   * - release 2.2's function in RTL, the flow of release 2.1, with its
       timing ECO
     - GDS, whole sign-off
     - -0.04
     - -0.04
     - +5.5
     - 0
     - 0
     - 14,018
     - ``release_2_3.rst``
   * - the RTL of release 2.3, with the timing ECO of release 2.1
     - GDS, whole sign-off
     - -24.6
     - -29.3
     - +6.1
     - 0
     - 0
     - 13,963
     - ``release_2_3.rst``
   * - the same layout, ECO with a higher area price, with high effort and no
       hold padding, and with a larger leaf buffer
     - ECO repair, each stopped before routing
     - -3.3, -2.5 and -7.9 (ECO timing)
     - not recorded
     - not recorded
     - not run
     - not run
     - not recorded
     - ``release_2_3.rst``
   * - the RTL of release 2.3, setup margin of 20 ps in the flow
     - ECO repair
     - -1.1 (ECO timing)
     - -1.3 (ECO timing)
     - not recorded
     - 0
     - not run
     - 13,991 before the ECO
     - ``release_2_3.rst``
   * - the RTL of release 2.3, every stage aimed at the sign-off's timing
     - clock tree
     - -183.4 (the router's aimed timing)
     - -305,940
     - -33.1
     - not run
     - not run
     - not recorded
     - ``release_2_3.rst``
   * - the layout of release 2.3's RTL, ECO without hold padding and with
       SLVT registers on failing paths
     - ECO, sign-off slack and electrical
     - +1.2
     - 0
     - +3.6
     - 0
     - not run
     - 13,963
     - ``release_2_3.rst``
   * - the same, SLVT registers on every path under the margin
     - ECO, sign-off slack and electrical
     - +1.6
     - 0
     - +3.6
     - 0
     - not run
     - 13,963
     - ``release_2_3.rst``
   * - the same, in the working tree of commit c0afdab
     - whole sign-off of ``signoff/bmrx.toml``, recorded
     - +1.6
     - 0
     - +3.6 (shift, FF)
     - 0
     - 0
     - 13,963
     - ``release_2_3.rst``
   * - release 2.3 from a clean checkout of commit ae19bac (the same layout,
       byte for byte)
     - ``make signoff``, and the release run
     - +1.6
     - 0
     - +3.6 (shift, FF)
     - 0
     - 0
     - 13,963
     - ``release_2_3.rst``
   * - release 2.3 layout, DRC seeds 1 to 6
     - sign-off DRC alone, 6 whole decks
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 13,963
     - ``release_2_3.rst``
   * - release 2.4's RTL, the flow of release 2.3
     - GDS, ECO
     - not run at sign-off
     - not run at sign-off
     - not run at sign-off
     - 1 track after repair
     - not run
     - 14,198
     - ``release_2_4.rst``
   * - release 2.4's RTL, synthesis with a price on the period of 0.7% and
       0.6% of area
     - clock tree, and ECO repair
     - -48.4 (the 0.6% run, ECO timing)
     - -29,249
     - not recorded
     - not run
     - not run
     - not recorded
     - ``release_2_4.rst``
   * - release 2.4's RTL, repairs spending slack on area, and synthesis aimed
       at area alone
     - GDS, each stopped before the ECO
     - not run at sign-off
     - not run at sign-off
     - not run at sign-off
     - 1 and 3 tracks after repair
     - not run
     - 14,067 and 14,063 before the ECO
     - ``release_2_4.rst``
   * - release 2.4's RTL, synthesis aimed at area and repairs spending slack
       on area
     - ECO, sign-off slack and electrical
     - +1.4
     - 0
     - +4.0
     - 0
     - not run
     - 13,986
     - ``release_2_4.rst``
