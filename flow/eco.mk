# ECO on the routed database (flow/eco.tcl)

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Clock nets with a sink over this slew (ps, slowest corner loaded, on the
# routed layout's extraction) are split first, and the changed nets routed
# again (flow/eco_clock.tcl). Sign-off allows 60 ps at TT; in R10 the pins
# at 62.1 ps at TT read 67.0 ps at SS, and those at 57.0 ps at TT 61.5 ps.
export WCG_ECO_CLOCK_SLEW = 62
# Detailed routes at most, each after a DRT-1231 stop (flow/eco_clock.tcl)
export WCG_ECO_CLOCK_ROUTES = 4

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
