# ECO on the routed database: padding and setup repair (flow/eco_setup.tcl)
# The back end's settings, and the ECO's own.

include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk

# Clock pin slew at SS that splits a net, and the padding window at SS,
# as the tree stage had them
export WCG_ECO_SPLIT_SLEW   = 60
export WCG_ECO_WINDOW       = 45
# Margins in ps: the nets that the ECO changes are estimated from placement,
# which read setup 60 to 100 ps better than the extracted layout on B3
export WCG_ECO_SETUP_MARGIN = 10
# Share of the failing setup endpoints repaired. With the extracted
# parasitics setup repair takes about 6 s an iteration: at 10%, as after
# the tree, it had reached -43 ps after 180 iterations and 25 minutes and was
# stopped. At 1% the worst endpoints come first.
export WCG_ECO_TNS_PERCENT  = 1
# Rounds of clock padding
export WCG_ECO_ROUNDS       = 8
