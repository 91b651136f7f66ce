mutants: the survivors of the top's draw
========================================

Sign-off's mutants check draws 30 mutants over the top's RTL and 20 more in
its control logic. On the RTL of ``1675e41`` (stage D's decision formed for a
hit and a miss, the queue's and the event register's copies of the hit, the
home vector's request register), with its bench, the benches catch 25 of 30,
with 2 replaced as proved equivalent (``--only
lock,design,bench,coverage,mutants``), under the bar of 26. The draw moved
with the new expressions, and its five survivors are:

- the word FIFO's entry-15 clock gate and ``free_mark[248]``, proved
  equivalent below, and the bridge's synchronizer stage, as before;
- ``rtl/bxtr_ctx_free.sv:36``: ``u_ctx.u_free.pop`` stuck at 0 where it
  clears ``second_valid``. A pop always starts a refill, and while the refill
  is pending the engine neither pops nor pushes, so ``second_valid`` is not
  read before the refill writes it: proved equivalent below, with the free
  list's own assertions as the proof's assumptions;
- ``rtl/bxtr_ctx.sv:531``: ``evt_lost_hit[0]`` stuck at 1 where the event
  register holds its fields. The fields hold only while an event waits for
  room in the statistics engine's four-entry FIFO, and no event ever waits:
  proved below (``ctx_event`` and ``stat_fifo``). By those rules every event
  is loaded with its fields in one cycle and taken in the next, so a held
  field never reaches the FIFO. That last step is read from the RTL; the
  mutant itself is not run against the original in a proof. The same
  mutation of the sweep's value, made by hand, fails the timeout run.

The mutants check therefore misses its bar at the top on this RTL, and
``signoff/pending`` lists it, so the top ends SIGNOFF OPEN. No design
change answers a survivor, so this stays a listed miss.

Sign-off's own proof of each survivor (its log's command line) runs
Yosys-ABC's ``dprove`` on the whole top under a CPU limit of 20 s, and
the logs of survivors 15, 22, 28 and 31 are empty: the limit ended them.
The mutants check alone was run twice on ``1e44392`` (``--only mutants``,
its own output folder) with ``patience = 10`` in a trial copy of the
top's configuration that was not committed. Both runs drew the same 30
as top-signoff-24, gave the same five survivors, and ran the proofs under
the same 20 s as that sign-off, so patience does not lengthen these
proofs. The inputs of
the second run's proofs were copied while it ran, and the logged command
lines of survivors 15, 22 and 31 were run again by hand with a CPU limit
of 1,200 s: 31 ended UNDECIDED after 732 s by ``dprove``'s own time-outs,
and 15 and 22 reached the 1,200 s without a verdict. More time for the
check's proof would therefore not have replaced these survivors, and the
miss is a plain one, with the reasoning and the project's own proofs
below.

On the RTL of ``60cc66b`` (the new word FIFO, CRC and
table) with its bench, the benches catch 27 of 30, with 2 replaced as
proved equivalent, and 19 of 20 in control logic. The survivors are the
word FIFO's entry-15 clock gate, ``free_mark[248]`` and the bridge's
synchronizer stage, as below, and one new control mutant in the walk
(``probe_home`` stuck at 0 where the walk keeps the home entry's view). That
one is answered by a case in the basic run since ``77cdf7c``: a new exchange
whose walk passes two keys of its chain must take its free home entry, and
under that mutation made by hand it takes entry 257 and the run fails. The
read-alive synchronizer mutant below no longer exists, since that
synchronizer has no reset now.

On the RTL of commit ``24c77fb`` with the bench of
``b0d09d5`` (the stopped-clock reset case taken out for this run, since a
failing run stops the check), the benches catch 27 of 30, with 2 replaced
as proved equivalent, and 19 of 20 in control logic, above both bars
(26 of 30, 14 of 20). Four survivors remain. None was removed by a change
of the design.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Mutant
     - Reasoning
     - Status
   * - ``rtl/bxtr_clock_gate.sv:8``: the clock of word FIFO entry 15 of
       link 0 inverted at its gate
     - The entry is written half a word-clock early with the same data and
       enable. The pointer rules keep the read side from reading that entry
       in the cycle of the write, and a reset gives the same result. It shows
       only with ``scan_en`` at 1, which the inserted-port rule holds at 0.
     - proved equivalent (``tests/equiv``)
   * - ``rtl/bxtr_ctx_home.sv:45``: ``free_mark[248]`` stuck at 1 in the
       group-any reduction
     - In the netlist that the mutants check simulates, ``free_any`` has a
       reduction of its own over the whole vector (Yosys's ``opt_reduce
       -fine`` merges the two levels), so the stuck bit reaches only the
       lowest-group select. That changes the lowest free home entry only when
       the vector is empty, where ``home_any`` is 0 and the entry is never
       used. The same mutation in the RTL as written, before that rewrite,
       also sets ``home_any`` with the table full: it is not equivalent, and
       the bench's collide run fails on it.
     - proved equivalent as the check builds it (``tests/equiv``)
   * - ``rtl/bxtr_sync.sv:14``: the bridge's ``u_core_sync.stage1`` never
       reset
     - The first transfer after ``hresetn`` gets one wait state fewer. The
       interface page gives the wait as about 2 ``clk_core`` and 3 ``hclk``
       cycles and fixes no count, so no test from it can fail.
     - survivor; the specification leaves the count free
   * - ``rtl/bxtr_sync.sv:14`` (control draw): link 2's
       ``u_read_alive_sync.stage1`` never reset
     - It shows only when ``rx_wclk`` has no edge during ``rst_n``: the FIFO
       then takes the word from the first edge after the restart instead of
       the second, which the interface page's "up to five edges" allows.
       Since ``b0d09d5`` the write side is reset by ``rst_n`` as well, which
       leaves the mutant no effect at all.
     - proved equivalent (``tests/equiv``)

Proofs
------

``tests/equiv/run.sh`` builds each mutant at run time with Yosys's
``mutate`` from the RTL of the head, puts it beside the original in a
harness and asks that their outputs agree. Each proof has a negative case,
another mutation of the same cell that must fail, and the script fails
when a proof is not proved or a negative case passes.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - Case
     - Method
     - Result
   * - lemmas of the word FIFO alone (``bxtr_word_fifo``)
     - k-induction to depth 4 (smtbmc, z3), 12 lemmas on the pointers, the
       three-stage synchronizers and the alive flags
     - proved
   * - clock gate of entry 15 inverted
     - k-induction to depth 4 (smtbmc, z3), the 12 lemmas assumed and 5
       lemmas tying the two copies together, among them that a differing
       entry 15 is not read before it is written again
     - proved
   * - enable of entry 0's gate inverted (negative)
     - PDR (abc)
     - fails
   * - ``free_mark[248]`` stuck at 1 after ``opt_reduce -fine``
       (``bxtr_ctx_home``)
     - PDR (abc): ``free_any`` equal, ``free_lowest`` equal wherever
       ``free_any`` is 1
     - proved
   * - the same bit stuck at 0 (negative)
     - PDR (abc)
     - fails
   * - ``u_free.pop`` stuck at 0 for ``second_valid`` (``bxtr_ctx_free``,
       the mutant written from the RTL with that assignment taken out)
     - PDR (abc), the free list's assertions assumed: a pop only with a
       head and no refill pending, a push alone, a refill only while one is
       pending; outputs equal, ``read_addr`` wherever ``read_request`` is 1
     - proved
   * - the same with pops also during a refill (negative)
     - PDR (abc)
     - fails
   * - the event handshake at the context engine's ports
       (``bxtr_ctx``): an event taken in a cycle is gone in the next, rises
       come at least 4 cycles apart, an event only once the statistics are
       cleared, and each event loads its fields in its own cycle
     - PDR (abc), for any ``evt_ready``, descriptor stream and register
       setting; the table SRAMs, home vector, tick counter and table clear
       cut to free outputs; ``stat_init_done`` assumed to fall only during
       the core reset (proved by the next case)
     - proved
   * - rises required 5 cycles apart (negative)
     - PDR (abc)
     - fails at step 10 (first-probe hits every 4 cycles)
   * - the statistics engine's event FIFO has room whenever ``evt_valid``
       is 1 (``bxtr_clkgen`` and ``bxtr_stat``)
     - PDR (abc), multiclock, ``clk_core`` free, the handshake rules
       above assumed, the statistics SRAMs cut and the clear's index free
     - proved
   * - rises allowed 3 cycles apart (negative)
     - PDR (abc)
     - fails at step 96 (the FIFO fills)
   * - ``free_mark[248]`` stuck at 1 in the RTL as written
     - PDR (abc), and a simulation of ``bxtr_ctx`` with a full table
       (Icarus, the kit's SRAM model): 512 exchanges on home entries 0xE0 to
       0xFF, then one more on 0xE5
     - differs: the original counts it untracked, the mutant opens it in
       entry 240; the bench's collide run on this build fails on its
       register check (UNTRACKED 0 where 6 are expected)

The word FIFO harness assumes what the design guarantees at the top:
``scan_en`` and ``test_mode`` at 0 (the functional mode), ``rst_n`` low
first, and at least one ``clk_port`` edge in each ``rx_wclk`` cycle while
the port reset is released (``rx_wclk`` at 53.125 MHz stays below the 60
MHz of ``clk_port``, and the divider runs whenever that reset is released).
The entries have no reset, so both copies start with the same arbitrary
entries while ``rst_n`` is low. The clock gate proof counts only with the
lemmas proved, since it assumes them. A bounded search found that the
entry-15 difference can outlive an rx reset (the reset lands while entry 15
waits for its write, so only the mutant writes it), and the pair lemma
covers that case: the read side clears without reading it.
``clk_port`` is otherwise a free input in place of the divider. The home
vector harness assumes ``rst_n`` low first and never a set and a clear in
one cycle (the module's own assertion). The bench's collide run on the RTL
mutant was run by hand on the table before ``4b2b9fe``, outside the mutants
check, with the design's assertions taken out as the mutants check reads the
RTL (with them the design's own ``a_open_range`` assertion fires first); the
simulation of ``bxtr_ctx`` still differs on the new table.

The mutants check of the top's sign-off on ``1c8ff17`` (top-signoff-18)
passed with these four survivors; CI runs it on every landing.
