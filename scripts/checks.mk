# Own checks, beside the sign-off command

CHECKS := $(BUILD)/checks
PYTHON ?= python3

# Limits of the specification that the sign-off command does not hold
INSERTION_LIMIT_PS := 595
SKEW_LIMIT_PS := 100
TAP_SPREAD_LIMIT_PS := 25
SLVT_LIMIT_PCT := 32
HOLD_BUFFER_LIMIT_PCT := 10
START_UTILIZATION_PCT := 52
CHANNEL_LIMIT_UM := 12

# Databases under check
# OWN_VIEWS=signoff reads what the sign-off runs wrote of each level (final netlist and extracted parasitics).
# OWN_VIEWS=placed reads the placed databases, with parasitics estimated from the placement.
# OWN_VIEWS=flow reads the final netlists and parasitics that the layout flow wrote. Its extraction takes the
# clock trunk's wide wires at their drawn width, where sign-off's takes them at the layer's default width.
OWN_VIEWS ?= signoff
ifeq ($(OWN_VIEWS),flow)
OWN_PORT_DEF ?= $(BUILD)/port/final.def
OWN_TOP_DEF ?= $(BUILD)/top/final.def
OWN_PORT_NETLIST ?= $(BUILD)/port/final.v
OWN_TOP_NETLIST ?= $(BUILD)/top/final.v
own_spef = $(BUILD)/$(1)/final.spef
else ifeq ($(OWN_VIEWS),placed)
OWN_PORT_DEF ?= $(or $(OWN_PORT_LAYOUT_DEF),$(BUILD)/port/placed.def)
OWN_TOP_DEF ?= $(or $(OWN_TOP_LAYOUT_DEF),$(BUILD)/top/htree.def)
OWN_PORT_NETLIST ?= $(CHECKS)/views/port.v
OWN_TOP_NETLIST ?= $(CHECKS)/views/top.v
own_spef = $(CHECKS)/views/$(1).spef
else
OWN_PORT_DEF ?= $(BUILD)/signoff/frp_port/layout/final.def
OWN_TOP_DEF ?= $(BUILD)/signoff/frp_top/layout/final.def
OWN_PORT_NETLIST ?= $(BUILD)/signoff/frp_port/layout/final.v
OWN_TOP_NETLIST ?= $(BUILD)/signoff/frp_top/layout/final.v
own_spef = $(BUILD)/signoff/frp_$(1)/parasitics/$(2).spef
endif
OWN_PORT_FLOORPLAN ?= $(BUILD)/port/floorplan.def
OWN_PORT_REPORT ?= $(BUILD)/signoff/frp_port/report.json
OWN_TOP_REPORT ?= $(BUILD)/signoff/frp_top/report.json
OWN_CORNERS := SS FF
OWN_MODES := func shift

# Liberty for the flat runs
# The kit's clock gates pass a clock only under an enable condition, which the timer reads as no clock
# while scan_en holds the test enable high, so the flat runs read copies without that condition.
corner_libs = $(if $(filter FF,$(1)),$(FAST_LIBS),$(SLOW_LIBS))
flat_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(CHECKS)/liberty/$(1)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)

$(CHECKS)/liberty/%/stamp:
	mkdir -p $(@D)
	for lib in $(foreach lib,$(call corner_libs,$*),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
	  sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(@D)/$$(basename $$lib); \
	  echo "liberty: $$(basename $$lib) without the clock gate condition"; \
	done
	touch $@

# Outside reference of the top's sign-off, by mode and corner
top_reference_sdc = $(BUILD)/signoff/frp_top/timing/$(1)/$(2)/effective.sdc

flat_env = FLAT_CORNER=$(2) FLAT_MODE=$(1) FLAT_SDC=constraints/frp_top_$(1).sdc \
  FLAT_REFERENCE_SDC=$(call top_reference_sdc,$(1),$(2)) \
  FLAT_LIBS="$(call flat_libs,$(2))" FLAT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(port_MACRO_LEFS)" \
  TOP_NETLIST=$(OWN_TOP_NETLIST) PORT_NETLIST=$(OWN_PORT_NETLIST) \
  TOP_SPEF=$(call own_spef,top,$(2)) PORT_SPEF=$(call own_spef,port,$(2))

# Cell models for the gate-level simulations, one copy for each threshold
# The kit's models name the RVT cells, so the other thresholds get renamed copies.
OWN_CELL_MODELS := $(filter-out %/dff.v %/empty.v,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v))

$(CHECKS)/cells/stamp: $(OWN_CELL_MODELS)
	mkdir -p $(@D)
	for model in $(OWN_CELL_MODELS); do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$$name.v; \
	  for tag in $(filter-out R,$(foreach vt,$(VT_LIST),$(call vt_tag,$(vt)))); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" $$model > $(@D)/$${name}_$$tag.v; \
	  done; \
	done
	touch $@

# Threshold mix, hold buffers, utilization and channels
.PHONY: own-metrics own-metrics-port own-metrics-top
own-metrics: own-metrics-port own-metrics-top

own-metrics-port:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/level_metrics.py --level frp_port --def $(OWN_PORT_DEF) --lef $(CELL_LEFS) $(port_MACRO_LEFS) \
	  --slvt-max-pct $(SLVT_LIMIT_PCT) --hold-max-pct $(HOLD_BUFFER_LIMIT_PCT) \
	  --start-def $(OWN_PORT_FLOORPLAN) --start-max-pct $(START_UTILIZATION_PCT) 2>&1 | tee $(CHECKS)/metrics_port.log; \
	  test $${PIPESTATUS[0]} -eq 0

own-metrics-top:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/level_metrics.py --level frp_top --def $(OWN_TOP_DEF) --lef $(CELL_LEFS) $(PORT_LEF) \
	  --slvt-max-pct $(SLVT_LIMIT_PCT) --hold-max-pct $(HOLD_BUFFER_LIMIT_PCT) \
	  --partition frp_port --channel-max-um $(CHANNEL_LIMIT_UM) 2>&1 | tee $(CHECKS)/metrics_top.log; \
	  test $${PIPESTATUS[0]} -eq 0

# IR drop of both levels against the shared limit
.PHONY: own-ir
own-ir:
	mkdir -p $(CHECKS)
	$(PYTHON) scripts/ir_share.py $(OWN_TOP_REPORT) $(OWN_PORT_REPORT) signoff/frp_top.limits.toml signoff/frp_port.limits.toml \
	  2>&1 | tee $(CHECKS)/ir.log; test $${PIPESTATUS[0]} -eq 0

# Scan benches
$(CHECKS)/scan_port/bench.sv: $(OWN_PORT_NETLIST) scripts/scan_shift.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py bench --top frp_port --bench $@ --pattern $(@D)/pattern.txt \
	  --counts $(@D)/counts.txt $(OWN_PORT_NETLIST)

$(CHECKS)/scan_top/bench.sv: $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST) scripts/scan_shift.py
	mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift.py bench --top frp_top --bench $@ --pattern $(@D)/pattern.txt \
	  --counts $(@D)/counts.txt $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST)

$(CHECKS)/scan_cut/port_cut.v: $(OWN_PORT_NETLIST) scripts/cut_chain.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cut_chain.py $(OWN_PORT_NETLIST) $@ 5000

$(CHECKS)/scan_cut/bench.sv: $(CHECKS)/scan_cut/port_cut.v scripts/scan_shift.py
	$(PYTHON) scripts/scan_shift.py bench --top frp_port --bench $@ --pattern $(@D)/pattern.txt \
	  --counts $(@D)/counts.txt $<

scan_files = { realpath $(CHECKS)/cells/*.v; realpath sim/fakeram_256x128.sv; realpath $(1); realpath $(2); } > $(3)

# Reset case file list
$(CHECKS)/reset_x/files.f: designs/frp_top.json scripts/filelist.py scripts/reset_watch.sv
	mkdir -p $(@D)
	$(PYTHON) scripts/filelist.py designs/frp_top.json $@ scripts/reset_watch.sv

# Verdicts of the simulations
scan_judge = $(PYTHON) scripts/scan_shift.py judge --pattern $(1)/pattern.txt --counts $(1)/counts.txt --log $(1)/sim.log \
  2>&1 | tee $(1)/verdict.log; test $${PIPESTATUS[0]} -eq 0
reset_judge = grep -E '^reset_watch: [0-9]+ resets, [0-9]+ cycles after reset, 0 with an unknown' $(1)/sim.log && \
  ! grep -qE '^reset_watch: 0 resets|, 0 cycles after reset' $(1)/sim.log

-include tools/own_checks.mk

# Bad inputs without a tool run
.PHONY: own-bad-ir own-bad-metrics
own-bad-ir:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/ir_share.py tests/cases/ir_top_report.json tests/cases/ir_port_report.json \
	  signoff/frp_top.limits.toml signoff/frp_port.limits.toml > $(CHECKS)/bad_ir.log 2>&1
	cat $(CHECKS)/bad_ir.log; grep -q '= 3.100%, over' $(CHECKS)/bad_ir.log
	@echo "own-bad-ir: 3.1% over both levels failed as it must"
	! $(PYTHON) scripts/ir_share.py tests/cases/ir_top_report_open.json tests/cases/ir_port_report_open.json \
	  signoff/frp_top.limits.toml signoff/frp_port.limits.toml > $(CHECKS)/bad_ir_rails.log 2>&1
	cat $(CHECKS)/bad_ir_rails.log; grep -q '^ir: VDD .*= 3.100%, over' $(CHECKS)/bad_ir_rails.log
	grep -q '^ir: VSS .*= 1.500%, ok' $(CHECKS)/bad_ir_rails.log
	@echo "own-bad-ir: 3.1% on VDD over both levels, read from the rails' items of an open check, failed as it must"

own-bad-metrics:
	mkdir -p $(CHECKS)
	! $(PYTHON) scripts/level_metrics.py --level frp_top --def tests/cases/metrics_top.def --lef $(CELL_LEFS) tests/cases/metrics_port.lef \
	  --slvt-max-pct $(SLVT_LIMIT_PCT) --hold-max-pct $(HOLD_BUFFER_LIMIT_PCT) --partition frp_port \
	  --channel-max-um $(CHANNEL_LIMIT_UM) > $(CHECKS)/bad_metrics.log 2>&1
	cat $(CHECKS)/bad_metrics.log; test $$(grep -c ', over$$' $(CHECKS)/bad_metrics.log) -eq 4
	@echo "own-bad-metrics: the SLVT share, hold buffers and wide channel failed as they must"

# The clock check on the flow's extraction, which stands in for the one on
# sign-off's while sign-off's extraction takes the clock trunk's wide wires
# at the layer's default width (signoff/pending, row top_insertion)
.PHONY: own-clock-flow
own-clock-flow:
	$(MAKE) CHECKS=$(BUILD)/checks_flow OWN_VIEWS=flow own-clock

# Every own check
.PHONY: signoff-own
signoff-own: own-flat own-clock own-clock-flow own-metrics own-scan own-reset own-ir
