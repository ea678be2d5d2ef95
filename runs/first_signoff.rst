First routed layouts and sign-off
=================================

The placed design at KERNEL_SPAN 3 was taken through the clock trees,
routing, fill and GDS, and the whole sign-off ran on it. Global routing
ended with no overflow (19.5% of the resources used, 29.9% on M4), and the
detailed router left no violation. The run failed in five checks.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.000194 ns, u_stats.group_moment[1][4] to u_stats.total_moment[1][26]
   FAIL  slack   hold/shift/FF: -0.025768 ns, scan_in[0] to u_slice5.stage3_state[48]/SI; 62 endpoints
   FAIL  electrical  slew/func/SS: 11 pins over; worst rebuffer13993/A 0.3585 ns (at most 0.32)
   FAIL  drc     rule/V6.S.1-2-3: 10479 of 'Min. spacing between V6 : 45nm'
   FAIL  drc     rule/M7.W.2: 16 of 'Max. horizontal width of M7 : 640nm'
   FAIL  drc     rule/M4.S.2: 28 of 'Min. horizontal spacing between M4 : 40nm'
   FAIL  mutants all: 83.333 % (at least 85), 25 of 30 caught

The causes were these:

- The flow repaired hold in the functional mode only, so the scan paths
  from ``scan_in`` and between chain neighbours missed hold in shift.
- Case analysis holds ``scan_en`` constant in the flow, which hides its
  buffer tree's slew from repair, while the sign-off judges it.
- The grid joined its M6 and M8 straps directly. Both run east-west, so
  each overlap became a strap-long via array whose cuts stood 34 nm apart
  and whose M7 landing was far wider than 640 nm.
- The M4 markers lay at the channel pins of ``u_hist6`` and ``u_hist7``,
  where the SRAM abstract puts a signal pin 24 nm from the end of a supply
  stripe on the same track.
- The mutants were those of the cases before the slicer range test was
  added.

The fixes followed in two steps. A scripted ECO on the sign-off parasitics
repairs drive with ``scan_en`` free, then setup and hold in the functional
mode, then hold in shift, and reroutes only the nets it touched. The grid
now has sparse M7 straps (0.544 um every 21.6 um) between M6 and M8, with a
cut pitch of 0.34 by 0.08 um on the M6 to M7 arrays. The whole flow was run
again from synthesis, then the ECO, then the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - ECO of the first layout
     - M7 straps and ECO
   * - Setup WNS, func SS (ps)
     - -0.19
     - +5.3
     - +1.4
   * - Hold WNS, worst mode and corner (ps)
     - -25.8
     - +4.7
     - +5.8
   * - Slew misses
     - 11
     - 0
     - 0
   * - DRC markers beyond stock
     - 10,523
     - 10,523
     - 0
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The last run passed every check but ``record``, which had no row yet, and
the pending rows, which no longer matched a failure. The deck ran on 74 of
the die's 368 windows. The M4 markers at the SRAM channel pins did not
appear in the windows drawn, so they may remain elsewhere. That is listed as
a weakness in the README.
