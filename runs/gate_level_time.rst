=====================
Gate-level run time
=====================

Sign-off ``gatesim`` repeats each of the 12 bench runs on the synthesized
and on the final netlist, from three random starts and from all ones. The
release check of commit a0a56e4 failed it. There the list run took 2,397 s
of one core on the final netlist (1.2 us of simulated time a second) from
its seed1 start, while its seed2 start had "no verdict after 20 minutes" at
patience 2, and every later final-netlist run was then marked as not run,
the BIST runs with injected faults among them. In rel4 every run had
finished within the limit, so the verdict depended on the machine's load.

Bench
=====

The bench note asks for under 40 s of RTL simulation in all. Two changes
shortened the runs without dropping a check (commits 416ca94 and 9372baa):

- The list run ends after its twelve targets. Its second list, which showed
  that settings written while a list runs take effect at the next start,
  moved to the cases run. There the registers of the next case are written
  and read back while the case before runs, and each case's results are
  compared with its committed file. The start right after the list stays in
  the list run and takes those settings.
- Waits for a beat count skip up to 256 cycles while more than three beats
  are missing, in place of a wake-up every cycle. Every register access of
  those runs lands in the same cycle as before (compared by trace).

Coverage and the mutant verdicts were the same before and after. The RTL
runs took 52.5 s before and 49.9 s after, on a loaded machine (sign-off
``bench``, per-run Verilator wall time):

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles before
     - after
     - RTL s before
     - after
   * - list
     - 3,243,114
     - 2,993,422
     - 19.1
     - 19.4
   * - workload
     - 1,300,322
     - same
     - 8.9
     - 5.4
   * - cases
     - 1,248,177
     - 1,248,067
     - 6.7
     - 6.3
   * - reset_min
     - 1,007,372
     - same
     - 5.8
     - 6.9
   * - backpressure
     - 589,563
     - same
     - 4.0
     - 4.2
   * - reset_core
     - 405,926
     - same
     - 3.1
     - 3.1
   * - tlast, reset_reg
     - 250,156 and 249,990
     - same
     - 3.8
     - 3.6
   * - three bist runs, registers
     - 24,621 each, 4,080
     - same
     - 1.1
     - 1.0

The wall times swing by about 30% with the load, so the cycle counts are the
firm figure. The list run cannot get shorter: its twelve targets of one
anchor take 249,408 cycles each and do not overlap, and the workload run is
the throughput figure. Both are the bulk of the 40 s, so the bench stays
above it.

Final netlist
=============

In rel5's full sign-off (``-j 4``, patience 4) the final netlist ran at
1.84 to 1.92 us of simulated time a second, about 10 times slower than the
synthesized netlist in the same run (20.6 us/s for the workload run)::

    walltime 1387.641 speed 1.918 us/s run.test=list,seed=2.seed1.log
    walltime 1417.013 speed 1.878 us/s run.test=list,seed=2.seed2.log
    walltime 1386.792 speed 1.919 us/s run.test=list,seed=2.seed3.log
    walltime  626.806 speed 1.844 us/s run.test=workload,seed=1.seed1.log

The longest start of each run on the final netlist, by 22:36 of the run
(Verilator wall time in the logs of gatesim/final; the cases run and ten
of the twelve BIST starts had not finished by then):

.. list-table::
   :header-rows: 1

   * - run
     - starts finished
     - longest start (s)
   * - list
     - 4
     - 1,417
   * - workload
     - 4
     - 627
   * - reset_min
     - 4
     - 511
   * - backpressure
     - 4
     - 287
   * - reset_core
     - 4
     - 202
   * - tlast
     - 4
     - 134
   * - reset_reg
     - 4
     - 126
   * - bist
     - 2 of 12
     - 13
   * - registers
     - 4
     - 2

Budget
======

We read the release check's "no verdict after 20 minutes" at patience 2 as
10 minutes a run for each step of patience. Its seed1 start that passed in
39.95 minutes does not fit that reading, so the margin is taken against the
slower figure. The longest start is the list run: 1,417 s in rel5 and
2,397 s under load. Patience 4 would give 2,400 s, no margin over the loaded
figure. Patience 6 gives 3,600 s, 1.5 times the loaded figure and 2.5 times
rel5's. It multiplies every tool's time-out, which costs time only when a
tool hangs.
