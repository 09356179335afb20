Run ci-2: a clean clone of 39c8e6d
==================================

``bash .ci/run`` ran on a fresh clone of 39c8e6d, with an empty HOME, under ``nice`` beside route-13's
global routing and its repair on 8 threads. It passed in 18 min 51 s, from the clone at 16:09:38 to the
last line at 16:28:29, which is within the 20 minutes that the statement of work aims at::

  ci-function: 229 s
  ci-flow: 1130 s
  ci: function 0, flow 0

The flow part took global placement 399 s. Its new case, a placed copy with every third logic cell
swapped to its SLVT twin (``tests/cases/slvt_bad.tcl``), failed on its own line, as
``test-check-floorplan`` requires. Earlier clean clones took 29 to 37 minutes (run ci-1); the
difference is the machine, since the steps that CI runs are those of ci-1 with one more floorplan check.
