# ============================================================================
# test_modes.mk : simulator command of the test-mode bench runs
# ============================================================================

# RTL bench in four states. The exit code tells only a crash or a failed
# assertion, so the bench's own verdict line is read as well.
BENCH_SIMULATE = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps
