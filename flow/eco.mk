# ECO on the routed database (flow/eco_repair.tcl, flow/eco.tcl)
# The back end's settings, and the ECO's own.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Clock padding window at SS, as the tree's balancing had it
export WCG_ECO_WINDOW       = 45
# Margins in ps: the nets that the ECO changes are estimated from placement,
# which read setup 60 to 100 ps better than the extracted layout on B3
export WCG_ECO_SETUP_MARGIN = 10
export WCG_ECO_HOLD_MARGIN  = 10
# Hold buffers, percent of the instances
export WCG_ECO_HOLD_PERCENT = 4
# Hold repair stops after this many iterations. On B3 (trials E1g and E1i)
# it reached -26 ps of total negative slack by iteration 4,300, then went on
# for an hour at -7.1 ps on one scan input and added about 1,700 buffers
# with no gain. The 4% cap never stopped it.
export WCG_ECO_HOLD_ITERATIONS = 4400
# Share of the failing setup endpoints repaired. With the extracted
# parasitics setup repair takes about 6 s an iteration: at 10%, as after
# the tree, it had reached -43 ps after 180 iterations and 25 minutes and was
# stopped. At 1% the worst endpoints come first.
export WCG_ECO_TNS_PERCENT  = 1
# Rounds of clock padding
export WCG_ECO_ROUNDS       = 8
# Hold endpoints that the repair leaves get a buffer each, in up to three
# rounds of at most this many endpoints, where setup keeps this much slack
export WCG_ECO_LEFTOVER_LIMIT = 300
export WCG_ECO_LEFTOVER_SETUP = 40
