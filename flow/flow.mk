# Flow stages

DESIGN_JSON ?= design.json
BUILD_DIR ?= build/ifrane_bve
NUM_THREADS ?= 4
FLOW_PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys
KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

SYNTH_NETLIST := $(BUILD_DIR)/1_synth.v
FLOORPLAN_DB := $(BUILD_DIR)/2_floorplan.odb
PDN_DB := $(BUILD_DIR)/3_pdn.odb
PLACE_DB := $(BUILD_DIR)/4_place.odb
RULES_DIR := $(BUILD_DIR)/rules

export DESIGN_JSON BUILD_DIR NUM_THREADS

.PHONY: synth rules floorplan pdn place ci-flow

# Run a stage unless its output exists and the hash of its inputs matches its stamp.
# Arguments: stage name, input files (shell words), command, output file.
define run_stage
	@mkdir -p $(BUILD_DIR)/stamps $(BUILD_DIR)/logs
	@hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(BUILD_DIR)/stamps/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $(BUILD_DIR)/stamps/$(1); \
	  echo "$(1): running, log in $(BUILD_DIR)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! STAGE_HASH=$$hash $(3) > $(BUILD_DIR)/logs/$(1).log 2>&1; then \
	    tail -n 30 $(BUILD_DIR)/logs/$(1).log; \
	    echo "$(1): failed"; \
	    exit 1; \
	  fi; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  echo "$$hash" > $(BUILD_DIR)/stamps/$(1); \
	fi
endef

RTL_FILES = $$($(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

synth:
	$(call run_stage,synth,flow/synth.tcl flow/settings.tcl $(DESIGN_JSON) $(RTL_FILES),env TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl,$(SYNTH_NETLIST))
	@cat $(BUILD_DIR)/reports/synth_units.txt

rules:
	$(call run_stage,rules,scripts/make_rules.py,$(FLOW_PYTHON) scripts/make_rules.py --liberty $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib --tech-lef $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef --tracks $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl --out $(RULES_DIR),$(RULES_DIR)/rules.json)

floorplan: synth rules
	$(call run_stage,floorplan,flow/floorplan.tcl flow/settings.tcl flow/pins.tcl $(RULES_DIR)/met4_reserved.tcl $(SYNTH_NETLIST),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/floorplan.tcl,$(FLOORPLAN_DB))

pdn: floorplan rules
	$(call run_stage,pdn,flow/pdn.tcl flow/settings.tcl $(RULES_DIR)/met4_reserved.tcl $(FLOORPLAN_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/pdn.tcl,$(PDN_DB))

place: pdn rules
	$(call run_stage,place,flow/place.tcl flow/settings.tcl flow/layer_rc.tcl flow/scan.tcl flow/pins.tcl constraints/func.sdc $(RULES_DIR)/padding.tcl $(PDN_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/place.tcl,$(PLACE_DB))
	@cat $(BUILD_DIR)/reports/place_metrics.txt

$(PLACE_DB): place ;

ci-flow: place

# picture of the placed layout
PLACE_IMAGE ?= runs/place.png

.PHONY: place-image

place-image: $(PLACE_DB)
	$(FLOW_PYTHON) scripts/layout_image.py $(PLACE_DB) $(PLACE_IMAGE)

# stages after placement
CTS_DB := $(BUILD_DIR)/5_cts.odb
ROUTE_DB := $(BUILD_DIR)/6_route.odb
ECO_DB := $(BUILD_DIR)/6_eco.odb
FINAL_DB := $(BUILD_DIR)/6_final.odb
FINAL_GDS := $(BUILD_DIR)/6_final.gds
LAYOUT_SETTINGS := flow/settings.tcl flow/layout_settings.tcl flow/layer_rc.tcl

.PHONY: cts route eco finish clock-report check-rules route-image groute-image

cts: place
	$(call run_stage,cts,flow/cts.tcl flow/clock_gates.tcl $(LAYOUT_SETTINGS) constraints/func.sdc $(RULES_DIR)/padding.tcl $(PLACE_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/cts.tcl,$(CTS_DB))
	@cat $(BUILD_DIR)/reports/cts_metrics.txt

GROUTE_DB := $(BUILD_DIR)/6_1_groute.odb
TRUNKS_DB := $(BUILD_DIR)/6_1_trunks.odb
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
VIEW_CORNERS := ss_100C_1v60 ff_n40C_1v95

.PHONY: groute route-trunks route-start views gds

groute: cts
	$(call run_stage,groute,flow/global_route.tcl $(LAYOUT_SETTINGS) constraints/func.sdc $(RULES_DIR)/clock_routing.tcl $(CTS_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/global_route.tcl,$(GROUTE_DB))
	@cat $(BUILD_DIR)/reports/groute_metrics.txt

route-trunks: groute
	$(call run_stage,route_trunks,flow/route_trunks.tcl $(LAYOUT_SETTINGS) $(GROUTE_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/route_trunks.tcl,$(TRUNKS_DB))

# The route runs in sessions of the router of their own: route-start the first (flow/route_start.tcl), route the
# others (flow/route.tcl: two plain sessions, then sessions that go on down the router's strategy list in single-step
# mode), which a stopped run takes up after the last whole one. The branch of flow/route_start.tcl
# for a second session is no longer called; it stays until the first session has to run again for other reasons,
# since any change to the file runs that session's two hours again.
ROUTE_START_DB := $(BUILD_DIR)/6_route_start.odb

route-start: route-trunks
	$(call run_stage,route_start,flow/route_start.tcl flow/hold_trunks.py scripts/check_rules.py flow/clock_trunks.tcl $(LAYOUT_SETTINGS) constraints/func.sdc $(RULES_DIR)/padding.tcl $(TRUNKS_DB),env ROUTE_PART=start $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/route_start.tcl,$(ROUTE_START_DB))

route: route-start
	$(call run_stage,route,flow/route.tcl flow/clock_trunks.tcl $(LAYOUT_SETTINGS) $(ROUTE_START_DB) $(BUILD_DIR)/route_held.txt $(BUILD_DIR)/route_held.txt.guides,$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/route.tcl,$(ROUTE_DB))
	@cat $(BUILD_DIR)/reports/route_metrics.txt

eco: route
	$(call run_stage,eco,flow/eco.tcl flow/eco_route.tcl flow/clock_trunks.tcl flow/hold_trunks.py scripts/check_rules.py flow/extract.tcl flow/extraction.tcl flow/clock_gates.tcl $(LAYOUT_SETTINGS) constraints/func.sdc $(RULES_DIR)/padding.tcl $(RULES_DIR)/clock_routing.tcl $(ROUTE_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/eco.tcl,$(ECO_DB))
	@cat $(BUILD_DIR)/reports/eco_metrics.txt $(BUILD_DIR)/reports/eco_timing_metrics.txt

finish: eco
	$(call run_stage,finish,flow/finish.tcl $(LAYOUT_SETTINGS) $(ECO_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/finish.tcl,$(FINAL_DB))

# GDS from the final DEF, with the kit's cell and SRAM layouts
gds: finish
	$(call run_stage,gds,$(FINAL_DB) $(BUILD_DIR)/kit/sky130hd.lyt,klayout -zz -rd design_name=ifrane_bve -rd in_def=$(BUILD_DIR)/6_final.def -rd in_files="$(KIT_CELLS)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd tech_file=$(BUILD_DIR)/kit/sky130hd.lyt -rd layer_map= -rd seal_file= -rd out_file=$(FINAL_GDS) -r $(FLOW_HOME)/util/def2stream.py,$(FINAL_GDS))

# hand-off views: the GDS, the abstract, the netlists, the constraints of each mode, and parasitics and a timing model
# for each corner, each corner in a session of its own
ABSTRACT_LEF := $(BUILD_DIR)/6_abstract.lef
VIEW_LEF := $(BUILD_DIR)/ifrane_bve.lef
VIEW_LIBERTY := $(addprefix $(BUILD_DIR)/ifrane_bve.,$(addsuffix .lib,$(VIEW_CORNERS)))
VIEW_MODES := func shift
VIEW_TARGETS := $(addprefix views-,$(VIEW_CORNERS))

.PHONY: views-abstract views-sdc views-check views-commit $(VIEW_TARGETS)

views: gds views-abstract views-sdc $(VIEW_TARGETS)

views-abstract: finish
	$(call run_stage,views_abstract,flow/abstract.tcl $(LAYOUT_SETTINGS) $(FINAL_DB),$(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/abstract.tcl,$(ABSTRACT_LEF))
	$(call run_stage,views_lef,scripts/open_reserved_tracks.py scripts/check_rules.py $(RULES_DIR)/rules.json $(ABSTRACT_LEF) $(FINAL_DB),$(FLOW_PYTHON) scripts/open_reserved_tracks.py $(ABSTRACT_LEF) --odb $(FINAL_DB) --rules $(RULES_DIR)/rules.json --out $(VIEW_LEF),$(VIEW_LEF))
	@grep '^open_reserved_tracks' $(BUILD_DIR)/logs/views_lef.log

# Write each mode's constraints from the final database, with the clocks propagated and the scan port delays as
# numbers, so that the view reads without the flow or the sign-off installation.
VIEW_SDC_TARGETS := $(addprefix views-sdc-,$(VIEW_MODES))
VIEW_SPEF := $(addprefix $(BUILD_DIR)/ifrane_bve.,$(addsuffix .spef,$(VIEW_CORNERS)))

.PHONY: $(VIEW_SDC_TARGETS)

views-sdc: $(VIEW_SDC_TARGETS)

$(VIEW_SDC_TARGETS): views-sdc-%: $(VIEW_TARGETS)
	$(call run_stage,views_sdc_$*,flow/views_sdc.tcl $(LAYOUT_SETTINGS) constraints/$*.sdc $(FINAL_DB) $(VIEW_SPEF),env VIEW_MODE=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/views_sdc.tcl,$(BUILD_DIR)/ifrane_bve.$*.sdc)

$(VIEW_TARGETS): views-%: finish
	$(call run_stage,views_$*,flow/views.tcl flow/extraction.tcl $(LAYOUT_SETTINGS) constraints/func.sdc $(FINAL_DB),env VIEW_CORNER=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) flow/views.tcl,$(BUILD_DIR)/ifrane_bve.$*.lib)

# hand-off views read back in a harness with the chip's drivers and loads, one corner in each session
VIEWS_DIR ?= $(BUILD_DIR)
VIEW_CHECKS := $(addprefix views-check-,$(VIEW_CORNERS))
VIEW_SDC_CHECKS := $(addprefix views-check-sdc-,$(VIEW_MODES))
SDC_VIEWS_DIR ?= $(BUILD_DIR)
STA ?= sta
KIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: $(VIEW_CHECKS) $(VIEW_SDC_CHECKS)

views-check: $(VIEW_CHECKS) $(VIEW_SDC_CHECKS)
	@cat $(addprefix $(BUILD_DIR)/reports/views_check_,$(addsuffix .txt,$(VIEW_CORNERS) $(addprefix sdc_,$(VIEW_MODES))))

$(VIEW_CHECKS): views-check-%:
	@mkdir -p $(BUILD_DIR)/logs
	env VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* $(OPENROAD) -no_init -exit -threads $(NUM_THREADS) scripts/read_views.tcl > $(BUILD_DIR)/logs/views_check_$*.log 2>&1 || { tail -n 30 $(BUILD_DIR)/logs/views_check_$*.log; exit 1; }

# Read each constraint view as it is handed off, in a plain timer with only the kit's Liberty, the netlist and the
# slow corner's parasitics, and no variable of the environment but the files.
$(VIEW_SDC_CHECKS): views-check-sdc-%:
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	env -i PATH=$(PATH) VIEW_MODE=$* VIEW_SDC=$(SDC_VIEWS_DIR)/ifrane_bve.$*.sdc VIEW_NETLIST=$(SDC_VIEWS_DIR)/ifrane_bve.v \
	  VIEW_LIBERTY="$(KIT_LIBERTY)" VIEW_SPEF=$(SDC_VIEWS_DIR)/ifrane_bve.ss_100C_1v60.spef \
	  VIEW_REPORT=$(BUILD_DIR)/reports/views_check_sdc_$*.txt \
	  $(STA) -no_init -no_splash -exit scripts/read_sdc_views.tcl > $(BUILD_DIR)/logs/views_check_sdc_$*.log 2>&1 \
	  || { tail -n 30 $(BUILD_DIR)/logs/views_check_sdc_$*.log; exit 1; }
	@grep '^read_sdc_views: PASS' $(BUILD_DIR)/logs/views_check_sdc_$*.log

# Copy the LEF and Liberty views into views/, once they read back, for commit. Sign-off holds them to a clean rebuild.
views-commit: views
	$(MAKE) views-check VIEWS_DIR=$(BUILD_DIR)
	@mkdir -p views
	cp $(VIEW_LEF) $(VIEW_LIBERTY) views/

# skew and insertion delay to the frame-store port registers
CLOCK_REPORT_DB ?= $(FINAL_DB)
CLOCK_REPORT_SPEF ?= $(BUILD_DIR)

clock-report:
	env CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) $(OPENROAD) -no_init -exit scripts/clock_report.tcl

# manufacturability rules on the routed database
RULES_DB ?= $(FINAL_DB)

check-rules:
	$(FLOW_PYTHON) scripts/check_rules.py $(RULES_DB) --rules $(RULES_DIR)/rules.json --report $(BUILD_DIR)/ifrane_bve.rules.rpt

# picture of the routed layout: SRAMs, cells by unit, clock trunks and reserved met4 tracks
ROUTE_IMAGE ?= runs/route.png

route-image: finish
	$(FLOW_PYTHON) scripts/layout_picture.py $(FINAL_DB) $(RULES_DIR)/rules.json $(ROUTE_IMAGE)

# picture of the global route overflow, from a congestion report of the global route stage
CONGESTION_REPORT ?= $(BUILD_DIR)/reports/groute_congestion-20.rpt

groute-image:
	$(FLOW_PYTHON) scripts/congestion_image.py $(CTS_DB) $(CONGESTION_REPORT) runs/groute_congestion.png
