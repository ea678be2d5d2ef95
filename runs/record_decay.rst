Record decay ECO
================

Release 1.2 changes the histogram record's store rule from keeping half of
the history to keeping three quarters (the specification, Histogram record).
You build it as an engineering change on release 1.1's routed database, the
layout of the timing ECO, which ``make`` rebuilds from the same sources. The
released RTL, scripts and database stay as they are. ``make record-decay``
patches a copy of the RTL, synthesizes it, takes the changed logic into the
database, removes the cells that become dead, places the new cells with every
other cell locked, routes the nets whose pins changed, repairs, fills and
writes the database, netlist and GDS under ``build/record_decay/``.

The figures below come from the stage as committed in this record's commit,
run on release 1.1's rebuilt database, and from ``signoff run
signoff/bmrx_record_decay.toml`` on its layout. The README names the clean
``make signoff`` run whose figures stand for release 1.2.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - synthesis of the patched RTL
     - builds the patched RTL as release 1.1 is built, but keeps the nets
       ``histogram_next`` as written, so that the decay logic reads the live
       bins rather than the bin adders
   * - cone
     - simulates release 1.1's netlist and the new one on 16,384 drawn
       patterns, holds every register but the 1,024 record registers
       (``store_counts`` and ``stored_counts``) and every memory input to
       its old values, and traces the new netlist back from the record
       registers' data pins until it meets a net whose values the signed
       netlist already has, outside the old decay logic
   * - budgets
     - times release 1.1's layout on extracted wires and gives each input of
       the cone the arrival of its signed net, and each output the required
       time of its data pin less 40 ps for the wires that the cone adds
   * - cone synthesis
     - builds the cone anew against those budgets
   * - ECO
     - the layout stage ``flow/bmrx/record_decay.tcl``, below

The ECO stage takes these steps, all by query on the database.

#. It notes every start cell, with its master, place and status, and times
   the start on extracted wires.
#. It takes the fill out, builds the cone's cells and nets, and moves the
   1,024 data pins to the cone.
#. It removes every cell that nothing reads any more, in rounds, and lists
   them for the ``[frozen]`` exceptions.
#. Where a start register feeds both the cone and start paths with less
   than 60 ps of setup slack, the cone's loads go behind a buffer of their
   own, since a start register cannot be resized.
#. It locks every start cell, seeds each new cell at the median of the cells
   that drive and read it, shortens the new wires by the placer's quadratic
   step alone, and legalizes the new cells among the locked ones.
#. It holds every start cell and every start net that no new cell reads, so
   that repair only sizes new cells and buffers their nets. Buffer removal
   is off. A fanout limit of 10 has the broadcast select of the stored counts
   built as a tree.
#. It routes the changed nets, repairs setup and hold on extracted wires,
   and routes what the repair changed.
#. On the paths that the cone joins and that still miss 5 ps of setup, it
   swaps cells to SLVT in the same footprint, start cells too but no clock
   tree cell, keeping 200 SLVT cells in hand under the share limit. It then
   repairs the hold that the swaps took and routes again.
#. It stops with an error if a start cell moved or changed other than in
   threshold voltage, writes an unfilled DEF for the floorplan check, fills,
   connects the supplies and writes the database, DEF and netlist.

The cone
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - As synthesized
     - As rebuilt against the budgets
   * - cells
     - 5,709
     - 5,895
   * - cell area
     - 540.8 um2
     - 583.1 um2
   * - inverters for signed nets of the other polarity
     - 756
     - none, taken into the logic
   * - signed nets cut
     - 1,797
     - 1,797
   * - release 1.1 cells left dead
     - 4,457, 422.8 um2
     - 4,457, 422.8 um2
   * - net added cell area before repair
     - 118.0 um2
     - 160.3 um2

No bin adder is in the cone. Of the 1,024 record registers, the drawn
patterns told 765 apart from their old next state. The other 259 are
``stored_counts`` bits behind the select of the kept burst, which the
patterns seldom open, so the cone script builds every listed register's data
anew, and the equivalence proofs (the sign-off's equiv and rtl, and ``make
equivalence``) show the cone right. The script stops if any register outside
the list or any memory input changes. Run with ``store_counts`` alone
listed, it stopped on 253 ``stored_counts`` registers that changed.

Goals
-----

The goals of ``signoff/bmrx_record_decay.toml`` were set from the cone's
figures and from release 1.1, after the exploratory runs of the stage listed
under Attempts and before the first whole sign-off run of the configuration.
No bound was raised after that run.

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - How it is derived
   * - ``cells_moved``
     - 0
     - No start cell may move.
   * - ``cells_removed``
     - 4,457
     - the cells of release 1.1 that the cone script finds dead
   * - ``cells_added``
     - 7,000
     - the cone's 5,895 cells and up to 1,100 buffers of isolation and
       repair, about a fifth of the cone
   * - ``added_cell_area_um2``, the cell area less release 1.1's 14,341.5 um2
     - 228 um2
     - Release 1.1 uses 22,833.9 um2 of the 32,946.2 um2 core (cells, taps
       and macros), which leaves 228.4 um2 under the project's ceiling of 70%.
   * - ``nets_rerouted``
     - 15,500
     - the nets of the new cells, the nets of the removed cells and the signed
       nets whose pins change (about 14,000), with a tenth more for
       neighbours that the router disturbs. Release 1.1's timing ECO changed
       the wires of 6 nets beyond the 294 whose pins changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells added, removed
     -
     - 6,526, 4,457
   * - start cells resized (threshold voltage only), moved
     -
     - 277, 0
   * - nets rerouted (sign-off frozen)
     -
     - 14,266
   * - nets new, gone, with changed pins, with changed wires only
     -
     - 6,885, 4,568, 2,556, 270
   * - isolation buffers, cells swapped to SLVT
     -
     - 233, 306 (277 of them start cells)
   * - utilization (cells, taps and macros, no fill)
     - 69.3% (22,833.9 um2)
     - 70.0% (23,054.6 um2), 7.7 um2 under the ceiling
   * - cell area (sign-off)
     - 14,341.5 um2
     - 14,562 um2 (220.7 um2 added)
   * - SLVT share
     - 25.0%
     - 26.5%
   * - setup, func SS
     - +5.6 ps
     - +5.6 ps
   * - hold, FF
     - +5.9 ps (shift)
     - +0.5 ps (func and shift)
   * - power on the workload, TT
     - 129.1 mW
     - 129.15 mW

The worst setup path is release 1.1's, which the ECO left as it was. The
worst hold path is a scan path from ``store_counts[40][6]`` to the scan input
of ``stored_counts[40][5]``. Both flops took SLVT cells for setup on the
cone's paths, which shortened the clock-to-output of the launching flop. The paths
before and after, and how far paths outside the cone moved, are in the
record of paths beside this one.

The sign-off's frozen check passed all 10 items.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
           note: placement: frozen.except allows 4457 changes

Attempts
--------

Each row is a run of the ECO stage or of the cone that did not stand, with
what it showed. Timing is setup at SS on the router's extraction, which
reads release 1.1's worst setup at -3.0 ps where the sign-off reads +5.6 ps.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What it showed
   * - cone from a plain synthesis of the patched RTL
     - 4,591 cells: the new netlist's nets matched none of release 1.1's
       around the decay logic, so the cone took the bin adders in.
   * - ``histogram_next`` kept, any signed net a cut
     - 4,829 cells, but it kept parts of the old decay logic alive and added
       274 um2 net, over the 228 um2 left.
   * - the old decay logic excluded as cuts, new cells seeded at the mean of
       all their neighbours
     - 118 um2 net, but the seeds drew the cells to the middle. Global route
       left 1,071 tracks of overflow, and detailed routing 29,944 markers.
   * - seeds at the median of drivers and readers
     - clean routes, but the cone's nets were twice as long as the old
       logic's (66,700 um against 34,600 um) and setup read -685 ps before
       repair.
   * - repair on placement estimates before routing
     - 11,685 resizes and 673 buffers against estimated wires, and 70.0%
       utilization before any repair on routed wires.
   * - the placer's quadratic step from the seeds
     - nets 41,200 um in all, -105 ps after repair.
   * - budgets 0 ps and 80 ps tighter
     - 550 um2 of cone at -105 ps, and 601 um2 at -88 ps with the area at the
       ceiling. 40 ps stands.
   * - fanout limit of 10 in repair
     - the select of the stored counts, a chain of six buffers before, became
       a tree: -34 ps.
   * - a buffer behind every start register that feeds the cone
     - 1,133 buffers, 70.2% utilization, over the ceiling. Limited to
       registers with close start paths: 233 buffers.
   * - the kept share ``3 * old`` held apart in synthesis
     - -49 ps, worse than without.
   * - synthesis like release 1.1's choices in place of the kept nets
     - the cone came out at -51 ps.
   * - the router's timing-driven incremental placement
     - an internal error of the placer, so the stage keeps the quadratic step.
   * - SLVT swaps on every cell of the late paths
     - +5.6 ps setup, but the swaps took 46 clock tree buffers and the frozen
       clock tree failed. Clock tree cells and clock gates now keep their
       cells.

Checks of the project
---------------------

The cone script and the frozen exception list each stop on a bad input. With
only ``store_counts`` listed, the cone script failed on the 253 changed
``stored_counts`` registers. With one name taken out of a copy of
``signoff/bmrx_record_decay.except.toml``, ``make record-decay-except-check``
reported that the file does not list the removed cells.
