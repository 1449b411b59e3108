# Tool runs of the own checks, included by scripts/checks.mk

# laypnr reads the partitions' parasitics by instance path in seconds, where sta takes minutes.
OWN_TIMER ?= $(LAYPNR) -exit
OWN_SIMULATOR ?= $(POPPY) sim
OWN_VIEWER ?= $(OPENROAD)
RESET_CYCLES ?=

# Estimated views of the placed levels
# The layouts are the other steps' outputs, so they are read as they stand and never rebuilt from here.
OWN_PORT_LAYOUT_DEF ?= $(BUILD)/port/placed.def
OWN_TOP_LAYOUT_DEF ?= $(BUILD)/top/htree.def

# Write a DEF of a later partition database, which the open reader of the views cannot load
# The database is named in the recipe only, because as a prerequisite make would rebuild it with the flow.
$(CHECKS)/views/port_layout.def:
	mkdir -p $(@D)
	test -f $(OWN_PORT_ODB)
	echo 'read_db $(OWN_PORT_ODB); write_def $@' > $(@D)/port_layout.tcl
	$(LAYPNR) -exit $(@D)/port_layout.tcl
$(CHECKS)/views/port.v: scripts/estimate_views.tcl
	mkdir -p $(@D)
	test -f $(OWN_PORT_LAYOUT_DEF)
	LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" MACRO_LEFS="$(port_MACRO_LEFS)" LAYOUT_DEF=$(OWN_PORT_LAYOUT_DEF) \
	  VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/port.spef $(OWN_VIEWER) scripts/estimate_views.tcl 2>&1 | tee $(@D)/port.log; \
	  test $${PIPESTATUS[0]} -eq 0
$(CHECKS)/views/port.spef: $(CHECKS)/views/port.v

$(CHECKS)/views/top.v: scripts/estimate_views.tcl
	mkdir -p $(@D)
	test -f $(OWN_TOP_LAYOUT_DEF)
	LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" MACRO_LEFS="$(port_MACRO_LEFS) $(PORT_LEF)" LAYOUT_DEF=$(OWN_TOP_LAYOUT_DEF) \
	  VIEW_NETLIST=$@ VIEW_SPEF=$(@D)/top.spef $(OWN_VIEWER) scripts/estimate_views.tcl 2>&1 | tee $(@D)/top.log; \
	  test $${PIPESTATUS[0]} -eq 0
$(CHECKS)/views/top.spef: $(CHECKS)/views/top.v

# Flat timing and clock tree, one session for each mode and corner
define own_flat_rules
$(CHECKS)/flat/$(1)_$(2).passed: scripts/flat_timing.tcl scripts/flat_load.tcl constraints/frp_top_$(1).sdc $(call top_reference_sdc,$(1),$(2)) \
  $(CHECKS)/liberty/$(2)/stamp $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST) $(call own_spef,top,$(2)) $(call own_spef,port,$(2))
	mkdir -p $$(@D)
	$(call flat_env,$(1),$(2)) FLAT_REPORT=$$(@D)/$(1)_$(2).tsv $(OWN_TIMER) scripts/flat_timing.tcl 2>&1 | \
	  tee $$(@D)/$(1)_$(2).log; test $$$${PIPESTATUS[0]} -eq 0 && grep -q '^flat: PASS' $$(@D)/$(1)_$(2).log
	touch $$@

$(CHECKS)/clock/$(1)_$(2).passed: scripts/clock_tree.tcl scripts/flat_load.tcl constraints/frp_top_$(1).sdc $(call top_reference_sdc,$(1),$(2)) \
  $(CHECKS)/liberty/$(2)/stamp $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST) $(call own_spef,top,$(2)) $(call own_spef,port,$(2))
	mkdir -p $$(@D)
	$(call flat_env,$(1),$(2)) CLOCK_REPORT=$$(@D)/$(1)_$(2).tsv SLEW_SDCS="$$(wildcard constraints/*.sdc) $$(EXTRA_SLEW_SDCS)" \
	  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) TAP_SPREAD_LIMIT_PS=$(TAP_SPREAD_LIMIT_PS) \
	  $(OWN_TIMER) scripts/clock_tree.tcl 2>&1 | tee $$(@D)/$(1)_$(2).log; \
	  test $$$${PIPESTATUS[0]} -eq 0 && grep -q '^clock: PASS' $$(@D)/$(1)_$(2).log
	touch $$@
endef
$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_flat_rules,$(mode),$(corner)))))

.PHONY: own-flat own-clock
own-flat: $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).passed))
own-clock: $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(CHECKS)/clock/$(mode)_$(corner).passed))

# Scan shift simulations
define own_scan_rules
$(CHECKS)/scan_$(1)/sim.log: $(CHECKS)/scan_$(1)/bench.sv $(CHECKS)/cells/stamp $(2)
	$(call scan_files,$(2),$(CHECKS)/scan_$(1)/bench.sv,$(CHECKS)/scan_$(1)/files.f)
	$(OWN_SIMULATOR) -nospecify -f $(CHECKS)/scan_$(1)/files.f --top frp_scan_tb > $$@.run 2>&1; \
	  status=$$$$?; mv $$@.run $$@; echo "simulator exit $$$$status"; test $$$$status -eq 0
endef
$(eval $(call own_scan_rules,port,$(OWN_PORT_NETLIST)))
$(eval $(call own_scan_rules,top,$(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST)))
$(eval $(call own_scan_rules,cut,$(CHECKS)/scan_cut/port_cut.v))

.PHONY: own-scan own-scan-port own-scan-top
own-scan: own-scan-port own-scan-top
own-scan-port: $(CHECKS)/scan_port/sim.log
	$(call scan_judge,$(CHECKS)/scan_port)
own-scan-top: $(CHECKS)/scan_top/sim.log
	$(call scan_judge,$(CHECKS)/scan_top)

# Four-state reset case
.PHONY: own-reset
own-reset: $(CHECKS)/reset_x/files.f
	$(OWN_SIMULATOR) -f $< --top frp_tb --timescale 1ns/1ps +test=reset +period_ns=0.941 \
	  $(if $(RESET_CYCLES),+max_cycles=$(RESET_CYCLES)) > $(CHECKS)/reset_x/sim.log 2>&1; \
	  status=$$?; echo "simulator exit $$status"; grep '^reset_watch' $(CHECKS)/reset_x/sim.log; \
	  test $$status -eq 0 && $(call reset_judge,$(CHECKS)/reset_x)

# Bad inputs, each of which must fail its check
.PHONY: own-bad own-bad-scan own-bad-reset own-bad-flat own-bad-clock own-bad-ir own-bad-metrics
own-bad: own-bad-scan own-bad-reset own-bad-flat own-bad-clock own-bad-ir own-bad-metrics

own-bad-scan: $(CHECKS)/scan_cut/sim.log
	! { $(call scan_judge,$(CHECKS)/scan_cut); }
	grep -q 'never repeats' $(CHECKS)/scan_cut/verdict.log
	@echo "own-bad-scan: the cut chain failed as it must"

own-bad-reset: $(CHECKS)/reset_x/files.f
	mkdir -p $(CHECKS)/reset_bad
	{ cat $<; echo tests/cases/reset_unknown_valid.sv; } > $(CHECKS)/reset_bad/files.f
	$(OWN_SIMULATOR) -f $(CHECKS)/reset_bad/files.f --top frp_tb --timescale 1ns/1ps +test=reset +period_ns=0.941 \
	  +max_cycles=2000 > $(CHECKS)/reset_bad/sim.log 2>&1; echo "simulator exit $$?"; \
	  grep '^reset_watch' $(CHECKS)/reset_bad/sim.log; ! { $(call reset_judge,$(CHECKS)/reset_bad); }
	grep -q 'reset_watch: unknown .* mac3_tvalid' $(CHECKS)/reset_bad/sim.log
	@echo "own-bad-reset: the unknown valid failed as it must"

own-bad-flat: $(CHECKS)/liberty/SS/stamp $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST) $(call top_reference_sdc,func,SS)
	mkdir -p $(CHECKS)/bad_flat
	! { $(call flat_env,func,SS) FLAT_SDC=tests/cases/flat_late_port.sdc FLAT_REPORT=$(CHECKS)/bad_flat/late_port.tsv \
	  $(OWN_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/bad_flat/late_port.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^flat: PASS' $(CHECKS)/bad_flat/late_port.log; }
	grep -q '^flat: FAIL' $(CHECKS)/bad_flat/late_port.log
	! { $(call flat_env,func,SS) TOP_SPEF=$(CHECKS)/bad_flat/missing.spef FLAT_REPORT=$(CHECKS)/bad_flat/missing.tsv \
	  $(OWN_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/bad_flat/missing.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^flat: PASS' $(CHECKS)/bad_flat/missing.log; }
	grep -q '^Error: flat: TOP_SPEF' $(CHECKS)/bad_flat/missing.log
	! { $(call flat_env,func,SS) FLAT_REFERENCE_SDC=tests/cases/flat_two_references.sdc FLAT_REPORT=$(CHECKS)/bad_flat/references.tsv \
	  $(OWN_TIMER) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS)/bad_flat/references.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^flat: PASS' $(CHECKS)/bad_flat/references.log; }
	grep -q '^Error: flat: .* names 2 outside reference registers' $(CHECKS)/bad_flat/references.log
	@echo "own-bad-flat: the late partition clock, the missing parasitics and two reference registers failed as they must"

own-bad-clock: $(CHECKS)/liberty/SS/stamp $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST)
	mkdir -p $(CHECKS)/bad_clock
	! { $(call flat_env,func,SS) CLOCK_REPORT=$(CHECKS)/bad_clock/slew.tsv SLEW_SDCS="tests/cases/clock_slew_limit.sdc" \
	  INSERTION_LIMIT_PS=$(INSERTION_LIMIT_PS) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) TAP_SPREAD_LIMIT_PS=$(TAP_SPREAD_LIMIT_PS) \
	  $(OWN_TIMER) scripts/clock_tree.tcl 2>&1 | tee $(CHECKS)/bad_clock/slew.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^clock: PASS' $(CHECKS)/bad_clock/slew.log; }
	grep -q "clock-path slew .* over" $(CHECKS)/bad_clock/slew.log
	@echo "own-bad-clock: the clock slew limit failed as it must"
