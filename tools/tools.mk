# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
EQCHECK_WALL_S ?= 1800

# Names in the constraints that match nothing, and whatever else the tool
# would drop or guess, stop the layout steps. The warning that turned
# macros are not snapped to tracks passes, because the floorplan script
# aligns their pins itself.
LAYPNR_FLAGS ?= --no-guess --allow MPL-0036

.SECONDEXPANSION:

# Synthesis
$(BUILD)/%/synth/synth.v: $$($$*_RTL) $$($$*_SDC_ALL) tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top=$($*_TOP) "sources=$($*_RTL)" \
	  "resets=$($*_RESETS)" "blackboxes=$($*_BLACKBOXES)" "parameters=$($*_PARAMETERS)" sdc=$($*_SDC) \
	  "libs=$(SLOW_LIBS)" "macro_libs=$(MACRO_LIBS)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  "dont_use=$(DONT_USE)" clock_gate=$(CLOCK_GATE_CELL) threads=$(THREADS) out=$(@D) \
	  2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout steps, each a script of the level's flow folder
layout_env = LEVEL=$* LEVEL_BUILD=$(BUILD)/$* LEVEL_TOP=$($*_TOP) LEVEL_FLOW=$($*_FLOW) \
  LEVEL_SDC=$($*_SDC) THREADS=$(THREADS) LAYOUT_HOOK=tools/laypnr_checks.tcl

$(BUILD)/%/floorplan.def: $(BUILD)/%/synth/synth.v $$(wildcard $$($$*_FLOW)/*.tcl) $$($$*_SDC_ALL)
	$(layout_env) LEVEL_STEP=floorplan $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/floorplan.tcl 2>&1 | tee $(BUILD)/$*/floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/placed.def: $(BUILD)/%/floorplan.def
	$(layout_env) LEVEL_STEP=place $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/place.tcl 2>&1 | tee $(BUILD)/$*/place.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Equivalence of the placed netlist with the RTL. The checker refuses links
# and inputs in its own folder, so it runs in the real folder with the
# inputs one below. Scan outputs go from both sides and scan_en is held low.
$(BUILD)/%/eqcheck/passed: $(BUILD)/%/placed.def $$($$*_RTL)
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(GATESYN) ref --top $($*_TOP) $(addprefix -G ,$(subst $(comma), ,$($*_PARAMETERS))) \
	  $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$($*_BLACKBOXES)) \
	  $(addprefix --remove-port ,$($*_SCAN_REMOVED)) --findings $(@D)/in/ref.findings \
	  -o $(@D)/in/ref.v $($*_RTL) 2>&1 | tee $(@D)/ref.log; test $${PIPESTATUS[0]} -eq 0
	tclsh tools/eqcheck_netlist.tcl $(BUILD)/$*/placed.v $(@D)/in/net.v $($*_SCAN_REMOVED)
	cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	if [ -d $(BUILD)/$*/synth/hints ]; then cp -r $(BUILD)/$*/synth/hints $(@D)/in/hints; fi
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($*_TOP)'"; \
	  echo "verilog_design2_top: '$($*_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: [$$(cd $(@D) && ls -d in/hints in/stages 2>/dev/null | paste -sd, -)]"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml 2>&1 | tee run.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

comma := ,
space := $(subst ,, )
