# ECO on the routed database (flow/eco.tcl)

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Margins in ps. Nets that the ECO changes are estimated from placement,
# the rest read from the routed layout's extraction.
export WCG_ECO_SETUP_MARGIN = 5
export WCG_ECO_HOLD_MARGIN  = 5

# Setup repair swaps thresholds only, on the worst endpoint alone (no share
# of the others), in at most 200 iterations. On F1's routed layout the worst
# endpoint's phase stalled at -50.7 ps after 139 iterations, about 7 s each,
# while the phase over the worst 10% ran past the iteration cap and was
# stopped after 40 minutes; the worst slack is what sign-off holds.
export WCG_ECO_SWAP_TNS_PERCENT = 0
export WCG_ECO_SWAP_ITERATIONS  = 200
# Rounds of swaps, each judged on the extraction read again (flow/eco.tcl)
export WCG_ECO_SWAP_ROUNDS      = 4

# Hold by slower thresholds (flow/eco.tcl): paths below the target (ps, with
# scan_en free) in each round, cells swapped only where setup through them
# has the guard's slack (ps) divided by the round's number, at most this many
# rounds.
export WCG_ECO_HOLD_TARGET      = 2
export WCG_ECO_HOLD_PATHS       = 300
export WCG_ECO_HOLD_SETUP_GUARD = 40
export WCG_ECO_HOLD_ROUNDS      = 4
# Clock cells tried for the hold paths still failing after those rounds
# (flow/eco.tcl): at most this many paths, the capturing flop's clock cells
# from its leaf up to this many levels, the launching flop's to this many,
# and this many trials in all, each one read of the extraction.
export WCG_ECO_CLOCK_PATHS      = 6
export WCG_ECO_CAPTURE_LEVELS   = 4
export WCG_ECO_LAUNCH_LEVELS    = 2
export WCG_ECO_CLOCK_TRIALS     = 16
# Loads of a net over the slew limit go from SLVT to LVT only where setup
# through them has this slack (ps; flow/eco.tcl)
export WCG_ECO_SLEW_SETUP_GUARD = 20
