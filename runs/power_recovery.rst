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

Attempts
--------

Each attempt below was built with ``make gds``, extracted by the sign-off
(``--only parasitics``), repaired by ``make eco`` and measured by
``make check-clocks LAYOUT=eco``, which counts the 12 macro clock pins among
the ``core_clk`` sinks. The first also had a whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Macro pins at SS, late
     - Insertion at SS
     - Skew at SS
     - Cause and next step
   * - 1. gate on the branch above the nearest ungated leaf, as planned
     - 366.7 to 400.2 ps
     - 400.2 ps, over 380
     - 88.1 ps, over 60
     - The gate (34 ps), its leaf buffer (39 ps) and the wire up the macro
       to its pin (16 ps) come on top of the branch, a stage deeper in time
       than a register's leaf. The four snapshot gates also loaded one
       branch driver with long wires, so their clock came with 61 ps of
       slew. The gate takes its clock one level higher next, and the
       weaker drivers of those nets are sized up to the clock buffer.
   * - 2. gate one level above that branch
     - 339.1 to 370.4 ps
     - 370.4 ps
     - 61.2 ps, over 60
     - All pins but ``u_snap1`` lay within 11 ps of the latest register.
       Legalizing put that gate 20 um from its leaf buffer in the short
       rows below the snapshot macros, so the gate alone drove the wire
       between them (49 ps). The buffer moves beside its gate next.
   * - 3. gate and leaf buffer placed at one point
     - 345.3 to 371.8 ps
     - 371.8 ps
     - 63.0 ps, over 60
     - Gate and buffer now stood together, but ``u_snap0``'s pair was
       legalized 21 um west of its pin, since the short rows below the
       snapshot macros were taken by ``u_snap1``'s pair. Its buffer drove the
       longer wire. The rest drew 47.014 mW, over its bound (power check
       alone on this layout). The gates and leaf buffers of the macros
       become SLVT next, and stay so through the threshold steps.
   * - 4. SLVT gates and leaf buffers
     - 284.1 to 341.7 ps
     - 342.1 ps
     - 33.6 ps
     - The clock check passed. The rest drew 47.12 mW (power check alone),
       over its bound, see below.
   * - 5. three burst controller banks gated
     - 265.4 to 343.1 ps
     - 343.1 ps
     - 39.5 ps
     - The clock check passed, and the whole sign-off with ``--record``
       gave SIGNOFF PASS. The rest drew 43.04 mW and the macros 37.58 mW.

The rest after the rebuild
--------------------------

The gated macro clocks took 0.35 mW off the rest, as derived above: the 12
leaf buffers drew 0.355 mW in release 1.2 and 0.0003 mW in attempt 3. Yet
the rest of attempts 1, 3 and 4 came to 46.95, 47.01 and 47.12 mW, against
46.95 mW in release 1.2. The rebuild from RTL gave the unnamed logic about
0.27 mW more than release 1.2's ECO had (16.24 against 15.97 mW in attempt
3), and its clock tree came out with more large buffers (162 ``BUFx16f``
against 80) and 0.16 mW more. Neither is a change of the design, and both
move from one placement to the next.

The power check's instance table showed where the rest could fall. Three
register banks of the burst controller load only on configuration packets
and burst map entries, yet took a clock edge in every cycle.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops
     - Loaded when
     - Power in attempt 3 (mW)
   * - ``queue_entry``, the burst map queue
     - 896
     - an entry is pushed
     - 1.498
   * - ``write_buffer``, the snapshot words of a write
     - 256
     - a body word of a write packet is taken
     - 0.428
   * - ``onu_valid``, the entry valid bits
     - 256
     - in reset, at a store write and at a configuration event
     - 0.428

Attempt 5 gives each bank a ``clock_gate`` enabled by the condition that
loads it, with ``scan_en`` as test enable, like the store and staging
registers. The valid bits clear synchronously, so their gate is also open
while the core reset is applied.

Result
------

The clean ``make signoff`` of commit 7f98aac built attempt 5 again, byte for
byte (ECO DEF SHA-256 ``d70407368f9e``), and its whole sign-off gave SIGNOFF
PASS with the three power goals met (run record "Release 2.0").
``make power-report`` compared its sign-off folder with release 1.2's, from
the clean run of commit 21a8c56, and wrote the generated tables in
``runs/power_tables.rst``: power by component and by unit before and after,
the toggles, rising clock edges and accesses of each macro, the power of each
macro and the energy of one access. You build that comparison again by
running ``make signoff`` at commit 21a8c56, and linking its
``build/record_decay/signoff`` as ``build/power_before`` beside a release
2.0 build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (mW)
     - Release 2.0 (mW)
   * - Workload power ``power_mw``
     - 129.15
     - 80.62
   * - Macros ``macro_power_mw``
     - 82.20
     - 37.58
   * - The rest
     - 46.95
     - 43.04
   * - Clock tree, the macro gates and leaf buffers apart
     - 7.49
     - 6.09
   * - Burst controller, its logic included
     - 3.25
     - 0.89
   * - Macro gates and leaf buffers
     - 0.35
     - 0.02

On the workload each macro was accessed 3 times, twice for a read and once
for a write, and its clock pin received 3 rising edges where release 1.2's
received 3,980. Each macro now draws 3.13 mW, of which 3 mW is the limits'
addition and 0.129 mW leakage. The energy of one access is 2.85 pJ in the
macro's view, 2.69 pJ of it at the clock pin, so a chip team can take the
power of one macro as 3.129 mW plus 2.85 pJ for each access.

With the gates the macro clock pins arrive from 265.4 to 343.1 ps at SS and
from 170.4 to 222.2 ps at FF, within the spread of the registers. Over the
12,404 registers and 12 macro pins, ``core_clk`` insertion is 343.1 ps (SS)
and 222.2 ps (FF) and skew 39.5 ps (SS) and 36.7 ps (FF), all at ``u_snap0``
(``make checks`` of the clean run).
