Function runs: testbench and mutants
====================================

The testbench has eleven runs (Kochab-PWC design review names the cases each covers). Every run
passes on the RTL at commit 7535771 with the bench at commit 76bc348 under ``signoff run signoff/kochab_pwc.toml --only
lock,design,bench,mutants``, with these figures::

  figures: bench_workload_gbps=54.839 bench_hit_gbps=70.4 bench_evict_requests_per_cycle=0.508 bench_read_hit_latency_cycles=6

The first sign-off bench run against the RTL failed ten of eleven runs. Most failures came from three
causes: write completions carried stale response data, the bench counted a posted partial-write miss as
finished before its memory read, and same-line and same-set ordering in the pipeline broke victim
choice. Each was fixed in the RTL or, for the second, in the specification and the bench. The commit
messages give each fix and the run that showed it.

The mutant check then failed before drawing any mutant: every run failed on the RTL as Yosys reads it.
The bench drove the AXI4-Lite inputs with nonblocking assignments inside a class method, which
Verilator applies after the netlist's logic has been evaluated, so a flat netlist saw them one ``aclk``
cycle late. The bench now drives them from the module. The same fault would have failed every
gate-level run.

.. list-table::
   :header-rows: 1

   * - Draw
     - First run (RTL 396d1fb)
     - Latest run (RTL 7535771, bench 76bc348)
     - Bar
   * - All modules
     - 24 of 30
     - 27 of 30
     - 85%
   * - Control logic
     - 18 of 20
     - 19 of 20
     - 70%

The bench gained cases for five survivors of the first draws: a write waiting in the last request
place beside read hits of another host, a read behind the write-back of its line with six other
memory operations in flight, uncorrectable and correctable tag errors on modified lines in every way,
and poisoned write-backs queued in the third and fourth write-back entries.

Four mutants survive the latest draw. They are left as survivors, with these reasons, and no design
change was made for them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - 9: correction of data bit 54 of word 4 stuck off (``pwc_secded_decode.v``)
     - Injection flips only check bits of word 0, so only a real array fault reaches that bit.
   * - 24: host bit 2 of a hazard entry stuck at 1
     - The host field only tells the walker which hosts are busy, and a return slot covers the same
       host in every cycle but one, which moves the walk by a cycle, an allowed timing.
   * - 26: the hazard table's host-busy value inverted
     - As for 24.
   * - 99: the free-place term of ``req_ready`` stuck at 1
     - Every place frees before its response is loaded, so with no place free the response limit of
       eight already holds ``req_ready`` low. The term is redundant.

Known weaknesses of the bench: it sends no request inside the window between a configuration or flush
write and its B beat; error precedence is checked only where the cycle order is certain; the
"other hosts continue" check holds blockers to 4; the macro models start from zero in RTL runs, so
random tag contents after power-up are met only in gate-level runs, which have not been made.
