Run ci-1: CI time
=================

``bash .ci/run`` runs two parts side by side. The function part is sign-off's lock, design, bench,
mutants and coverage, then the four-state reset check. The flow part builds synthesis through
placement and then runs the floorplan, kit and scan checks with their failing inputs and ``signoff run
--early``. The flow part decides the wall time. Its checks ran one after another on ``3_place.odb``,
and took nine and a half minutes after detailed placement in the run before (9503edf). The statement
of work aims at 20 minutes; a clean clone of 4b7cf8a passed in 34 min 23 s on a quiet machine.

The chains are stitched at the end of global placement, so the scan shift and its broken copy now
read ``3_3_place_gp.odb`` and run beside resizing and detailed placement (3e10337). The floorplan
check and early still need detailed placement, and start side by side when it ends. On the
global-placement database of the 4b7cf8a run the floorplan check found cells in the macro keep-outs::

  FAIL place31483 inside the keep-out of u_data_path.lane\[3\].slice.data_0.macro
  FAIL 650 cells in keep-outs in all

A trial with early on that database (1bb48da) passed in 29 min 13 s, but sign-off's tap rule judged
only the cells that lie on a row, 110,828 of 111,298 against 111,330 of 111,330 on ``3_place.odb``.
Early therefore stays on the detailed-placement database (e2636bc). The kit check now runs last, so
it also reads the scan shift's netlists (241 files against 233). CI's sign-off run takes ten jobs, so
that the synthesis beside it keeps a core (1bb48da), and ``make ci`` prints each part's time
(732334a). Every check that CI ran before still runs, and all passed.

Times are from the flow's logs and the files' times, in minutes and seconds. The load is the
one-minute load average sampled every 30 s over the run, CI's own jobs included. The machine was
shared with other place-and-route runs throughout.

.. list-table::
   :header-rows: 1

   * - Part
     - 9503edf, before
     - 1bb48da, early on global placement
     - e2636bc, after
   * - Function part
     - 6:44
     - 4:26
     - 5:03
   * - Kit and synthesis
     - 9:24
     - 6:23
     - 7:50
   * - Floorplan
     - 2:26
     - 2:27
     - 2:58
   * - Pin and global placement
     - 16:12
     - 15:35
     - 16:32
   * - Resizing and detailed placement
     - 3:44
     - 4:13
     - 5:15
   * - Scan shift and its broken copy
     - 5:31, after placement
     - 4:21, beside it
     - 4:22, beside it
   * - Early
     - 3:11, after the scan shift
     - 3:49, beside placement
     - 4:15, after placement
   * - From global placement's end to CI's end
     - 13:14
     - 4:48
     - 9:45
   * - Wall time
     - 41:16
     - 29:13
     - 37:05
   * - Mean load, whole run / global placement
     - 13.6 / 15.5
     - 10.3 / 12.8
     - 12.3 / 14.7

After global placement the after run saw a mean load of 14.7 against 8.9, partly from its own
branches, and resizing and detailed placement took 5:15 against 3:44. At the before run's speeds the new order would end about 7 minutes after global
placement rather than 13, and with the step times of the quiet 4b7cf8a run the whole CI would take
about 27 minutes. Both figures are estimates, not runs.

The 20 minutes are not met. Synthesis, floorplan and global placement alone took about 19 and a half
minutes in the quiet run (Yosys 4:34, global placement 11:30), and resizing, detailed placement and early add
about 7 minutes. Closing the gap would take a change to the flow's settings, which the sign-off
layout shares. Not checked in CI any more: the scan shift through resizing and detailed placement,
which only ``make signoff`` shifts now, on the final database.
