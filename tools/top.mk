# Top level rules, included by the Makefile

top_TOP := frp_top
top_RTL := $(addprefix rtl/,frp_pkg.sv frp_top.sv frp_ingest.sv frp_spine_stage.sv frp_time_base.sv \
  frp_config_decoder.sv frp_prefetch_arbiter.sv frp_port.sv)
top_RESETS := rst_n
top_BLACKBOXES := frp_port
top_PARAMETERS :=
top_SDC := constraints/frp_top_func.sdc
top_SDC_ALL := constraints/frp_top_func.sdc constraints/frp_top_shift.sdc
top_FLOW := flow/frp_top
top_SCAN_REMOVED := scan_out

# Partition views: those that its flow writes once it is routed, with the
# abstract as the top's layout reads it, else the abstract of its placed
# layout and no timing view
PORT_VIEWS := $(BUILD)/port/views
PORT_DEF ?= $(BUILD)/port/placed.def
PORT_VIEW_CLIPPED := $(BUILD)/top/port_view/frp_port.lef
# The choice is made anew in each make, since make signoff builds the
# partition first: a value exported by the calling make is not taken.
ifneq ($(wildcard $(PORT_VIEWS)/slow.lib),)
PORT_LEF = $(PORT_VIEW_CLIPPED)
PORT_LIB_SLOW = $(PORT_VIEWS)/slow.lib
PORT_LIB_FAST = $(PORT_VIEWS)/fast.lib
else
PORT_LEF = $(BUILD)/top/frp_port.lef
PORT_LIB_SLOW =
PORT_LIB_FAST =
endif
PORT_GDS ?= $(wildcard $(BUILD)/port/final.gds)
export PORT_LEF PORT_LIB_SLOW PORT_LIB_FAST

# The partition's routed abstract as the top's layout reads it: its M5 obstruction clipped to the outline, so
# that the ring pins on the north and south edges can be reached
PORT_VIEW_LEF ?= $(PORT_VIEWS)/frp_port.lef
$(PORT_VIEW_CLIPPED): $(PORT_VIEW_LEF) $(top_FLOW)/clip_obstruction.tcl
	mkdir -p $(@D)
	tclsh $(top_FLOW)/clip_obstruction.tcl $< $@

.PHONY: synth-top floorplan-top place-top picture-top htree-top clock-top global-route-top detailed-route-top \
  eco-top eco-slew-top final-top gds-top route-top early-top ci-top

synth-top: $(BUILD)/top/synth/synth.v
floorplan-top: $(BUILD)/top/floorplan.def
place-top: $(BUILD)/top/placed.def
picture-top: $(BUILD)/top/layout.png
htree-top: $(BUILD)/top/htree.def
clock-top: $(BUILD)/top/clock_slow.rpt $(BUILD)/top/clock_fast.rpt
global-route-top: $(BUILD)/top/global_route.odb
detailed-route-top: $(BUILD)/top/detailed_route.odb
eco-top: $(BUILD)/top/eco.odb
eco-slew-top: $(BUILD)/top/eco_slew.odb
final-top: $(BUILD)/top/final.def
gds-top: $(BUILD)/top/final.gds
route-top: clock-top gds-top $(BUILD)/top/final_clock_slow.rpt $(BUILD)/top/final_clock_fast.rpt
early-top: $(BUILD)/top/early.passed

# Continuous integration of the top, on its synthesized netlist
ci-top:
	$(MAKE) synth-top
	$(MAKE) early-top

# Abstract of the partition from its layout
$(BUILD)/top/frp_port.lef: $(PORT_DEF) $(top_FLOW)/abstract.tcl $(top_FLOW)/clip_obstruction.tcl
	mkdir -p $(@D)
	PORT_DEF=$(PORT_DEF) PORT_LEF=$@ $(LAYPNR) -exit $(top_FLOW)/abstract.tcl 2>&1 | tee $(BUILD)/top/abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Netlist for layout: synthesis writes the black boxes with their parameters, which the layout reader refuses
$(BUILD)/top/synth/layout.v: $(BUILD)/top/synth/synth.v
	sed -E 's/^(\s*$(top_BLACKBOXES)) #\(.*\) (u_[a-z0-9_]+) \(/\1 \2 (/' $< > $@
	! grep -q '^\s*$(top_BLACKBOXES) #' $@

$(BUILD)/top/floorplan.def: $(BUILD)/top/synth/layout.v $(PORT_LEF)

# Until the partition has a timing view, the top is linked from its abstract
# alone, and the checks that end placement cannot time it, so these two
# steps run without them
ifeq ($(PORT_LIB_SLOW),)
$(BUILD)/top/floorplan.def $(BUILD)/top/placed.def: LAYPNR_FLAGS :=
else
# The partition view warns where one net drives several of its pins (address
# bits that synthesis drives from one register, and the first ring node's
# response tied low): its arcs hold for each pin alone, so these pass.
$(BUILD)/top/floorplan.def $(BUILD)/top/placed.def: LAYPNR_FLAGS += --allow STA-3792,STA-3793
endif
$(BUILD)/top/placed.def: $(top_FLOW)/stages.tcl $(top_FLOW)/fences.tcl

# Layout picture, drawn by OpenROAD because the layout tool draws none
PICTURE_TOOL ?= openroad
$(BUILD)/top/layout.png: $(BUILD)/top/final.def $(top_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ $(PICTURE_TOOL) -no_splash -no_init -exit $(top_FLOW)/picture.tcl

# Settings of the layout tool for every step of the top, sourced by each step's script
# The tool's cures of nets that neighbours may throw, which no limit asks for, stay off: they buffer held hops
# and long nets beside others. Its pass that leads wires off the partitions after a clean detailed route
# (10 to 16 minutes a route) still runs with this setting.
TOP_TOOL_SETTINGS := $(BUILD)/top/tool_settings.tcl
$(TOP_TOOL_SETTINGS): tools/top.mk
	mkdir -p $(@D)
	echo 'set_signoff_parts -noise_cures 0' > $@

$(BUILD)/top/floorplan.def $(BUILD)/top/placed.def: | $(TOP_TOOL_SETTINGS)
$(BUILD)/top/floorplan.def $(BUILD)/top/placed.def: layout_env += TOOL_SETTINGS=$(TOP_TOOL_SETTINGS)

# Clock trunk and H-tree, then its arrivals at each corner in a session of its own
top_env = LEVEL=top LEVEL_BUILD=$(BUILD)/top LEVEL_TOP=$(top_TOP) LEVEL_FLOW=$(top_FLOW) LEVEL_SDC=$(top_SDC) THREADS=$(THREADS) \
  TOOL_SETTINGS=$(TOP_TOOL_SETTINGS)
top_stage_files := $(addprefix $(top_FLOW)/,libraries.tcl corners.tcl open.tcl report.tcl)

$(BUILD)/top/htree.def: $(BUILD)/top/placed.def $(top_FLOW)/htree.tcl $(top_FLOW)/clock_report.tcl $(top_stage_files) \
  | $(TOP_TOOL_SETTINGS)
	$(top_env) $(LAYPNR) -exit $(top_FLOW)/htree.tcl 2>&1 | tee $(BUILD)/top/htree.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Repair and routing, each step from the database of the one before
$(BUILD)/top/global_route.odb: $(BUILD)/top/htree.def $(top_FLOW)/global_route.tcl $(top_stage_files) $(top_SDC) \
  $(top_FLOW)/ring_windows.tcl $(top_FLOW)/hop_repeaters.tcl | $(TOP_TOOL_SETTINGS)
$(BUILD)/top/detailed_route.odb: $(BUILD)/top/global_route.odb $(top_FLOW)/detailed_route.tcl | $(TOP_TOOL_SETTINGS)
$(BUILD)/top/eco.odb: $(BUILD)/top/detailed_route.odb $(top_FLOW)/eco.tcl $(top_FLOW)/hop_midway.tcl tools/laypnr_eco.tcl \
  tools/laypnr_eco_finish.tcl | $(TOP_TOOL_SETTINGS)
$(BUILD)/top/eco.odb: private top_env += ECO_HOOK=tools/laypnr_eco.tcl ECO_FINISH_HOOK=tools/laypnr_eco_finish.tcl
$(BUILD)/top/eco_slew.odb: $(BUILD)/top/eco.odb $(top_FLOW)/eco_slew.tcl $(top_FLOW)/hop_midway.tcl tools/laypnr_eco_finish.tcl \
  | $(TOP_TOOL_SETTINGS)
$(BUILD)/top/eco_slew.odb: private top_env += ECO_FINISH_HOOK=tools/laypnr_eco_finish.tcl
$(BUILD)/top/global_route.odb $(BUILD)/top/detailed_route.odb $(BUILD)/top/eco.odb $(BUILD)/top/eco_slew.odb:
	$(top_env) $(LAYPNR) -exit $(top_FLOW)/$(basename $(@F)).tcl 2>&1 | tee $(BUILD)/top/$(basename $(@F)).log; \
	  test $${PIPESTATUS[0]} -eq 0

# Fill, the final views, and the GDS merged with the partitions' and the SRAMs'
$(BUILD)/top/final.def: $(BUILD)/top/eco_slew.odb $(top_FLOW)/final.tcl
	$(top_env) $(LAYPNR) -exit $(top_FLOW)/final.tcl 2>&1 | tee $(BUILD)/top/final.log; \
	  test $${PIPESTATUS[0]} -eq 0

GDS_TOOL ?= klayout
$(BUILD)/top/final.gds: $(BUILD)/top/final.def $(top_FLOW)/merge_gds.py $(PORT_GDS)
	PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$< LAYOUT_GDS=$@ PORT_LEF=$(PORT_LEF) PORT_GDS="$(PORT_GDS)" \
	  $(GDS_TOOL) -zz -r $(top_FLOW)/merge_gds.py 2>&1 | tee $(BUILD)/top/merge_gds.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/top/clock_%.rpt: $(BUILD)/top/htree.def $(top_FLOW)/clock_corner.tcl $(top_FLOW)/clock_report.tcl
	$(top_env) CORNER=$* $(LAYPNR) -exit $(top_FLOW)/clock_corner.tcl > $@.log 2>&1
	grep '^clock:' $@.log > $@

# The same on the final layout, with extracted wires
$(BUILD)/top/final_clock_%.rpt: $(BUILD)/top/final.def $(top_FLOW)/clock_corner.tcl $(top_FLOW)/clock_report.tcl
	$(top_env) STAGE=final CORNER=$* $(LAYPNR) -exit $(top_FLOW)/clock_corner.tcl > $@.log 2>&1
	grep '^clock:' $@.log > $@

# Checks of the final layout that sign-off does not make: a supply stack on every piece of every partition
# supply pin, and the scan chains from port to port
.PHONY: check-top
check-top: $(BUILD)/top/final.def
	python3 $(top_FLOW)/check_supply_pins.py $(BUILD)/top/final.def $(PORT_LEF) 2>&1 | tee $(BUILD)/top/check_supply_pins.log; \
	  test $${PIPESTATUS[0]} -eq 0
	python3 $(top_FLOW)/check_scan.py $(BUILD)/top/final.v 2>&1 | tee $(BUILD)/top/check_scan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Early sign-off on the synthesized netlist as layout reads it
$(BUILD)/top/early.passed: $(BUILD)/top/synth/layout.v $(PORT_LEF) signoff/frp_top.toml $(top_SDC_ALL)
	signoff run signoff/frp_top.toml --early $(BUILD)/top/synth/layout.v -D port_lef=$(PORT_LEF)
	touch $@
