# Hand-off views and budgets

HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= this build

# Views of both levels from the last closure run
# The GDS and the partition's views come from their own rules, so a newer layout rebuilds them here. Parasitics,
# netlists and the written constraints come from the sign-off runs, which the script ties to the same layouts.
.PHONY: handoff
handoff: $(BUILD)/top/final.gds $(PORT_VIEWS)/slow.lib $(PORT_VIEWS)/fast.lib $(PORT_VIEWS)/typical.lib \
  $(PORT_VIEW_CLIPPED) scripts/handoff.py
	$(PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF) 2>&1 | tee $(BUILD)/handoff.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Bad inputs: the partition's slow parasitics missing and the top's netlist empty, then the partition's slow view
# changed after the top's sign-off read it
.PHONY: handoff-bad
handoff-bad:
	rm -rf $(BUILD)/handoff_bad && mkdir -p $(BUILD)/handoff_bad/build
	cp -as $(addprefix $(abspath $(BUILD))/,port top signoff) $(BUILD)/handoff_bad/build/
	rm $(BUILD)/handoff_bad/build/signoff/frp_port/parasitics/SS.spef
	rm $(BUILD)/handoff_bad/build/signoff/frp_top/layout/final.v && touch $(BUILD)/handoff_bad/build/signoff/frp_top/layout/final.v
	! $(PYTHON) scripts/handoff.py --build $(BUILD)/handoff_bad/build --out $(BUILD)/handoff_bad/out \
	  > $(BUILD)/handoff_bad/handoff.log 2>&1
	cat $(BUILD)/handoff_bad/handoff.log
	grep -q 'spef/frp_port_ss.spef: .* is missing' $(BUILD)/handoff_bad/handoff.log
	grep -q 'netlist/frp_top.v: .* is empty' $(BUILD)/handoff_bad/handoff.log
	test ! -e $(BUILD)/handoff_bad/out
	@echo "handoff-bad: the missing parasitics and the empty netlist failed as they must"
	ln -sf $(abspath $(BUILD))/signoff/frp_port/parasitics/SS.spef $(BUILD)/handoff_bad/build/signoff/frp_port/parasitics/SS.spef
	ln -sf $(abspath $(BUILD))/signoff/frp_top/layout/final.v $(BUILD)/handoff_bad/build/signoff/frp_top/layout/final.v
	rm $(BUILD)/handoff_bad/build/port/views/slow.lib
	{ cat $(BUILD)/port/views/slow.lib; echo '/* changed */'; } > $(BUILD)/handoff_bad/build/port/views/slow.lib
	! $(PYTHON) scripts/handoff.py --build $(BUILD)/handoff_bad/build --out $(BUILD)/handoff_bad/out \
	  > $(BUILD)/handoff_bad/changed.log 2>&1
	cat $(BUILD)/handoff_bad/changed.log
	grep -q 'lib/frp_port_ss.lib: .* changed after the frp_top sign-off read it' $(BUILD)/handoff_bad/changed.log
	test ! -e $(BUILD)/handoff_bad/out
	@echo "handoff-bad: the slow view changed after sign-off failed as it must"

# Partition budgets as the top sees them, from the flat runs and the sign-off reports
BOUNDARY := $(CHECKS)/boundary
BOUNDARY_REPORTS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(BOUNDARY)/$(mode)_$(corner).tsv))

.PHONY: budgets
budgets: $(BOUNDARY_REPORTS) scripts/port_budgets.py
	$(PYTHON) scripts/port_budgets.py --run "$(HANDOFF_RUN)" --boundary $(BOUNDARY_REPORTS) \
	  --port-sdc $(BUILD)/signoff/frp_port/timing/func/SS/effective.sdc \
	  --port-shift-sdc $(BUILD)/signoff/frp_port/timing/shift/SS/effective.sdc \
	  --top-report $(OWN_TOP_REPORT) --port-report $(OWN_PORT_REPORT) --top-ir $(BUILD)/signoff/frp_top/ir \
	  --clock-logs $(CHECKS)/clock/func_SS.log $(CHECKS)/clock/func_FF.log \
	  2>&1 | tee $(CHECKS)/budgets.rst; test $${PIPESTATUS[0]} -eq 0

# Measured tables of the integration notes
# The layouts, the hand-off and the clock checks are read as they stand, because as prerequisites make would
# rebuild them with the flow. The tables read sign-off's views, so the own checks must run with OWN_VIEWS=signoff.
HANDOFF_COMMIT ?=
FLOW_CHECKS ?= $(BUILD)/checks_flow
INTEGRATION_TABLES ?= doc/integration_tables.rst
SCAN_PORTS := $(CHECKS)/scan_top/ports.log
integration_tables = $(PYTHON) scripts/integration_tables.py --build $(1) --checks $(2) --flow-checks $(3) \
  --handoff $(4) --out $(5) --run "$(6)" --commit "$(7)" \
  --limits signoff/frp_top.limits.toml signoff/frp_port.limits.toml --tech-lef $(TECH_LEF)

# Chains of the top's netlist by partition
$(SCAN_PORTS): $(OWN_TOP_NETLIST) flow/frp_top/check_scan.py
	mkdir -p $(@D)
	$(PYTHON) flow/frp_top/check_scan.py $(OWN_TOP_NETLIST) 2>&1 | tee $@.part; test $${PIPESTATUS[0]} -eq 0
	mv $@.part $@

.PHONY: integration-tables integration-tables-bad
integration-tables: $(BOUNDARY_REPORTS) $(SCAN_PORTS) scripts/integration_tables.py scripts/port_budgets.py \
  scripts/pin_map.py
	@test "$(origin HANDOFF_RUN)" != file -a -n "$(HANDOFF_COMMIT)" -a "$(OWN_VIEWS)" = signoff || \
	  { echo "integration-tables: FAIL, give HANDOFF_RUN and HANDOFF_COMMIT, and leave OWN_VIEWS at signoff"; exit 1; }
	$(call integration_tables,$(BUILD),$(CHECKS),$(FLOW_CHECKS),$(HANDOFF),$(INTEGRATION_TABLES),$\
	  $(HANDOFF_RUN),$(HANDOFF_COMMIT))

# Bad inputs: the own clock check at FF missing, then a chain missing from the scan verdict
TABLES_BAD := $(BUILD)/tables_bad
TABLES_BAD_CHECKS := $(TABLES_BAD)/build/$(notdir $(CHECKS))
tables_bad_run = $(call integration_tables,$(TABLES_BAD)/build,$(TABLES_BAD_CHECKS),$\
  $(TABLES_BAD)/build/$(notdir $(FLOW_CHECKS)),$(HANDOFF),$(TABLES_BAD)/tables.rst,bad_inputs,$\
  $(shell git rev-parse --short HEAD))
integration-tables-bad:
	rm -rf $(TABLES_BAD) && mkdir -p $(TABLES_BAD)/build
	cp -as $(addprefix $(abspath $(BUILD))/,port top signoff) $(abspath $(CHECKS)) $(abspath $(FLOW_CHECKS)) \
	  $(TABLES_BAD)/build/
	rm $(TABLES_BAD_CHECKS)/clock/func_FF.log
	! $(call tables_bad_run) > $(TABLES_BAD)/clock.log 2>&1
	cat $(TABLES_BAD)/clock.log
	grep -q 'tables: FAIL, cannot read .*/clock/func_FF.log (make own-clock writes it)' $(TABLES_BAD)/clock.log
	test ! -e $(TABLES_BAD)/tables.rst
	@echo "integration-tables-bad: the missing clock check failed as it must"
	ln -sf $(abspath $(CHECKS))/clock/func_FF.log $(TABLES_BAD_CHECKS)/clock/func_FF.log
	rm $(TABLES_BAD_CHECKS)/scan_top/verdict.log
	grep -v '^scan: chain  5 ' $(CHECKS)/scan_top/verdict.log > $(TABLES_BAD_CHECKS)/scan_top/verdict.log
	! $(call tables_bad_run) > $(TABLES_BAD)/scan.log 2>&1
	cat $(TABLES_BAD)/scan.log
	grep -q 'tables: FAIL, .*verdict.log lists 17 chains of 18' $(TABLES_BAD)/scan.log
	test ! -e $(TABLES_BAD)/tables.rst
	@echo "integration-tables-bad: the chain missing from the scan verdict failed as it must"

-include tools/handoff.mk
