# Palencia-NLC build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(CURDIR)/build
NLC_RTL ?= $(CURDIR)/rtl
CHECK_ROOT ?= $(CURDIR)
NUM_CORES = 8

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DEFAULT_GOAL = place
.PHONY: synth scan floorplan gpl place cts route eco final placed-db early timing picture eco1-marks check check-flow check-floorplan ci-flow units clean ci signoff signoff-eco1 signoff-eco2 signoff-eco3

# ORFS call
# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/nlc/config.mk \
	WORK_HOME=$(BUILD)/orfs \
	NLC_ROOT=$(CURDIR) NLC_RTL=$(NLC_RTL) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
RESULTS = $(BUILD)/orfs/results/asap7/nlc/base
LOGS = $(BUILD)/orfs/logs/asap7/nlc/base
REPORTS = $(BUILD)/nlc
STAMPS = $(BUILD)/stamps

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

TOOLS := $(shell yosys -V; openroad -version 2>/dev/null) $(DONT_USE)
SOURCES := $(NLC_RTL)/nlc_pkg.sv $(filter-out %/nlc_pkg.sv,$(sort $(wildcard $(NLC_RTL)/*.sv)))

SYNTH_HASH := $(call hash,$(TOOLS),$(SOURCES),synthesis)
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
$(eval $(call stage,synth,$(SYNTH_HASH),,\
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
	signoff run signoff/nlc.toml --early $(PLACED_DB)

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
# freeze on), the bench on ECO 3's patched RTL, which carries ECO 1's and
# ECO 2's patches too, and the flow through global placement. The benches of
# ECO 1's and ECO 2's copies run in make signoff.
ci:
	python3 model/check_model.py
	signoff run signoff/nlc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) eco3_source
	signoff run signoff/nlc_eco3.toml --only design,bench --out $(BUILD)/signoff/ci-eco3-function
	$(MAKE) ci-flow

# Sign-off: the flow to GDS, ECO 1 on its database, ECO 2 on ECO 1's and
# ECO 3 on ECO 2's, then the whole signoff run and the project's own checks on
# each final database: release 1.0's (signoff/nlc.toml), ECO 1's
# (signoff/nlc_eco1.toml), ECO 2's (signoff/nlc_eco2.toml) and ECO 3's
# (signoff/nlc_eco3.toml). The ECOs are made one after another in the
# background, and each database is judged as soon as it stands and the work
# on the one before has ended. Two signoff runs side by side need more than
# the machine's 47 GB, and one signoff run or one set of own checks beside an
# ECO build fit, so while an ECO is being built a configuration's own checks
# run after its signoff run, and once all are built, beside the next signoff
# run. Each writes its own log in SIGNOFF_LOGS, each runs whatever the others
# give, and the target fails if any fails.
SIGNOFF_LOGS = $(BUILD)/signoff-logs
judge = { signoff run signoff/$(1).toml; echo "signoff-all: signoff $(1) exit $$?"; } > $(SIGNOFF_LOGS)/$(1).log 2>&1
own = { $(MAKE) --no-print-directory own-checks $(2); echo "signoff-all: own-checks $(1) exit $$?"; } \
	> $(SIGNOFF_LOGS)/$(1)_own.log 2>&1
# The own checks of $(1), in the background once the ECO builds have stopped
own_after = if kill -0 $$builds 2>/dev/null; then $(call own,$(1),$(2)); else $(call own,$(1),$(2)) & fi
# Waits until ECO $(1) is built, or fails once the builds have stopped without it
built = while ! test -f $(SIGNOFF_LOGS)/$(1).built && kill -0 $$builds 2>/dev/null; do sleep 20; done; \
	test -f $(SIGNOFF_LOGS)/$(1).built
signoff: final
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	{ status=0; \
		for eco in eco1 eco2 eco3; do \
			$(MAKE) --no-print-directory $$eco >> $(SIGNOFF_LOGS)/ecos.log 2>&1 || { status=1; break; }; \
			touch $(SIGNOFF_LOGS)/$$eco.built; \
		done; \
		echo "signoff-all: ecos exit $$status" >> $(SIGNOFF_LOGS)/ecos.log; } & builds=$$!; \
	$(call judge,nlc); \
	$(call own_after,nlc,); \
	if $(call built,eco1); then \
		$(call judge,nlc_eco1); \
		$(call own_after,nlc_eco1,$(ECO1_CHECKS)); \
	fi; \
	if $(call built,eco2); then \
		$(call judge,nlc_eco2); \
		$(call own_after,nlc_eco2,$(ECO2_CHECKS)); \
	fi; \
	if $(call built,eco3); then \
		$(call judge,nlc_eco3); \
		$(call own,nlc_eco3,$(ECO3_CHECKS)); \
	fi; \
	wait; \
	grep -h -E '^SIGNOFF|^signoff-all:' $(SIGNOFF_LOGS)/*.log; \
	test "$$(grep -h '^signoff-all:' $(SIGNOFF_LOGS)/*.log | grep -vc ' exit 0$$')" = 0 && \
	test "$$(grep -h '^signoff-all:' $(SIGNOFF_LOGS)/*.log | grep -c ' exit 0$$')" = 9

# One ECO's sign-off, once make has built its database: its own signoff
# configuration and the project's own checks on it
signoff-eco1: eco1
	status=0; \
	signoff run signoff/nlc_eco1.toml || status=1; \
	$(MAKE) own-checks $(ECO1_CHECKS) || status=1; \
	exit $$status

signoff-eco2: eco2
	status=0; \
	signoff run signoff/nlc_eco2.toml || status=1; \
	$(MAKE) own-checks $(ECO2_CHECKS) || status=1; \
	exit $$status

signoff-eco3: eco3
	status=0; \
	signoff run signoff/nlc_eco3.toml || status=1; \
	$(MAKE) own-checks $(ECO3_CHECKS) || status=1; \
	exit $$status

# Own checks
# Each reads a database or a netlist written from one, and keeps its work in
# OWN. Give another input with FINAL_DB, NETLIST, FLOORPLAN_DB, PLACE_DB or RTL.
OWN ?= $(BUILD)/own
CHECK_THREADS = 3
OWN_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
FINAL_DB ?= $(RESULTS)/6_final.odb
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
PLACE_DB ?= $(RESULTS)/3_place.odb
SPEF ?= $(basename $(FINAL_DB)).spef
DB_NETLIST = $(OWN)/netlist/$(notdir $(basename $(FINAL_DB))).v
NETLIST ?= $(DB_NETLIST)
RTL ?= $(CURDIR)/rtl
CHECK_ROOT ?= $(CURDIR)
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
SCAN_ORDER_SOURCE ?= $(NETLIST)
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
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/nlc/parasitics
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
# Built from ECO 3's final database into VIEWS, one openroad session for each
# corner and mode. Give another input with VIEW_DB (release 1.0's is
# $(RESULTS)/6_final.odb, ECO 1's $(ECO1_RESULTS)/6_final.odb, ECO 2's $(ECO2_RESULTS)/6_final.odb),
# FINAL_GDS or VIEW_FLOORPLAN_DB.
VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(ECO3_RESULTS)/6_final.odb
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

# ECO 1: registered configuration handshake outputs
# The frozen RTL, bench and scripts rebuild release 1.0's database. The ECO
# patches copies of the RTL and bench, synthesizes the copy with the flow's
# own settings, and brings the changed cones into the routed database.
ECO1 = $(BUILD)/eco1
ECO1_SOURCE = $(ECO1)/source
ECO1_PATCHES ?= eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_RESULTS = $(BUILD)/orfs/results/asap7/nlc/eco1
ECO1_LOGS = $(BUILD)/orfs/logs/asap7/nlc/eco1
# Each round of the ECO's detailed routing stops after this many iterations,
# since violations against held wires do not clear in later ones.
ECO1_ROUTE_ITERATIONS = 8
# The router's own checker then runs around the routed nets at most this many
# times, and each pass but the last routes again the nets of its markers.
ECO1_CHECK_PASSES = 10
# 1: nets whose M1 or M2 wiring passes within 0.2 um of a new cell are routed
# again with the changed nets in the first round; 0: only the changed nets, and
# later those of the checker's markers.
ECO1_NEAR = 0
ECO1_SOURCE_HASH := $(call hash,eco1,$(ECO1_PATCHES) $(SOURCES) tb/nlc_tb.sv tb/nlc_ref.sv design.json,)
ECO1_SYNTH_HASH := $(call hash,$(ECO1_SOURCE_HASH) $(TOOLS),,synthesis)
ECO1_HASH := $(call hash,$(ECO1_SYNTH_HASH) $(FINAL_HASH) $(ECO1_ROUTE_ITERATIONS) $(ECO1_CHECK_PASSES) $(ECO1_NEAR),\
	flow/nlc/eco1.tcl flow/nlc/eco1_check.tcl flow/lib/eco_route.tcl flow/lib/eco_check_drc.tcl \
	flow/lib/eco_netlist.tcl flow/lib/eco_patch.py flow/lib/eco_frozen.py,finishing)

.PHONY: eco1_source eco1_synth eco1
$(eval $(call stage,eco1_source,$(ECO1_SOURCE_HASH),,\
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE) && \
	cp -r rtl tb design.json $(ECO1_SOURCE)/ && ln -s $(CURDIR)/scripts $(CURDIR)/tests $(ECO1_SOURCE)/ && \
	$(foreach patch,$(ECO1_PATCHES),patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $(patch) &&) \
	python3 scripts/eco_design.py --design $(ECO1_SOURCE)/design.json --prefix $(patsubst $(CURDIR)/%,%,$(ECO1_SOURCE)) \
		--output $(ECO1)/design.json))
$(eval $(call stage,eco1_synth,$(ECO1_SYNTH_HASH),$(STAMPS)/eco1_source-$(ECO1_SOURCE_HASH),\
	$(ORFS) FLOW_VARIANT=eco1 NLC_RTL=$(ECO1_SOURCE)/rtl do-yosys-canonicalize do-yosys))
$(eval $(call stage,eco1,$(ECO1_HASH),$(STAMPS)/eco1_synth-$(ECO1_SYNTH_HASH) $(STAMPS)/final-$(FINAL_HASH),\
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) && \
	NLC_LEFS="$(LEFS)" NLC_NETLIST=$(RESULTS)/1_2_yosys.v NLC_OUT=$(ECO1)/before.tsv \
		$(OPENROAD) flow/lib/eco_netlist.tcl && \
	NLC_LEFS="$(LEFS)" NLC_NETLIST=$(ECO1_RESULTS)/1_2_yosys.v NLC_OUT=$(ECO1)/after.tsv \
		$(OPENROAD) flow/lib/eco_netlist.tcl && \
	python3 flow/lib/eco_patch.py --old $(ECO1)/before.tsv --new $(ECO1)/after.tsv --liberty $(SS_LIBS) \
		--output $(ECO1)/patch.tsv | tee $(ECO1)/patch.log && \
	cp $(RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route_start.odb && \
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route_start.sdc && \
	cp $(RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc && \
	rm -f $(ECO1_RESULTS)/eco1_checked && \
	$(ORFS) FLOW_VARIANT=eco1 run NLC_ECO1_PATCH=$(ECO1)/patch.tsv NLC_ECO1_CHANGES=$(ECO1)/changes.tsv \
		NLC_ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) NLC_ECO1_NEAR=$(ECO1_NEAR) \
		RUN_SCRIPT=$(CURDIR)/flow/nlc/eco1.tcl RUN_LOG_NAME_STEM=5_6_eco1 && \
	$(foreach pass,$(shell seq $(ECO1_CHECK_PASSES)),{ test -f $(ECO1_RESULTS)/eco1_checked || \
		$(ORFS) FLOW_VARIANT=eco1 run NLC_ECO1_PASS=$(pass) NLC_ECO1_CHECK_PASSES=$(ECO1_CHECK_PASSES) \
		NLC_ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
		RUN_SCRIPT=$(CURDIR)/flow/nlc/eco1_check.tcl RUN_LOG_NAME_STEM=5_7_eco1_check_$(pass); } &&) \
	test -f $(ECO1_RESULTS)/eco1_checked && \
	python3 flow/lib/eco_frozen.py --changes $(ECO1)/changes.tsv --name eco1 \
		--start $(patsubst $(CURDIR)/%,%,$(RESULTS))/6_final.odb --output $(ECO1)/frozen.toml && \
	{ cmp -s $(ECO1)/frozen.toml signoff/nlc_eco1_frozen.toml || \
		echo "eco1: the changed cells differ from those in signoff/nlc_eco1_frozen.toml: see $(ECO1)/frozen.toml"; } && \
	$(ORFS) FLOW_VARIANT=eco1 do-finish do-gds))

# Cells that ECO 1 added and nets that it routed, for PICTURE_MARK. The frozen
# check's count of rerouted nets also takes in those removed with the swept
# gates, which the final database no longer holds.
ECO1_MARKS ?= $(ECO1)/marks.txt
eco1-marks:
	{ awk -F'\t' '$$1 == "added" { print "cell", $$2 }' $(ECO1)/changes.tsv && \
		sort -u $(ECO1_RESULTS)/eco1_routed_nets.txt | awk 'NF { print "net", $$1 }'; } > $(ECO1_MARKS)

# The project's own checks on the ECO's database, with the patched RTL and bench
ECO1_CHECKS = FINAL_DB=$(ECO1_RESULTS)/6_final.odb OWN=$(BUILD)/own/eco1 RTL=$(ECO1_SOURCE)/rtl \
	CHECK_ROOT=$(ECO1_SOURCE) SIGNOFF_PARASITICS=$(BUILD)/signoff/nlc_eco1/parasitics \
	SCAN_ORDER_SOURCE="the final netlist of ECO 1"

# ECO 2: SRAM clock gates and leakage recovery on ECO 1's database
# The patch puts a clock gate inside each SRAM wrapper. make eco2 places the
# six gates ahead of the SRAMs' own clock buffers in ECO 1's final database,
# routes the changed nets with the rest held, and then swaps data-path cells
# one threshold flavour slower where the slack allows.
ECO2 = $(BUILD)/eco2
ECO2_SOURCE = $(ECO2)/source
ECO2_PATCHES ?= $(ECO1_PATCHES) eco/eco2/rtl.patch
ECO2_RESULTS = $(BUILD)/orfs/results/asap7/nlc/eco2
ECO2_LOGS = $(BUILD)/orfs/logs/asap7/nlc/eco2
ECO2_ROUTE_ITERATIONS = 8
ECO2_CHECK_PASSES = 10
# Each gate may move the mean register clock arrival by this many ps
# (flow/nlc/eco2_taps.tcl).
ECO2_MEAN_SHIFT = 0.2
ECO2_SOURCE_HASH := $(call hash,eco2,$(ECO2_PATCHES) $(SOURCES) tb/nlc_tb.sv tb/nlc_ref.sv design.json,)
ECO2_SYNTH_HASH := $(call hash,$(ECO2_SOURCE_HASH) $(TOOLS),,synthesis)
ECO2_ROUTE_HASH := $(call hash,$(ECO2_SYNTH_HASH) $(ECO1_HASH) $(ECO2_ROUTE_ITERATIONS) $(ECO2_CHECK_PASSES) $(ECO2_MEAN_SHIFT),\
	flow/nlc/eco2_taps.tcl flow/nlc/eco2.tcl flow/nlc/eco2_check.tcl flow/lib/eco_stage_route.tcl \
	flow/lib/eco_check_drc.tcl,finishing)
ECO2_SETUP_FLOOR = 20
ECO2_HOLD_FLOOR = 10
ECO2_SWAP_THREADS = 4
ECO2_HASH := $(call hash,$(ECO2_ROUTE_HASH) $(ECO2_SETUP_FLOOR) $(ECO2_HOLD_FLOOR) $(ECO2_SWAP_THREADS),\
	flow/lib/vt_swap.tcl flow/lib/vt_procs.tcl flow/lib/vt_check.tcl,finishing)
SS_CORNER_LIBS = $(call CORNER_LIBS,SS)

.PHONY: eco2_source eco2_synth eco2_route eco2
$(eval $(call stage,eco2_source,$(ECO2_SOURCE_HASH),,\
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE) && \
	cp -r rtl tb design.json $(ECO2_SOURCE)/ && ln -s $(CURDIR)/scripts $(CURDIR)/tests $(ECO2_SOURCE)/ && \
	$(foreach patch,$(ECO2_PATCHES),patch -d $(ECO2_SOURCE) -p1 --no-backup-if-mismatch < $(patch) &&) \
	python3 scripts/eco_design.py --design $(ECO2_SOURCE)/design.json --prefix $(patsubst $(CURDIR)/%,%,$(ECO2_SOURCE)) \
		--output $(ECO2)/design.json))
$(eval $(call stage,eco2_synth,$(ECO2_SYNTH_HASH),$(STAMPS)/eco2_source-$(ECO2_SOURCE_HASH),\
	$(ORFS) FLOW_VARIANT=eco2 NLC_RTL=$(ECO2_SOURCE)/rtl do-yosys-canonicalize do-yosys))

# Gates, placement and routing, written as 5_route_gated.odb
$(eval $(call stage,eco2_route,$(ECO2_ROUTE_HASH),$(STAMPS)/eco2_synth-$(ECO2_SYNTH_HASH) $(STAMPS)/eco1-$(ECO1_HASH),\
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) && \
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/5_route_start.odb && \
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route_start.sdc && \
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc && \
	rm -f $(ECO2_RESULTS)/eco2_checked $(ECO2_RESULTS)/5_route_gated.odb && \
	NLC_DB=$(ECO1_RESULTS)/6_final.odb NLC_LIBS="$(SS_CORNER_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
		NLC_SDC=constraints/func.sdc NLC_MEAN_SHIFT=$(ECO2_MEAN_SHIFT) NLC_OUT=$(ECO2)/taps.tsv \
		$(OPENROAD) flow/nlc/eco2_taps.tcl | tee $(ECO2_LOGS)/5_6_eco2_taps.log && \
	$(ORFS) FLOW_VARIANT=eco2 run NLC_ECO2_TAPS=$(ECO2)/taps.tsv NLC_ECO2_CHANGES=$(ECO2)/changes.tsv \
		NLC_ECO_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS) \
		RUN_SCRIPT=$(CURDIR)/flow/nlc/eco2.tcl RUN_LOG_NAME_STEM=5_6_eco2 && \
	$(foreach pass,$(shell seq $(ECO2_CHECK_PASSES)),{ test -f $(ECO2_RESULTS)/eco2_checked || \
		$(ORFS) FLOW_VARIANT=eco2 run NLC_ECO2_PASS=$(pass) NLC_ECO2_CHECK_PASSES=$(ECO2_CHECK_PASSES) \
		NLC_ECO_ROUTE_ITERATIONS=$(ECO2_ROUTE_ITERATIONS) \
		RUN_SCRIPT=$(CURDIR)/flow/nlc/eco2_check.tcl RUN_LOG_NAME_STEM=5_7_eco2_check_$(pass); } &&) \
	test -f $(ECO2_RESULTS)/eco2_checked && \
	mv $(ECO2_RESULTS)/5_route.odb $(ECO2_RESULTS)/5_route_gated.odb))

# Threshold swap on the routed database, then the flow's finishing stage
# A swap stands where every endpoint keeps ECO2_SETUP_FLOOR of setup at SS in
# both modes, or its start slack if that was less, and no hold slack at SS or
# FF falls below ECO2_HOLD_FLOOR, or below the start WNS where an endpoint
# started under the floor.
$(eval $(call stage,eco2,$(ECO2_HASH),$(STAMPS)/eco2_route-$(ECO2_ROUTE_HASH),\
	rm -rf $(ECO2)/swaps $(ECO2)/swaps.tsv $(ECO2_RESULTS)/5_route.odb && \
	NLC_DB=$(ECO2_RESULTS)/5_route_gated.odb NLC_DB_OUT=$(ECO2_RESULTS)/5_route.odb NLC_SWAPS=$(ECO2)/swaps.tsv \
		NLC_LIBS="$(call SIGNOFF_LIBS,SS)" NLC_HOLD_LIBS="$(call SIGNOFF_LIBS,FF)" \
		NLC_SDC="constraints/func.sdc constraints/shift.sdc" NLC_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		NLC_RTL=$(ECO2_SOURCE)/rtl NLC_VT_SETUP_FLOOR=$(ECO2_SETUP_FLOOR) NLC_VT_HOLD_FLOOR=$(ECO2_HOLD_FLOOR) \
		openroad -no_init -no_splash -threads $(ECO2_SWAP_THREADS) -exit flow/lib/vt_swap.tcl \
		| tee $(ECO2_LOGS)/5_8_eco2_swap.log && \
	$(ORFS) FLOW_VARIANT=eco2 do-finish do-gds))

# Gates that ECO 2 added and nets that it routed, for PICTURE_MARK
ECO2_MARKS ?= $(ECO2)/marks.txt
.PHONY: eco2-marks
eco2-marks:
	{ awk -F'\t' '$$1 == "added" { print "cell", $$2 }' $(ECO2)/changes.tsv && \
		sort -u $(ECO2_RESULTS)/eco2_routed_nets.txt | awk 'NF { print "net", $$1 }'; } > $(ECO2_MARKS)

# The project's own checks on ECO 2's database, with the patched RTL and bench
ECO2_CHECKS = FINAL_DB=$(ECO2_RESULTS)/6_final.odb OWN=$(BUILD)/own/eco2 RTL=$(ECO2_SOURCE)/rtl \
	CHECK_ROOT=$(ECO2_SOURCE) SIGNOFF_PARASITICS=$(BUILD)/signoff/nlc_eco2/parasitics \
	SCAN_ORDER_SOURCE="the final netlist of ECO 2"

# ECO 3: SWAP_NOW order on ECO 2's database
# The patch holds configuration's next header until a deferred SWAP_NOW has
# made its swap. make eco3 copies the changed cones into ECO 2's final
# database as ECO 1 did into release 1.0's.
ECO3 = $(BUILD)/eco3
ECO3_SOURCE = $(ECO3)/source
ECO3_PATCHES ?= $(ECO2_PATCHES) eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_RESULTS = $(BUILD)/orfs/results/asap7/nlc/eco3
ECO3_LOGS = $(BUILD)/orfs/logs/asap7/nlc/eco3
ECO3_SOURCE_HASH := $(call hash,eco3,$(ECO3_PATCHES) $(SOURCES) tb/nlc_tb.sv tb/nlc_ref.sv design.json,)
ECO3_SYNTH_HASH := $(call hash,$(ECO3_SOURCE_HASH) $(TOOLS),,synthesis)

.PHONY: eco3_source eco3_synth eco3
$(eval $(call stage,eco3_source,$(ECO3_SOURCE_HASH),,\
	rm -rf $(ECO3_SOURCE) && mkdir -p $(ECO3_SOURCE) && \
	cp -r rtl tb design.json $(ECO3_SOURCE)/ && ln -s $(CURDIR)/scripts $(CURDIR)/tests $(ECO3_SOURCE)/ && \
	$(foreach patch,$(ECO3_PATCHES),patch -d $(ECO3_SOURCE) -p1 --no-backup-if-mismatch < $(patch) &&) \
	python3 scripts/eco_design.py --design $(ECO3_SOURCE)/design.json --prefix $(patsubst $(CURDIR)/%,%,$(ECO3_SOURCE)) \
		--output $(ECO3)/design.json))
$(eval $(call stage,eco3_synth,$(ECO3_SYNTH_HASH),$(STAMPS)/eco3_source-$(ECO3_SOURCE_HASH),\
	$(ORFS) FLOW_VARIANT=eco3 NLC_RTL=$(ECO3_SOURCE)/rtl do-yosys-canonicalize do-yosys))

ECO3_ROUTE_ITERATIONS = 8
ECO3_CHECK_PASSES = 14
# setup margin in ps for the resizer on the copied gates: the flow's 15 ps left
# -13.7 ps after routing in run 10, where the placement estimate read +15.6
ECO3_SETUP_MARGIN = 45
ECO3_HASH := $(call hash,$(ECO3_SYNTH_HASH) $(ECO2_HASH) $(ECO3_ROUTE_ITERATIONS) $(ECO3_CHECK_PASSES) $(ECO3_SETUP_MARGIN),\
	flow/lib/eco_cones.tcl flow/lib/eco_stage_check.tcl flow/lib/eco_stage_route.tcl flow/lib/eco_stage_markers.tcl \
	flow/lib/eco_check_drc.tcl flow/lib/eco_netlist.tcl flow/lib/eco_patch.py flow/lib/eco_stage_patch.py \
	flow/lib/eco_prove.py flow/lib/eco_names.py flow/lib/eco_stage_frozen.py,finishing)

ECO3_FROZEN_REASON = eco3 changes the configuration parser's logic only; the rest of the placement, the clock tree, \
	the ports and the outline stay as in ECO 2

# The patch runs from ECO 2's synthesis to ECO 3's. The database keeps
# release 1.0's register names, so a second comparison, from release 1.0's
# synthesis to ECO 2's, matches the registers that ECO 2's synthesis names
# otherwise, and flow/lib/eco_names.py renames them in the patch, with the
# copied cells and nets, which ECO 1 already named eco1_*.
$(eval $(call stage,eco3,$(ECO3_HASH),$(STAMPS)/eco3_synth-$(ECO3_SYNTH_HASH) $(STAMPS)/eco2-$(ECO2_HASH),\
	mkdir -p $(ECO3_RESULTS) $(ECO3_LOGS) && \
	NLC_LEFS="$(LEFS)" NLC_NETLIST=$(ECO2_RESULTS)/1_2_yosys.v NLC_OUT=$(ECO3)/before.tsv \
		$(OPENROAD) flow/lib/eco_netlist.tcl && \
	NLC_LEFS="$(LEFS)" NLC_NETLIST=$(ECO3_RESULTS)/1_2_yosys.v NLC_OUT=$(ECO3)/after.tsv \
		$(OPENROAD) flow/lib/eco_netlist.tcl && \
	python3 flow/lib/eco_stage_patch.py --old $(ECO3)/before.tsv --new $(ECO3)/after.tsv --liberty $(SS_LIBS) \
		--output $(ECO3)/patch_synth_names.tsv --work $(ECO3)/prove | tee $(ECO3)/patch.log && \
	NLC_LEFS="$(LEFS)" NLC_NETLIST=$(RESULTS)/1_2_yosys.v NLC_OUT=$(ECO3)/release.tsv \
		$(OPENROAD) flow/lib/eco_netlist.tcl && \
	python3 flow/lib/eco_patch.py --old $(ECO3)/release.tsv --new $(ECO3)/before.tsv --liberty $(SS_LIBS) \
		--output $(ECO3)/release_patch.tsv > $(ECO3)/names.log && \
	python3 flow/lib/eco_names.py --patch $(ECO3)/patch_synth_names.tsv --matches $(ECO3)/names.log --prefix eco3 \
		--output $(ECO3)/patch.tsv && \
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/5_route_start.odb && \
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route_start.sdc && \
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/5_route.sdc && \
	rm -f $(ECO3_RESULTS)/eco3_checked && \
	$(ORFS) FLOW_VARIANT=eco3 run NLC_ECO_NAME=eco3 NLC_ECO_PATCH=$(ECO3)/patch.tsv NLC_ECO_CHANGES=$(ECO3)/changes.tsv \
		NLC_ECO_ROUTE_ITERATIONS=$(ECO3_ROUTE_ITERATIONS) NLC_ECO_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) \
		RUN_SCRIPT=$(CURDIR)/flow/lib/eco_cones.tcl RUN_LOG_NAME_STEM=5_6_eco3 && \
	$(foreach pass,$(shell seq $(ECO3_CHECK_PASSES)),{ test -f $(ECO3_RESULTS)/eco3_checked || \
		$(ORFS) FLOW_VARIANT=eco3 run NLC_ECO_NAME=eco3 NLC_ECO_PASS=$(pass) NLC_ECO_CHECK_PASSES=$(ECO3_CHECK_PASSES) \
		NLC_ECO_ROUTE_ITERATIONS=$(ECO3_ROUTE_ITERATIONS) \
		RUN_SCRIPT=$(CURDIR)/flow/lib/eco_stage_check.tcl RUN_LOG_NAME_STEM=5_7_eco3_check_$(pass); } &&) \
	test -f $(ECO3_RESULTS)/eco3_checked && \
	python3 flow/lib/eco_stage_frozen.py --changes $(ECO3)/changes.tsv --name eco3 \
		--start $(patsubst $(CURDIR)/%,%,$(ECO2_RESULTS))/6_final.odb --output $(ECO3)/frozen.toml \
		--reason "$(ECO3_FROZEN_REASON)" && \
	{ cmp -s $(ECO3)/frozen.toml signoff/nlc_eco3_frozen.toml || \
		echo "eco3: the changed cells differ from those in signoff/nlc_eco3_frozen.toml: see $(ECO3)/frozen.toml"; } && \
	$(ORFS) FLOW_VARIANT=eco3 do-finish do-gds))

# Cells that ECO 3 added and nets that it routed, for PICTURE_MARK
ECO3_MARKS ?= $(ECO3)/marks.txt
.PHONY: eco3-marks
eco3-marks:
	{ awk -F'\t' '$$1 == "added" { print "cell", $$2 }' $(ECO3)/changes.tsv && \
		sort -u $(ECO3_RESULTS)/eco3_routed_nets.txt | awk 'NF { print "net", $$1 }'; } > $(ECO3_MARKS)

# The project's own checks on ECO 3's database, with the patched RTL and bench
ECO3_CHECKS = FINAL_DB=$(ECO3_RESULTS)/6_final.odb OWN=$(BUILD)/own/eco3 RTL=$(ECO3_SOURCE)/rtl \
	CHECK_ROOT=$(ECO3_SOURCE) SIGNOFF_PARASITICS=$(BUILD)/signoff/nlc_eco3/parasitics \
	SCAN_ORDER_SOURCE="the final netlist of ECO 3"
