# ECO on the routed database: hold repair and routing (flow/eco_repair.tcl,
# flow/eco.tcl), over the settings of the padding and setup repair.

include $(dir $(lastword $(MAKEFILE_LIST)))eco_setup.mk

# Hold margin in ps
export WCG_ECO_HOLD_MARGIN  = 10

# Hold repair (flow/eco_repair.tcl) in rounds: each round times the design
# once and puts BUFx2 chains in front of every endpoint under the margin.
# repair_timing -hold took one endpoint at a time, about 25 a minute, and
# its caps did not stop it (E1i, E1k).
export WCG_ECO_HOLD_ROUNDS       = 6
# A BUFx2 in front of a pin, counted as 12 ps of hold and 30 ps of setup.
# In hold reports on 5_4_eco_setup.odb a BUFx2 (LVT) read 10.0 ps at FF
# (input24) and one (RVT) 32.2 ps at SS with its wire (hold19189).
export WCG_ECO_HOLD_BUFFER_HOLD  = 12
export WCG_ECO_HOLD_BUFFER_SETUP = 30
