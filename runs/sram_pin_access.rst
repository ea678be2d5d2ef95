SRAM pin spacing and the cfg_ready clock
========================================

Each of the 12 ``fakeram_256x64`` macros has its 139 signal pins on M4 at its
channel edge, 24 nm deep, and its M4 supply stripes run across the macro from
48 nm inside that edge. The macro ships no layout, so the GDS merge draws it
from its LEF.

What was seen
-------------

The first routed layout gave 28 M4.S.2 lines (14 markers, each an edge pair)
in the one window of that run that lay on an SRAM pin edge, the channel
between ``u_hist6`` and ``u_hist7`` from y = 124 to 134 um:

.. code-block:: text

   M4.S.2 155.756 124.56 155.756 124.584
   M4.S.2 155.78 124.56 155.78 124.584
   M4.S.2 149.684 124.56 149.684 124.584
   M4.S.2 149.708 124.56 149.708 124.584

At x = 155.756 is the inner edge of pin ``rd_out[56]`` of ``u_hist7``, and at
155.78 the end of the VSS stripe on the same track. Every pin of the two
macros that lay on a stripe's track in that window was marked, and the same
window had 70 M4.S.3 lines at pins on the next track. The later runs drew no
window on an SRAM pin edge, so they could not show it.

Cause
-----

In the abstract, 35 pins lie on the track of a supply stripe and 34 on the
next track, 24 nm from the stripe's end. Both shapes belong to the macro, so
the gap is drawn whatever the router does. The deck wants 40 nm between M4
shapes horizontally (M4.S.2) and tip to tip on the next track (M4.S.3). The
router's M4 rules ask 24 nm at a line end and 40 nm only between two line
ends narrower than 25 nm. A stripe's end is 96 nm wide, so the gap is legal to
the router, which also never checks a master's shapes against each other.

The router's access was not the cause. In the routed DEF every connected pin
is reached by an M4 wire from the channel that ends inside the pin, 24 nm deep
at most, and no via lands on a pin (``scripts/sram_pin_gaps.py``, which
measures the M4 gaps at every stripe end and the width of every pin with its
wire). The same measurement showed a second fault of the abstract: the pin of
an unused output, which no wire widens, is 24 nm wide against the deck's
44 nm M4 width (M4.W.5). The snapshot macros have 96 such pins, 16 in
``u_snap0``, 32 in ``u_snap1`` and 48 in ``u_snap2``.

Fix
---

The floorplan writes a copy of the macro's LEF into the results folder in
which each supply stripe starts at 96 nm instead of 48 nm, and reads it in
place of the platform's. The layout is made with that copy, so the grid's M4
to M5 vias land only on the shortened stripes. The GDS merge draws the metal
of each signal pin 48 nm deep, under the macro's obstruction, and keeps the
pin shapes of the abstract. Pin metal and stripe ends then stand 48 nm apart,
on the 24 nm grid of M4. The settings are ``MACRO_LEF``,
``MACRO_STRIPE_START`` and ``MACRO_PIN_DEPTH`` in the flow settings.

Deepening the pins in the abstract itself was tried first. The router then
reached some pins of ``u_hist5`` with a via from M5 whose M4 landing ran 84 nm
into the macro, and detailed routing ended with 15 violations (9 shorts to the
macro, 6 spacing to its stripes). The pins therefore stay 24 nm deep for the
router.

What was run
------------

The flow ran from synthesis to GDS on the RTL of commit 1079777, with these
changes, in its own results folder. The sign-off DRC ran with ``--seed 1``,
which draws 74 of the 368 windows and one of them on an SRAM pin edge, the
lower 6 um of the channel edge of ``u_snap2`` (x = 196 to 207 um,
y = 57 to 66 um). That part of the edge holds 22 pins, all unused, 6 of them
on a stripe's track. The first row judges the routed DEF of the second row
with the GDS drawn from the platform's abstract. The second row is an earlier
run of the same flow, and the last row the final one.

.. list-table::
   :header-rows: 1

   * - Layout
     - M4.S.2
     - M4.S.3 at the pin edge
     - M4.W.5
     - Stripe ends under 40 nm (all 12 macros)
     - Pins under 44 nm (all 12 macros)
   * - platform abstract
     - 12
     - 24
     - 44
     - 828
     - 96
   * - stripes from 72 nm
     - 0
     - 0
     - 44
     - 0
     - not measured
   * - stripes from 96 nm, pin metal 48 nm deep
     - 0
     - 0
     - 0
     - 0
     - 0

The DRC counts are lines of the deck's report, two for each marker. The
diagnostic read the DEF of the layout of commit 8297856 for the first row and
this run's for the last, and failed on the first. The sign-off's ``macros`` and ``lvs``
checks passed on the last layout (``--only macros,lvs``).

Left unchecked
--------------

The deck saw one SRAM pin edge in this run, and only the diagnostic, which
reads the DEF and not the GDS, covered the other eleven. The M4.S.3, M4.S.4
and M4.S.5 markers elsewhere in the die are of classes that stock blocks have
too, and were not looked at.

cfg_ready flop clock
--------------------

The clock plan puts the ``dec_*`` and ``cfg_ready`` flops on an early branch,
ahead of every clock gate. The tree builder balanced ``u_burst.ready_flop``
with the gated registers, and in the layout of commit 8297856 it was clocked after the
mean arrival while the ``dec_*`` flops were clocked before it.

Two other places were timed first on that layout's clock-stage
database with placement parasitics (SS). The ``dec_*`` flops stand about 115 um away at the east edge,
and their leaf net clocked the flop 42 ps after the mean. The net above its
own leaf clocked it 31 ps before the mean, beyond the 30 ps that the sign-off
allows registers on port paths at ASAP7. The clock stage therefore gives the
flop a small buffer of its own (``clock_ready``) beside it, on the net above
its leaf, where the clock gates of that branch also take their clock. A
BUFx6f there clocked it 20.8 ps before the mean at SS once routed, which made
it the earliest register and took the ``core_clk`` skew to 64.5 ps, over the
60 ps limit. A BUFx4 is used instead.

The arrivals below are the clock report's (``make check-clocks``), the middle
of the early and late arrival at each register, against the mean of all
12,404 ``core_clk`` registers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Corner
     - Mean arrival (ps)
     - ``ready_flop`` (ps from the mean)
     - ``dec_*`` flops (ps from the mean)
   * - layout of commit 8297856 (ECO)
     - SS
     - 288.9
     - +3.7
     - -5.9
   * - layout of commit 8297856 (ECO)
     - FF
     - 175.1
     - +1.4
     - -3.5
   * - this run
     - SS
     - 289.5
     - -10.1
     - -4.7
   * - this run
     - FF
     - 176.9
     - -8.5
     - -1.7

The flop is still the earliest register at both corners, and the skew is
54.0 ps at SS (31.5 ps at FF), set at its other end by ``u_burst.write_buffer``.
On this run's extraction at SS, without derates, the path from ``cfg_valid``
into the flop keeps 61.8 ps of setup slack, and ``cfg_ready`` 110.5 ps of
setup slack at its port.

On the signed layout
--------------------

The first whole sign-off run of the new RTL with this clock stage failed the
port register window: the 68 configuration input registers
(``u_burst.main_word`` and ``u_burst.skid_word``) shared leaves at the far end
of their branch and were clocked up to 36.8 ps after the mean arrival at SS,
against 36.2 ps. The clock stage now moves them off their leaves onto
buffers of their own (BUFx6f, at most 12 registers each, at their centroid)
on the net above each leaf, as it does for the ``cfg_ready`` flop. On the
layout of the clean ``make signoff`` of commit d1646f5:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival (ps)
     - ``ready_flop`` (ps from the mean)
     - configuration input registers (ps from the mean)
     - ``dec_*`` flops (ps from the mean)
   * - SS
     - 297.9
     - -0.6
     - -10.4 to +6.7
     - -3.5 to -1.5
   * - FF
     - 182.0
     - -4.7
     - -7.6 to +2.0
     - -1.7 to -0.3

The sign-off's port register window passed with 10.4 ps, and the
``core_clk`` skew is 36.2 ps at SS.

DRC seeds on the signed layout
------------------------------

The sign-off's DRC check ran with further seeds on the ECO layout of the work
tree, whose DEF is byte for byte the one that the clean ``make signoff`` of
commit d1646f5 built and signed (``signoff run signoff/bmrx.toml -D
layout=eco --only drc --seed N -j 3``). Seed 0 is the draw of the whole
sign-off run itself. ``scripts/pin_windows.py`` finds which of the die's
windows each run drew from its window files, and which windows lie on an
SRAM pin edge: 40 windows, since the two macros of a pair share the columns
of their channel.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers beyond a stock block
     - Pin-edge windows drawn (column, row)
   * - 0
     - pass
     - 0
     - (15, 13), ``u_hist6`` and ``u_hist7``
   * - 1
     - pass
     - 0
     - (20, 6), ``u_snap2``
   * - 2
     - pass
     - 0
     - none
   * - 3
     - pass
     - 0
     - (11, 11), ``u_hist4`` and ``u_hist5``; (21, 6), ``u_snap3``
   * - 4
     - pass
     - 0
     - (11, 14), ``u_hist4`` and ``u_hist5``
   * - 5
     - pass
     - 0
     - (11, 11) again; (15, 11), ``u_hist6`` and ``u_hist7``
   * - 6
     - pass
     - 0
     - (21, 13), ``u_snap1``
   * - 7
     - pass
     - 0
     - none
   * - 8
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (20, 11), ``u_snap0``
   * - 9
     - pass
     - 0
     - none
   * - 10
     - pass
     - 0
     - none
   * - 11
     - pass
     - 0
     - (3, 11), ``u_hist0`` and ``u_hist1``; (15, 12) and (15, 14),
       ``u_hist6`` and ``u_hist7``; (21, 6) again; (21, 11), ``u_snap1``
   * - 12
     - pass
     - 0
     - (7, 13), ``u_hist2`` and ``u_hist3``; (20, 11) again
   * - 13
     - pass
     - 0
     - (7, 11) and (20, 11) again

After 14 seeds (0 to 13) the deck has judged 14 of the 40 pin-edge windows,
at least one on every macro's pin edge, and none had a marker beyond a stock
block. The draw favours windows with
many signal wires, and a window on a pin edge is half macro, so a seed drew
none to five of them, two or three new ones at best. Judging all 40 this way would take far
more seeds than a session holds, so the remaining windows stay unjudged by
the deck. The diagnostic ``scripts/sram_pin_gaps.py`` measured all 12 pin
edges in the signed layout's DEF and found no M4 gap under 40 nm at a stripe
end and no pin narrower than 44 nm ("0 gaps under 40 nm at the stripe ends, 0
pins narrower than 44 nm"), but it reads the DEF and the abstract, not the
GDS.

Further DRC seeds
-----------------

The same command ran with the seeds 14 to 886 on the same layout. Each run
writes its draw of 74 window files about two minutes in, before the deck
starts. The windows of each draw were read from those files as
``scripts/pin_windows.py`` reads them. A run whose draw held no pin-edge
window that was not judged already, or drawn by a run still going, was
stopped there, before the deck ran, and its folder was removed. That happened
to 852 of the 873 seeds. The 21 runs below ran the whole deck, and each
passed with no marker beyond a stock block. A first attempt at the seeds 220
to 254 failed at their start because the disk had filled. They were run again
with the rest and are counted.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers beyond a stock block
     - Pin-edge windows drawn (column, row)
   * - 14
     - pass
     - 0
     - (20, 7), ``u_snap2`` (new); (20, 11), ``u_snap0``; (21, 8), ``u_snap3`` (new); (21, 11), ``u_snap1``
   * - 15
     - pass
     - 0
     - (11, 12), ``u_hist4`` and ``u_hist5`` (new)
   * - 18
     - pass
     - 0
     - (3, 14), ``u_hist0`` and ``u_hist1`` (new); (20, 11), ``u_snap0``
   * - 20
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (7, 15), ``u_hist2`` and ``u_hist3`` (new)
   * - 22
     - pass
     - 0
     - (3, 11), ``u_hist0`` and ``u_hist1``; (15, 15), ``u_hist6`` and ``u_hist7`` (new); (20, 14), ``u_snap0`` (new)
   * - 24
     - pass
     - 0
     - (3, 12), ``u_hist0`` and ``u_hist1`` (new); (20, 11), ``u_snap0``
   * - 26
     - pass
     - 0
     - (11, 13), ``u_hist4`` and ``u_hist5`` (new)
   * - 27
     - pass
     - 0
     - (15, 14), ``u_hist6`` and ``u_hist7``; (21, 14), ``u_snap1`` (new)
   * - 40
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (15, 11), ``u_hist6`` and ``u_hist7``; (20, 13), ``u_snap0`` (new)
   * - 42
     - pass
     - 0
     - (15, 12), ``u_hist6`` and ``u_hist7``; (20, 12), ``u_snap0`` (new)
   * - 45
     - pass
     - 0
     - (3, 15), ``u_hist0`` and ``u_hist1`` (new); (7, 11), ``u_hist2`` and ``u_hist3``; (20, 15), ``u_snap0`` (new)
   * - 46
     - pass
     - 0
     - (11, 15), ``u_hist4`` and ``u_hist5`` (new); (15, 14), ``u_hist6`` and ``u_hist7``
   * - 52
     - pass
     - 0
     - (7, 12), ``u_hist2`` and ``u_hist3`` (new); (21, 11), ``u_snap1``
   * - 62
     - pass
     - 0
     - (11, 12), ``u_hist4`` and ``u_hist5``; (20, 9), ``u_snap2`` (new)
   * - 91
     - pass
     - 0
     - (21, 9), ``u_snap3`` (new)
   * - 92
     - pass
     - 0
     - (3, 13), ``u_hist0`` and ``u_hist1`` (new); (7, 11), ``u_hist2`` and ``u_hist3``; (11, 11), ``u_hist4`` and ``u_hist5``
   * - 124
     - pass
     - 0
     - (7, 14), ``u_hist2`` and ``u_hist3`` (new); (20, 14), ``u_snap0``
   * - 196
     - pass
     - 0
     - (11, 15), ``u_hist4`` and ``u_hist5``; (21, 7), ``u_snap3`` (new)
   * - 203
     - pass
     - 0
     - (11, 13), ``u_hist4`` and ``u_hist5``; (20, 8), ``u_snap2`` (new); (21, 11), ``u_snap1``
   * - 244
     - pass
     - 0
     - (15, 11), ``u_hist6`` and ``u_hist7``; (20, 6), ``u_snap2``; (20, 11), ``u_snap0``; (21, 12), ``u_snap1`` (new)
   * - 312
     - pass
     - 0
     - (20, 6), ``u_snap2``; (21, 15), ``u_snap1`` (new)


After seeds 0 to 886 the deck has judged 38 of the 40 pin-edge windows, all
without a marker, and at least one window on every macro's edge. The two
left are on the snapshot macros' upper ends: (20, 10) of ``u_snap2`` and
(21, 10) of ``u_snap3``. No draw of the 873 further seeds took either of
them, while the least drawn of the other 38 came up in 3 of those seeds. The
draw seems to give those two windows almost no weight, so more seeds are not
a practical way to judge them. The diagnostic above covers them from the DEF
only.

DRC seeds on the release 2.1 layout
-----------------------------------

The same method ran on the ECO layout of release 2.1, whose DEF (SHA-256
``a221b28605b3``) is byte for byte the one that the clean ``make signoff`` of
commit 2863219 built and signed. ``signoff run signoff/bmrx.toml -D
layout=eco --only drc --seed N -j 2`` ran with the seeds 1 to 219, so that
with seed 0, the draw of the clean run's own sign-off, the layout saw as many
seeds as release 1.1's did. The deck draws its windows by the wires in them,
so the same seed draws nearly, but not quite, the same windows on the two
layouts. A run whose draw held no pin-edge window that was not judged
already, or drawn by a run still going, was stopped before the deck ran.
That happened to 189 of the 219 seeds. Seeds 22 and 24, which an earlier
attempt had stopped during the deck, ran again in full. The stopping rule
did not count seed 0's window, so seed 104 ran the deck for (15, 13), which
seed 0 had judged.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - Markers beyond a stock block
     - Pin-edge windows drawn (column, row)
   * - 0
     - pass
     - 0
     - (15, 13), ``u_hist6`` and ``u_hist7`` (new)
   * - 1
     - pass
     - 0
     - (20, 6), ``u_snap2`` (new)
   * - 3
     - pass
     - 0
     - (11, 11), ``u_hist4`` and ``u_hist5`` (new); (21, 6), ``u_snap3`` (new)
   * - 4
     - pass
     - 0
     - (11, 14), ``u_hist4`` and ``u_hist5`` (new)
   * - 5
     - pass
     - 0
     - (11, 11), ``u_hist4`` and ``u_hist5``; (15, 11), ``u_hist6`` and ``u_hist7`` (new)
   * - 6
     - pass
     - 0
     - (21, 13), ``u_snap1`` (new)
   * - 8
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3`` (new); (20, 11), ``u_snap0`` (new)
   * - 9
     - pass
     - 0
     - (3, 11), ``u_hist0`` and ``u_hist1`` (new)
   * - 11
     - pass
     - 0
     - (3, 11), ``u_hist0`` and ``u_hist1``; (15, 12), ``u_hist6`` and ``u_hist7`` (new); (15, 14), ``u_hist6`` and ``u_hist7`` (new); (21, 6), ``u_snap3``; (21, 11), ``u_snap1`` (new)
   * - 12
     - pass
     - 0
     - (7, 13), ``u_hist2`` and ``u_hist3`` (new); (20, 11), ``u_snap0``
   * - 14
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (20, 11), ``u_snap0``; (21, 8), ``u_snap3`` (new); (21, 11), ``u_snap1``
   * - 15
     - pass
     - 0
     - (11, 12), ``u_hist4`` and ``u_hist5`` (new)
   * - 18
     - pass
     - 0
     - (3, 14), ``u_hist0`` and ``u_hist1`` (new); (20, 11), ``u_snap0``
   * - 19
     - pass
     - 0
     - (21, 7), ``u_snap3`` (new)
   * - 20
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (7, 15), ``u_hist2`` and ``u_hist3`` (new)
   * - 22
     - pass
     - 0
     - (3, 11), ``u_hist0`` and ``u_hist1``; (15, 15), ``u_hist6`` and ``u_hist7`` (new); (20, 14), ``u_snap0`` (new); (21, 7), ``u_snap3``
   * - 24
     - pass
     - 0
     - (3, 12), ``u_hist0`` and ``u_hist1`` (new); (20, 11), ``u_snap0``
   * - 26
     - pass
     - 0
     - (11, 13), ``u_hist4`` and ``u_hist5`` (new)
   * - 27
     - pass
     - 0
     - (11, 11), ``u_hist4`` and ``u_hist5``; (15, 14), ``u_hist6`` and ``u_hist7``; (21, 14), ``u_snap1`` (new)
   * - 40
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (15, 11), ``u_hist6`` and ``u_hist7``; (20, 13), ``u_snap0`` (new)
   * - 42
     - pass
     - 0
     - (15, 12), ``u_hist6`` and ``u_hist7``; (20, 12), ``u_snap0`` (new)
   * - 45
     - pass
     - 0
     - (3, 15), ``u_hist0`` and ``u_hist1`` (new); (7, 11), ``u_hist2`` and ``u_hist3``; (11, 12), ``u_hist4`` and ``u_hist5``; (20, 15), ``u_snap0`` (new)
   * - 46
     - pass
     - 0
     - (11, 15), ``u_hist4`` and ``u_hist5`` (new); (15, 14), ``u_hist6`` and ``u_hist7``
   * - 52
     - pass
     - 0
     - (7, 12), ``u_hist2`` and ``u_hist3`` (new); (11, 11), ``u_hist4`` and ``u_hist5``; (21, 11), ``u_snap1``
   * - 91
     - pass
     - 0
     - (21, 9), ``u_snap3`` (new)
   * - 92
     - pass
     - 0
     - (3, 13), ``u_hist0`` and ``u_hist1`` (new); (7, 11), ``u_hist2`` and ``u_hist3``; (11, 11), ``u_hist4`` and ``u_hist5``
   * - 104
     - pass
     - 0
     - (11, 11), ``u_hist4`` and ``u_hist5``; (15, 13), ``u_hist6`` and ``u_hist7``
   * - 124
     - pass
     - 0
     - (7, 14), ``u_hist2`` and ``u_hist3`` (new); (20, 14), ``u_snap0``
   * - 139
     - pass
     - 0
     - (11, 11), ``u_hist4`` and ``u_hist5``; (20, 7), ``u_snap2`` (new); (20, 11), ``u_snap0``
   * - 171
     - pass
     - 0
     - (7, 11), ``u_hist2`` and ``u_hist3``; (15, 14), ``u_hist6`` and ``u_hist7``; (20, 9), ``u_snap2`` (new); (20, 15), ``u_snap0``
   * - 203
     - pass
     - 0
     - (11, 13), ``u_hist4`` and ``u_hist5``; (20, 8), ``u_snap2`` (new); (21, 11), ``u_snap1``
   * - 244
     - pass
     - 0
     - (15, 11), ``u_hist6`` and ``u_hist7``; (20, 6), ``u_snap2``; (20, 11), ``u_snap0``; (21, 12), ``u_snap1`` (new)
   * - 312
     - pass
     - 0
     - (20, 6), ``u_snap2``; (21, 15), ``u_snap1`` (new)

After seeds 0 to 219 the deck had judged 36 of the 40 pin-edge windows of
release 2.1, as many as on release 1.1's layout with the same seeds. The
same method then ran with the seeds 220 to 318, of which 97 were stopped
before the deck, and seeds 244 and 312 ran the whole deck and passed. They
are the last two rows of the table. The deck has now judged 38 of the 40
pin-edge windows of release 2.1, all without a marker beyond a stock block,
and at least one window on every macro's edge. The runs of seeds 319 to 324
were stopped before their draw was read, and their folders removed.

The two windows left are the ones that release 1.1's 887 seeds never drew,
(20, 10) of ``u_snap2`` and (21, 10) of ``u_snap3``, at the upper ends of
the snapshot macros. No draw of the 319 seeds on release 2.1 took either.
The diagnostic ``scripts/sram_pin_gaps.py`` read the release 2.1 DEF and
found "0 gaps under 40 nm at the stripe ends, 0 pins narrower than 44 nm",
which covers the two windows from the DEF only (``runs/release_2_1.rst``).
