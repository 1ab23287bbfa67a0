# ============================================================================
# checks.mk : tool commands of the project's own checks
# ============================================================================

# The flat checks link flat and read one stitched SPEF, which laypnr also
# reads with every driver annotated (func at SS, 9 s against 5.5 min). Its
# clock network delays differ from OpenROAD's, with 582.3 against 575.0 ps
# of latency at one partition flop, and the func SS setup WNS moves from
# 22.8 to 16.6 ps. The timing and clock checks stay in OpenROAD until that
# difference is understood.
CHECK_TIMER    = openroad -threads $(THREADS) -no_splash -exit

# Power and drop need OpenROAD's solver, which reads the layout as DEF
CHECK_POWER    = openroad -threads $(THREADS) -no_splash -exit

# Wire estimates of a placed level, written by the layout tool
CHECK_ESTIMATE = $(PNR)
