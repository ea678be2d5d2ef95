Release 2.2 ECO
===============

Release 2.2 adds parameter 5, ``TRACK_HOLD``, to release 2.1 as a
metal-only change on release 2.1's routed ECO database. Every cell stays
where it is, filler included, and the wiring from V4 to M9 stays as release
2.1 has it, so the change would respin only the masks from M1 to M4 with
their vias. The function is in the specification's section "Track hold", the
RTL change in ``eco/track_hold/rtl.patch`` and the layout change in
``flow/bmrx/track_hold.tcl`` with its plan ``scripts/track_hold_plan.py``.

How it is built
---------------

``make track-hold-signoff``, which ``make signoff`` runs after release 2.1,
does these steps.

.. list-table::
   :header-rows: 1

   * - Step
     - What it does
   * - ``track-hold-source``
     - copies the RTL, the bench, the model and the cases and applies the
       patches of ``eco/track_hold/`` in name order: the cases, the model
       option and the RTL
   * - ``track-hold-plan``
     - reads release 2.1's ECO netlist and DEF, finds the cuts, the taps,
       the spares and the clock leaves, and writes the router's edits with
       each cut pin's stub. It fails when its tables differ from the
       committed ``eco/track_hold/spares.tsv`` and ``eco/track_hold/pins.tsv``
   * - ``track-hold``
     - edits release 2.1's routed database, routes the new branches and
       writes the 2.2 database, DEF, netlist and GDS
   * - ``track-hold-nets``
     - compares the DEFs of release 2.1 and release 2.2 and fails when the
       nets differ from the committed ``eco/track_hold/nets.tsv``
   * - ``track-hold-frozen``
     - runs the sign-off's frozen check on the trial layout
   * - sign-off
     - ``signoff run signoff/bmrx_track_hold.toml``, with the synthesis of
       the patched RTL as ``files.synth``
   * - ``track-hold-checks``, ``track-hold-views``
     - the project's own checks, the lane report, the hand-off views, the
       pin and spare tables, the abstract check and the picture of the 2.2
       layout

The plan
--------

The plan finds nets by their logic function. It simulates release 2.1's
ECO netlist on 2,048 random values of every register output, once with the
core reset held off and once with it free, and a tap must give the signal's
value in both. A pin is found by its place in the cone of a named register.
Three pins are cut.

.. list-table::
   :header-rows: 1

   * - Cut pin
     - Found as
     - Now on
   * - ``_106616_/A``, an inverter
     - the net of the parameter case's default branch, argument bits 15 to
       10 not all zero, in the cones of ``set_min_level_count``, whose driver
       is this inverter
     - the number 4 decode, inverted, so the inverter gives number 4 alone
   * - ``_132619_/A1``, an AO21
     - the gate of the ``SET_PARAM`` header check, numbers 0 to 4, in the
       cone of ``in_packet``, with bit 8 on A1 and bit 9 on A2
     - bit 9's net, which makes the gate numbers 0 to 5
   * - ``_147308_/B``, an AO21
     - the pin of the D driver of the hub's ``burst_word_tags[2]`` that
       follows ``tag_burst_word``
     - the AO22 of the hub gate

The header gate's new function was checked on the random values before the
plan went on. The enable of ``set_min_level_count`` and
``set_track_hold`` is ``run_set_param``, which the plan takes by structure
as the net that the default branch's gates share, since it is 1 in too few
random values to be found by them.

The logic uses four spare groups, each the group nearest the cells that it
serves. The table of used spares is ``eco/track_hold/spares.tsv``.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells used
     - Function
   * - ``spare_10_0``
     - both NAND2, both NOR2
     - the decode of argument bits 9 to 15 for numbers 4 and 5
   * - ``spare_9_1``
     - the flop, both NAND2, both NOR2, the AOI21, one inverter, the buffer
     - the set register ``set_track_hold`` with its hold and core reset, the
       number 5 write enable's bit 8 term, the number 4 decode into the
       default branch's inverter, and the buffer that drives the set
       register to the burst copy
   * - ``spare_8_1``
     - both NOR2, the buffer
     - the number 4 decode, the number 5 write enable, and the buffer that
       drives ``tag_preamble`` to the hub
   * - ``spare_5_2``
     - the flop, both NAND2, one NOR2, the AOI21, one inverter, the AO22
     - the burst copy ``track_hold`` with its hold, the two NAND2 as
       inverters with one input left on the tie, and the hub gate

The decode compares all 8 bits of numbers 4 and 5. The set register's D is
``NOR2(AOI21(write, data, NOR2(write, QN)), reset)``, and the burst copy's D
is ``INV(AOI21(swap, set, NOR2(swap, QN)))``, with no reset. The hub gate is
``AO22(tag, QN, tag, tag_preamble)``, where ``tag`` is the enabled burst word
tag that the AO21 took before.

Taps and cuts on the wiring
---------------------------

For each tap the plan takes, of the nets that carry the signal, the one whose
wiring on M1 to M4 lies nearest the new pin. The table of changed pins is
``eco/track_hold/pins.tsv``. The wiring of each cut pin's net is read in
release 2.1's DEF, and the stub from the pin to the first branch or other
pin is taken off, statement by statement. The plan stops if a stub reaches
V4 or above. A pin that its net passes over loses only its via, and a tie
net left with its tie cell alone loses its wiring.

.. list-table::
   :header-rows: 1

   * - Net
     - Stub taken off
   * - ``_023870_`` at ``_106616_/A``
     - VIA12, 1.48 um of M2, VIA23
   * - ``_061663_`` at ``_147308_/B``
     - VIA12, the M2 patch, VIA23, 45 nm of M3, VIA34, under an M4 branch
       point
   * - ``net24375`` at ``_132619_/A1``
     - the via of the pin, which the net's M2 passes over
   * - the tie nets of the four groups
     - the stub of each used input, on M1 to M3

The table of nets ``eco/track_hold/nets.tsv`` gives, for each of the 47
new and changed nets, the pins that it gained and lost and the wiring added
and taken off by layer. No net gained or lost wiring from V4 up. The new
nets lie on M1 to M4, and the longest are the two that run from the burst
controller to the hub, the set register's 104.4 um and ``tag_preamble``'s
83.1 um, each driven by its group's BUFx4.

The clock leaves
----------------

The plan takes each flop's leaf among the ungated ``core_clk`` leaves within
10 um of it, never one below the BUFx4 that drives the ``cfg_ready`` and
configuration input clock buffers, by the mean arrival of the leaf's sinks
nearest the mean of all sinks, then by the strongest driver.

.. list-table::
   :header-rows: 1

   * - Flop
     - Leaf and driver
     - Mean arrival of the leaf's sinks (SS, release 2.1)
   * - ``spare_9_1_flop0``, the set register
     - ``clknet_leaf_105``, a BUFx8 with 29 loads, below ``clkbuf_4_16``
     - 308.5 ps, against 312.5 ps for all sinks
   * - ``spare_5_2_flop0``, the burst copy
     - ``clknet_leaf_20``, a BUFx12 with 24 loads, below ``clkbuf_4_2``
     - 318.5 ps

The router stage times both leaves before detailed routing, on the wires of
global routing at SS. Those estimates put every ``core_clk`` pin about 12 ps
later after the session than before it, so only the change of a leaf's own
sinks against that shift was read: none on ``clknet_leaf_105`` and about 7 ps
on ``clknet_leaf_20``, whose estimate routes its whole net on M2 to M4. The
port registers stayed within 34.0 ps of the mean on those estimates. The
project's clock check on the routed 2.2 layout then gave the figures below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``core_clk`` skew, SS and FF (``make checks``)
     - 53.2 ps, 34.8 ps
     - 53.2 ps, 34.8 ps
   * - ``core_clk`` insertion, SS and FF (``make checks``)
     - 356.1 ps, 216.3 ps
     - 356.1 ps, 216.3 ps
   * - Mean arrival of the ``core_clk`` pins, SS
     - 290.68 ps over 11,905 pins
     - 290.69 ps over 11,907 pins
   * - Port registers against the mean arrival (sign-off clocks)
     - 31.8 ps, limit 36.2 ps
     - 31.8 ps
   * - Arrival of the new sinks, early and late, SS
     - none
     - 268.2 and 310.1 ps (set register), 276.8 and 319.3 ps (burst copy)

Timing
------

The worst paths of the block are release 2.1's and kept their slack. On the
endpoints that the change reaches, the slack moved as follows, at SS for
setup and FF for hold, read with the sign-off extraction of each layout.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 2.1 setup, hold
     - Release 2.2 setup, hold
   * - ``set_min_level_count[*]`` D, through the number 4 decode
     - +153.7 ps, +41.2 ps
     - +33.9 ps, +41.2 ps
   * - ``in_packet`` D, through the header check
     - not read
     - +126.0 ps, +63.5 ps
   * - the hub's ``burst_word_tags[2]`` D, through the hub gate
     - +223.4 ps, +50.6 ps
     - +175.7 ps, +45.9 ps
   * - ``spare_9_1_flop0`` D, the set register
     - (a spare)
     - +150.6 ps, +31.9 ps
   * - ``spare_5_2_flop0`` D, the burst copy
     - (a spare)
     - +223.7 ps, +27.9 ps

The number 4 decode runs through three groups and lost 120 ps of the
``set_min_level_count`` paths' margin, which is the least that the change
leaves.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 2.1
     - Release 2.2
   * - Setup, func SS and shift SS
     - +6.5 ps, +115.8 ps
     - +6.5 ps, +115.8 ps
   * - Hold, shift FF and func FF
     - +5.7 ps, +10.5 ps
     - +5.7 ps, +10.5 ps
   * - Workload power, SRAM, the rest
     - 80.72, 37.58, 43.14 mW
     - 80.73, 37.58, 43.15 mW
   * - Cells added, removed, moved, resized
     - (start)
     - 0, 0, 0, 0
   * - Nets rerouted
     - (start)
     - 47 of at most 100
   * - Frozen layers V4 to M9, ports, pins, pin order, outline, placement,
       base layers, clock tree
     - (start)
     - 18 of 18 items unchanged, the two new sinks excepted

Failed attempts
---------------

Each row is a trial of the router stage or of the plan on the same start,
with what it showed and what the next trial changed.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it showed
     - Change
   * - Taps by random values with the reset held off
     - ``run_set_param`` is 1 in none of 2,048 values, so it matched the
       held reset. Of three groups of nets that matched ``swap``, the plan
       took one that the reset gates.
     - A tap must give the same value with the reset free, and
       ``run_set_param`` is taken by structure.
   * - Stubs from the DEF's ``NEW`` lines alone
     - The first statement of each net, on its ``+ ROUTED`` line, was left
       out, and a wire that passes over a pin counted as reaching it.
     - Both read. A pin is reached only through a via on its M1 shape.
   * - Changed nets held to M2 to M4
     - The incremental session took the wires off every net whose pins
       changed, and the router routed the taps again on M2 to M4. Ten nets
       lost their shapes on M5 to M7.
     - The stage writes each changed net's wiring back after the session.
   * - Other nets held by dont_touch alone
     - The router moved five neighbours to make way, one of them on M5 and
       M6.
     - The other nets' wiring is fixed as well.
   * - Changed nets' wiring fixed whole
     - The router added no branch to them, nine opens, and a fixed tie net
       shut the AO22's pin B2 from access.
     - Only the wiring above M4 is fixed, and not on the tie nets.
   * - Layers asked of the new nets alone
     - Three taps joined their net's M5 and M6 wiring through new V4 and V5
       vias, 4 to 7 shapes each.
     - Obstructions over the whole die on V4 to M9 while the router works.
   * - Tie nets left with their tie cell alone
     - A via and a dead end of M2 at each of two tie cells, two minimum area
       markers.
     - Such a net loses all its wiring.
   * - Hold flags given back to every net
     - The 102 tie nets of the spare groups lost their dont_touch flag, and
       the spare check failed.
     - The stage clears only the flags that it set.
   * - Floorplan check on the 2.2 DEF
     - 89.9% utilization, since the DEF holds the fill.
     - The stage writes a view without fill for the check.

Runs in the working tree
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - frozen check of the trial layout (``--only frozen``)
     - PASS, 18 of 18 items, 47 nets rerouted
   * - whole sign-off with the patched bench, commit 8f24459 and the cases
       of the patch
     - SIGNOFF PASS, 30 checks, ``--record`` renewed ``runs/signoff.csv``
   * - an earlier whole sign-off, whose patched copy predated the cases
     - 29 checks passed. The five planted faults changed no bench item,
       since that copy's bench ran only release 2.1's cases, and the record
       had no figures for the configuration. Both were put right by the run
       above.
   * - ``make checks``, ``make check-spares``, ``make check-floorplan`` on
       the view without fill, ``make scan-check``, ``make reset-x-check`` on
       the patched RTL
     - all pass. The scan trace names ``spare_5_2_flop0`` and
       ``spare_9_1_flop0`` as plain flops on no chain
   * - ``make equivalence`` of the ECO netlist with the patched RTL
     - EQUIVALENT in 77 s with the flops' register names. Without them the
       checker worked 25 minutes with no answer and was stopped.
   * - ``make track-hold-views``
     - the lane report, the hand-off views with their read-back, the pin and
       spare tables, the abstract (0 differences against release 1.2's) and
       the picture

Sign-off from a clean checkout
------------------------------

``make signoff`` ran once in a fresh clone of commit a79db06, with an empty
``build/``, and ended with exit 0 after 1 hour 37 minutes on eight cores of
this machine, while CI and DRC seeds used the others. It built release 2.1
and signed it as before, then release 2.2.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 2.1
     - Release 2.2
   * - Layout
     - ECO DEF SHA-256 ``a221b28605b3``, as release 2.1's clean run
     - DEF SHA-256 ``c66d115110aa``, as the working tree's
   * - Whole sign-off
     - SIGNOFF PASS, 29 checks, the record compared (18 figures), 7 of 7
       planted faults
     - SIGNOFF PASS, 30 checks, the record compared (18 figures), 5 of 5
       planted faults, frozen 18 of 18 items
   * - Frozen check of the trial layout
     - (no change)
     - PASS, 18 of 18 items
   * - Clocks and lane capture (``make checks``)
     - 30 passed
     - 30 passed
   * - Utilization and SLVT (``make checks``)
     - 3 passed, 67.9%, SLVT 25.0%
     - 3 passed, 67.9%, SLVT 25.0%
   * - Spares (``make check-spares``)
     - 6 passed
     - 7 passed, 22 listed spares used
   * - Floorplan and scan on the placed layout, or the view without fill
     - 53 passed
     - 53 passed
   * - Scan shift through the netlist
     - PASS, 11 chains
     - PASS, 11 chains, the two used flops on none
   * - Four-state reset run
     - 7 outputs known, the decision stream idle
     - the same, on the patched RTL
   * - Skid entry and store window proofs
     - proved by k-induction
     - not run on the patched RTL, whose burst controller adds two
       registers beside the proved window
   * - Equivalence of the netlist with its RTL
     - EQUIVALENT
     - EQUIVALENT, the patched RTL
   * - Abstract against release 1.2's
     - PASS
     - PASS, 0 differences in the outline and 191 pins
   * - Nets table and plan tables
     - (none)
     - equal to the committed tables

The sign-off's RTL check notes, on both layouts, that about 210 of 38,370
compare points rest on 20,000 random cycles rather than a proof. The run
left the pictures and the pin and spare tables as committed, and rewrote
the commit lines of the two lane reports. The 2.2 lane report named the tree
dirty, because the 2.1 report written just before it had changed the
checkout. It was written again in the same checkout, with the 2.1 report set
aside, from the same layout and extraction, and now names commit a79db06,
as the 2.1 report does. Both are committed from that checkout.

Release run
-----------

``signoff run signoff/bmrx_track_hold.toml --release`` on the layout of that
clean run gave SIGNOFF PASS with 30 checks, the record compared, in 1,391 s
on eight cores. Its first attempt ended with errors in the ``sdc`` and
``exceptions`` checks when the machine's disk ran full, and ran again whole
once space was freed.

CI
--

``.ci/run`` passed all 22 steps in a fresh clone of commit a79db06 with an
empty ``HOME``, in 2,046 s on seven cores while the clean run used the other
eight. The release 2.2 steps took 30 s (patched bench), 123 s (the clock
report that the plan reads, the plan, the change and the nets table) and
107 s (frozen check). The run took longer than the 1,086 to 1,350 s of
release 2.1's CI runs, which ran beside less work.

DRC windows of the change
-------------------------

The sign-off's DRC deck judges a draw of 74 of the die's 368 windows of
about 10 um, by seed. ``scripts/eco_windows.py`` finds the 24 windows that
hold wiring or a via that the 2.2 DEF has and release 2.1's lacks, and
which of them a run's window files cover. The command
``signoff run signoff/bmrx_track_hold.toml --only drc --seed N -j 2`` ran
on the 2.2 layout with one seed after another. A run whose draw held no
window of the change that was not judged already, or claimed by a run still
going, was stopped once its draw was written, before the deck.

The windows are given as (column, row) of the grid, column 0 at the west
edge and row 0 at the south edge. (17, 10) holds the header check's pin in
the burst controller's north part, (11, 4) to (13, 5) the hub gate and the
burst copy, and the rest the decode, the set register and the two long nets
between them.

.. list-table::
   :header-rows: 1

   * - Seed
     - Windows of the change in its draw
     - First judged by this seed
     - Deck
   * - 0 (the working-tree sign-off)
     - (11, 4), (12, 3), (12, 4), (12, 5), (13, 3), (14, 4), (15, 3), (17, 3), (17, 4)
     - all nine
     - pass
   * - 1
     - (11, 5), (13, 4), (14, 3), (14, 4), (18, 3), (19, 2), (20, 1)
     - (11, 5), (14, 3), (20, 1)
     - pass
   * - 2
     - (12, 4), (12, 5), (15, 3), (15, 4), (20, 1)
     - (20, 1)
     - pass
   * - 3
     - (12, 3), (12, 5), (13, 3), (13, 4), (15, 4), (16, 4), (17, 4), (18, 3), (19, 2)
     - (13, 4), (15, 4), (16, 4), (18, 3), (19, 2)
     - pass
   * - 5
     - (12, 5), (18, 3), (19, 2), (19, 3)
     - (19, 3)
     - pass
   * - 6
     - (11, 4), (12, 3), (12, 4), (12, 5), (14, 3), (16, 3), (17, 10), (19, 3)
     - (16, 3), (17, 10)
     - pass
   * - 7
     - (12, 3), (12, 4), (13, 4), (15, 3), (15, 4), (16, 3)
     - (16, 3)
     - pass
   * - 8
     - (12, 5), (13, 4), (15, 3), (16, 3), (16, 4), (17, 3), (21, 1), (21, 2)
     - (21, 1), (21, 2)
     - pass
   * - 9
     - (12, 3), (13, 4), (15, 4), (20, 2)
     - (20, 2)
     - pass
   * - 24
     - (11, 5), (14, 4), (15, 3), (15, 4), (17, 3), (17, 4), (17, 10), (19, 1), (19, 2), (21, 1), (21, 2)
     - (19, 1)
     - pass

Seeds 4 and 10 to 35, but for 24, drew no window of the change that was
not judged or claimed, and were stopped before the deck. Seed 6 and 7 both
ran the deck for (16, 3), since 7 was decided before 6's claim was saved.

All 24 windows that hold new wiring of the change were judged, by the
sign-off run's seed 0 and nine more seeds, and every deck passed with no
marker beyond a stock block. A full disk of the machine ended the runs of
the seeds after 35 before their draws were written, and ended seed 24's
first deck, so seed 24 ran the deck again alone and passed. Those runs are
not counted. The two SRAM pin-edge windows that no seed of release 2.1 drew
hold no wiring of the change.
