# Lane place and route

.PHONY: part-views-early floorplan-lane place-lane check-fp-lane png-lane

LANE_DIR := $(BUILD)/mlse_lane
LANE_FLOW := flow/mlse_lane
LANE_NETLIST ?= $(LANE_DIR)/1_synth.v

# Partition views
# The top reads an abstract LEF and one timing model a corner of
# mlse_part. Floorplan and placement read the early views, which come
# from the partition's placed database, or its floorplan before that.
# LANE_PART_VIEWS names another folder of views for them.
LANE_VIEW_NAMES := mlse_part.lef mlse_part_SS.lib mlse_part_TT.lib mlse_part_FF.lib
LANE_VIEWS_EARLY := $(BUILD)/mlse_part_views_early
LANE_PART_VIEWS ?= $(LANE_VIEWS_EARLY)
LANE_VIEWS := $(addprefix $(LANE_PART_VIEWS)/,$(LANE_VIEW_NAMES))

LANE_VIEW_SOURCE = $(firstword $(wildcard $(BUILD)/mlse_part/3_place.odb) $(BUILD)/mlse_part/2_floorplan.odb)
LANE_VIEW_INPUTS = $(LANE_VIEW_SOURCE) $(LANE_FLOW)/views_early.tcl flow/scripts/common_pnr.tcl \
                   flow/sdc/mlse_part.sdc flow/sdc/mlse_part_views.sdc $(PLATFORM)/platform.tcl
$(eval $(call stamp_rule,$(LANE_VIEWS_EARLY)/stamps/views.md5,$(LANE_VIEW_INPUTS)))
$(LANE_VIEWS_EARLY)/stamps/views.md5: $(LANE_VIEW_SOURCE) | $(PLATFORM)/MANIFEST

# One session a corner, so that each view has its own corner's delays.
# The views read a copy of the checkpoint, so that the partition's flow
# can go on with its later stages meanwhile; only its placement stage
# rewrites the source.
LANE_VIEW_COPY := $(LANE_VIEWS_EARLY)/source.odb

$(LANE_VIEWS_EARLY)/mlse_part.lef: $(LANE_VIEWS_EARLY)/stamps/views.md5
	@mkdir -p $(LANE_VIEWS_EARLY)/logs $(BUILD)/mlse_part
	cp $(LANE_VIEW_SOURCE) $(LANE_VIEW_COPY)
	@set -o pipefail; for corner in SS FF TT; do \
	  echo "mlse_part early views: $$corner from $(LANE_VIEW_SOURCE)"; \
	  env BUILD=$(BUILD) PLATFORM=$(PLATFORM) \
	    THREADS=$(THREADS) VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_VIEW_COPY) \
	    openroad -no_init -exit -threads $(THREADS) $(LANE_FLOW)/views_early.tcl 2>&1 \
	    | tee $(LANE_VIEWS_EARLY)/logs/views_$$corner.log \
	    | { grep -E '^\[mlse_part_views_early|ERROR|Error' || true; }; \
	done

$(addprefix $(LANE_VIEWS_EARLY)/,$(filter %.lib,$(LANE_VIEW_NAMES))): $(LANE_VIEWS_EARLY)/mlse_part.lef ;

part-views-early: $(LANE_VIEWS_EARLY)/mlse_part.lef

# Stages
# $(call lane_stage,SCRIPT,INPUT,OUTPUT): SCRIPT.tcl turns INPUT into
# OUTPUT, and runs again when the content of either, of the shared
# scripts or of the partition views changes. A lock keeps two builds in
# one checkout from running stages of the lane at the same time.
LANE_SHARED := flow/scripts/common_pnr.tcl $(LANE_FLOW)/config.tcl $(LANE_FLOW)/lane.tcl \
               $(PLATFORM)/platform.tcl flow/sdc/mlse_lane.sdc $(LANE_VIEWS)
LANE_RUN = env BUILD=$(BUILD) PLATFORM=$(PLATFORM) THREADS=$(THREADS) \
           LANE_PART_VIEWS=$(LANE_PART_VIEWS) LANE_NETLIST=$(LANE_NETLIST) \
           openroad -no_init -exit -threads $(THREADS)

define lane_stage
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/$(1).md5,$(2) $(LANE_FLOW)/$(1).tcl $(LANE_SHARED)))
$(LANE_DIR)/stamps/$(1).md5: $(2) $(LANE_VIEWS) | $(PLATFORM)/MANIFEST

$(LANE_DIR)/$(3): $(LANE_DIR)/stamps/$(1).md5
	@mkdir -p $(LANE_DIR)/logs
	@echo "mlse_lane: $(1) -> $(3)"
	@set -o pipefail; flock $(LANE_DIR)/stage.lock $(LANE_RUN) $(LANE_FLOW)/$(1).tcl 2>&1 \
	  | tee $(LANE_DIR)/logs/$(1).log | { grep -E '^\[mlse_lane|ERROR|Error' || true; }
endef

$(eval $(call lane_stage,floorplan,$(LANE_NETLIST),2_1_floorplan.odb))
$(eval $(call lane_stage,scan_swap,$(LANE_DIR)/2_1_floorplan.odb,2_2_scan.odb))
$(eval $(call lane_stage,pdn,$(LANE_DIR)/2_2_scan.odb,2_floorplan.odb))
$(eval $(call lane_stage,place,$(LANE_DIR)/2_floorplan.odb,3_1_place_gp.odb))
$(eval $(call lane_stage,scan_stitch,$(LANE_DIR)/3_1_place_gp.odb,3_2_place_scan.odb))
$(eval $(call lane_stage,place_detail,$(LANE_DIR)/3_2_place_scan.odb,3_place.odb))

floorplan-lane: $(LANE_DIR)/2_floorplan.odb
place-lane: $(LANE_DIR)/3_place.odb

# Floorplan and scan check
# The check reads the placed database, written with the DEF. A DEF has no
# core area, and read back its core is the rows' extent, which leaves out
# the partitions' row of the lane.
LANE_CHECK_FP = openroad -python flow/scripts/check_floorplan.py --level mlse_lane \
                --config $(LANE_FLOW)/config.tcl

check-fp-lane: $(LANE_DIR)/3_place.odb
	@mkdir -p $(LANE_DIR)/reports
	@set -o pipefail; $(LANE_CHECK_FP) --odb $< 2>&1 \
	  | grep -v -E '^OpenROAD|^Features|license|ORD-0039' \
	  | tee $(LANE_DIR)/reports/check_floorplan.txt

# Layout picture of the placed lane
# KLayout reads every LEF in the DEF's folder besides the technology's
# list, so the partition's abstract is copied there for the drawing.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(LANE_DIR)/reports/layout.png: $(LANE_DIR)/3_place.odb flow/scripts/layout_png.py $(LANE_VIEWS)
	cp $(LANE_PART_VIEWS)/mlse_part.lef $(LANE_DIR)/mlse_part.lef
	$(KLAYOUT_PYTHON) flow/scripts/layout_png.py --def $(LANE_DIR)/3_place.def \
	  --lyt $(PLATFORM)/klayout/asap7.lyt --out $@

png-lane: $(LANE_DIR)/reports/layout.png
	@mkdir -p doc/images
	cp $< doc/images/mlse_lane_place.png

# Clock tree, routing, finish and sign-off
.PHONY: cts-lane route-lane eco-lane final-lane png-route-lane check-final-lane signoff-lane

# Views from the clock tree on
# The tree balances the partitions' registers against the spine, so it
# and every later stage read the partition's final views, which the
# partition's own rules (part_pnr.mk) build from its final database: a
# stage runs again when the content of the LEF or of any corner's Liberty
# changes, and waits for them to be built. Placement keeps the views it
# was made with: the final abstract has the early one's size and pins.
# LANE_BE_VIEWS names another folder of finished views for experiments.
LANE_FINAL_VIEWS := $(BUILD)/mlse_part/views
LANE_BE_VIEWS ?= $(LANE_FINAL_VIEWS)
# The partition's register count and mean clock arrival at each corner
# give flat timing's port reference (lane::flat_input_hold).
LANE_BE_CLOCK_NAMES := $(foreach corner,SS TT FF,mlse_part_clock_$(corner).txt)
LANE_BE_VIEW_FILES := $(addprefix $(LANE_BE_VIEWS)/,$(LANE_VIEW_NAMES) $(LANE_BE_CLOCK_NAMES))
LANE_BE_SHARED := flow/scripts/common_pnr.tcl $(LANE_FLOW)/config.tcl $(LANE_FLOW)/lane.tcl \
                  $(LANE_FLOW)/legalise.tcl $(PLATFORM)/platform.tcl flow/sdc/mlse_lane.sdc \
                  $(LANE_BE_VIEW_FILES)

# $(call lane_be_stage,SCRIPT,INPUT,OUTPUT,THREADS): as lane_stage, on
# the views above and with a thread count of its own. The detailed router
# scales with threads and runs with 10 (LANE_ROUTE_THREADS). The router's
# result depends on its thread count: lane-flow-9 to lane-flow-11 ran with
# 10, so the release reproduces them only at 10.
LANE_ROUTE_THREADS ?= 10
LANE_BE_RUN = env BUILD=$(BUILD) PLATFORM=$(PLATFORM) LANE_PART_VIEWS=$(LANE_BE_VIEWS) \
              LANE_NETLIST=$(LANE_NETLIST)

define lane_be_stage
$(eval $(call stamp_rule,$(LANE_DIR)/stamps/$(1).md5,$(2) $(LANE_FLOW)/$(1).tcl $(LANE_BE_SHARED)))
$(LANE_DIR)/stamps/$(1).md5: $(2) $(LANE_BE_VIEW_FILES) | $(PLATFORM)/MANIFEST

$(LANE_DIR)/$(3): $(LANE_DIR)/stamps/$(1).md5
	@mkdir -p $(LANE_DIR)/logs
	@echo "mlse_lane: $(1) -> $(3) on $(4) threads with views from $(LANE_BE_VIEWS)"
	@set -o pipefail; flock $(LANE_DIR)/stage.lock $$(LANE_BE_RUN) THREADS=$(4) \
	  openroad -no_init -exit -threads $(4) $(LANE_FLOW)/$(1).tcl 2>&1 \
	  | tee $(LANE_DIR)/logs/$(1).log | { grep -E '^\[mlse_lane|ERROR|Error' || true; }
endef

$(eval $(call lane_be_stage,cts,$(LANE_DIR)/3_place.odb,4_cts.odb,$(THREADS)))

cts-lane: $(LANE_DIR)/4_cts.odb

$(eval $(call lane_be_stage,route,$(LANE_DIR)/4_cts.odb,5_route.odb,$(LANE_ROUTE_THREADS)))

route-lane: $(LANE_DIR)/5_route.odb

# Hold repair on the routed database, when extraction shows a miss
$(eval $(call lane_be_stage,eco,$(LANE_DIR)/5_route.odb,5_route_eco.odb,$(LANE_ROUTE_THREADS)))

eco-lane: $(LANE_DIR)/5_route_eco.odb

# A second repair round on the ECO's own extraction, with the router
# markers that the ECO left
$(eval $(call lane_be_stage,eco_fix,$(LANE_DIR)/5_route_eco.odb,5_route_fix.odb,$(LANE_ROUTE_THREADS)))

# A last hold repair where the second round left a miss, and the router
# markers that it left: the nets in and around them
# are routed again
$(eval $(call lane_be_stage,eco_clean,$(LANE_DIR)/5_route_fix.odb,5_route_clean.odb,$(LANE_ROUTE_THREADS)))

# A delay buffer in front of each hold endpoint that the last routing
# left below 2 ps
$(eval $(call lane_be_stage,eco_hold,$(LANE_DIR)/5_route_clean.odb,5_route_hold.odb,$(LANE_ROUTE_THREADS)))

# Delay buffers in front of the clock pins of port registers that arrive
# early against the mean of all registers
$(eval $(call lane_be_stage,eco_skew,$(LANE_DIR)/5_route_hold.odb,5_route_skew.odb,$(LANE_ROUTE_THREADS)))

# Final checkpoint, netlist, DEF and parasitics
$(eval $(call lane_be_stage,finish,$(LANE_DIR)/5_route_skew.odb,6_final.odb,$(THREADS)))

# GDS
# stream.py merges the partition's GDS as cell mlse_part into the lane's
# DEF with the platform's cells. The memories have no GDS and stay empty
# cells, which sign-off takes as black boxes. The partition's GDS is read
# as it stands and is no prerequisite, so that this rule never starts the
# partition's flow.
LANE_PART_GDS := $(BUILD)/mlse_part/6_final.gds

$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.odb $(LANE_FLOW)/stream.py
	@echo "mlse_lane: stream 6_final.def with $(LANE_PART_GDS) -> 6_final.gds"
	@set -o pipefail; klayout -zz -rd in_def=$(LANE_DIR)/6_final.def \
	  -rd part_lef=$(LANE_BE_VIEWS)/mlse_part.lef -rd part_gds=$(LANE_PART_GDS) \
	  -rd cell_gds="$(PLATFORM_GDS)" -rd tech_file=$(PLATFORM)/klayout/asap7.lyt \
	  -rd out_file=$(LANE_DIR)/6_final.new.gds -r $(LANE_FLOW)/stream.py 2>&1 | tee $(LANE_DIR)/logs/gds.log \
	  | grep -E '^\[mlse_lane|ERROR|Error'
	@mv $(LANE_DIR)/6_final.new.gds $@
	$(PYTHON) flow/scripts/check_slvt.py $(LANE_DIR)/6_final.v $@

final-lane: $(LANE_DIR)/6_final.gds

# Floorplan check on the final database
check-final-lane: $(LANE_DIR)/6_final.odb
	@set -o pipefail; $(LANE_CHECK_FP) --odb $< 2>&1 \
	  | grep -v -E '^OpenROAD|^Features|license|ORD-0039' \
	  | tee $(LANE_DIR)/reports/check_floorplan_final.txt
	@cat $(LANE_DIR)/reports/final_keep_out.txt

# Layout picture of the routed lane
$(LANE_DIR)/reports/route.png: $(LANE_DIR)/6_final.odb flow/scripts/layout_png.py
	cp $(LANE_BE_VIEWS)/mlse_part.lef $(LANE_DIR)/mlse_part.lef
	$(KLAYOUT_PYTHON) flow/scripts/layout_png.py --def $(LANE_DIR)/6_final.def \
	  --lyt $(PLATFORM)/klayout/asap7.lyt --out $@

png-route-lane: $(LANE_DIR)/reports/route.png
	@mkdir -p doc/images
	cp $< doc/images/mlse_lane_route.png

# Sign-off
# The levels check reads the partition's own whole run from
# build/signoff/mlse_part, so that run comes first. The lane's run takes
# over an hour; its report is in build/signoff/mlse_lane.
# SIGNOFF_ARGS=--record renews the level's rows in runs/signoff.csv.
signoff-lane: $(LANE_DIR)/6_final.gds
	signoff run signoff/mlse_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(LANE_DIR)/logs/signoff.log
