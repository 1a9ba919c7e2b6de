front-1: testbench, coverage and mutants
========================================

Sign-off ran the lock, design and bench checks, then coverage and mutants
each on their own, on the RTL.

========================  =====================================
Check                     Result
========================  =====================================
design                    14 of 14 items
bench                     9 runs pass, 23 s including the build
region interval           2,286 cycles (limit 2,700), 8 lanes
coverage, lines           99.4% (929 of 935)
coverage, branches        97.5% (231 of 237)
mutants, all              30 of 30 caught
mutants, control          16 of 20 caught (bar 14)
========================  =====================================

The region interval is the largest count from a region's last accepted beat
to its trailer's acceptance over the workload run, which sends a region
every 2,700 cycles with ``clus_ready`` low on 10% of cycles.

Four control mutants survived, all in the controller::

    99: tcc_ctrl.sv:88, a constant bit in the quiet logic after a ring reset
    100: tcc_ctrl.sv:123, 'proc_set == 1'b0' stuck at 1 in set_free
    105: tcc_ctrl.sv:192, 'full[next_set]' stuck at 1 in next_sweep
    110: tcc_ctrl.sv:192, the same condition's case match stuck at 1

The bars pass with them. Each survivor still needs a test that catches it.

Uncovered lines are in the arbiter's and the sharing units' rarely taken
arms (``tcc_arbiter.sv`` lines 81 and 82, ``tcc_share.sv`` lines 60, 61
and 540).
