# ============================================================================
# shift.mk : simulator commands of the scan and reset tests
# ============================================================================

# Gate-level runs in four states, cell timing off, two threads at most
GATE_SIMULATE = poppy sim -nospecify --threads 2 --build-threads 2 --timescale 1ns/1ps
GATE_INCLUDE  = +incdir+
GATE_DEFINE   = +define+
