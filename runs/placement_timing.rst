Placed timing and the statistics engine
=======================================

The first placement of the full RTL (KERNEL_SPAN 5) missed the core clock by
far. Timing is at SS with ideal clocks, scan flops, clock gates, 5% derates
and 22 ps of uncertainty.

.. code-block:: text

   u_stats.group_moment[1][22]$_DFF_P_/D   required 659.56  actual 1548.74  slack -889.18
   u_stats.group_moment[2][22]$_DFF_P_/D   required 659.01  actual 1546.52  slack -887.52
   u_stats.group_moment[0][22]$_DFF_P_/D   required 659.54  actual 1545.97  slack -886.43

The level engine formed the weighted moments of 16 bins (count times bin
value, masked by region) and their sum in one cycle. Synthesis then relaxed
the whole clock, which also left the slices 800 ps short. The engine now
spreads the group read, the masked region sums and their accumulation over
pipeline steps 0 to 5 of the pass, and the divider takes two quotient bits a
cycle, still within the 16 words of a pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Worst endpoint
   * - first placement, KERNEL_SPAN 5
     - -874.5
     - -1,115,226
     - +30.2
     - ``u_stats.group_moment``
   * - statistics pipelined, KERNEL_SPAN 5
     - -37.6
     - -537.4
     - +30.6
     - ``u_hub`` accumulators
   * - KERNEL_SPAN 3, two-tier outline
     - -8.3
     - -14.8
     - +27.9
     - ``u_hub.slot_accumulate[6].used.accumulator[21]``

The last run is within 5% of the period (36 ps). Its two failing endpoints
are the hub's accumulate with saturation and a slicer's error register:

.. code-block:: text

   u_hub.slot_accumulate[6].used.accumulator[21]$_DFFE_PP_/D   653.17  661.51  -8.35
   u_slice1.u_slicer.error[5]$_DFF_P_/D                        671.76  678.23  -6.47

Both are in the loop, whose stages are fixed, so they are left to repair
after the clock tree. Repair swapped 45,089 cells to another threshold
voltage, which left 29.9% of the placed instances in SLVT against the limit
of 28%. That is open.
