# Bungalow-FRP build

# Kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_LIST := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
SLOW_LIBS := $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Cells left out: the platform's congested small cells, the flop without a
# scan twin, scan flops (swapped in after the floorplan), and every flop,
# latch and clock gate off the first threshold.
PRIMARY_VT := $(call vt_tag,$(firstword $(VT_LIST)))
OTHER_VT_TAGS := $(foreach vt,$(wordlist 2,$(words $(VT_LIST)),$(VT_LIST)),$(call vt_tag,$(vt)))
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG* \
  $(foreach tag,$(OTHER_VT_TAGS),*DFF*_ASAP7_75t_$(tag) DHL*_ASAP7_75t_$(tag) DLL*_ASAP7_75t_$(tag))
export DONT_USE PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS MACRO_LIBS PRIMARY_VT

SHELL := /bin/bash
BUILD := build
OPENROAD ?= openroad -no_splash -exit
THREADS ?= 6

# Port partition, at the package's default venue count, which sign-off
# elaborates too. VENUES=N is for trial synthesis only.
VENUES ?=
port_TOP := frp_port
port_RTL := $(addprefix rtl/,frp_pkg.sv frp_port.sv frp_clock_gate.sv frp_sram_bank.sv \
  frp_spine_writer.sv frp_bank_arbiter.sv frp_bank_select.sv frp_release.sv frp_header_fetch.sv \
  frp_rescale.sv frp_lookahead.sv frp_tree.sv frp_earliest.sv frp_pacer.sv \
  frp_streamer.sv frp_mac_stage.sv frp_request.sv frp_ring_node.sv)
port_RESETS := rst_n
port_BLACKBOXES :=

# The bank selection of each channel keeps its own cells, so that the
# floorplan can place them at the channel's junction with the street
port_KEEP := frp_bank_select
port_PARAMETERS := $(if $(VENUES),VENUES=$(VENUES))

# Let one clock gate drive up to 12 registers. Without the bound, synthesis
# splits the enables into gates of five or six registers, and the fewer,
# larger groups take about 125 um2 of cells off the partition.
port_GATE_MAX_BITS := 12
port_SDC := constraints/frp_port_func.sdc
port_SDC_ALL := constraints/frp_port.sdc constraints/frp_port_func.sdc constraints/frp_port_shift.sdc
port_FLOW := flow/frp_port
port_SCAN_REMOVED := scan_out

# The banks stand upright, and every step reads the kit's own abstract
port_MACRO_LEFS := $(MACRO_LEFS)

include tools/tools.mk
-include tools/top.mk
-include scripts/checks.mk
include scripts/handoff.mk

# Function checks of both levels: design description, testbench, mutants
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 4
.PHONY: ci function-top function-port venues-check

# Elaboration check of the venue count: 7 and 22 refused, 8 and 21 accepted
venues-check:
	scripts/venues_check.sh

# The directed runs at the largest venue count, which the top takes from
# the package default: the bench is built from a copy of the package under
# build/, so the release order is judged with 21 venues in the round robin
BENCH_VENUES ?= 21
.PHONY: bench-venues
bench-venues:
	scripts/bench_venues.sh $(BENCH_VENUES) +test=release_order +test=grant_latency +test=marker_length \
	  +test=split_rule +test=status_flush +test=landing_loop +test=landing_figure +test=contention_order \
	  +test=winner_refill +test=spine_stall

function-top:
	$(SIGNOFF) run signoff/frp_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_top

function-port:
	$(SIGNOFF) run signoff/frp_port.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_port

# Line and branch coverage of both levels, in CI from RTL freeze on
.PHONY: coverage
coverage:
	$(SIGNOFF) run signoff/frp_port.toml --only coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/coverage_port
	$(SIGNOFF) run signoff/frp_top.toml --only coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/coverage_top

# Continuous integration: the function checks and coverage, the directed
# bench runs at 21 venues, the partition's flow through
# global placement with its equivalence, floorplan and early checks, and
# the top's early check on its synthesized netlist
# The top's mutants take most of the time (their survivors are proved one
# by one), so they run beside the rest, which shares no file with them.
.PHONY: ci-rest
ci:
	$(MAKE) venues-check
	$(MAKE) -j 2 function-top ci-rest

ci-rest:
	$(MAKE) bench-venues
	$(MAKE) function-port
	$(MAKE) coverage
	$(MAKE) ci-port
	$(MAKE) ci-top

.PHONY: synth-port floorplan-port place-port equiv-port early-port check-floorplan-port ci-port

synth-port: $(BUILD)/port/synth/synth.v
floorplan-port: $(BUILD)/port/floorplan.def
place-port: $(BUILD)/port/placed.def
equiv-port: $(BUILD)/port/$(EQUIV_STAMP)
early-port: $(BUILD)/port/early.passed
check-floorplan-port: $(BUILD)/port/check_floorplan.passed

# Continuous integration of the partition
ci-port:
	$(MAKE) place-port
	$(MAKE) equiv-port
	$(MAKE) check-floorplan-port
	$(MAKE) check-floorplan-port-bad
	$(MAKE) early-port

# The SRAM's one typical view serves both corners. A session reads a
# library name once, so the fast corner reads a renamed copy.
port_FAST_MACRO_LIBS := $(BUILD)/port/sram/fakeram_256x128_fast.lib
$(port_FAST_MACRO_LIBS): $(MACRO_LIBS)
	mkdir -p $(@D)
	sed '1s/^library(fakeram_256x128)/library(fakeram_256x128_fast)/' $< > $@
	grep -q '^library(fakeram_256x128_fast)' $@

# Layout of the partition after placement, its GDS and the views for the top
.PHONY: clock-port route-port gds-port views-port
clock-port: $(BUILD)/port/clocked.odb
route-port: $(BUILD)/port/final.def
gds-port: $(BUILD)/port/final.gds
views-port: $(BUILD)/port/views/slow.lib $(BUILD)/port/views/fast.lib $(BUILD)/port/views/typical.lib

# The top's sign-off also times the partition at the typical corner, from
# the kit's typical libraries
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
export TYPICAL_LIBS

# The top drives the partition's pins with its own cells, so the timing
# views are written from a copy of the constraints without the port
# drivers, which a model would otherwise count into every arc.
port_VIEW_SDC := $(BUILD)/port/views/sdc/frp_port_func.sdc
$(port_VIEW_SDC): constraints/frp_port.sdc constraints/frp_port_func.sdc
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' constraints/frp_port.sdc > $(@D)/frp_port.sdc
	cp constraints/frp_port_func.sdc $@
	! grep -q set_driving_cell $(@D)/frp_port.sdc $@

# GDS: the final DEF merged with the kit's cell layouts by KLayout. The SRAM
# has no layout in the kit, so it stays an empty cell, a black box to the
# decks.
port_CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

$(BUILD)/port/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(port_MACRO_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(port_MACRO_LEFS) --reference-dir $(BUILD)/port

$(BUILD)/port/final.gds: $(BUILD)/port/final.def $(BUILD)/port/klayout.lyt
	GDS_ALLOW_EMPTY=fakeram_256x128 klayout -zz -rd design_name=$(port_TOP) -rd in_def=$< \
	  -rd in_files="$(port_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/port/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/port/gds.log; test $${PIPESTATUS[0]} -eq 0

# Layout picture of the partition, drawn by OpenROAD
.PHONY: picture-port
picture-port: $(BUILD)/port/layout.png
$(BUILD)/port/layout.png: $(BUILD)/port/final.def $(port_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ MACRO_LEFS="$(port_MACRO_LEFS)" \
	  openroad -no_splash -no_init -exit $(port_FLOW)/picture.tcl

# Sign-off of the partition: the quick groups between layouts, and the whole run
.PHONY: signoff-port-quick signoff-port
signoff-port-quick: $(BUILD)/port/final.gds
	$(SIGNOFF) run signoff/frp_port.toml --only slack,electrical,clocks -j $(SIGNOFF_CORES) --out $(BUILD)/port_so_quick

signoff-port: $(BUILD)/port/final.gds $(BUILD)/port/views/slow.lib $(BUILD)/port/views/fast.lib \
  $(BUILD)/port/views/typical.lib
	$(SIGNOFF) run signoff/frp_port.toml -j $(SIGNOFF_CORES)

# Sign-off of the top after the partition's, then the own checks. make
# signoff rebuilds every level from a clean checkout; it runs outside CI.
.PHONY: signoff-top signoff
# SIGNOFF_TOP_FLAGS=--record writes the top's figures into runs/signoff.csv,
# for the first run that passes and after a change that moves them.
SIGNOFF_TOP_FLAGS ?=
signoff-top: $(BUILD)/top/final.gds
	$(SIGNOFF) run signoff/frp_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_TOP_FLAGS)

# Every own check runs even when the top's sign-off or another own check
# fails, and make then fails with the first failing status
signoff:
	$(MAKE) signoff-port
	$(MAKE) route-top
	$(MAKE) signoff-top; status=$$?; $(MAKE) -k signoff-own && exit $$status

# Floorplan check on the placed design
$(BUILD)/port/check_floorplan.passed: $(BUILD)/port/placed.def scripts/check_floorplan_port.tcl $(port_FLOW)/settings.tcl
	PLACED_DEF=$(BUILD)/port/placed.def MACRO_LEFS=$(port_MACRO_LEFS) $(OPENROAD) scripts/check_floorplan_port.tcl 2>&1 | \
	  tee $(BUILD)/port/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

# The floorplan check seen to fail: a bank turned by 90 degrees, and an
# edited copy of the SRAM's view in place of the kit's
.PHONY: check-floorplan-port-bad
check-floorplan-port-bad: $(BUILD)/port/placed.def scripts/check_floorplan_port.tcl
	mkdir -p $(BUILD)/port/bad
	sed '/g_bank\\\[0\\\]\.u_bank\.u_macro fakeram/s/) FN ;/) W ;/' $(BUILD)/port/placed.def > $(BUILD)/port/bad/placed_turned.def
	grep -q 'g_bank.*0.*u_macro fakeram.*) W ;' $(BUILD)/port/bad/placed_turned.def
	! PLACED_DEF=$(BUILD)/port/bad/placed_turned.def MACRO_LEFS=$(port_MACRO_LEFS) $(OPENROAD) scripts/check_floorplan_port.tcl \
	  > $(BUILD)/port/bad/turned.log 2>&1
	grep 'turned by 90 degrees' $(BUILD)/port/bad/turned.log
	sed '/^  OBS/,/^  END/s/^    RECT 0 0 16.720 84.000 ;/    RECT 0.120 0 16.720 84.000 ;/' $(MACRO_LEFS) > $(BUILD)/port/bad/fakeram_256x128.lef
	! cmp -s $(MACRO_LEFS) $(BUILD)/port/bad/fakeram_256x128.lef
	! PLACED_DEF=$(BUILD)/port/placed.def MACRO_LEFS=$(BUILD)/port/bad/fakeram_256x128.lef $(OPENROAD) scripts/check_floorplan_port.tcl \
	  > $(BUILD)/port/bad/view.log 2>&1
	grep "not the kit's view" $(BUILD)/port/bad/view.log
	@echo "check-floorplan-port-bad: the turned bank and the edited view failed as they must"

# Early sign-off on the placed design
$(BUILD)/port/early.passed: $(BUILD)/port/placed.def signoff/frp_port.toml $(port_SDC_ALL)
	signoff run signoff/frp_port.toml --early $(BUILD)/port/placed.def
	touch $@
