Power recovery
==============

Release 2.0 gates the clock of each of the 12 SRAM macros. It is rebuilt
from RTL with release 1.2's function, pins and outline. This record derives
the power goals of the sign-off configuration, compares the power before and
after by component and by unit, and lists every attempt with its cause. The
figures rest on the macro's Liberty view, so for a real memory they are
estimates.

Derivation of the goals
-----------------------

The starting point is the release sign-off of release 1.2 from the clean
``make signoff`` of commit 21a8c56 (run record "Release 1.2"). It measured
129.15 mW on the workload at TT. Of that, 82.20 mW is counted to the macros
and 46.95 mW to the rest.

.. list-table::
   :header-rows: 1

   * - Part of the macro power
     - Release 1.2 (mW)
     - Source
   * - Added by the sign-off limits, 3 mW a macro
     - 36.00
     - the limits' ``macro_mw``
   * - Leakage of 12 macros
     - 1.55
     - the power check's instance table
   * - Clock pin energy, 1.345 pJ on each edge
     - 44.65
     - 12 pins at 2.77 G edges a second
   * - Data, address and enable pins
     - under 0.01
     - the power check's instance table

In release 1.2 each macro clock pin sees every edge of ``core_clk``, while on
the workload each macro is enabled in 0.075% of the cycles (``ce_in`` duty
0.000754, 3 accesses in 3,977 cycles). With a gate enabled by the flop that
drives ``ce_in``, a macro clock pin sees only the edges of its accesses. The
clock pin part then falls to about 0.03 mW, and the macros draw about
37.6 mW. The 12 leaf buffers that drive the macro clock pins draw 0.36 mW
in release 1.2 and fall silent with the gate, while the 12 gates run on
every edge at a few microwatts each. So the rest falls by about 0.3 mW.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Release 1.2
     - Reasoning
   * - ``power_mw``
     - at most 85.0 mW
     - 129.2 mW
     - the sum of the two bounds below
   * - ``macro_power_mw``
     - at most 38.0 mW
     - 82.2 mW
     - 37.6 mW expected, with 0.4 mW for edges beyond the accesses, about
       1% of the cycles
   * - ``power_mw - macro_power_mw``
     - at most 47.0 mW
     - 46.98 mW
     - release 1.2's figure, so no logic may be added on ungated clocks
       beyond the 12 gates

The bound on the rest leaves little room. A rebuild from RTL places and
repairs the whole block anew, so the rest can move by a few tenths of a
milliwatt either way, and the 0.3 mW saved by the leaf buffers is the margin.
