Release 1.2 function runs
=========================

Release 1.2 changes the histogram record's store rule so that a store keeps
three quarters of the history instead of half (the Histogram record section
of the Witherod-BMRX specification). This record gives the runs that judged
the function of release 1.2 on its RTL: the case generation, the bench,
coverage and mutants, and a run of release 1.1's RTL on the new case. The
layout, gate-level simulation, equivalence and the whole sign-off of release
1.2 are not part of it and were not run here.

Sources and cases
-----------------

``make record-decay-source`` built ``build/record_decay/source/`` and
``build/record_decay/design.json``. It first ran from a make file that
includes ``flow/bmrx/config.mk`` and ``eco/record_decay/source.mk`` alone,
before the root ``Makefile`` included the latter. Both patches of the change
applied without offset, and the target took 19 s. The generator printed its
check of the new case:

.. code-block:: text

   checked record_decay: the rules differ for ONU 50 in burst 3 after 2 stores in 72 words, burst 4 after 3 stores in 131 words, and 8 corners and both paths show
   wrote record_decay lane_words=8944 events=25 words=8512 cut_markers=0 barriers=0
   wrote 13 cases to build/record_decay/source/tests/cases

A second run found nothing to do. After later edits of the model files the
target ran again and wrote the same cases and testbench byte for byte, and
``make record-decay-source`` with the root ``Makefile`` then found nothing to
do.

The release 1.1 cases stay as they were. ``python3 model/make_cases.py``
without options, in a copy of ``model/`` with an empty ``tests/cases/``,
wrote the same 36 files and ``cases.txt`` as ``tests/cases/`` byte for byte
and printed the same lines as the generator of release 1.1. ``python3
model/make_cases.py --output DIR`` gave the same files. ``python3
model/check_model.py`` ended with ``MODEL CHECK PASS``.

Under the new rule, the expected streams of ``back_to_back``,
``config_race``, ``map_errors``, ``phases``, ``resets``, ``saturation`` and
``stats`` differ from release 1.1's, and those of the other five cases do
not.

The generator's own check was seen to fail once. In a copy of ``model/`` in
which the last two bursts of ``record_decay`` were replaced by one burst of
ONU 7, ``make_cases.py --rule three_quarters`` stopped with exit code 1:

.. code-block:: text

   ValueError: record_decay: no burst of ONU 50 after two stores differs under the two rules

In another copy, without the second store, it stopped at the corner check:

.. code-block:: text

   ValueError: record_decay: no store meets old count 255 with live count 0

The model's own corner check failed as well on a copy of the model whose sum
drops the inner clamp and wraps at 9 bits:

.. code-block:: text

   FAIL half rule takes old count 0 and live count 2048 to 0, expected 255
   FAIL three_quarters rule takes old count 0 and live count 2048 to 0, expected 255
   FAIL half rule takes old count 255 and live count 65535 to 126, expected 255
   FAIL three_quarters rule takes old count 255 and live count 65535 to 190, expected 255

Bench, coverage and mutants
---------------------------

.. code-block:: sh

   taskset -c 8-11 signoff run signoff/bmrx_record_decay.toml --only lock,design,bench,coverage,mutants --out build/record_decay/signoff_function -j 4

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        18 of 18 items passed, 48 s
   PASS  coverage     3 of 3 items passed, 57 s
           note: 34 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 299 s
   SIGNOFF PARTIAL bmrx_record_decay (not signed off): 5 passed; not run: ...

All twelve runs passed, ``stats:record_decay`` among them. Its figures
against those of release 1.1's clean sign-off run (Sign-off from a clean
checkout) are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, clean sign-off run
     - Release 1.2, this run
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - coverage, lines and branches
     - 99.2%, 97.9%
     - 99.15% (700 of 706), 98.63% (288 of 292)
   * - longest bench run (cycles)
     - 11,516
     - 12,316, ``stats:record_decay``
   * - RTL simulation of all runs (s)
     - 0.88
     - 0.76

The bars are 90% of lines and branches, and 85% of 30 and 70% of 20 control
mutants. The mutants check proved one more mutant equivalent and replaced it.

Three mutants survived, all in the burst controller, which release 1.2 does
not change. They are the three that the section Mutants that no case can
catch of Test cases argues.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 15
     - all
     - ``u_burst.skid_word[22]`` stuck at 1
   * - 93
     - control
     - ``set_preamble_words == 16'd0`` stuck at 0, in the logic of
       ``u_burst.live_reached``
   * - 103
     - control
     - the constant of ``header_known = 1'b1`` inverted

No mutant of this draw lies in the record's store logic.

Another draw
~~~~~~~~~~~~

A second draw of mutants (``--seed 1``) ran on release 1.2 and on release
1.1 to see the new store logic under mutation.

.. code-block:: sh

   taskset -c 8-11 signoff run signoff/bmrx_record_decay.toml --only mutants --seed 1 --out build/record_decay/signoff_mutants_seed1 -j 4
   taskset -c 8-11 signoff run signoff/bmrx.toml --only mutants --seed 1 --out build/record_decay_check_seed1 -j 4

Both failed the bar of all mutants with 25 of 30 (83.3%), and both caught 18
of 20 in control logic. Mutant 32 of the release 1.2 draw inverts a bit of
``store_record``, the output of the new store logic, and the bench caught it.
The seven survivors are the same in both releases, so release 1.2 adds none.
They lie in logic that release 1.2 does not change, and that run added no
test for them. The section Cases for the survivors gives the tests added
since and both draws run again.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Draw
     - Change
   * - 0
     - all
     - ``&level_top[3:0]`` stuck at 1, in the logic of
       ``u_slice4.u_slicer.level_below``
   * - 8
     - all
     - the reset of ``u_align.g_lane[1].u_pointer_sync`` stuck inactive
   * - 11
     - all
     - ``u_lane1.u_core_reset_sync.first_stage`` stuck at 1
   * - 17
     - all
     - ``~reached[1]`` stuck at 1, in the logic of
       ``u_slice6.u_slicer.decided``
   * - 20
     - all
     - bit 1 of ``top_cap`` of threshold 0 stuck at 1 in
       ``u_slice1.u_slicer.threshold_caps``
   * - 96
     - control
     - ``u_align.stage0_first`` stuck at 0 in the logic of ``u_align.tail``
   * - 106
     - control
     - ``u_burst.store_cancel`` stuck at 0

Release 1.1 RTL on the new case
-------------------------------

Release 1.1's RTL ran once on release 1.2's bench with the ``record_decay``
case alone. The folder ``build/record_decay_check/`` held a copy of
``build/record_decay/source/`` with ``rtl/`` of the repository in place of
the patched one, its design description from
``scripts/record_decay_design.py`` with the runs cut to ``+test=record_decay``,
and a configuration that includes ``signoff/bmrx.limits.toml`` and names
that description and the SRAM macro.

.. code-block:: sh

   python3 scripts/record_decay_design.py --source build/record_decay_check/source --output build/record_decay_check/design.json
   taskset -c 8-11 signoff run build/record_decay_check/release_1_1.toml --only design,bench --out build/record_decay_check/signoff_bench -j 4

It failed as it should:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   FAIL  bench        0 of 1 items passed, 24 s
           fail run/test=record_decay: BENCH FAIL: record_decay: mismatch at expected event 8226 word: onu 50 start 0 end 0 symbols 05d59 reliability d9a9abbd6, seen valid 1 onu 50 start 0 end 0 symbols 05d59 reliability e9a9abbd6 at cycle 8681, differing: reliability, ...
   SIGNOFF FAIL release_1_1 (not signed off): 1 passed; failed: bench; ...

The bench log gives the state at the stop:

.. code-block:: text

   [6276.0 ns] state: pass 1 of 1, cycle 8681, lane words 8640/8640/8640 of 8944, event 23 of 25, expected event 8226 of 8512

Expected event 8,226 is word index 34 of burst 3, the first line at which
the two rules differ in the model. The block sent the line that the model
gives with release 1.1's rule.

Cases for the survivors
-----------------------

Release 1.2's bench gained three cases for five of the seven survivors of
the second draw. The section Cases for logic that the other cases leave
unseen of Test cases describes them. The generator writes them only with
``--rule three_quarters``, and the bench adds them to three runs, so it keeps
its twelve runs.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What catches it now
   * - 0
     - ``level_below`` of slice 4 never set
     - ``slicer_ends`` in ``saturation:slicer_ends``, at expected event 0
   * - 8
     - no lane reset of lane 1's pointer synchronizer
     - no case. Argued in the section Mutants that no case can catch of
       Test cases, not proved
   * - 11
     - no core reset of lane 1's write side
     - no case, left open (below)
   * - 17
     - ``decided[0]`` set with only threshold 1 reached in slice 6
     - ``slicer_ends``, at expected event 128
   * - 20
     - bit 1 of threshold 0's top cap set in slice 1
     - ``slicer_ends``, at expected event 60
   * - 96
     - the previous word kept on the first word after alignment
     - ``aligned_start`` in ``back_to_back:aligned_start``, at expected
       event 100
   * - 106
     - a waiting store never cancelled
     - ``store_cancel`` in ``config_race:store_cancel``, at expected event 960

Each new case first ran alone on the mutant bench that the first seed-1 run
had built, once with no mutant and once with each of the seven. With no
mutant all three passed, also at the lane phases of seeds 1 to 6.
``slicer_ends`` failed with mutants 0, 17 and 20, ``aligned_start`` with 96
and ``store_cancel`` with 106, and every other pairing passed. A first
version of ``slicer_ends`` with its thresholds in order at 320, 330 and 340
did not catch mutant 20. The raised reliability of threshold 0 then lost the
minimum to threshold 1's equal one, so the fault shows only with threshold 0
above the others. ``store_cancel`` failed with mutant 106 at the lane phases
of seeds 1 to 8 and at four phase sets of its own, always after the clear
due 4 or 5 lane words after the start.

``make record-decay-source`` then ran again. Both patches applied without
offset, and the generator printed its checks of the new cases:

.. code-block:: text

   checked slicer_ends: unsaturated below from line 0, top cap bit 1 from line 60, threshold 1 alone from line 128
   checked store_cancel: store after clear from line 320
   checked aligned_start: tail kept from line 100
   wrote 16 cases to build/record_decay/source/tests/cases

``python3 model/make_cases.py`` without options, in a copy of ``model/``,
again wrote the same 36 files and ``cases.txt`` as ``tests/cases/`` byte for
byte, and so did ``--output DIR``. ``python3 model/check_model.py`` ended
with ``MODEL CHECK PASS``. The check of the new cases was seen to fail once.
In a copy of ``model/`` whose ``slicer_ends`` had the thresholds 320, 330
and 340, ``make_cases.py --rule three_quarters`` stopped with exit code 1:

.. code-block:: text

   ValueError: slicer_ends: bit 1 of threshold 0's reliability set in output 1 above the range leaves the stream as it is

The three runs that took a case grew from 2,291 to 3,004 cycles
(``back_to_back:aligned_start``), from 3,239 to 5,060
(``config_race:store_cancel``) and from 2,346 to 3,283
(``saturation:slicer_ends``). The longest run is still
``stats:record_decay`` at 12,316 cycles.

Both draws again
~~~~~~~~~~~~~~~~

.. code-block:: sh

   taskset -c 8-11 signoff run signoff/bmrx_record_decay.toml --only lock,design,bench,mutants --seed 1 --out build/record_decay/signoff_mutants_seed1 -j 4
   taskset -c 8-11 signoff run signoff/bmrx_record_decay.toml --only lock,design,bench,coverage,mutants --out build/record_decay/signoff_function_cases -j 4

Both ended ``SIGNOFF PARTIAL`` with every check that they ran passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second draw (``--seed 1``)
     - Default draw
   * - mutants, all
     - 28 of 30 (93.3%), was 25 of 30
     - 29 of 30 (96.7%), as before
   * - mutants, control
     - 20 of 20, was 18 of 20
     - 18 of 20, as before
   * - survivors
     - 8 and 11
     - 15, 93 and 103, the three that Test cases argues
   * - coverage, lines and branches
     - not run
     - 99.43% (702 of 706), 99.15% before, and 99.32% (290 of 292), 98.63%
       before
   * - bench, RTL simulation of all runs (s)
     - 0.88
     - 0.78
   * - mutants check (s)
     - 241
     - 272

The second draw kept its mutants, and only the verdicts of 0, 17, 20, 96 and
106 changed, from survived to caught. The runs that caught them and the
expected events where they stopped are those of the table above.

Mutant 11 stays open. It keeps the core reset from clearing lane 1's write
side, which shows at the ports when valid rises in the ignore period after a
core reset. Lane 1 then writes the words and holds a flagged head at the
next rise. The model clears a lane's write side only for the lane's own
reset, so it cannot give the expected stream of such a case. In a copy of
``model/`` whose core reset also cleared the write sides, ``make_cases.py``
stopped at ``resets`` with ``lane 0 pointer reset reaches a running read
side at cycle 347``, because the model's lane simulation has no pointer copy
across a zeroed write pointer. A case for this mutant needs both changes in
the model first.
