# Tool commands

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
EQCHECK_WALL_S ?= 1800
EQUIV_STAMP := eqcheck/passed

# Names in the constraints that match nothing, and whatever else the tool
# would drop or guess, stop the layout steps. The warning that turned
# macros are not snapped to tracks passes, because the floorplan script
# aligns their pins itself.
LAYPNR_FLAGS ?= --no-guess --allow MPL-0036

.SECONDEXPANSION:

# Keep every stage's database, so that a run restarts from the stage that changed
.SECONDARY:

# Synthesis
$(BUILD)/%/synth/synth.v: $$($$*_RTL) $$($$*_SDC_ALL) tools/synth.tcl
	mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top=$($*_TOP) "sources=$($*_RTL)" \
	  "resets=$($*_RESETS)" "blackboxes=$($*_BLACKBOXES)" "keep=$($*_KEEP)" "parameters=$($*_PARAMETERS)" sdc=$($*_SDC) \
	  "libs=$(SLOW_LIBS)" "macro_libs=$(MACRO_LIBS)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  "dont_use=$(DONT_USE)" clock_gate=$(CLOCK_GATE_CELL) "gate_max_bits=$($*_GATE_MAX_BITS)" threads=$(THREADS) out=$(@D) \
	  2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout steps, each a script of the level's flow folder. The detailed
# route passes DRT-9941, the note that a call from routed wires spread them
# only where nothing was left to route.
layout_env = LEVEL=$* LEVEL_BUILD=$(BUILD)/$* LEVEL_TOP=$($*_TOP) LEVEL_FLOW=$($*_FLOW) \
  LEVEL_SDC=$($*_SDC) THREADS=$(THREADS) LAYOUT_HOOK=tools/laypnr_checks.tcl \
  MACRO_LEFS="$(or $($*_MACRO_LEFS),$(MACRO_LEFS))" FAST_MACRO_LIBS="$(or $($*_FAST_MACRO_LIBS),$(MACRO_LIBS))"

# Scripts of the steps after placement, which the floorplan does not read
LATE_SCRIPTS := clock.tcl global_route.tcl detailed_route.tcl eco.tcl eco_slew.tcl hop_midway.tcl final.tcl views.tcl \
  corners.tcl open.tcl report.tcl

$(BUILD)/%/floorplan.def: $(BUILD)/%/synth/synth.v \
  $$(filter-out $$(addprefix $$($$*_FLOW)/,$(LATE_SCRIPTS)),$$(wildcard $$($$*_FLOW)/*.tcl)) $$($$*_SDC_ALL) $$($$*_MACRO_LEFS)
	$(layout_env) LEVEL_STEP=floorplan $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/floorplan.tcl 2>&1 | tee $(BUILD)/$*/floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/placed.def: $(BUILD)/%/floorplan.def
	$(layout_env) LEVEL_STEP=place $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/place.tcl 2>&1 | tee $(BUILD)/$*/place.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/clocked.odb: $(BUILD)/%/placed.def $$($$*_FLOW)/clock.tcl $$($$*_FAST_MACRO_LIBS)
	$(layout_env) LEVEL_STEP=clock $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/clock.tcl 2>&1 | tee $(BUILD)/$*/clock.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/global_route.odb: $(BUILD)/%/clocked.odb $$($$*_FLOW)/global_route.tcl
	$(layout_env) LEVEL_STEP=global_route $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/global_route.tcl 2>&1 | tee $(BUILD)/$*/global_route.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/detailed_route.odb: $(BUILD)/%/global_route.odb $$($$*_FLOW)/detailed_route.tcl tools/laypnr_route.tcl
	$(layout_env) LEVEL_STEP=detailed_route ROUTE_HOOK=tools/laypnr_route.tcl $(LAYPNR) $(LAYPNR_FLAGS) --allow DRT-9941 -exit $($*_FLOW)/detailed_route.tcl 2>&1 | tee $(BUILD)/$*/detailed_route.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The ECO step repairs in the layout tool's own routed repair
$(BUILD)/%/eco.odb: $(BUILD)/%/detailed_route.odb $$($$*_FLOW)/eco.tcl tools/laypnr_eco.tcl
	$(layout_env) LEVEL_STEP=eco ECO_HOOK=tools/laypnr_eco.tcl $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/eco.tcl 2>&1 | tee $(BUILD)/$*/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/final.def: $(BUILD)/%/eco.odb $$($$*_FLOW)/final.tcl
	$(layout_env) LEVEL_STEP=final $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/final.tcl 2>&1 | tee $(BUILD)/$*/final.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Timing views, one corner a session, and the abstract with the slow one
$(BUILD)/%/views/slow.lib: $(BUILD)/%/final.def $$($$*_FLOW)/views.tcl $$($$*_VIEW_SDC)
	$(layout_env) LEVEL_STEP=views CORNER=slow VIEW_SDC=$($*_VIEW_SDC) $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/views.tcl 2>&1 | \
	  tee $(BUILD)/$*/views_slow.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/views/fast.lib: $(BUILD)/%/final.def $$($$*_FLOW)/views.tcl $$($$*_VIEW_SDC)
	$(layout_env) LEVEL_STEP=views CORNER=fast VIEW_SDC=$($*_VIEW_SDC) $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/views.tcl 2>&1 | \
	  tee $(BUILD)/$*/views_fast.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/%/views/typical.lib: $(BUILD)/%/final.def $$($$*_FLOW)/views.tcl $$($$*_VIEW_SDC)
	$(layout_env) LEVEL_STEP=views CORNER=typical VIEW_SDC=$($*_VIEW_SDC) $(LAYPNR) $(LAYPNR_FLAGS) -exit $($*_FLOW)/views.tcl 2>&1 | \
	  tee $(BUILD)/$*/views_typical.log; test $${PIPESTATUS[0]} -eq 0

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
