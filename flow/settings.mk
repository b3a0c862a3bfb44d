# synthesis
export SYNTH_VT ?= LVT RVT
export SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
export SYNTH_PARAMETERS ?=

# floorplan
# frozen outline: 53% starting utilization of the netlist at the RTL freeze (18,045.6 um2 of
# cells and macros), 1.5:1; later netlists take whatever utilization they give inside it
export CORE_WIDTH ?= 225.99
export CORE_HEIGHT ?= 150.66
export DIE_AREA_MAX ?= 35700
export CORE_MARGIN ?= 2.16
export BANK_CHANNEL ?= 25
export VECTOR_CHANNEL ?= 10
export PASS_COLUMN_MIN ?= 8
export MACRO_HALO ?= 2
export TAP_DISTANCE ?= 25
export PASS_STAGE_WEST ?= u_pass_through.first_stage*
export PASS_STAGE_EAST ?= u_pass_through.data_out*

# scan
export SCAN_CELL ?= SDFHx1
export SCAN_EXCLUDE ?= u_core_reset_sync.* u_cfg_reset_sync.*
export SCAN_CHAINS ?= 16
export SCAN_BAND ?= 10

# power grid
export PDN_M5_WIDTH ?= 0.312
export PDN_M5_PITCH ?= 2.7
export PDN_M7_PITCH ?= 10.8
export PDN_TOP_PITCH ?= 10.8
export PDN_POWER_MW ?= 75

# placement
export PLACE_DENSITY ?= 0.60

# layers
export TOP_SIGNAL_LAYER ?= M7
export TOP_SUPPLY_LAYER ?= M9

# clock tree
export CTS_BUFFERS ?= x12f x8 x4
export CLOCK_BALANCE_STEP ?= 12
export SRAM_LEAD_MAX ?= 120
export SRAM_LEAD_TARGET ?= 110
# least delay counted for one buffer of an SRAM clock chain, so a chain that did not move
# its lead is not divided by zero
export SRAM_DELAY_STEP_MIN ?= 5
export GATE_LAG_MAX ?= 15
export GATE_SIZES ?= x2 x4 x8DC
export LEAF_TARGET_SHARE ?= 0.8
export LEAF_DELAY_STEP ?= 18
export GATE_DELAY_STEP ?= 40
# delay buffers that an SRAM's clock gate may skip, ahead of the tree builder's balance
export GATE_BYPASS_MAX ?= 2
# um: registers of one leaf left across an SRAM within this of each other share a leaf
# buffer of their own on their side (flow/clock_sides.tcl); less than a window bank's width
export SIDE_GROUP ?= 15
export SETUP_MARGIN ?= 10
export HOLD_MARGIN ?= 15
export HOLD_SETUP_RESERVE ?= 40
export HOLD_SHARE_RADIUS ?= 10
export HOLD_REPAIR ?= 1

# routing
export ROUTE_ADJUSTMENT ?= 0.25
export ROUTE_ADJUSTMENT_UPPER ?= 0.10
export GRT_ITERATIONS ?= 50
export GRT_ALLOW_CONGESTION ?= 0
export GRT_REPAIR_ROUNDS ?= 2
export GRT_SLEW_MARGIN ?= 30
export GRT_SETUP_STOP ?= 30
export ROUTE_THREADS ?= 12
export ROUTE_ITERATIONS ?= 30

# timing ECO on the routed database: threshold swaps, which change no wire, and hold delay
# chains, whose nets are routed again
export ECO_ROUNDS ?= 2
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
export ECO_HOLD_SETUP_RESERVE ?= 15
# detailed routes of the touched nets, each after the nets that the last one left in
# violation, and their neighbours, have lost their wires
export ECO_ROUTE_ATTEMPTS ?= 4
# a net whose global route comes this near (um) to a violation is routed again with it
export ECO_RIP_MARGIN ?= 1
