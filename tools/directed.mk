# ============================================================================
# directed.mk : simulator commands of the directed bench
# ============================================================================

# Verilator's options as sign-off builds benches, four compile threads and
# one run thread
DIRECTED_VERILATE = poppy verilate --binary --timing --timescale 1ns/1ps -j 4 \
                    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
                    --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                    -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1'

# $(call DIRECTED_RUN,binary)
DIRECTED_RUN      = $(1) +verilator+seed+1

# Four-state run in the simulator's own mode, RTL_DEFINES as in the build
DIRECTED_SIMULATE = poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps --top directed_tb \
                    $(foreach define,$(RTL_DEFINES),-D $(define))
