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

-include tools/handoff.mk
