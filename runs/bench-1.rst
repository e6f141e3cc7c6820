Bench and mutants on the RTL
============================

The sign-off bench check ran the nine runs of the testbench on the RTL at
METER_CONTEXTS 8. The first run failed `resets` in the simulator ("Missed a time
slot"): the bench waited a negative time when an AHB access during core_rst_n
took longer than the reset's minimum length. The bench now releases core_rst_n
at exactly 200 ns while the access goes on, and watches for each ringlet reset's
stop from its assertion, since the port is up again before the access that
follows ends. All nine runs then passed:

    PASS  bench        17 of 17 items passed, 137 s
    figures: bench_throughput_gbps=10 bench_isolation_cycles=12 bench_restart_cycles=15 bench_frame_errors=0

The mutant check on the top (`--only mutants -j 4`, 14 minutes) caught 24 of 30
drawn mutants (80% against 85%) and 17 of 20 in control logic. Survivors
included a meter word's write decode and an IDLE transfer taken as an access;
ahb_regs now writes and reads back every meter word of every present context
and issues IDLE and BUSY transfers with hsel high. The mutant check was not run
again after that change.

With the new checks the random draw of the other runs moved, and `contention`
failed: ports 2 and 3 took 0.739 and 0.261 of port 0's words in a 24 us window,
against the run's bound of 0.3 each (restart rose to 16 cycles). The same
failure had been seen on two other draws before. It stays in the bench and is
listed as open; the cause is not found.
