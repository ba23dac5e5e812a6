REV ?= a
NUM_CORES ?= 4

SYNTH_WORK = build/flow/synth
WORK = build/flow/$(REV)

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	NUM_CORES=$(NUM_CORES) TMPDIR=/tmp
ORFS_SYNTH = $(ORFS) WORK_HOME=$(SYNTH_WORK) RESULTS_DIR=$(SYNTH_WORK)/results \
	LOG_DIR=$(SYNTH_WORK)/logs REPORTS_DIR=$(SYNTH_WORK)/reports OBJECTS_DIR=$(SYNTH_WORK)/objects
ORFS_REV = $(ORFS) WORK_HOME=$(WORK) RESULTS_DIR=$(WORK)/results \
	LOG_DIR=$(WORK)/logs REPORTS_DIR=$(WORK)/reports OBJECTS_DIR=$(WORK)/objects \
	FLOORPLAN_REVISION=$(REV)

NETLIST = $(SYNTH_WORK)/results/1_2_yosys.v
RESULTS = $(WORK)/results

# Revision B starts from revision A's netlist with its scan chains stitched,
# so both revisions hold the same logic and the same chains.
A_RESULTS ?= build/flow/a/results
SCAN_NETLIST = $(A_RESULTS)/3_scan.v
ifeq ($(REV),b)
FLOORPLAN_NETLIST = $(SCAN_NETLIST)
else
FLOORPLAN_NETLIST = $(NETLIST)
endif

VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk
FLOORPLAN_INPUTS = $(FLOORPLAN_NETLIST) $(wildcard constraints/*.sdc) flow/config.mk flow/floorplan.tcl \
	flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl flow/pdn.tcl
PLACE_INPUTS = flow/config.mk flow/bank_ports.tcl flow/weak_cells.tcl flow/global_place_post.tcl flow/scan_stitch.tcl \
	flow/error_tree.tcl flow/global_connect.tcl flow/corner_rc.tcl flow/place_repair.tcl flow/place_timing.tcl \
	flow/place_report.tcl flow/report_broadcast.tcl

.PHONY: all synth floorplan global-place place ci-flow check-flow check-floorplan timing-place \
	report-lanes report-endpoints report-broadcast compare-revisions image image-lanes image-final clean FORCE

all: place

# FINGERPRINTS
# A stage reruns when the content of its inputs changes: each fingerprint file
# is rewritten only when the hash of its inputs differs.
define fingerprint
	@mkdir -p $(@D)
	@{ echo $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SYNTH_WORK)/inputs.sha: FORCE
	$(call fingerprint,$(SYNTH_INPUTS))

# The netlist comes first: under a parallel make the fingerprint would
# otherwise hash it while synthesis is still writing it.
$(WORK)/floorplan.sha: $(FLOORPLAN_NETLIST) FORCE
	$(call fingerprint,$(FLOORPLAN_INPUTS),$(REV))

$(WORK)/place.sha: FORCE
	$(call fingerprint,$(PLACE_INPUTS),$(REV))

# SYNTHESIS
synth: $(NETLIST)

# The flow writes the clock period for ABC only when the file is missing, so
# it is removed to follow the configuration.
$(NETLIST): $(SYNTH_WORK)/inputs.sha
	rm -f $(SYNTH_WORK)/results/clock_period.txt
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys

# FLOORPLAN
# Revision A reads the synthesized netlist and swaps in the scan flops;
# revision B reads revision A's scan netlist. Both take the current
# constraints. The floorplan script places and fixes every SRAM, so the
# flow's macro placer is left out.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(FLOORPLAN_NETLIST) $(WORK)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(FLOORPLAN_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/kowari_dfe.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS_REV) do-1_synth
	$(if $(filter a,$(REV)),$(ORFS_REV) run RUN_SCRIPT=flow/scan.tcl RUN_LOG_NAME_STEM=1_3_scan_replace)
	$(ORFS_REV) run RUN_SCRIPT=flow/floorplan.tcl RUN_LOG_NAME_STEM=2_0_floorplan_outline
	$(ORFS_REV) do-2_1_floorplan
	cp $(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS_REV) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# PLACEMENT
global-place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(WORK)/place.sha
	$(ORFS_REV) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(RESULTS)/3_place.odb

# Revision A's netlist once global placement has stitched the chains
ifeq ($(REV),a)
$(SCAN_NETLIST): $(A_RESULTS)/3_3_place_gp.odb
	echo "read_db $<; write_verilog $@" | openroad -no_init -no_splash -exit
else
$(SCAN_NETLIST):
	$(MAKE) --no-print-directory REV=a $@
endif

$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS_REV) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc

# Setup is repaired once on the legal placement, with ideal clocks, and that
# database is the placed one.
$(RESULTS)/3_place.odb: $(RESULTS)/3_5_place_dp.odb
	$(ORFS_REV) run RUN_SCRIPT=flow/place_timing.tcl RUN_LOG_NAME_STEM=3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $@

# CLOCK TREE
# The tree is built on the placed database, and timing is repaired after it
# at both corners, in the tree step's own hook.
CTS_INPUTS = flow/config.mk flow/cts_sram_pins.tcl flow/cts.tcl flow/corner_rc.tcl flow/place_repair.tcl \
	flow/weak_cells.tcl $(wildcard constraints/*.sdc)

$(WORK)/cts.sha: FORCE
	$(call fingerprint,$(CTS_INPUTS),$(REV))

.PHONY: cts
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(WORK)/cts.sha
	$(ORFS_REV) do-4_1_cts do-4_cts

# ROUTING
# Global routing repairs timing on its own parasitics and places the antenna
# diodes. Detailed routing, filler cells, the final report and the GDS follow.
ROUTE_INPUTS = flow/config.mk flow/fastroute.tcl flow/global_route.tcl flow/corner_rc.tcl flow/weak_cells.tcl \
	flow/error_tree.tcl flow/report_broadcast.tcl

$(WORK)/route.sha: FORCE
	$(call fingerprint,$(ROUTE_INPUTS),$(REV))

.PHONY: grt route final gds
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(WORK)/route.sha
	$(ORFS_REV) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS_REV) do-5_2_route do-5_3_fillcell do-5_route.sdc

# The ECO stage repairs timing on extracted parasitics and routes the nets
# that it touched again, in three rounds, each on the routed result of the
# one before. The repair commands estimate wires from the pins of the nets
# that they create or change, and every other net keeps its extracted wires;
# without that they saw no wire at all on their own nets (run 15). Load, slew
# and setup repair leave out the weak cells in every round. A round whose
# extracted result is worse than its input in setup, hold or the electrical
# count is not kept, and its input goes on. Each round runs on four threads:
# on fourteen, the timer crashed in its first report (signal 11 in the
# arrival search, run 10).
ECO_INPUTS = flow/extract.tcl flow/eco.tcl flow/eco_result.tcl flow/corner_rc.tcl flow/weak_cells.tcl
ECO_ROUND = $(ORFS_REV) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=$(1)_extract ECO_INPUT=$(2) ECO_NAME=$(1) && \
	$(ORFS_REV) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=$(1) ECO_INPUT=$(2) ECO_NAME=$(1) \
	ECO_OUTPUT=$(3) NUM_CORES=4 $(4)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_INPUTS)
	$(call ECO_ROUND,5_4_eco,5_3_fillcell.odb,5_4_eco.odb)

$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_eco.odb $(ECO_INPUTS)
	$(call ECO_ROUND,5_5_eco,5_4_eco.odb,5_5_eco.odb)

$(RESULTS)/5_route.odb: $(RESULTS)/5_5_eco.odb $(ECO_INPUTS)
	$(call ECO_ROUND,5_6_eco,5_5_eco.odb,5_route.odb)

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/final_report.tcl
	$(ORFS_REV) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS_REV) do-gds

# HAND-OFF VIEWS
# The views of a revision come from its final database. Each corner's
# session writes its SPEF and its Liberty view with that corner alone loaded,
# and the modes' SDCs are written at the flow's corners, slow and fast, from
# those SPEFs. The views take no estimate in place of the extracted SPEF.
VIEWS = $(WORK)/views
VIEW_STAGE ?= 6_final
VIEW_LIBS = $(foreach corner,slow typ fast,$(VIEWS)/kowari_dfe_$(corner).lib)
VIEW_SDCS = $(foreach mode,func shift,$(VIEWS)/kowari_dfe_$(mode).sdc)
ORFS_VIEWS = $(ORFS_REV) run RUN_SCRIPT=flow/views.tcl NUM_CORES=4 VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEW_STAGE).odb

.PHONY: views check-views
views: $(VIEWS)/kowari_dfe.gds $(VIEWS)/kowari_dfe.lef $(VIEW_LIBS) $(VIEW_SDCS)

$(VIEWS)/kowari_dfe.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# The layout session also writes both netlists and the pin order.
$(VIEWS)/kowari_dfe.lef: $(RESULTS)/$(VIEW_STAGE).odb flow/views.tcl
	$(ORFS_VIEWS) RUN_LOG_NAME_STEM=views_layout VIEWS_KIND=layout

$(VIEW_LIBS): $(VIEWS)/kowari_dfe_%.lib: $(RESULTS)/$(VIEW_STAGE).odb $(RESULTS)/$(VIEW_STAGE).spef \
		flow/views.tcl flow/views_liberty.sdc constraints/common.sdc
	$(ORFS_VIEWS) RUN_LOG_NAME_STEM=views_$* VIEWS_KIND=corner VIEWS_CORNER=$*

$(VIEW_SDCS): $(VIEWS)/kowari_dfe_%.sdc: $(VIEWS)/kowari_dfe_slow.lib $(VIEWS)/kowari_dfe_fast.lib \
		constraints/%.sdc constraints/common.sdc
	$(ORFS_VIEWS) RUN_LOG_NAME_STEM=views_$* VIEWS_KIND=mode VIEWS_MODE=$*

$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb
	test -s $@

# The check reads the views as they stand, and a missing one fails it.
check-views:
	python3 scripts/check_views.py $(VIEWS) --odb $(RESULTS)/$(VIEW_STAGE).odb

# CHECKS
# CI holds the global placement to its constraints, macros and supplies, and
# the legalized placement to the floorplan targets: before legalization cells
# may still lie over an SRAM's edge.
ci-flow: $(RESULTS)/3_5_place_dp.odb
	$(MAKE) --no-print-directory check-flow STAGE_ODB=3_3_place_gp.odb STAGE_SDC=2_floorplan.sdc
	$(MAKE) --no-print-directory check-floorplan STAGE_ODB=3_5_place_dp.odb

STAGE_ODB ?= 3_place.odb
STAGE_SDC ?= 3_place.sdc

check-flow:
	$(ORFS_REV) run RUN_SCRIPT=flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow \
		CHECK_ODB=$(STAGE_ODB) CHECK_SDC=$(STAGE_SDC)

check-floorplan:
	$(ORFS_REV) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(STAGE_ODB)

# Lanes: each lane's flops in its own channel, in the spine or across a
# column, and the longest write-back, read-capture and error nets.
REPORT_SDC ?= 3_place.sdc
report-lanes:
	$(ORFS_REV) run RUN_SCRIPT=flow/report_lanes.tcl RUN_LOG_NAME_STEM=report_lanes_$(basename $(STAGE_ODB)) \
		REPORT_ODB=$(STAGE_ODB) REPORT_SDC=$(REPORT_SDC)
	cp $(WORK)/reports/lanes.rpt $(WORK)/reports/lanes_$(basename $(STAGE_ODB)).rpt

# Setup at the endpoints listed in the file REPORT_ENDPOINTS, on a stage's
# database, for the correlation of the stages' wires with sign-off's:
# REPORT_PARASITICS is placement, global_routing or an extracted SPEF.
REPORT_PARASITICS ?= placement
report-endpoints:
	$(ORFS_REV) run RUN_SCRIPT=flow/report_endpoints.tcl RUN_LOG_NAME_STEM=report_endpoints \
		REPORT_ODB=$(STAGE_ODB) REPORT_SDC=$(REPORT_SDC) REPORT_PARASITICS=$(REPORT_PARASITICS) \
		REPORT_ENDPOINTS=$(REPORT_ENDPOINTS)

# Each bank's longest port net and SRAM pin slew, and each lane's branch of
# the error broadcast, on a stage's database
report-broadcast:
	$(ORFS_REV) run RUN_SCRIPT=flow/report_broadcast_stage.tcl RUN_LOG_NAME_STEM=report_broadcast \
		REPORT_ODB=$(STAGE_ODB) REPORT_SDC=$(REPORT_SDC) REPORT_PARASITICS=$(REPORT_PARASITICS)

timing-place: place
	$(ORFS_REV) run RUN_SCRIPT=flow/report_place.tcl RUN_LOG_NAME_STEM=report_place REPORT_ODB=3_place.odb

# REVISIONS
# Revision B against revision A: the die, every pin, the floor pins' order,
# the SRAM placements and the empty notch.
COMPARE_STAGE ?= 6_final
compare-revisions:
	REVISION_A_ODB=$(A_RESULTS)/$(COMPARE_STAGE).odb REVISION_B_ODB=build/flow/b/results/$(COMPARE_STAGE).odb \
		openroad -no_init -no_splash -exit scripts/compare_revisions.tcl

# PICTURE
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
IMAGE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

image: $(WORK)/placed.png

$(WORK)/placed.png: $(RESULTS)/3_place.odb flow/layout_image.py
	echo "read_db $(RESULTS)/3_place.odb; write_def $(WORK)/objects/3_place.def" | openroad -no_init -no_splash -exit
	IMAGE_DEF=$(WORK)/objects/3_place.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" klayout -zz -r flow/layout_image.py

image-lanes: $(WORK)/lanes.png

$(WORK)/lanes.png: $(RESULTS)/3_place.odb flow/layout_image.py
	$(MAKE) --no-print-directory report-lanes STAGE_ODB=3_place.odb
	echo "read_db $(RESULTS)/3_place.odb; write_def $(WORK)/objects/3_place.def" | openroad -no_init -no_splash -exit
	IMAGE_DEF=$(WORK)/objects/3_place.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" \
		IMAGE_LANES=$(WORK)/reports/lane_flops.txt klayout -zz -r flow/layout_image.py

image-final: $(WORK)/routed.png

$(WORK)/routed.png: $(RESULTS)/6_final.odb flow/layout_image.py
	IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_PNG=$@ IMAGE_LEFS="$(IMAGE_LEFS)" IMAGE_WIRES=1 \
		klayout -zz -r flow/layout_image.py

clean:
	rm -rf build/flow/synth build/flow/a build/flow/b

# SIGN-OFF
# Both revisions from a clean checkout. Revision A is placed first, since
# revision B starts from its scan netlist. The two revisions are then built to
# GDS side by side, on seven threads each. Each revision gets the whole
# sign-off, the project's own checks on its final netlist and database (scan
# shift through every chain, four-state reset, the floorplan targets) and its
# views; then revision B is held to revision A. Revision A's checks run while
# revision B is still routed, and revision B's after them. Every check runs,
# and the target fails at the end if any check failed.
SIGNOFF_CORES = 7

# A sign-off run peaks at about 21 GB, so every run in this build takes one
# lock and never runs beside another, the derivative's included.
SIGNOFF_RUN = flock build/signoff.lock signoff run

.PHONY: signoff signoff-revision final-checks
signoff:
	$(MAKE) --no-print-directory REV=a NUM_CORES=$(SIGNOFF_CORES) $(SCAN_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-first-a signoff-gds-b || status=1; \
	$(MAKE) --no-print-directory signoff-check-b || status=1; \
	$(MAKE) --no-print-directory compare-revisions || status=1; \
	exit $$status

signoff-first-%:
	$(MAKE) --no-print-directory signoff-gds-$*
	$(MAKE) --no-print-directory signoff-check-$*

signoff-gds-%:
	$(MAKE) --no-print-directory REV=$* NUM_CORES=$(SIGNOFF_CORES) build/flow/$*/results/6_final.gds

signoff-check-%:
	$(MAKE) --no-print-directory REV=$* signoff-revision

signoff-revision: $(RESULTS)/6_final.gds
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_CONFIG) -D rev=$(REV) --record --out build/signoff/kowari_dfe-$(REV) || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	exit $$status

final-checks: $(RESULTS)/6_final.odb
	WORK=$(WORK)/checks/scan_shift scripts/scan_shift.sh $(RESULTS)/6_final.v
	WORK=$(WORK)/checks/four_state scripts/four_state.sh $(RESULTS)/6_final.v
	$(MAKE) --no-print-directory check-floorplan STAGE_ODB=6_final.odb
	$(MAKE) --no-print-directory report-broadcast STAGE_ODB=6_final.odb REPORT_SDC=6_final.sdc \
		REPORT_PARASITICS=$(RESULTS)/6_final.spef

# CONTINUOUS INTEGRATION
# The released sources are checked first, because the model rewrites the cases
# that the benches read. The function checks, the layout checks and the
# derivative's checks then run side by side.
SIGNOFF_CONFIG = signoff/kowari_dfe.toml

ci:
	$(MAKE) --no-print-directory check-released
	$(MAKE) --no-print-directory -j3 ci-function ci-layout dfe9-ci
	$(MAKE) --no-print-directory ci-goals
	$(MAKE) --no-print-directory compare-revisions COMPARE_STAGE=3_5_place_dp

ci-function:
	cd model && python3 -m unittest discover -s . -q
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	scripts/four_state.sh rtl
	scripts/reset_cone.sh
	scripts/halt_crossings.sh

# Revision B places revision A's scan netlist, so it starts once revision A's
# chains are stitched.
ci-layout:
	$(MAKE) --no-print-directory REV=a $(SCAN_NETLIST)
	$(MAKE) --no-print-directory -j2 ci-layout-a ci-layout-b

ci-layout-a:
	$(MAKE) --no-print-directory REV=a ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(A_RESULTS)/3_5_place_dp.odb --out build/signoff/ci-early

ci-layout-b:
	$(MAKE) --no-print-directory REV=b ci-flow

# The goals need a measured outline, so they are judged with the placement
# check on the legalized database, beside the bench run that gives the
# throughput.
ci-goals:
	signoff run $(SIGNOFF_CONFIG) --only bench,placement,goals -D rev=a -D stage=3_5_place_dp \
		--out build/signoff/ci-goals

# MODEL
model:
	python3 model/make_cases.py
	python3 model/make_cases.py --lanes 9
	python3 model/make_cases.py --lanes 9 --clipped

.PHONY: ci ci-function ci-layout ci-layout-a ci-layout-b ci-goals model

# NINE-LANE DERIVATIVE
# kowari_dfe9 is the released design at nine lanes and 137.5 MHz. Its
# differences are the patches in kowari_dfe9/, which are applied to a copy of
# the released sources in build/kowari_dfe9, and its flow runs there with the
# copied Makefile. Only files whose content changed are replaced in the copy,
# so its stages follow content as the released ones do.
DFE9 = build/kowari_dfe9
DFE9_SOURCES = Makefile rtl tb constraints flow scripts tests/formal tests/scan tests/four_state
DFE9_PATCHES = $(sort $(wildcard kowari_dfe9/*.patch))
DFE9_CONFIG = signoff/kowari_dfe9.toml
DFE9_MAKE = $(MAKE) --no-print-directory -C $(DFE9)

.PHONY: dfe9-sources dfe9-function dfe9-synth dfe9-place dfe9-grt dfe9-ci dfe9-signoff dfe9-checks dfe9-image check-released
dfe9-sources:
	rm -rf $(DFE9).new
	mkdir -p $(DFE9).new
	cp -r --parents $(DFE9_SOURCES) $(DFE9).new
	for patch in $(DFE9_PATCHES); do patch -s -p1 -d $(DFE9).new < $$patch || exit 1; done
	mkdir -p $(DFE9)
	rsync -rc --delete --exclude /build $(DFE9).new/ $(DFE9)/
	rm -rf $(DFE9).new

dfe9-function: dfe9-sources
	signoff run $(DFE9_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/dfe9-function

dfe9-synth: dfe9-sources
	$(DFE9_MAKE) synth

dfe9-place: dfe9-sources
	$(DFE9_MAKE) REV=a place

dfe9-grt: dfe9-sources
	$(DFE9_MAKE) REV=a grt

# The released block's RTL, bench, cases, constraints and flow stay as they
# were released, and the model still writes every committed case.
check-released: model
	release/check.sh
	git diff --exit-code --stat -- tests/cases

# The derivative's function checks with the halt crossings at nine lanes, and
# its flow through detailed placement held to its floorplan targets and the
# early sign-off
dfe9-ci: dfe9-sources
	signoff run $(DFE9_CONFIG) --only lock,design,bench --out build/signoff/dfe9-ci
	WORK=$(DFE9)/build/checks/halt_crossings scripts/halt_crossings.sh $(DFE9)/rtl 7.2727
	$(DFE9_MAKE) REV=a ci-flow
	signoff run $(DFE9_CONFIG) --early $(DFE9)/build/flow/a/results/3_5_place_dp.odb --out build/signoff/dfe9-early

# The derivative from a clean checkout, both revisions. Revision A is placed
# first, since revision B starts from its scan netlist. Both are then built to
# GDS side by side in the derivative's build copy, revision A on eight threads
# and revision B on six. Revision A is signed off while revision B is still
# routed, and revision B after it, each with its figures recorded under its
# own name, so no two sign-off runs overlap. Each gets the project's checks
# on its final database, the CLIPPED runs on its final netlist and its views,
# and revision B is held to revision A. Every check runs, and the target fails
# at the end if any check failed.
DFE9_CORES_a = 8
DFE9_CORES_b = 6

dfe9-signoff: dfe9-sources
	$(DFE9_MAKE) REV=a NUM_CORES=$(DFE9_CORES_a) build/flow/a/results/3_scan.v
	status=0; \
	$(MAKE) --no-print-directory -k -j2 dfe9-first-a dfe9-gds-b || status=1; \
	$(MAKE) --no-print-directory dfe9-check-b || status=1; \
	$(DFE9_MAKE) compare-revisions || status=1; \
	$(MAKE) --no-print-directory dfe9-checks || status=1; \
	exit $$status

dfe9-first-%:
	$(MAKE) --no-print-directory dfe9-gds-$*
	$(MAKE) --no-print-directory dfe9-check-$*

dfe9-gds-%:
	$(DFE9_MAKE) REV=$* NUM_CORES=$(DFE9_CORES_$*) build/flow/$*/results/6_final.gds

dfe9-check-%:
	status=0; \
	$(SIGNOFF_RUN) $(DFE9_CONFIG) -D rev=$* --record --out build/signoff/kowari_dfe9-$* || status=1; \
	$(DFE9_MAKE) REV=$* final-checks || status=1; \
	$(MAKE) --no-print-directory dfe9-clip-$* || status=1; \
	$(DFE9_MAKE) REV=$* views || status=1; \
	$(DFE9_MAKE) REV=$* check-views || status=1; \
	exit $$status

# CLIPPED runs on a revision's final netlist
dfe9-clip-%:
	WORK=$(DFE9)/build/checks/clip_$* kowari_dfe9/clip_netlist.sh $(DFE9)/build/flow/$*/results/6_final.v

# The routed pictures of both revisions, reduced to 800 x 900 pixels in 32
# colours
dfe9-image: dfe9-image-a dfe9-image-b

dfe9-image-%:
	$(DFE9_MAKE) REV=$* image-final
	convert $(DFE9)/build/flow/$*/routed.png -filter point -resize 800x900 -colors 32 \
		PNG8:runs/images/routed_dfe9_$*.png

# Four-state simulation, the reset cone and the formal proofs on the
# nine-lane RTL
DFE9_PROOFS = preamble_tag symbol_sum

dfe9-checks: dfe9-sources
	cd $(DFE9) && WORK=build/checks/four_state_rtl scripts/four_state.sh rtl
	cd $(DFE9) && WORK=build/checks/reset_cone scripts/reset_cone.sh
	cd $(DFE9)/tests/formal && for proof in $(DFE9_PROOFS); do \
		for task in prove cover; do \
			sby -f $$proof.sby -d ../../build/formal/$${proof}_$$task $$task || exit 1; \
		done; \
	done
