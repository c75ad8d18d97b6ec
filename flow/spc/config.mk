DESIGN = spc
TOP = spc

# kit
KIT_VTS = LVT RVT SLVT
SYNTH_VTS = LVT RVT SLVT
SLVT_CAP_PCT = 28
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# synthesis
FFT_WIDTH ?=
CLOCK_PERIOD_PS = 904
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
CLOCK_GATE_MAP = flow/spc/clock_gate_map.v

# floorplan
FLOORPLAN_DIR ?= flow/spc

# layers, M8 and M9 carry power only
MIN_ROUTING_LAYER = M2
MIN_CLOCK_ROUTING_LAYER = M4
MAX_ROUTING_LAYER = M7

# placement
PLACE_DENSITY = 0.55
PLACE_PAD = 0
GPL_TIMING_DRIVEN ?= 0
# Longest wire that repair leaves without a repeater (um). On M3's layer values (31.92 ohm and
# 0.1631 fF a um) its wire delay is 20 ps, so no single hop carries a large share of the error
# between the global route's estimate and extraction.
MAX_WIRE_LENGTH = 85
# setup margin in ps, and the share of failing endpoints that repair works on
# placement lost 45 ps to the tree and 53 ps to the routed estimate on the frozen RTL's first build
PLACE_SETUP_MARGIN = 55
PLACE_REPAIR_TNS = 50

# clock leaves, made at global placement
CLOCK_LEAVES_SCRIPT = $(FLOORPLAN_DIR)/clock_leaves.tcl
# leaf nets were routed on M2 and M3, so leaves are kept small for the clock slew at the registers
CLOCK_LEAF_SIZE = 16
CLOCK_LEAF_DIAMETER = 20
# ICGx3 and BUFx3 share their output stage, so gated and free-running leaves have the same delay
CLOCK_LEAF_GATE = ICGx3_ASAP7_75t_L
CLOCK_LEAF_BUFFER = BUFx3_ASAP7_75t_L

# clock tree
CLOCK_SCRIPT = $(FLOORPLAN_DIR)/cts.tcl
CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
# leaves whose registers lie further than this from the mean (ps) are trimmed
CLOCK_LEAF_TOLERANCE = 3
# the builder's clusters of leaf drivers
CTS_CLUSTER_SIZE = 12
CTS_CLUSTER_DIAMETER = 50
# memories clocked this many ps ahead of the flops that drive them
MEMORY_CLOCK_LEAD = 50
MEMORY_GATE_CELL = ICGx5_ASAP7_75t_L
# registers on these ports must lie within 5% of the period (45.2 ps) of their mean arrival
SKEW_PORTS = smp_in_* smp_out_* dfe_in_* dfe_out_*
# moved branches hang on a buffer of their own at a tap within reach (um)
CLOCK_TAP_REACH = 200
CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
# repair margins in ps
CTS_SETUP_MARGIN = 20
CTS_HOLD_MARGIN = 10
CTS_REPAIR_TNS = 50

# global route
GRT_LAYER_ADJUSTMENT = 0.25
# M6 and M7 lose their share to the power straps instead
GRT_UPPER_LAYER_ADJUSTMENT = 0
# Sign-off landed 47.3 ps below the global route's estimate on the first build. The margin stays
# below the 70 ps that would cover it, because the post-route ECO now repairs what is left on
# extracted parasitics, and a larger margin costs area and SLVT on paths that extraction passes.
GRT_SETUP_MARGIN = 50
GRT_HOLD_MARGIN = 5
# a share of zero skips setup repair here
GRT_REPAIR_TNS = 50

# post-route ECO, margins in ps, slew and capacitance margins in percent of the limit
# Between repair and the extraction of the new route, hold at FF lost 22 ps on the release build
# and 23 ps in each round of the first two-round build. Setup moved by 8 to 38 ps, most of it on
# nets where hold buffers had used up the setup slack, so hold repair keeps a setup reserve and
# setup is repaired again after it. A hold margin of 20 ps with a reserve of 20 ps left most hold
# endpoints unrepaired, because they have little setup slack. Two clean builds of release 1.1's
# flow then signed off at +3.0 and +10.3 ps setup and +3.1 and +3.4 ps hold at FF, whatever the
# ECO's last round left. Sign-off aims at +10 ps for both, so the ECO repairs setup to 15 ps. With
# the held route, untouched endpoints moved by 1.4 ps at the 99th percentile in hold, so hold is
# repaired to 12 ps, which took the ECO from 1,996 hold buffers to 416 on release 1.3's routed
# block (run h4).
ECO_SETUP_MARGIN = 15
ECO_HOLD_MARGIN = 12
ECO_HOLD_SETUP_MARGIN = 5
ECO_SLEW_MARGIN = 10
ECO_CAP_MARGIN = 10
ECO_REPAIR_TNS = 100
# clock-pin slew target at TT in ps, 5% inside the limit of 60 ps
ECO_CLOCK_SLEW = 57
# Rounds stop early once a round leaves no fewer violations than it found. On the three-round
# build the third round's full route undid the second (hold at FF -2.0 ps to -34.8 ps), and a
# worse round is kept, so two rounds are run.
ECO_ROUNDS = 2
# 1 routes only the nets that a round changed and holds every other wire, then has the router
# check the restored block for markers against held wires, which it does not judge while they are
# held (run h4); 0 routes every signal net again, as release 1.3 did
ECO_HELD_ROUTE = 1
# Each attempt of the held route but the last stops after this many passes of the router and
# tries again with the held nets around its markers released; the router had stalled by its 9th
# pass on held wires.
ECO_ROUTE_PASSES = 10
ECO_ROUTE_ATTEMPTS = 3
# The router's check of the restored block is run this many times, each after routing again the
# nets of the markers between routed and held wires that the one before found.
ECO_ROUTE_CHECKS = 3
# A held route that stops on a pin without an access point starts over this many times, each with
# the nets of the instances on that pin's net routed again too, before the round routes every net.
ECO_ACCESS_RETRIES = 2

# Threshold swaps after the last route, margins in ps. The greedy pass gains each failing endpoint
# while every other check through the swapped cell stays above its margin. The margins are the
# aims at sign-off, so the swaps lift every endpoint under 10 ps that a swap can.
VT_CLOCK_SLEW = 58
VT_SETUP_MARGIN = 10
VT_HOLD_MARGIN = 10
VT_PASSES = 20
# Register skew on the routed block, the memories aside, is held 2 ps inside the aim of 60 ps,
# because the views are extracted again after fill.
VT_REGISTER_SKEW = 58

# detailed route and fill
# filler and decap of every flavour in use, since each flavour's implant takes its own
FILL_CELLS = $(foreach flavour,L R SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour) \
	DECAPx1_ASAP7_75t_$(flavour) DECAPx2_ASAP7_75t_$(flavour) DECAPx4_ASAP7_75t_$(flavour) \
	DECAPx6_ASAP7_75t_$(flavour) DECAPx10_ASAP7_75t_$(flavour))

# layout and views
GDS_ALLOW_EMPTY = fake.*
VIEW_CORNERS = ss tt ff
