Run place-1: first full-size placement
======================================

The first synthesis of the whole RTL, at commit e643b18 with ``HAZARD_ENTRIES`` = 16, gave 89,731
cells against the planned 50,000, so ``HAZARD_ENTRIES`` was set to 8, the size nearest the plan
(commit b222cfc), and the planned size was corrected in Kochab-PWC plan. The RTL then at commit aa54056
was taken through synthesis, the floorplan, the power grid, scan insertion and detailed placement with
``make place place-timing`` (variant ``base``, 8 threads, 52 minutes).

Synthesis gave 102,007 cells with the twelve macros, of which 21,636 are flip-flops and 120 clock gates.
The storage that the plan asks for sets the count: eight request places, four return slots, four
write-back entries and eight response entries of 512 data bits, each with its check bits, in every
lane, and the state flip-flops of all 512 lines. The rise from 89,731 came with the debugging commits
between e643b18 and aa54056, not from the table.

Placed timing at the slow corner missed by far. From ``place_timing_func.log``::

  u_data_path.lane[2].slice.data_0.macro/wd_in[86] (fakeram_256x128)  832.09 1398.35 -566.26 (VIOLATED)
  u_data_path.check_0.macro/wd_in[41] (fakeram_256x64)  832.09 1398.23 -566.14 (VIOLATED)
  worst slack max -566.3
  tns max -2639029.8

The worst path starts at ``u_tag_pipe.hazard_alloc_line`` and runs through the stage-T decision logic
(tag compare, miss and resource checks) into the return-slot index and the error-injection enable,
which select the write data of every data and check macro. The write source does not need the
compare: a slot write comes only from a fill or a tag pass, whose slot is registered, and injection
flips matter only on a write. Commit 396d1fb takes both from registers. Run place-2 measures the
result.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
   * - Cells at synthesis
     - 102,007
   * - Cells placed (taps and repair buffers included)
     - 118,802
   * - Core
     - 342.0 x 170.6 um, 52.1% at synthesis, 57.0% placed
   * - SLVT share
     - 16.7% at synthesis, 9.3% placed
   * - Setup WNS, func, slow / fast
     - -566.3 / -127.5 ps
   * - Setup TNS, func, slow
     - -2,639 ns
   * - Hold WNS, func, slow / fast (ideal clocks)
     - -9.8 / -9.7 ps
   * - Shift mode
     - setup +5,229 ps, hold +6.7 ps

Not run: clock tree, routing, extraction and every later step.
