ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ENGINE_FLOW := $(ENGINE_ROOT)/flow/engine
ENGINE_LIB := $(ENGINE_ROOT)/flow/lib

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = allreduce_engine
export DESIGN_NICKNAME = engine
ENGINE_DESIGN_JSON ?= $(ENGINE_ROOT)/designs/engine.json
ifeq ($(origin ENGINE_RTL),undefined)
  ifeq ($(wildcard $(ENGINE_DESIGN_JSON)),)
    $(error $(ENGINE_DESIGN_JSON) is missing: give the RTL files in ENGINE_RTL)
  endif
  ENGINE_RTL := $(addprefix $(ENGINE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_DESIGN_JSON)))
endif
# The slice enters the top's synthesis through its Liberty view alone, as a macro.
export VERILOG_FILES = $(filter-out %/reduction_slice.sv,$(ENGINE_RTL))
export SDC_FILE = $(ENGINE_FLOW)/engine.sdc
export ENGINE_SDC = $(ENGINE_FLOW)/engine.sdc
export ENGINE_FLOW_DIR = $(ENGINE_FLOW)
export ENGINE_LIB_DIR = $(ENGINE_LIB)

# SLICE VIEWS
# The slice is a hardened partition and is read through its abstract, one LEF and a Liberty
# view for each corner. The slice flow's own abstract is taken when it is there, else the
# provisional one that flow/engine.mk writes from the placed slice.
ENGINE_SLICE_HANDOFF = $(ENGINE_ROOT)/build/slice/base/abstract
ENGINE_SLICE_VIEWS ?= $(if $(wildcard $(ENGINE_SLICE_HANDOFF)/reduction_slice.lef),$(ENGINE_SLICE_HANDOFF),$(ENGINE_ROOT)/build/engine/slice_abstract)
export ENGINE_SLICE_LEF = $(ENGINE_SLICE_VIEWS)/reduction_slice.lef
export ADDITIONAL_LEFS = $(ENGINE_SLICE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_SLICE_VIEWS)/reduction_slice_slow.lib

# The slice's own submodules stay in the file list, unused. Slang still resolves every module
# that they name, so synthesis also reads the SRAM's Liberty view.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_SLICE_VIEWS)/reduction_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_SLICE_VIEWS)/reduction_slice_fast.lib

# SYNTHESIS
# LVT first, so that flops and clock buffers are LVT. The kit's full and half adder cells are
# slow at this period, so the adder map is left empty and the coarse pass runs without ABC.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 943

# The eight-entry host-write FIFO, 4,264 bits, is built from flops on purpose
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# die.tcl sizes the die from the slice, with four columns and channels of at most 12 um between
# them, a port strip on either side and the spine between the two rows, about 3:1 in all.
export ENGINE_STRIP = 20
export ENGINE_CHANNEL = 11.5
export ENGINE_SPINE = 80
export ENGINE_CORE_MARGIN = 1.08
export ENGINE_STRIP_MIN = 18
export ENGINE_PORT_REACH = 20
export PRE_FLOORPLAN_TCL = $(ENGINE_FLOW)/die.tcl
export FOOTPRINT_TCL = $(ENGINE_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ENGINE_FLOW)/pdn.tcl

# The NIC's M8 straps alternate VDD and VSS, 40 um apart, and feed the block where they cross
# its M7 straps. Offsets count from the die's south edge. The block is placed so that a VDD strap
# crosses the middle of each slice row and VSS straps cross near both edges of each row, which
# leaves no M7 run longer than 45 um from a feed point to a slice's edge (70 um at an offset of 20).
export ENGINE_NIC_STRAP_PITCH = 40
export ENGINE_NIC_VDD_OFFSET = 46

# WIRE RC
# Fitted on the extracted parasitics of engine route 2, for every stage's estimates
export LAYER_PARASITICS_FILE = $(ENGINE_FLOW)/wire_rc.tcl

# ROUTING LAYERS
# Slices own M1 to M6 under their outline, and the top crosses them on M7 only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The routability mode of global placement estimates wiring over each net's bounding box. Nets
# from the strips to the spine have boxes that cover the slices, where only M7 is free, so the
# estimate overflows over the slices and the placer inflates cells without end. Congestion is
# judged at global routing instead.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(ENGINE_FLOW)/port_registers.tcl
# The host-write FIFO's entries and read multiplexers are held in blocks at the spine's east end,
# filling ENGINE_FIFO_FILL of the rows there
export ENGINE_FIFO_FILL = 0.6
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(ENGINE_FLOW)/place_done.tcl
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN = 5       # ps, hold is repaired again after global routing

# CLOCK TREE
# clock_trunk.tcl builds the plan's trunk along the spine, with taps beside each slice column and
# in both port strips, clones wide clock gates next to their registers, and lets the tree builder
# build only the local trees below the taps and gates. clock_balance.tcl then delays the early
# branches with chains of trunk buffers. Timing is repaired in the hook, once the SDC has been
# read again against the built tree.
export PRE_CTS_TCL = $(ENGINE_FLOW)/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/clock_repair.tcl
export ENGINE_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export ENGINE_TRUNK_STAGE_PS = 25
export ENGINE_GATE_SINKS = 16
export ENGINE_GATE_SPAN = 15
export ENGINE_GATE_CELL = ICGx5_ASAP7_75t_R
# Leaf clusters as in the slice, whose clock slew they brought from 87 to 45 ps
export ENGINE_CTS_ARGS = -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 20
# The slice's own insertion delay from its clock pin to its registers, the mean arrival at its
# flops in slice route 3 (246.7 ps at SS, 149.0 ps at FF)
export ENGINE_SLICE_LATENCY_PS = 247
export ENGINE_SLICE_FAST_LATENCY_PS = 149
export ENGINE_INPUT_LEAD_PS = 0

# GDS
# The slices' own GDS, which holds their SRAMs, is merged under the top.
export ADDITIONAL_GDS = $(ENGINE_ROOT)/build/slice/base/final.gds

# GLOBAL ROUTE
# Design rules and timing are repaired again on the global routes, which show the long strip and
# spine nets that placement estimates missed. Layer assignment weighs wire resistance, so that
# those nets climb to M5 to M7.
export SKIP_INCREMENTAL_REPAIR = 0
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW)/global_route_done.tcl
