Sizing the kernel span
======================

The first synthesis of the complete RTL was run at each kernel span that the
area could favour, with the synthesis script of the flow at the SS corner
(LVT first, RVT and SLVT allowed), registers kept, and the functional SDC.
The plan asks for about 82,000 placed cells.

.. list-table::
   :header-rows: 1

   * - KERNEL_SPAN
     - Cells
     - Registers
     - Area incl. macros (um2)
     - Worst slack, synthesis estimate (ps)
   * - 3
     - 87,742
     - 12,968
     - 20,250
     - -376
   * - 4
     - 98,886
     - 14,782
     - 21,968
     - -381
   * - 5
     - 111,620
     - 16,416
     - 23,782
     - -1,339

The span of 3 comes nearest the plan and was chosen. Placement adds about
9,000 instances (taps, port buffers and repair), so the placed design holds
96,965 instances, 15% above the plan. No value in the range comes closer.
The run at 5 still carried the first statistics RTL, whose moment sums set
the worst slack. The reference model reaches no symbol error after
convergence on the workload channel at a span of 3.

At 3 the synthesized cells take 11,995 um2 and the macros 8,427 um2, so 62%
gives a core of 222.264 by 148.230 um. That is narrower than the macro row
plus 8 um, so the two-tier floorplan of the specification was built and
frozen in the flow settings.
