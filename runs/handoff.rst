Hand-off views
==============

The figures below come from the last steps of one ``make signoff`` in a clean
checkout of commit 502011c (``make lane-report``, ``make handoff`` and ``make
pin-table``, run by it), on its ECO layout ``build/bmrx/eco.def`` and the
extraction of its whole sign-off run in ``build/signoff_release``, which gave
SIGNOFF PASS. The clean run of commit d1646f5, which built the same layout,
wrote the same Liberty, LEF and netlist views byte for byte. The scripts were first written and tried on the layout of commit
8297856, and the faults found then are at the end of this record.

The sign-off extraction has one RC corner, written as ``SS.spef``,
``TT.spef`` and ``FF.spef``. The three files are identical (SHA-256
f8090a0e11cb...), so the hand-off copies them and no extraction of its own was
made.

Lane capture
------------

The lane report timed the 57 capture flops at SS and FF, one corner a session.

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup slack (ps)
     - Worst hold slack (ps)
     - Worst skew in a lane (ps)
   * - SS
     - +142.4 (``lane2``, ``capture_data[17]``)
     - +144.6 (``lane0``, ``capture_data[16]``)
     - 2.3
   * - FF
     - +167.4 (``lane2``, ``capture_valid``)
     - +149.2 (``lane0``, ``capture_data[16]``)
     - 3.1

The generator was run on three bad inputs, and each time exited 1 and
left the document as it was:

.. code-block:: text

   lane_report: ERROR build/handoff_tests/lane_SS_missing.tsv: lane 1 lacks capture_data[7]; doc/lane_capture.rst not written
   lane_report: ERROR build/handoff_tests/lane_FF_unparsed.tsv line 62: early_ps is 'n/a', not a number; ...
   lane_report: ERROR no report for the FF corner; ...

The first version of the timing script read the clock arrivals before the
timer had run, so the first flop of the SS and FF reports had no arrival,
and it scaled slacks that were already in ps. The generator refused both
reports. The script now times the design before it reads any arrival.

Views
-----

The database, both netlists and the abstract came from one OpenROAD session.
The router's own database format can't be read by OpenROAD, so ``bmrx.odb``
is written from the signed DEF. ``write_abstract_lef
-bloat_occupied_layers`` blocked every occupied layer whole, the implants and
M9 included, which would keep the chip's straps off the supply pins.
``scripts/handoff_abstract.py`` replaces those obstructions with M1 to M8 and
checks that ``VDD`` and ``VSS`` are pins on M9 alone.

Each corner's timing model was written by ``write_timing_model`` in a session
of its own, from a copy of the functional constraints without the
``set_driving_cell`` line. The constraints of each mode were written by
``write_sdc`` at each corner, with that corner's SPEF, because the port
budgets take the register nearest the mean clock arrival as their reference.
The cause of the differences below was not traced.

Read-backs
----------

Netlist and SPEF. ``bmrx.v`` was linked with the cell libraries, and read
with the corner's SPEF and the written functional constraints. The slacks
agree with the sign-off report:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, read-back (ps)
     - Setup WNS, sign-off (ps)
     - Hold WNS, read-back (ps)
     - Hold WNS, sign-off (ps)
   * - SS
     - +5.58
     - +5.58
     - +21.65
     - +25.65
   * - TT
     - +130.66
     - +128.98
     - +15.64
     - +15.64
   * - FF
     - +167.42
     - +167.42
     - +9.61
     - +9.61

The read-back agrees at FF, and at SS for setup. The SS hold figure is 4.0 ps
worse than the sign-off's and the TT setup figure 1.7 ps better, which may
follow the reference register of the port budgets. Each session reported 165
drivers without parasitics in the SPEF. They were not examined further.

Abstract and timing model. A top that holds one ``bmrx`` was linked from the
tech LEF, ``bmrx.lef`` and ``bmrx_CORNER.lib``. All 189 signal pins of the
abstract, ``cfg_first`` among them, are in each model. The top's constraints give the block's lane
window, its ``dec_*`` output delay, its drivers and loads, and its 5% derate.
The first comparison, with ideal clocks at the top, was off by 52 to 363 ps,
because the timer takes the block's insertion delay (the model's clock tree
path) back off the arcs of an ideal clock. With propagated clocks the model
agrees with the flat netlist of the same corner to 15 ps (macro minus flat):

.. list-table::
   :header-rows: 1

   * - Corner
     - Lane setup slack (ps)
     - Lane hold slack (ps)
     - ``dec_*`` latest arrival (ps)
     - ``dec_*`` earliest arrival (ps)
   * - SS
     - +5.0 to +6.7
     - +6.2 to +7.2
     - -5.4 to -4.3
     - +12.5 to +14.0
   * - TT
     - +3.8 to +4.9
     - +4.3 to +4.9
     - -3.9 to -3.0
     - +8.3 to +9.3
   * - FF
     - +3.0 to +3.8
     - +3.0 to +3.6
     - -3.1 to -2.2
     - +5.9 to +6.7

Every difference makes the model optimistic. The model holds nominal delays,
and the top derates each of its arcs as a whole, where flat timing derates
every cell and wire of the data and clock paths apart. The difference was not
traced further. Treat the models'
port timing as an estimate, with 8 ps of extra setup and hold margin at the
lane pins and 15 ps at ``dec_*``, and sign the chip off flat with the netlist
and SPEF. The top itself reports a setup WNS of -95.3 ps at SS on ``dec_*``,
because its clock reaches the output delay with no insertion, while the
block's own constraints count from the mean arrival of 297.9 ps.

Database and GDS. ``bmrx.odb`` read back with 183,348 instances, 112,883
nets (the DEF's 112,881 and the two supplies) and 191 pins, on a die of
226.584 by 152.550 um. KLayout read ``bmrx.gds`` with the single top cell
``bmrx``, the same extent and no empty cell.

Power
-----

The sign-off power check gave 129.1 mW at TT on the workload, with 3 mW per
SRAM added (82.2 mW of it counted to the SRAMs). The hand-off scaled the
cells' 46.7 mW of dynamic power at TT by the square of the supply voltage
and added the cells' leakage that the netlist read-back took from the
libraries (0.26 mW at TT, 1.73 mW at SS, 0.16 mW at FF). This gives estimates
of 121.7 mW at SS and 138.8 mW at FF, with the SRAMs held at their TT figure.

Faults of this run and what is unchecked
----------------------------------------

The first version of the make include named the flow's ECO GDS as a
prerequisite. Since flow scripts had changed in the work tree, make started
the flow's clock stage to rebuild it. The stage was stopped before it wrote a
database, but it overwrote ``build/bmrx/clock.log`` and the
``clock_built_*`` reports. The hand-off now copies the GDS only if it is
newer than the signed DEF and never starts a flow stage. Make also deleted
the read-back tables as intermediate files, which ``.SECONDARY`` now keeps.
Because of these fixes ``make handoff`` ran in three passes, and the models
and constraints of the first pass were kept after a report line that printed
nothing was taken out of ``flow/bmrx/handoff.tcl``. The run of these figures
was one pass from a clean checkout.

Unchecked:

- The abstract holds no antenna figures, and was not placed in a chip
  floorplan or checked against the chip's routing.
- The timing models were not read by any tool but OpenROAD.
- The SRAM's power and every timing path through it rest on its typical-only
  view, and the power at SS and FF is an estimate.
