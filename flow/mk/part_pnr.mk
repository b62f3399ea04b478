# Partition place and route

.PHONY: floorplan-part place-part check-fp-part check-fp-part-selftest png-part

PART_DIR := $(BUILD)/mlse_part
PART_FLOW := flow/mlse_part
PART_SHARED := flow/scripts/common_pnr.tcl $(PART_FLOW)/config.tcl \
               $(PLATFORM)/platform.tcl flow/sdc/mlse_part.sdc
PART_RUN = env BUILD=$(BUILD) PLATFORM=$(PLATFORM) THREADS=$(THREADS) \
           openroad -no_init -exit -threads $(THREADS)

# Stages
# $(call part_stage,SCRIPT,INPUT,OUTPUT): SCRIPT.tcl turns INPUT into
# OUTPUT, and runs again when the content of either or of the shared
# scripts changes. A lock keeps two builds in one checkout from running
# stages of the partition at the same time.
define part_stage
$(eval $(call stamp_rule,$(PART_DIR)/stamps/$(1).md5,$(2) $(PART_FLOW)/$(1).tcl $(PART_SHARED)))
$(PART_DIR)/stamps/$(1).md5: $(2) | $(PLATFORM)/MANIFEST

$(PART_DIR)/$(3): $(PART_DIR)/stamps/$(1).md5
	@mkdir -p $(PART_DIR)/logs
	@echo "mlse_part: $(1) -> $(3)"
	@set -o pipefail; flock $(PART_DIR)/stage.lock $(PART_RUN) $(PART_FLOW)/$(1).tcl 2>&1 \
	  | tee $(PART_DIR)/logs/$(1).log | { grep -E '^\[mlse_part|ERROR|Error' || true; }
endef

$(eval $(call part_stage,floorplan,$(PART_DIR)/1_synth.v,2_1_floorplan.odb))
$(eval $(call part_stage,scan_swap,$(PART_DIR)/2_1_floorplan.odb,2_2_scan.odb))
$(eval $(call part_stage,pdn,$(PART_DIR)/2_2_scan.odb,2_floorplan.odb))
$(eval $(call part_stage,place,$(PART_DIR)/2_floorplan.odb,3_1_place_gp.odb))
$(eval $(call part_stage,scan_stitch,$(PART_DIR)/3_1_place_gp.odb,3_2_place_scan.odb))
$(eval $(call part_stage,place_detail,$(PART_DIR)/3_2_place_scan.odb,3_place.odb))

floorplan-part: $(PART_DIR)/2_floorplan.odb
place-part: $(PART_DIR)/3_place.odb

# Floorplan and scan check
CHECK_FP = openroad -python flow/scripts/check_floorplan.py --level mlse_part \
           --config $(PART_FLOW)/config.tcl

check-fp-part: $(PART_DIR)/3_place.odb
	@set -o pipefail; $(CHECK_FP) --odb $< 2>&1 | grep -v -E '^OpenROAD|^Features|license|ORD-0039' \
	  | tee $(PART_DIR)/reports/check_floorplan.txt

# The check must fail on a placed DEF whose clk pin is moved to the north
# edge, and name the pin.
PART_SELFTEST := $(PART_DIR)/selftest
-include $(PLATFORM)/platform.mk
PART_LEFS = $(foreach lef,$(PLATFORM_TECH_LEF) $(PLATFORM_CELL_LEFS) $(PLATFORM_MEMORY_LEFS),--lef $(lef))

check-fp-part-selftest: $(PART_DIR)/3_place.odb
	@mkdir -p $(PART_SELFTEST)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  top = re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1); \
	  pin = re.compile(r"(- clk \+ NET clk .*?\+ (?:PLACED|FIXED) \( \d+ )\d+( \) )N", re.S); \
	  text, count = pin.subn(lambda m: m.group(1) + top + m.group(2) + "S", text, 1); \
	  open(sys.argv[2], "w").write(text); sys.exit(count != 1)' \
	  $(PART_DIR)/3_place.def $(PART_SELFTEST)/clk_north.def
	@if $(CHECK_FP) --def $(PART_SELFTEST)/clk_north.def $(PART_LEFS) \
	    > $(PART_SELFTEST)/clk_north.txt 2>&1; then \
	  echo "check-fp-part-selftest: FAIL: the check passed clk on the north edge"; exit 1; \
	fi
	@grep 'MISS every signal pin on the south edge' $(PART_SELFTEST)/clk_north.txt | grep -q "clk (north)" \
	  || { echo "check-fp-part-selftest: FAIL: the check did not name clk"; exit 1; }
	@grep -E 'MISS|check_floorplan: mlse_part' $(PART_SELFTEST)/clk_north.txt
	@echo "check-fp-part-selftest: PASS (the check failed on clk at the north edge)"

# Layout picture of the placed partition
# KLayout's Python module is installed with the interpreter in PYTHON_EXE.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(PART_DIR)/reports/layout.png: $(PART_DIR)/3_place.odb flow/scripts/layout_png.py
	$(KLAYOUT_PYTHON) flow/scripts/layout_png.py --def $(PART_DIR)/3_place.def \
	  --lyt $(PLATFORM)/klayout/asap7.lyt --out $@

png-part: $(PART_DIR)/reports/layout.png
	@mkdir -p doc/images
	cp $< doc/images/mlse_part_place.png

# Static drop estimate of the placed partition
# The workload's power comes later; ir.tcl estimates it from a fixed
# input activity and the memories' 1.5 mW.
.PHONY: ir-part
$(eval $(call part_stage,ir,$(PART_DIR)/3_place.odb,reports/place_ir.txt))

ir-part: $(PART_DIR)/reports/place_ir.txt

# Clock tree, routing, finish, views and sign-off
.PHONY: cts-part route-part eco-part final-part views-part signoff-part

$(eval $(call part_stage,cts,$(PART_DIR)/3_place.odb,4_cts.odb))

cts-part: $(PART_DIR)/4_cts.odb

# Stage with the detailed router
# The router scales with threads and runs with 8. part_stage expands the
# thread count when it is called, so routing has a rule of its own whose
# recipe reads ROUTE_THREADS.
ROUTE_THREADS ?= 8
PART_ROUTE_RUN = env BUILD=$(BUILD) PLATFORM=$(PLATFORM) THREADS=$(ROUTE_THREADS) \
                 openroad -no_init -exit -threads $(ROUTE_THREADS)

define part_route_stage
$(eval $(call stamp_rule,$(PART_DIR)/stamps/$(1).md5,$(2) $(PART_FLOW)/$(1).tcl $(PART_SHARED)))
$(PART_DIR)/stamps/$(1).md5: $(2) | $(PLATFORM)/MANIFEST

$(PART_DIR)/$(3): $(PART_DIR)/stamps/$(1).md5
	@mkdir -p $(PART_DIR)/logs
	@echo "mlse_part: $(1) -> $(3) on $(ROUTE_THREADS) threads"
	@set -o pipefail; flock $(PART_DIR)/stage.lock $$(PART_ROUTE_RUN) $(PART_FLOW)/$(1).tcl 2>&1 \
	  | tee $(PART_DIR)/logs/$(1).log | { grep -E '^\[mlse_part|ERROR|Error' || true; }
endef

$(eval $(call part_route_stage,route,$(PART_DIR)/4_cts.odb,5_route.odb))

route-part: $(PART_DIR)/5_route.odb

# Hold repair on the routed database by Vt swaps, with no new wire
$(eval $(call part_stage,eco,$(PART_DIR)/5_route.odb,5_route_eco.odb))

eco-part: $(PART_DIR)/5_route_eco.odb

# Final checkpoint, netlist, DEF and parasitics
$(eval $(call part_stage,finish,$(PART_DIR)/5_route_eco.odb,6_final.odb))

# GDS
# KLayout streams the DEF with the platform's layer map and the RVT and
# LVT cells' GDS. The memories have no GDS and stay empty cells, which
# sign-off takes as black boxes.
DEF2STREAM := $(FLOW_HOME)/util/def2stream.py

$(PART_DIR)/6_final.gds: $(PART_DIR)/6_final.odb $(DEF2STREAM)
	@echo "mlse_part: stream 6_final.def -> 6_final.gds"
	@set -o pipefail; GDS_ALLOW_EMPTY='fakeregfile_64x64' klayout -zz \
	  -rd design_name=mlse_part -rd in_def=$(PART_DIR)/6_final.def \
	  -rd in_files="$(PLATFORM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(PLATFORM)/klayout/asap7.lyt -rd out_file=$(PART_DIR)/6_final.new.gds \
	  -r $(DEF2STREAM) 2>&1 | tee $(PART_DIR)/logs/gds.log | grep -E 'ERROR|WARNING|Error' || true
	@mv $(PART_DIR)/6_final.new.gds $@
	$(PYTHON) flow/scripts/check_slvt.py $(PART_DIR)/6_final.v $@

final-part: $(PART_DIR)/6_final.gds

# Views for the top level, one corner a session
# Each view is made again when the content of the final database, of its
# extraction (the timing models read it), of the scripts or of the
# constraints changes; the top's stages from the clock tree on depend on
# the content of every view (lane_pnr.mk).
PART_VIEWS := $(PART_DIR)/views
PART_VIEW_FILES := $(PART_VIEWS)/mlse_part.lef \
                   $(foreach corner,SS TT FF,$(PART_VIEWS)/mlse_part_$(corner).lib \
                     $(PART_VIEWS)/mlse_part_clock_$(corner).txt)
PART_VIEW_INPUTS := $(PART_DIR)/6_final.odb $(PART_DIR)/6_final.spef $(PART_FLOW)/views.tcl \
                    flow/sdc/mlse_part_views.sdc $(PART_SHARED)
$(eval $(call stamp_rule,$(PART_DIR)/stamps/views.md5,$(PART_VIEW_INPUTS)))
$(PART_DIR)/stamps/views.md5: $(PART_DIR)/6_final.odb

$(PART_VIEWS)/mlse_part.lef: $(PART_DIR)/stamps/views.md5 $(PART_DIR)/6_final.odb
	@echo "mlse_part: views -> $@"
	@set -o pipefail; VIEW=LEF flock $(PART_DIR)/stage.lock $(PART_RUN) $(PART_FLOW)/views.tcl 2>&1 \
	  | tee $(PART_DIR)/logs/views_LEF.log | { grep -E '^\[mlse_part|ERROR|Error' || true; }

$(PART_VIEWS)/mlse_part_%.lib: $(PART_DIR)/stamps/views.md5 $(PART_DIR)/6_final.odb
	@echo "mlse_part: views -> $@"
	@set -o pipefail; VIEW=$* flock $(PART_DIR)/stage.lock $(PART_RUN) $(PART_FLOW)/views.tcl 2>&1 \
	  | tee $(PART_DIR)/logs/views_$*.log | { grep -E '^\[mlse_part|ERROR|Error' || true; }

# Each timing view's session also writes its corner's register count and
# mean clock arrival, which the top level's repair stages read.
$(PART_VIEWS)/mlse_part_clock_%.txt: $(PART_VIEWS)/mlse_part_%.lib
	@test -s $@ || { echo "mlse_part: $@ is missing: remove $< and make views-part"; exit 1; }

views-part: $(PART_VIEW_FILES)

# Static drop of the routed partition
$(PART_DIR)/reports/final_ir.txt: $(PART_DIR)/6_final.odb $(PART_FLOW)/ir.tcl
	@echo "mlse_part: ir -> $@"
	@set -o pipefail; IR_STAGE=6_final flock $(PART_DIR)/stage.lock $(PART_RUN) $(PART_FLOW)/ir.tcl 2>&1 \
	  | tee $(PART_DIR)/logs/final_ir.log | { grep -E '^\[mlse_part|ERROR|Error' || true; }

ir-final-part: $(PART_DIR)/reports/final_ir.txt

# Layout picture of the routed partition
$(PART_DIR)/reports/route.png: $(PART_DIR)/6_final.odb flow/scripts/layout_png.py
	$(KLAYOUT_PYTHON) flow/scripts/layout_png.py --def $(PART_DIR)/6_final.def \
	  --lyt $(PLATFORM)/klayout/asap7.lyt --out $@

png-route-part: $(PART_DIR)/reports/route.png
	@mkdir -p doc/images
	cp $< doc/images/mlse_part_route.png

# Sign-off
# The whole run takes about an hour; its report is in build/signoff/mlse_part.
# SIGNOFF_ARGS=--record renews the level's rows in runs/signoff.csv.
signoff-part: $(PART_DIR)/6_final.gds
	signoff run signoff/mlse_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(PART_DIR)/logs/signoff.log

.PHONY: ir-final-part png-route-part
