# ECO on the routed database (flow/eco.tcl)

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Margins in ps. Nets that the ECO changes are estimated from placement,
# the rest read from the routed layout's extraction.
export WCG_ECO_SETUP_MARGIN = 5
export WCG_ECO_HOLD_MARGIN  = 5
# Slew and capacitance margin of the design repair, in percent
export WCG_ECO_SLEW_MARGIN  = 10

# Setup repair swaps thresholds only, on the worst endpoint alone (no share
# of the others), in at most 200 iterations. On F1's routed layout the worst
# endpoint's phase stalled at -50.7 ps after 139 iterations, about 7 s each,
# while the phase over the worst 10% ran past the iteration cap and was
# stopped after 40 minutes; the worst slack is what sign-off holds.
export WCG_ECO_SWAP_TNS_PERCENT = 0
export WCG_ECO_SWAP_ITERATIONS  = 200

# Hold buffers on the routed layout are off. In R4b the route of the nets
# that six hold buffers changed stopped on DRT-1231 (a pin of an untouched
# net without an access point), and its second try in the same session,
# with that net's wires cleared, met 1,432,584 markers at 30% of its first
# iteration, as F1's earlier try had. A hold miss after the swaps is
# reported and left, with the routing kept.
export WCG_ECO_HOLD_BUFFERS = 0

# Hold buffers, when on, at most this share of the instances
export WCG_ECO_HOLD_BUFFER_PERCENT = 0.5
