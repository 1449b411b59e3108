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

# Partition views: the abstract of its placed layout, and no timing view until one is written
PORT_DEF ?= $(BUILD)/port/placed.def
PORT_LEF ?= $(BUILD)/top/frp_port.lef
PORT_LIB ?=
export PORT_LEF PORT_LIB

.PHONY: synth-top floorplan-top place-top picture-top htree-top clock-top early-top ci-top

synth-top: $(BUILD)/top/synth/synth.v
floorplan-top: $(BUILD)/top/floorplan.def
place-top: $(BUILD)/top/placed.def
picture-top: $(BUILD)/top/layout.png
htree-top: $(BUILD)/top/htree.def
clock-top: $(BUILD)/top/clock_slow.rpt $(BUILD)/top/clock_fast.rpt
early-top: $(BUILD)/top/early.passed

# Continuous integration of the top, on its synthesized netlist
ci-top:
	$(MAKE) synth-top
	$(MAKE) early-top

# Abstract of the partition from its layout
$(BUILD)/top/frp_port.lef: $(PORT_DEF) $(top_FLOW)/abstract.tcl
	mkdir -p $(@D)
	PORT_DEF=$(PORT_DEF) PORT_LEF=$@ $(LAYPNR) -exit $(top_FLOW)/abstract.tcl 2>&1 | tee $(BUILD)/top/abstract.log; \
	  test $${PIPESTATUS[0]} -eq 0

# Netlist for layout: synthesis writes the black boxes with their parameters, which the layout reader refuses
$(BUILD)/top/synth/layout.v: $(BUILD)/top/synth/synth.v
	sed -E 's/^(\s*$(top_BLACKBOXES)) #\(.*\) (u_[a-z0-9_]+) \(/\1 \2 (/' $< > $@
	! grep -q '^\s*$(top_BLACKBOXES) #' $@

$(BUILD)/top/floorplan.def: $(BUILD)/top/synth/layout.v $(PORT_LEF)

# Layout picture, drawn by OpenROAD because the layout tool draws none
PICTURE_TOOL ?= openroad
$(BUILD)/top/layout.png: $(BUILD)/top/placed.def $(top_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PNG=$@ $(PICTURE_TOOL) -no_splash -no_init -exit $(top_FLOW)/picture.tcl

# Clock trunk and H-tree, then its arrivals at each corner in a session of its own
top_env = LEVEL=top LEVEL_BUILD=$(BUILD)/top LEVEL_TOP=$(top_TOP) LEVEL_FLOW=$(top_FLOW) LEVEL_SDC=$(top_SDC) THREADS=$(THREADS)

$(BUILD)/top/htree.def: $(BUILD)/top/placed.def $(top_FLOW)/htree.tcl $(top_FLOW)/clock_report.tcl
	$(top_env) $(LAYPNR) -exit $(top_FLOW)/htree.tcl 2>&1 | tee $(BUILD)/top/htree.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(BUILD)/top/clock_%.rpt: $(BUILD)/top/htree.def $(top_FLOW)/clock_corner.tcl $(top_FLOW)/clock_report.tcl
	$(top_env) CORNER=$* $(LAYPNR) -exit $(top_FLOW)/clock_corner.tcl > $@.log 2>&1
	grep '^clock:' $@.log > $@

# Early sign-off on the synthesized netlist as layout reads it
$(BUILD)/top/early.passed: $(BUILD)/top/synth/layout.v $(PORT_LEF) signoff/frp_top.toml $(top_SDC_ALL)
	signoff run signoff/frp_top.toml --early $(BUILD)/top/synth/layout.v
	touch $@
