# nlc block settings for ORFS

# design
export PLATFORM = asap7
export DESIGN_NAME = nlc
export DESIGN_NICKNAME = nlc

export NLC_RTL ?= $(NLC_ROOT)/rtl
export NLC_FLOW = $(NLC_ROOT)/flow
export VERILOG_FILES = $(NLC_RTL)/nlc_pkg.sv $(filter-out %/nlc_pkg.sv,$(sort $(wildcard $(NLC_RTL)/*.sv)))
export SDC_FILE = $(NLC_ROOT)/constraints/func.sdc

# ORFS unsets SDC_FILE after synthesis, and clock.tcl reads the SDC again after the tree.
export NLC_FUNC_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The first Vt gives the flops, clock buffers, ties, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT

# The SRAM has only a typical view, so it stands in both corners.
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export SKIP_REPORT_METRICS = 1

# The SDC leaves scan_en free in the flow, so that repair sees the shift paths
# and buffers the enable net.
export NLC_SCAN_FREE = 1

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 888.8

# The stock FAx1 and HAxp5 adder map makes slow multipliers at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
export NLC_START_UTILIZATION = 54
export PRE_FLOORPLAN_TCL = $(NLC_FLOW)/nlc/outline.tcl
export POST_FLOORPLAN_TCL = $(NLC_FLOW)/nlc/floorplan.tcl
export IO_CONSTRAINTS = $(NLC_FLOW)/nlc/pins.tcl
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export PDN_TCL = $(NLC_FLOW)/nlc/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(NLC_FLOW)/nlc/global_place.tcl
export NLC_PORT_BUFFER = BUFx2_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(NLC_FLOW)/nlc/place.tcl
export HOLD_SLACK_MARGIN = 15
# The first routed database missed setup by 3.8 ps at sign-off on an estimator
# path that met at global route, so repair keeps 15 ps in hand.
export SETUP_SLACK_MARGIN = 15
export TNS_END_PERCENT = 100

# Routed wires took 90 pins past the Liberty slew limit at sign-off, so repair
# keeps a fifth below the limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(NLC_FLOW)/nlc/clock_prepare.tcl
export POST_CTS_TCL = $(NLC_FLOW)/nlc/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# finishing
# The ECO swaps logic on paths within 5 ps of a setup miss to SLVT, and keeps
# a cell whose own hold slack is under 10 ps.
export NLC_ECO_SETUP_MARGIN = 5
export NLC_ECO_HOLD_FLOOR = 10

# Hold at FF moved by up to 18 ps from global route to the routed wires on
# the SRAM clock buffers and the ungated tree. A path within 10 ps of a hold
# miss gets a cell one flavor slower where that cell keeps 40 ps of setup:
# the ECO's session reads port paths up to 8 ps better than sign-off does.
export NLC_ECO_HOLD_TARGET = 10
export NLC_ECO_SETUP_KEEP = 40
export PRE_FINAL_REPORT_TCL = $(NLC_FLOW)/nlc/final.tcl
