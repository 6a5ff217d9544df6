# ECO on the routed database (flow/eco.tcl)

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Margins in ps. Nets that the ECO changes are estimated from placement,
# the rest read from the routed layout's extraction.
export WCG_ECO_SETUP_MARGIN = 5
export WCG_ECO_HOLD_MARGIN  = 5
# Slew and capacitance margin of the design repair, in percent
export WCG_ECO_SLEW_MARGIN  = 10

# Setup repair swaps thresholds only, on the worst 10% of the failing
# endpoints and in at most 200 iterations. On G2's global-route database,
# with placement parasitics, 111 swaps took the worst slack from -44.8 ps
# to 0.
export WCG_ECO_SWAP_TNS_PERCENT = 10
export WCG_ECO_SWAP_ITERATIONS  = 200

# Hold buffers, at most this share of the instances
export WCG_ECO_HOLD_BUFFER_PERCENT = 0.5
