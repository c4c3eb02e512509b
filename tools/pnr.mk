# ==============================================================================
# pnr.mk -- place and route tool
# ==============================================================================

PNR_EXE ?= /usr/local/bin/laypnr

# ------------------------------------------------------------------------------
# Clock tree limits
# ------------------------------------------------------------------------------

# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# sink slew is held at the slow corner, which keeps the typical clock-pin
# slew under 60 ps with room. Values in ps.
PNR_CTS_ARGS = -max_skew 40 -max_sink_slew 60

PNR_SETTINGS = PNR_CTS_ARGS='$(PNR_CTS_ARGS)'
