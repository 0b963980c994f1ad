Run 012: a fetch test for the mutants that other draws left
============================================================

Release 1.3's RTL was drawn again with seeds 2 and 3
(``signoff run signoff/vpu.toml --only mutants --seed N -j 4``, each with its
own output folder), at commit 6f9c883, before the new run existed::

  seed 2: 29 of 30 caught, 19 of 20 caught
          survivor rtl/issue_thread.sv:80: u_thread.run[1] stuck at 1 in 'run | start',
                   in the logic of u_issue.g_thread[1].u_thread.u_state_gate.enable
          survivor rtl/ahb_if.sv:237: bit 0 of a constant inverted in
                   'staging[data_addr[2:0]] <= ahb_hwdata;'
  seed 3: 30 of 30 caught, 18 of 20 caught
          survivor rtl/cdc.sv:233: u_cdc.c_reset_due stuck at 0
          survivor rtl/fetch_thread.sv:205: u_fetch.g_thread[2].u_thread.line_valid_next[1]
                   stuck at 1 in 'head_select[1] ? line_valid_next[1] : ...', in the logic
                   of u_fetch.g_thread[2].u_thread.head_ready

The first three are among the survivors that the README explains. The
fourth marks thread 2's head bundle ready in the cycle after a request into
buffer 1 is granted, one cycle before the line arrives, so the thread can
issue the bundle that buffer 1 held before. That happens on a demand fetch
into buffer 1 (a jump to a line whose following line sits in buffer 0) and on
a prefetch into buffer 1 granted in the cycle in which the thread crosses into
that line. The bench's own fetch test jumps on thread 0, and no run of the
bench brought either case up on thread 2 with a bundle that issued at once.

The new run ``fetch_lines`` (``model/fetch_cases.py``) has each thread in
turn own the result port and run sixteen lines in which bundle 1 of every
line but the first jumps once back into the line before, landing on its
bundle 2 in one program and on its last bundle in the other. Every other
bundle sends a store word of its own, so a bundle taken from a wrong line, or
taken too early, changes the words on the result port. Meanwhile the other
three threads jump between two lines of their own 48 times each, so that
line requests wait for the memory and land in either buffer. It takes 4,712
core cycles.

Against the mutant build of the seed-3 draw, with the case files of the new
run::

  no mutant:               test fetch_lines: 4712 clk cycles, 0 errors   BENCH PASS
  +signoff_mutant=111:     ERROR ... result word 593: expected 0e003a0000003a3a, seen 0e00030000000303
                           BENCH FAIL

With the run added to the configuration's extra bench (commit 7e774f6), the
default draw is unchanged (29 of 30, 19 of 20, with the same two
survivors) and the seed-3 draw catches 30 of 30 and 19 of 20, its only
survivor ``cdc.sv:233``::

  111,control,caught,vpu_tb.test=fetch_lines,"rtl/fetch_thread.sv:205: ..."

The seed-2 draw was not repeated with the new run. The bench, coverage and
lock passed in the same run as the default draw (lines 100.0%, branches
99.8% by the design's own bench).

One fetch survivor of release 1.2's default draw, a refill index inverted
in the hit test (``fetch_thread.sv:101``, thread 1, in the logic of
``hit_after``), is not drawn on release 1.3's RTL. The new run passes against
it in release 1.2's mutant build (``+signoff_mutant=11``). By our reading of
the RTL it only changes whether the line after the following one counts as
held, which decides when a prefetch is asked for and never which bundle
issues, so only a cycle count could show it.
