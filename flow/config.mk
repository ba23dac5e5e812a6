export DESIGN_NAME = kowari_dfe
export DESIGN_NICKNAME = kowari_dfe
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/kowari_dfe.sdc

# SRAM VIEWS
# The ring is 256x32 and each lane's bank 512x32.
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Timing is repaired at both corners. Synthesis maps against the slow corner.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
# Yosys's own generic ABC pass is skipped: the one against the kit's Liberty
# follows anyway, and on this design the generic pass's sequential sweeps ran
# for more than a quarter of an hour. The area script maps for delay, and
# buffers from ABC are removed at the floorplan, so cell counts are taken
# without them.
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510.6
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The floorplan script draws the L-shaped outline, the SRAM columns, the
# keep-outs and the pins for FLOORPLAN_REVISION and hands them over as a DEF.
export FLOORPLAN_REVISION ?= a
export FLOORPLAN_DEF = $(OBJECTS_DIR)/floorplan.def
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
# Timing-driven placement read +0.30 ns of setup at placement against
# +0.13 ns without it, with 2% less wire and no overflow (run 11).
# The bank port registers are fixed in front of their SRAMs for global
# placement, and the error broadcast is built as one branch per lane after it.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.72
export PRE_GLOBAL_PLACE_TCL = flow/bank_ports.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export STITCH_SCAN_CHAINS = 1
export PRE_RESIZE_TCL = flow/place_repair.tcl
export POST_RESIZE_TCL = flow/global_connect.tcl
export POST_DETAIL_PLACE_TCL = flow/global_connect.tcl

# Revision B takes revision A's netlist with its chains stitched: no buffer
# of it is removed at the floorplan and the chains are not stitched again.
ifeq ($(FLOORPLAN_REVISION),b)
export REMOVE_ABC_BUFFERS = 0
export STITCH_SCAN_CHAINS = 0
endif

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, on clock nets too. CTS_ARGS replaces
# the flow's own tree flags, so cluster size and buffer distance are repeated
# there. The tree builder balances the lane clock gates' branches against the
# free registers with delay buffers of its own.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-distance_between_buffers $(CTS_BUF_DISTANCE) -repair_clock_nets
export PRE_CTS_TCL = flow/cts_sram_pins.tcl
export POST_CTS_TCL = flow/cts.tcl

# Timing is repaired in POST_CTS_TCL, once port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.1
export CTS_SDC_FILE = constraints/kowari_dfe.sdc

# ROUTING
# Global-route parasitics read setup about 0.6 ns worse than the tree's
# estimate or the extracted wires, so timing is not repaired there, only
# slew and load. The ECO stage repairs timing on the routed database with
# extracted parasitics. Diodes are placed after global routing. Fill takes
# the kit's decap cells first and filler cells in the gaps left (run 16:
# DRC and LVS clean with 51,312 decap cells in revision A).
# The flow's own antenna pass is left out, because the diodes and jumpers that
# it adds leave the global-route parasitics unusable for the repair in the
# hook, which places its own diodes afterwards.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1

# Each antenna round after detailed routing runs the router's first passes
# again (about ten minutes here), and the diodes placed on the global routes
# leave few nets to mend, so two rounds are allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
