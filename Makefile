# Palencia-NLC build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build
NUM_CORES = 8

# Design
# The default, layout2, lays out a copy of the frozen RTL and bench with the
# patches in eco/ applied, from synthesis on. VARIANT=base builds the frozen
# RTL itself with the same flow, which is release 1.0's database up to the
# clock tree.
VARIANT ?= layout2
ifeq ($(VARIANT),base)
PATCHES =
SOURCE = $(CURDIR)
SIGNOFF_CONFIG = signoff/nlc.toml
else
PATCHES = eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco2/rtl.patch eco/eco3/rtl.patch eco/eco3/tb.patch
SOURCE = $(BUILD)/$(VARIANT)/source
SIGNOFF_CONFIG = signoff/nlc_$(VARIANT).toml
endif
NLC_RTL ?= $(SOURCE)/rtl
CHECK_ROOT ?= $(SOURCE)

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = place
.PHONY: source synth scan floorplan gpl place cts route eco final placed-db early timing picture check check-flow check-floorplan ci-flow units clean ci signoff

# ORFS call
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/nlc/config.mk FLOW_VARIANT=$(VARIANT) \
	WORK_HOME=$(BUILD)/orfs \
	NLC_ROOT=$(CURDIR) NLC_RTL=$(NLC_RTL) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
RESULTS = $(BUILD)/orfs/results/asap7/nlc/$(VARIANT)
LOGS = $(BUILD)/orfs/logs/asap7/nlc/$(VARIANT)
REPORTS = $(BUILD)/nlc
STAMPS = $(BUILD)/stamps$(if $(PATCHES),/$(VARIANT))

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Stage hashes
# Each stage is named by a hash of its own inputs and of the stage before it,
# so a fresh checkout with new file dates reruns nothing, and any change in
# content reruns that stage and every later one. Comment lines of the scripts
# and settings do not count.
CONFIG = flow/nlc/config.mk
settings = awk '/^\# (design|synthesis|floorplan|placement|clock tree|routing|finishing)$$/ \
	{ keep = ($$0 == "\# design" || $$0 == "\# $(1)") } NR == 1 { keep = 1 } keep' $(CONFIG)
uncommented = sed '/^[[:space:]]*\#/d' $(1)
hash = $(firstword $(shell { echo '$(1)'; $(call uncommented,$(2) /dev/null); $(call settings,$(3)) | sed '/^\#/d'; } | sha1sum))

# The patched copy is made by the source stage, so its hash counts the frozen
# files and the patches, which the copy is made of.
TOOLS := $(shell yosys -V; openroad -version 2>/dev/null) $(DONT_USE)
SOURCES := rtl/nlc_pkg.sv $(filter-out %/nlc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(PATCHES)
SOURCE_HASH := $(call hash,$(VARIANT),$(SOURCES) $(wildcard tb/*) design.json scripts/eco_design.py,)

SYNTH_HASH := $(call hash,$(TOOLS) $(VARIANT),$(SOURCES),synthesis)
SCAN_HASH := $(call hash,$(SYNTH_HASH),constraints/func.sdc flow/nlc/scan.tcl flow/lib/scan.tcl,synthesis)
FLOORPLAN_HASH := $(call hash,$(SCAN_HASH),flow/nlc/outline.tcl flow/nlc/floorplan.tcl \
	flow/nlc/pins.tcl flow/nlc/pdn.tcl,floorplan)
GPL_HASH := $(call hash,$(FLOORPLAN_HASH),flow/nlc/global_place.tcl flow/lib/scan.tcl,placement)
PLACE_HASH := $(call hash,$(GPL_HASH),flow/nlc/place.tcl,placement)
CTS_HASH := $(call hash,$(PLACE_HASH),flow/nlc/clock_prepare.tcl flow/nlc/clock.tcl \
	flow/lib/scan.tcl flow/lib/scan_order.tcl,clock tree)
ROUTE_HASH := $(call hash,$(CTS_HASH),,routing)
ECO_HASH := $(call hash,$(ROUTE_HASH),flow/nlc/eco.tcl flow/nlc/eco_apply.tcl,finishing)
FINAL_HASH := $(call hash,$(ECO_HASH),flow/nlc/final.tcl,finishing)

# A stage runs when its stamp is missing. Prerequisites are order-only, so dates never count.
define stage
$(STAMPS)/$(1)-$(2): | $(3)
	@mkdir -p $(STAMPS) $(REPORTS)
	rm -f $(STAMPS)/$(1)-*
	$(4)
	touch $$@
$(1): $(STAMPS)/$(1)-$(2)
endef

# Yosys sees only the RTL and the clock period. The SDC first counts when
# the netlist is read into OpenROAD, which the scan stage does.
$(eval $(call stage,source,$(SOURCE_HASH),,\
	$(if $(PATCHES),\
		rm -rf $(SOURCE) && mkdir -p $(SOURCE) && \
		cp -r rtl tb design.json $(SOURCE)/ && ln -s $(CURDIR)/scripts $(CURDIR)/tests $(SOURCE)/ && \
		$(foreach patch,$(PATCHES),patch -d $(SOURCE) -p1 --no-backup-if-mismatch < $(patch) &&) \
		python3 scripts/eco_design.py --design $(SOURCE)/design.json \
			--prefix $(patsubst $(CURDIR)/%,%,$(SOURCE)) --output $(BUILD)/$(VARIANT)/design.json,\
		true)))
$(eval $(call stage,synth,$(SYNTH_HASH),$(STAMPS)/source-$(SOURCE_HASH),\
	$(ORFS) do-yosys-canonicalize do-yosys))
$(eval $(call stage,scan,$(SCAN_HASH),$(STAMPS)/synth-$(SYNTH_HASH),\
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc && \
	$(ORFS) do-1_synth && \
	cp $(RESULTS)/1_synth.odb $(RESULTS)/1_synth_noscan.odb && \
	NLC_ROOT=$(CURDIR) NLC_RESULTS=$(RESULTS) $(OPENROAD) flow/nlc/scan.tcl | tee $(LOGS)/1_4_scan.log))
$(eval $(call stage,floorplan,$(FLOORPLAN_HASH),$(STAMPS)/scan-$(SCAN_HASH),\
	$(ORFS) do-floorplan))
$(eval $(call stage,gpl,$(GPL_HASH),$(STAMPS)/floorplan-$(FLOORPLAN_HASH),\
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call stage,place,$(PLACE_HASH),$(STAMPS)/gpl-$(GPL_HASH),\
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call stage,cts,$(CTS_HASH),$(STAMPS)/place-$(PLACE_HASH),\
	$(ORFS) do-cts))
$(eval $(call stage,route,$(ROUTE_HASH),$(STAMPS)/cts-$(CTS_HASH),\
	rm -f $(RESULTS)/5_route_routed.odb && $(ORFS) do-route))

# The ECO starts from the routed database each time and writes 5_route.odb,
# which the finishing stage reads.
$(eval $(call stage,eco,$(ECO_HASH),$(STAMPS)/route-$(ROUTE_HASH),\
	{ test -f $(RESULTS)/5_route_routed.odb || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_routed.odb; } && \
	$(ORFS) run NLC_ECO_IN=$(RESULTS)/5_route_routed.odb NLC_ECO_SWAPS=$(RESULTS)/5_4_eco_swaps.tsv \
		RUN_SCRIPT=$(CURDIR)/flow/nlc/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	NLC_ECO_IN=$(RESULTS)/5_route_routed.odb NLC_ECO_SWAPS=$(RESULTS)/5_4_eco_swaps.tsv \
		NLC_ECO_OUT=$(RESULTS)/5_route.odb $(OPENROAD) flow/nlc/eco_apply.tcl | tee $(LOGS)/5_5_eco_apply.log))
$(eval $(call stage,final,$(FINAL_HASH),$(STAMPS)/eco-$(ECO_HASH),\
	$(ORFS) do-finish do-gds))

# Placed database for signoff's early run
# CI stops at global placement; PLACED=place names the legalized database.
PLACED ?= gpl
PLACED_DB = $(RESULTS)/$(DB_$(PLACED)).odb

placed-db: $(PLACED)
	@echo $(PLACED_DB)

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# Reports and checks
# Each runs in openroad with the flow's own settings (ORFS run).
RUN = $(ORFS) run NLC_REPORTS=$(REPORTS)
STAGE ?= place
DB_gpl = 3_3_place_gp
DB_place = 3_place
DB_cts = 4_cts
DB_route = 5_route
DB_final = 6_final
STAGE_DB = $(RESULTS)/$(DB_$(STAGE)).odb

timing:
	$(RUN) NLC_DB=$(STAGE_DB) NLC_STAGE=$(STAGE) \
		RUN_SCRIPT=$(CURDIR)/flow/lib/report_timing.tcl RUN_LOG_NAME_STEM=nlc_timing_$(STAGE)
	cp $(LOGS)/nlc_timing_$(STAGE).log $(REPORTS)/timing_$(STAGE).log

# openroad's save_image writes no file on this machine, so klayout draws the DEF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
# PICTURE_SIZE is "width height" in pixels, or one number for a square
PICTURE_SIZE ?= 1600
# PICTURE_BOX = "x0 y0 x1 y1" in um draws a window of the layout
PICTURE_BOX ?=
PICTURE_NAME ?= $(STAGE)
# PICTURE_MARK names a file of "cell NAME" and "net NAME" lines to draw in
# colour over a pale layout. PICTURE_ROUTING=0 leaves the signal wires out.
PICTURE_MARK ?=
PICTURE_ROUTING ?= 1
picture:
	NLC_DB=$(STAGE_DB) NLC_DEF=$(REPORTS)/$(STAGE).def $(OPENROAD) flow/lib/picture.tcl
	klayout -zz -r flow/lib/picture.py -rd design=$(REPORTS)/$(STAGE).def \
		-rd lefs="$(LEFS)" -rd image=$(REPORTS)/$(PICTURE_NAME).png -rd size="$(PICTURE_SIZE)" \
		-rd box="$(PICTURE_BOX)" -rd mark="$(PICTURE_MARK)" -rd routing=$(PICTURE_ROUTING)

# CI checks through global placement
CHECK_DB ?= $(RESULTS)/3_3_place_gp.odb
check: check-flow check-floorplan

check-flow:
	$(RUN) NLC_DB=$(CHECK_DB) NLC_MODE=func \
		RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=nlc_check_func
	$(RUN) NLC_DB=$(CHECK_DB) NLC_MODE=shift \
		RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=nlc_check_shift

check-floorplan:
	$(RUN) NLC_DB=$(CHECK_DB) \
		RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=nlc_check_floorplan

# Flow part of CI: through global placement, the checks, signoff's early run
ci-flow: gpl
	$(MAKE) check
	$(MAKE) early

# Cell count of each unit, from a second synthesis that keeps every module
UNITS = $(BUILD)/orfs/reports/asap7/nlc/units/synth_stat.txt
units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		do-yosys-canonicalize do-yosys
	@mkdir -p $(REPORTS)
	awk '/=== design hierarchy ===/ { on = 1 } on && / wires$$/ { exit } \
		on && $$3 ~ /^nlc/ && $$3 !~ /^nlc_(clock_gate|sram|sync|reset_sync)\$$/ { print $$1, $$3 }' \
		$(UNITS) | tee $(REPORTS)/units.txt

clean:
	rm -rf $(BUILD)/orfs $(STAMPS) $(REPORTS)

# CI: model checks, signoff's function checks on the RTL (coverage from RTL
# freeze on), and the flow through global placement
ci:
	python3 model/check_model.py
	$(MAKE) source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) ci-flow

# Sign-off: the flow to GDS, then the whole signoff run and the project's own
# checks on the final database. The own checks come second, because the clock
# report reads the parasitics that the signoff run extracts. Each writes its
# log in SIGNOFF_LOGS, both run whatever the other gives, and the target fails
# if either fails.
SIGNOFF_LOGS = $(BUILD)/signoff-logs
signoff: final
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) > $(SIGNOFF_LOGS)/signoff.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory own-checks > $(SIGNOFF_LOGS)/own.log 2>&1 || status=1; \
	grep -h '^SIGNOFF' $(SIGNOFF_LOGS)/signoff.log; \
	exit $$status

# Own checks
# Each reads a database or a netlist written from one, and keeps its work in
# OWN. Give another input with FINAL_DB, NETLIST, FLOORPLAN_DB, PLACE_DB or RTL.
OWN ?= $(BUILD)/own/$(VARIANT)
CHECK_THREADS = 3
OWN_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
FINAL_DB ?= $(RESULTS)/6_final.odb
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
PLACE_DB ?= $(RESULTS)/3_place.odb
SPEF ?= $(basename $(FINAL_DB)).spef
DB_NETLIST = $(OWN)/netlist/$(notdir $(basename $(FINAL_DB))).v
NETLIST ?= $(DB_NETLIST)
RTL ?= $(NLC_RTL)
ASAP7_LIB = $(PLATFORM_DIR)/lib/NLDM
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
POWER_TESTS = workload idle partial

.PHONY: own-checks slvt-share utilization netlist power-ratio scan-flush scan-order reset-x clock-report
own-checks: slvt-share utilization power-ratio scan-flush scan-order reset-x clock-report

slvt-share:
	NLC_DB=$(FINAL_DB) $(OWN_OPENROAD) scripts/slvt_share.tcl

utilization:
	NLC_FLOORPLAN_DB=$(FLOORPLAN_DB) NLC_PLACED_DB=$(PLACE_DB) $(OWN_OPENROAD) scripts/utilization.tcl

netlist:
	NLC_DB=$(FINAL_DB) NLC_NETLIST=$(DB_NETLIST) $(OWN_OPENROAD) scripts/write_netlist.tcl

POWER_CORNERS = SS TT

# Power added to each SRAM's Liberty figure, as sign-off adds it
MACRO_MW = $(shell python3 -c 'import tomllib; \
	power = tomllib.load(open("signoff/nlc.limits.toml", "rb"))["power"]; \
	print(*(f"{name} {value}" for name, value in power["macro_mw"].items()))')

# The ratios are judged in the SS session, which runs first. TT is for information.
define power_corner
	NLC_DB=$(FINAL_DB) NLC_SPEF=$(SPEF) NLC_SDC=constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		NLC_CORNER=$(1) NLC_LIBS="$(call CORNER_LIBS,$(1))" NLC_MACRO_MW="$(MACRO_MW)" \
		NLC_SAIFS="$(foreach test,$(POWER_TESTS),$(OWN)/power/$(test).saif)" \
		NLC_OUT=$(OWN)/power/power_$(1).tsv \
		$(OWN_OPENROAD) scripts/power_ratio.tcl

endef
power-ratio: netlist
	@mkdir -p $(OWN)/power
	rm -f $(OWN)/power/power*.tsv
	python3 scripts/cell_models.py --netlist $(NETLIST) --skip fakeram_256x64 \
		--liberty $(SS_LIBS) --output $(OWN)/power/cells.v
	python3 scripts/power_sim.py --netlist $(NETLIST) --cells $(OWN)/power/cells.v --root $(CHECK_ROOT) \
		--work $(OWN)/power --tests $(POWER_TESTS) --jobs $(CHECK_THREADS)
	$(foreach corner,$(POWER_CORNERS),$(call power_corner,$(corner)))
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(POWER_CORNERS),$(OWN)/power/power_$(corner).tsv) \
		> $(OWN)/power/power.tsv
	column -t $(OWN)/power/power.tsv

scan-flush: netlist
	python3 scripts/scan_flush.py --netlist $(NETLIST) --work $(OWN)/scan_flush \
		--liberty $(SS_LIBS) --lefs $(LEFS)

# Scan order and polarity for pattern generation. A NETLIST given on the
# command line is read as it is, with no database behind it.
SCAN_ORDER_SOURCE ?= $(if $(filter $(DB_NETLIST),$(NETLIST)),the final netlist,$(NETLIST))
scan-order: $(if $(filter $(DB_NETLIST),$(NETLIST)),netlist)
	rm -rf $(OWN)/scan_order
	NLC_NETLIST=$(NETLIST) NLC_LEFS="$(LEFS)" NLC_OUT=$(OWN)/scan_order NLC_SOURCE="$(SCAN_ORDER_SOURCE)" \
		$(OWN_OPENROAD) scripts/scan_order.tcl

reset-x:
	python3 scripts/reset_x.py --rtl $(RTL) --work $(OWN)/reset_x

# Clock figures at each corner, on sign-off's extracted parasitics where a
# sign-off run has left them, else on the flow's. The plan bounds insertion
# and skew at SS (Clock tree).
CLOCK_BOUNDS_SS = NLC_INSERTION_BOUND=355 NLC_SKEW_BOUND=90
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics
CORNER_LIBS = $(foreach vt,LVT RVT SLVT,$(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)) \
	$(ASAP7_LIB)/fakeram_256x64.lib
corner_spef = $(if $(wildcard $(SIGNOFF_PARASITICS)/$(1).spef),$(SIGNOFF_PARASITICS)/$(1).spef,$(SPEF))

# Hold buffers by endpoint class, one session a mode and corner
# OpenSTA passes no clock edge through a gate held open, so shift mode shows
# only the ungated registers, and func mode times SI whatever SE is.
define hold_session
	NLC_DB=$(FINAL_DB) NLC_SDC=constraints/$(if $(filter shift,$(1)),shift,func).sdc NLC_MODE=$(1) \
		NLC_CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) NLC_LIBS="$(call CORNER_LIBS,$(2))" \
		NLC_SPEF=$(call corner_spef,$(2)) NLC_OUT=$(OWN)/hold/hold_$(1)_$(2).tsv \
		openroad -no_init -no_splash -threads 1 -exit scripts/hold_classes.tcl > $(OWN)/hold/hold_$(1)_$(2).log 2>&1 &
endef
.PHONY: hold-classes
hold-classes:
	@mkdir -p $(OWN)/hold
	$(foreach mode,flow func shift,$(foreach corner,SS FF,$(call hold_session,$(mode),$(corner)))) wait
	grep -h '^hold_classes:' $(OWN)/hold/*.log
	python3 scripts/hold_table.py --work $(OWN)/hold | tee $(OWN)/hold/table.tsv

define clock_corner
	NLC_DB=$(FINAL_DB) NLC_SDC=constraints/func.sdc NLC_CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
		NLC_LIBS="$(call CORNER_LIBS,$(1))" NLC_SPEF=$(call corner_spef,$(1)) \
		NLC_OUT=$(OWN)/clock/latency_$(1).tsv $(CLOCK_BOUNDS_$(1)) \
		$(OWN_OPENROAD) scripts/clock_report.tcl | grep -v 'STA-1010\|STA-1212' | tee $(OWN)/clock/$(1).log
	grep -q '^clock_report: PASS' $(OWN)/clock/$(1).log

endef
clock-report:
	@mkdir -p $(OWN)/clock
	$(foreach corner,SS TT FF,$(call clock_corner,$(corner)))

# SRAM clock arrival and slew, and slack at the SRAM inputs and at their
# clock gates, at each corner, on the same parasitics as the clock report
# and the Liberty files that sign-off reads, which leave out the kit's second
# RVT SIMPLE file at FF.
SIGNOFF_LIBS = $(filter-out %_250407.lib.gz,$(call CORNER_LIBS,$(1)))
.PHONY: sram-clocks
sram-clocks:
	@mkdir -p $(OWN)/sram
	$(foreach corner,SS TT FF,\
		NLC_DB=$(FINAL_DB) NLC_SDC=constraints/func.sdc NLC_CORNER=$(corner) NLC_LIBS="$(call SIGNOFF_LIBS,$(corner))" \
		NLC_SPEF=$(call corner_spef,$(corner)) NLC_OUT=$(OWN)/sram/sram_$(corner).tsv \
		$(OWN_OPENROAD) scripts/sram_clocks.tcl > $(OWN)/sram/sram_$(corner).log 2>&1 &&) true
	awk 'FNR > 1 || NR == 1' $(OWN)/sram/sram_SS.tsv $(OWN)/sram/sram_TT.tsv $(OWN)/sram/sram_FF.tsv \
		| tee $(OWN)/sram/sram.tsv | column -t

# Hand-off views of the hard macro
# Built from the final database into VIEWS, one openroad session for each
# corner and mode. Give another input with VIEW_DB, FINAL_GDS or
# VIEW_FLOORPLAN_DB.
VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(FINAL_DB)
FINAL_GDS ?= $(basename $(VIEW_DB)).gds
VIEW_FLOORPLAN_DB ?= $(FLOORPLAN_DB)
VIEW_THREADS = 4
VIEW_OPENROAD = openroad -no_init -no_splash -threads $(VIEW_THREADS) -exit
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift

.PHONY: views view-check
views:
	@mkdir -p $(VIEWS)/gds $(VIEWS)/logs
	test -f $(FINAL_GDS) && cp $(FINAL_GDS) $(VIEWS)/gds/nlc.gds
	NLC_DB=$(VIEW_DB) NLC_VIEWS=$(VIEWS) $(VIEW_OPENROAD) scripts/views_layout.tcl | tee $(VIEWS)/logs/layout.log
	python3 scripts/views_lef.py --abstract $(VIEWS)/lef/nlc_abstract.lef \
		--outline $(VIEWS)/lef/nlc_outline.txt --output $(VIEWS)/lef/nlc.lef
	@$(foreach corner,$(VIEW_CORNERS),\
		NLC_DB=$(VIEW_DB) NLC_VIEWS=$(VIEWS) NLC_CORNER=$(corner) NLC_LIBS="$(call CORNER_LIBS,$(corner))" \
		NLC_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules NLC_SDC=constraints/func.sdc \
		$(VIEW_OPENROAD) scripts/views_corner.tcl | tee $(VIEWS)/logs/corner_$(corner).log | grep '^views_corner' && \
		python3 scripts/views_hold_lib.py --corner $(corner) --model $(VIEWS)/lib/nlc_$(corner).lib \
			--arrivals $(VIEWS)/logs/arrivals_$(corner).tsv --output $(VIEWS)/lib/nlc_$(corner)_hold.lib &&) true
	@$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
		NLC_DB=$(VIEW_DB) NLC_CORNER=$(corner) NLC_LIBS="$(call CORNER_LIBS,$(corner))" \
		NLC_SPEF=$(VIEWS)/spef/nlc_$(corner).spef NLC_SDC=constraints/$(mode).sdc \
		NLC_OUTPUT=$(VIEWS)/sdc/nlc_$(mode)_$(corner).sdc \
		$(VIEW_OPENROAD) scripts/views_sdc.tcl | tee $(VIEWS)/logs/sdc_$(mode)_$(corner).log | grep '^views_sdc' &&)) true

# Read-back of the views
# Port slacks of the model in a wrapper are compared with the flat block's
# in functional mode, both without derates. The resets are left out, because
# their bound is a set_max_delay to the synchronizers inside. The model may
# read hold at most VIEW_HOLD_OPTIMISM better than the flat block and at most
# VIEW_HOLD_PESSIMISM worse. Release 1.3's views have no hold model, and
# VIEW_HOLD_SUFFIX= reads their one model for both checks.
VIEW_CHECK = $(VIEWS)/check
VIEW_LEF ?= $(VIEWS)/lef/nlc.lef
VIEW_NETLIST ?= $(VIEWS)/verilog/nlc.v
VIEW_PHYSICAL_NETLIST ?= $(VIEWS)/verilog/nlc_physical.v
VIEW_LIB_DIR ?= $(VIEWS)/lib
VIEW_HOLD_SUFFIX ?= _hold
VIEW_SETUP_TOLERANCE = 10
VIEW_HOLD_OPTIMISM = 10
VIEW_HOLD_PESSIMISM = 45
view-check:
	@mkdir -p $(VIEW_CHECK)
	status=0; \
	NLC_FLOORPLAN_DB=$(VIEW_FLOORPLAN_DB) NLC_LEF=$(VIEW_LEF) \
		$(OWN_OPENROAD) scripts/view_check_lef.tcl | tee $(VIEW_CHECK)/lef.log | grep -E '^(view_check|Error)' || status=1; \
	NLC_DB=$(VIEW_DB) NLC_NETLIST=$(VIEW_NETLIST) NLC_PHYSICAL_NETLIST=$(VIEW_PHYSICAL_NETLIST) \
		$(OWN_OPENROAD) scripts/view_check_netlist.tcl | tee $(VIEW_CHECK)/netlist.log | grep -E '^(view_check|Error)' || status=1; \
	python3 scripts/view_wrapper.py --netlist $(VIEW_NETLIST) --output $(VIEW_CHECK)/wrapper.v || status=1; \
	$(foreach corner,$(VIEW_CORNERS),\
		NLC_SIDE=flat NLC_DB=$(VIEW_DB) NLC_SPEF=$(VIEWS)/spef/nlc_$(corner).spef \
			NLC_LIBS="$(call CORNER_LIBS,$(corner))" NLC_SDC=$(VIEWS)/sdc/nlc_func_$(corner).sdc \
			NLC_OUTPUT=$(VIEW_CHECK)/flat_$(corner).tsv \
			$(OWN_OPENROAD) scripts/view_timing.tcl > $(VIEW_CHECK)/flat_$(corner).log 2>&1 || status=1; \
		NLC_SIDE=model NLC_MODEL=$(VIEW_LIB_DIR)/nlc_$(corner).lib \
			NLC_HOLD_MODEL=$(VIEW_LIB_DIR)/nlc_$(corner)$(VIEW_HOLD_SUFFIX).lib NLC_WRAPPER=$(VIEW_CHECK)/wrapper.v \
			NLC_LIBS="$(call CORNER_LIBS,$(corner))" NLC_SDC=$(VIEWS)/sdc/nlc_func_$(corner)_boundary.sdc \
			NLC_OUTPUT=$(VIEW_CHECK)/model_$(corner).tsv \
			sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/view_timing.tcl \
			> $(VIEW_CHECK)/model_$(corner).log 2>&1 || status=1; \
		python3 scripts/view_compare.py --corner $(corner) --flat $(VIEW_CHECK)/flat_$(corner).tsv \
			--model $(VIEW_CHECK)/model_$(corner).tsv --skip core_rst_n fabric_rst_n \
			--setup-tolerance $(VIEW_SETUP_TOLERANCE) --hold-optimism $(VIEW_HOLD_OPTIMISM) \
			--hold-pessimism $(VIEW_HOLD_PESSIMISM) || status=1;) \
	exit $$status
