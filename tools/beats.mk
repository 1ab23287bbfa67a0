# ============================================================================
# beats.mk : simulator commands of the return-beats bench
# ============================================================================

# Built as sign-off builds benches, four compile threads
BEATS_VERILATE = verilator --binary --timing --timescale 1ns/1ps -j 4 \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                 --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# $(call BEATS_RUN,binary)
BEATS_RUN      = $(1) +verilator+seed+1
