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

# ------------------------------------------------------------------------------
# Hold repair in the closing ECO
# ------------------------------------------------------------------------------

# By default laypnr's hold repair keeps some slack in hand at every end near
# the margin, and in release 2.0's ECO it added 1,473 buffers for 8 ends
# under it. -hold_missed_only pads the ends that miss alone.
PNR_ECO_HOLD_ARGS = -hold_missed_only

PNR_SETTINGS = PNR_CTS_ARGS='$(PNR_CTS_ARGS)' PNR_ECO_HOLD_ARGS='$(PNR_ECO_HOLD_ARGS)'
