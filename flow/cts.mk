# Clock tree settings

# Timing corners
# Every repair from here on sees the slow and the fast corner, with the
# memories' typical views loaded at both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Tree
# The hooks place the clock gates, take the memories off the tree and hang
# them back on it afterwards. CTS_ARGS replaces the stock flags, so all of
# them are given here. The tree gets no non-default rule, because repair on
# such a tree can stop with ODB-0445.
WCG_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 -repair_clock_nets \
    -apply_ndr none -buf_list {$(WCG_CLOCK_BUFFERS)} -root_buf BUFx12_ASAP7_75t_L
export PRE_CTS_TCL  = $(WCG_FLOW)/cts.tcl
export POST_CTS_TCL = $(WCG_FLOW)/cts_repair.tcl

# The flow unsets SDC_FILE before this stage, so the repair hook reads the
# constraints under a name of its own.
export WCG_SDC_FILE = $(WCG_ROOT)/constraints/func.sdc

# Clock pin slew
# Sign-off allows 60 ps at TT. The limit is set on the clock paths at every
# corner, so the flow's own reports flag a miss. The tree builder does not
# read it, so the check on the final layout is what judges it.
export WCG_CLOCK_SLEW = 60

# Repair after the tree
# The stock repair in the tree step runs before the constraints see the
# propagated clock, so the hook repairs instead, after balancing the tree
# (flow/cts_balance.tcl). Setup is repaired when WCG_SETUP_REPAIR is 1: on
# the unbalanced tree of run B1 it ran for over 20 minutes and recovered a
# tenth of the negative slack, so it waited for the balanced tree. Hold keeps
# 10 ps for the difference between this block alone and flat timing at the
# top, and its buffers are capped at 3% of the instances so that a tree that
# went wrong ends the stage in bounded time.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0
export WCG_SETUP_REPAIR       = 1

# Setup repair here and at global route takes the worst 5% of the failing
# endpoints. At 10% it took 57 minutes of F1's 106-minute tree stage, and
# its gains were mostly lost on the routed wires.
export TNS_END_PERCENT        = 5
# Setup repair after the tree stops after 200 iterations. On run G1 the
# first 180 took the worst slack from -88.7 to -35.5 ps, and the next 260
# (26 minutes) left it there.
export WCG_SETUP_ITERATIONS   = 200

# The last-gasp pass of setup repair ran for over 20 minutes on the balanced
# tree (B3) and moved the worst slack by 0.1 ps, so it is skipped.
export SKIP_LAST_GASP = 1
export WCG_HOLD_BUFFER_PERCENT = 3

# Design repair after the tree keeps a fifth of the slew and capacitance
# limits in hand. Without it, the test-enable nets of the clock gates came
# out of routing at 385 ps against 320 in run R1.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# Balancing (flow/cts_balance.tcl): window and pad step at SS in ps
export WCG_BALANCE_WINDOW = 45
export WCG_BALANCE_STEP   = 22
export WCG_BALANCE_ROUNDS = 10
# Clock nets are split at 50 ps at SS on the estimated wires, not at the
# 60 ps that sign-off allows at TT: in R9 the reset synchronizer's four
# farthest flops read 53.6 ps at SS on the tree's estimate and 62.1 ps at TT
# (67.0 at SS) on the routed layout's extraction, 64 um from their leaf
# buffer, and failed the command's clocks check.
export WCG_SPLIT_SLEW     = 50
