# Tool runs of the hand-off, included by scripts/handoff.mk

# Partition boundary timing, one flat session for each mode and corner
define boundary_rules
$(BOUNDARY)/$(1)_$(2).tsv: scripts/boundary_budgets.tcl scripts/flat_load.tcl constraints/frp_top_$(1).sdc \
  $(CHECKS)/liberty/$(2)/stamp $(OWN_TOP_NETLIST) $(OWN_PORT_NETLIST) $(call own_spef,top,$(2)) $(call own_spef,port,$(2))
	mkdir -p $$(@D)
	$(call flat_env,$(1),$(2)) THREADS=$(THREADS) BOUNDARY_REPORT=$$@.part $(OWN_TIMER) scripts/boundary_budgets.tcl 2>&1 | \
	  tee $$(@D)/$(1)_$(2).log; test $$$${PIPESTATUS[0]} -eq 0 && grep -q '^boundary: done' $$(@D)/$(1)_$(2).log
	mv $$@.part $$@
endef
$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(call boundary_rules,$(mode),$(corner)))))
