export FLOW_SCRIPT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = igloolik_cmp
export DESIGN_NICKNAME = igloolik_cmp
export PLATFORM = asap7

# LIBRARIES
# RVT first gives the flops and clock buffers. SLVT is only for repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The line buffers stand on fakeram_256x128, or on fakeram7_256x256 in the wide derivative (LINEBUF_MACRO).
LINEBUF_MACRO ?= fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LINEBUF_MACRO).lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(LINEBUF_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Port flops sit at their pins, and the pass-through fences would push port buffers out of the end regions.
export DONT_BUFFER_PORTS = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPT_DIR)/floorplan_size.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPT_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPT_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPT_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPT_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPT_DIR)/floorplan_done.tcl

export FP_UTILIZATION = 52
# The 1.2 GHz grade drops in for the 1.0 GHz grade, so it takes that grade's outline (sized at 52% from the
# synthesized area of release 1.2) instead of sizing one from its own, larger synthesized area.
ifeq ($(GRADE),fast)
export FP_DIE = 251.505 167.670
endif
# The area-recovery derivative of the 1.0 GHz grade has a die of at most 35,500 um2 at 1.5:1. Sizing at 62%
# from the synthesized area (8,681.4 um2 of cells and 12,359.4 um2 of macros) gives 230.85 x 153.90 um,
# 35,528 um2, just over, so the die is given: 553 rows in the core, 230.445 x 153.630 um, 35,403 um2, with a
# core of 226.314 x 149.310 um and 62.27% starting utilization.
ifeq ($(GRADE),compact)
export FP_DIE = 230.445 153.630
endif
export FP_ASPECT = 1.5
export FP_CORE_MARGIN = 2.0
export FP_LINEBUF_MASTER = $(LINEBUF_MACRO)
export FP_LINEBUF_COUNT = 4
export FP_FIFO_MASTER = fakeregfile_128x64
export FP_NORTH_BAND = 35.0
export FP_CHANNEL_WIDTH = 15.0
export FP_END_REGION = 5.0
export FP_END_CLEARANCE = 2.0
export FP_MIN_CENTRE_GAP = 6.0
export FP_GRAPHICS_FIFO_OFFSET = 30.0
export FP_MACRO_HALO = 2.0

# DERIVATIVE FLOORPLAN
# The 16% smaller die keeps the macro band at 84 um and the north band at 35 um, so its losses fall on the
# south band (46.2 to 30.3 um) and the centre gap (42.4 to 18.5 um with 15 um channels). On the first
# placement (p0) the crossbar and blend tree did not fit the gap and part of them went to the north-east
# corner (u_blend -51.0 ps at placement). Channels of 12 um still leave each half of a channel under 55% of
# its adjusted vertical tracks (276 write nets from the north, up to 256 read nets to the south) and widen
# the gap to 30.5 um (p1: +1.6 ps). The graphics FIFOs then sat over the top of the inner channels (p1:
# 229 north-band edges over capacity at x 80 to 100), so they move over the inner line buffers, 22 um
# from the middle. Each fetch pin group stands beside its FIFO's pin edge, since over the FIFO its wires
# ran along the die edge to clear it (p1: 45 wires on 38 tracks above u_fetch_v0).
ifeq ($(GRADE),compact)
export FP_CHANNEL_WIDTH = 12.0
export FP_GRAPHICS_FIFO_OFFSET = 22.0
export FP_FETCH_PINS_BESIDE = 1
export FP_FETCH_PIN_GAP = 1.0
# Room for the ECO patch of the tag rule, which lands under the line buffers: 12 rows at 30% density (the
# south band holds 51% on average).
export FP_READ_ROOM = 3.24 30
endif
# WIDE DERIVATIVE FLOORPLAN
# Each plane is [MY] channel [R0] on two 33.25 um macros, one a line slot. A channel of 30.38 um keeps the
# plane 96.88 um wide, as on four 16.72 um macros with two 15 um channels, so the FIFOs, the fetch pins and
# the centre gap stand where they stand in the 1.0 GHz grade. The channel takes the read registers and
# interpolators of both word parities, twice the logic of a 15 um channel.
ifeq ($(GRADE),wide)
export FP_DIE = 251.505 167.670
export FP_LINEBUF_COUNT = 2
export FP_CHANNEL_WIDTH = 30.38
# The M5 strap offset of the 1.0 GHz grade, so that the via stacks up to the frozen M8 straps stand where
# they stand there (the floorplan script's own choice for these channels, 1.296 um, moved every V7 via).
export FP_M5_OFFSET = 1.248
endif
export FP_MACRO_Y_PITCH = 0.048
export FP_CHANNEL_DENSITY = 60
export FP_PIN_LAYER_V = M5
export FP_PIN_LAYER_H = M4
export FP_PIN_PITCH_V = 0.144
export FP_PIN_PITCH_H = 0.192
export FP_PASS_PIN_PITCH = 0.288
export FP_SOUTH_PIN_GAP = 4.0
# offset and pitch of the M5 and M4 tracks
export FP_TRACK_V = 0.012 0.048
export FP_TRACK_H = 0.012 0.048

export TAP_DISTANCE = 25
export MACRO_PLACE_HALO = $(FP_MACRO_HALO) $(FP_MACRO_HALO)

# Flops and their scan twins; SDFH has QN only, like DFFHQN.
export SCAN_TWINS = DFFHQN:SDFH DFFLQN:SDFL

# POWER
# The FIFO macros draw most of their current through the M5 straps above them, so M5 and M8 are
# twice and four times as dense as a plain mesh would be. Each M5 to M8 stack keeps to eight rows of cuts.
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 2.7
export PDN_M5_TRACK = 0.048
export PDN_M8_WIDTH = 1.6
export PDN_M8_SPACING = 1.0
export PDN_M8_PITCH = 5.4
export PDN_M9_WIDTH = 1.6
export PDN_M9_SPACING = 1.0
export PDN_M9_PITCH = 21.6
export PDN_M5_M8_ROWS = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPT_DIR)/global_place_done.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPT_DIR)/place_legalize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPT_DIR)/place_done.tcl

# SPARE CELLS
# Islands on a grid over the logic rows, and along the read paths of the video planes, in the channels
# between their line buffers and under each buffer (or, with cones, where the logic in front of the
# interpolator tag registers lies). The read-path mix holds twice the ECO patch of one plane mapped onto
# the spare types, a few cells of each other type, and buffers for the patch's long nets.
export SPARE_SUFFIX = ASAP7_75t_R
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_TIE_FANOUT = 16
export SPARE_PLANES = v0 v1
export SPARE_PATH_MIX = NOR2x1:32 OR3x1:30 OR2x2:28 AO21x1:22 AND2x2:22 AND3x1:12 NAND2x1:10 OAI21x1:8 \
  OA21x2:6 INVx1:6 AO22x1:4 OAI22x1:2 INVx2:2 BUFx2:8 BUFx4f:8 NAND2x2:2 NOR2x2:2 AOI21x1:2 AOI22x1:2 \
  XOR2x1:2 XNOR2x1:2 SDFHx1:2 HB1xp67:4
export SPARE_GRID_MIX = INVx1:2 INVx2:1 BUFx2:1 BUFx4f:2 NAND2x1:2 NOR2x1:2 AND2x2:1 OR2x2:1 AOI21x1:1 \
  OAI21x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 XNOR2x1:1 SDFHx1:1 HB1xp67:1
# The grid pitch holds spares and their ties at 1 to 2% of the placed cells. At 30 x 24 um they were
# 2.19% of the gated base, whose clock gates took 4,018 multiplexers out (run g13).
export SPARE_GRID_PITCH = 36 24
export SPARE_PATH_PLACES ?= cones
export SPARE_CHANNEL_ISLANDS = 4
export SPARE_MIN_CHANNEL = 5
export SPARE_EDGE_OFFSET = 3
export SPARE_CONE_REGISTERS = u_vertical.top_tag* u_horizontal.tag_3*
export SPARE_CONE_DEPTH = 6
export SPARE_CONE_BUCKET = 12
export SPARE_MACRO_CLEARANCE = 3
export SPARE_ISLAND_WIDTH = 6

# SCAN CHAINS
export SCAN_CHAINS = 10
export SCAN_CORE_CHAINS = 8
export SCAN_CORE_CLOCK = clk_core
export SCAN_FABRIC_CLOCK = clk_fabric
export SCAN_APB_CLOCK = clk_apb
export SCAN_ASYNC_INPUTS = rst_core_n rst_apb_n
export SCAN_BAND_UM = 10
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 32
