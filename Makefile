# Twinspot-PLB build

include tools/tools.mk

SHELL := /bin/bash
STAGE := python3 scripts/stage.py
GRADE_DIR := build/grade
SYNTH_DIR := build/synth
FLOW_DIR := build/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
GRADE_FILES := $(addprefix $(GRADE_DIR)/,liberty_ss.txt liberty_ff.txt liberty_tt.txt derate_ss.tcl derate_ff.tcl derate_tt.tcl rules.tcl layers.tcl)
FLOW_COMMON := tools/layout_hooks.tcl flow/settings.tcl flow/open_design.tcl flow/save_stage.tcl $(CONSTRAINTS) $(GRADE_FILES)


.DEFAULT_GOAL := all

# Check that every tool of tools/tools.mk is installed
tool-check:
	@for tool in $(firstword $(SYNTHESIZE)) $(firstword $(PLACE_AND_ROUTE)) $(firstword $(SIMULATE)) $(firstword $(EQUIVALENCE)); do \
	    command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done

.PHONY: signoff signoff-record signoff-release tool-check all test ci model model-faults model-test bench mutants grade synth floorplan power scan global spares place cts route eco finish check-clock check-clock-fault clock-layers clock-layers-fault slvt slvt-fault layout-checks timing picture picture-spares check-floorplan check-floorplan-routed check-floorplan-fault spares-fault gate gate-fault early flow clean

all: flow

# Grade set-up from the installed kit
grade:
	$(STAGE) grade --in grade/make_grade.tcl --out $(GRADE_FILES) -- tclsh grade/make_grade.tcl $(GRADE_DIR)

# Synthesis at the slow corner
synth: grade
	$(STAGE) synth --in design.json tools/synth.tcl $(RTL_FILES) $(CONSTRAINTS) $(GRADE_FILES) --out $(SYNTH_DIR)/plb.v -- \
	    bash -c 'mkdir -p $(SYNTH_DIR) && $(SYNTHESIZE) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }'
	grep -E '^cells|^area' $(SYNTH_DIR)/synth.log

# Layout stages, each from the database of the one before
define layout_stage
$(1): $(2)
	$(STAGE) $(1) --in flow/$(3).tcl $(FLOW_COMMON) $(4) --out $(FLOW_DIR)/$(5).odb $(FLOW_DIR)/$(5).def -- \
	    bash -c 'mkdir -p $(FLOW_DIR)/logs && $(PLACE_AND_ROUTE) flow/$(3).tcl > $(FLOW_DIR)/logs/$(5).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/$(5).log; exit 1; }'
	grep '^flow:' $(FLOW_DIR)/logs/$(5).log
endef
$(eval $(call layout_stage,floorplan,synth,floorplan,$(SYNTH_DIR)/plb.v,1_floorplan))
$(eval $(call layout_stage,power,floorplan,power,$(FLOW_DIR)/1_floorplan.odb,2_power))
$(eval $(call layout_stage,scan,power,scan,$(FLOW_DIR)/2_power.odb,3_scan))
$(eval $(call layout_stage,global,scan,global,$(FLOW_DIR)/3_scan.odb,4_global))
$(eval $(call layout_stage,spares,global,spares,$(FLOW_DIR)/4_global.odb,4_spares))
$(eval $(call layout_stage,place,spares,place,$(FLOW_DIR)/4_spares.odb,4_place))
$(eval $(call layout_stage,cts,place,cts,$(FLOW_DIR)/4_place.odb,5_cts))
$(eval $(call layout_stage,route,cts,route,$(FLOW_DIR)/5_cts.odb,6_route))
$(eval $(call layout_stage,eco,route,eco,$(FLOW_DIR)/6_route.odb,7_eco))
$(eval $(call layout_stage,finish,eco,finish,$(FLOW_DIR)/7_eco.odb,8_finish))

timing: place
	$(STAGE) timing --in flow/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/4_place.odb --out $(FLOW_DIR)/reports/summary.rpt -- \
	    bash -c '$(PLACE_AND_ROUTE) flow/report.tcl > $(FLOW_DIR)/logs/5_report.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/5_report.log; exit 1; }'
	cat $(FLOW_DIR)/reports/summary.rpt

picture: finish
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	convert $(FLOW_DIR)/plb.png -resize 600x doc/plb_layout.png

# Picture of the spare clusters over the macros, the keep-out and the regions, from the placed layout
# It needs a Python with the klayout module, which PYTHON_EXE names.
SPARES_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x128.lef fakeram_256x64.lef fakeregfile_128x64.lef)
picture-spares: place
	"$${PYTHON_EXE:?PYTHON_EXE must name a Python with the klayout module}" scripts/draw_spares.py $(FLOW_DIR)/4_place.def \
	    $(FLOW_DIR)/4_spares_regions.tsv doc/plb_spares.png $(SPARES_LEFS)

check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

# The same check on the routed layout
check-floorplan-routed: finish
	CHECK_DEF=$(FLOW_DIR)/final.def $(OPENROAD) flow/check_floorplan.tcl

# Show the spare items failing on a placed layout with one cluster removed, and with a tie cell over 24 loads
# Each damaged copy must fail its item, and the log of each copy is kept beside it.
define spares_fault
	SPARES_DAMAGE=$(1) SPARES_DEF=$(FLOW_DIR)/4_place.def SPARES_OUT=$(FLOW_DIR)/spares_$(1).def $(OPENROAD) tests/spares/damage.tcl \
	    > $(FLOW_DIR)/logs/spares_$(1)_damage.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/spares_$(1)_damage.log; exit 1; }
	grep '^damage:' $(FLOW_DIR)/logs/spares_$(1)_damage.log
	if CHECK_DEF=$(FLOW_DIR)/spares_$(1).def $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/spares_$(1).log 2>&1; then \
	    echo "spares-fault: the check passed the $(1) layout"; exit 1; \
	fi
	grep -E 'check: FAIL  $(2) \(' $(FLOW_DIR)/logs/spares_$(1).log || { echo "spares-fault: $(2) did not fail on the $(1) layout"; exit 1; }
	rm $(FLOW_DIR)/spares_$(1).def
endef
spares-fault: place
	mkdir -p $(FLOW_DIR)/logs
	$(call spares_fault,removed,spare clusters)
	$(call spares_fault,overloaded,spare tie loads)

# Show the floorplan check failing on a flipped ownership SRAM
check-floorplan-fault: place
	sed '/^ *- u_lane1.u_table.u_ram0.u_macro fakeram_256x128 /s/ FN ;/ N ;/' $(FLOW_DIR)/4_place.def > $(FLOW_DIR)/flipped.def
	if CHECK_DEF=$(FLOW_DIR)/flipped.def $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_DIR)/logs/flipped.log 2>&1; then \
	    echo "check-floorplan-fault: the check passed a flipped macro"; exit 1; \
	fi
	grep 'check: FAIL' $(FLOW_DIR)/logs/flipped.log

# Clock skew and insertion delay at each corner
# A completed run whose only misses are skew passes while signoff/pending lists clock_skew.
check-clock: finish
	$(PLACE_AND_ROUTE) flow/check_clock.tcl > $(FLOW_DIR)/logs/check_clock.log 2>&1; status=$$?; \
	grep '^check:' $(FLOW_DIR)/logs/check_clock.log; \
	if [ $$status -ne 0 ] && grep -q '^check: [0-9]* failed' $(FLOW_DIR)/logs/check_clock.log \
	    && awk '/^check: FAIL/ { if ($$0 !~ / skew / || $$(NF-3) + 0 > $$NF + 0) bad = 1 } END { exit bad }' $(FLOW_DIR)/logs/check_clock.log \
	    && grep -q '^clock_skew ' signoff/pending; then \
	    echo "check-clock: the skew miss is open in signoff/pending (clock_skew)"; status=0; \
	fi; \
	exit $$status

# Show the clock check failing on the placed design, which has no tree
check-clock-fault: finish
	if CHECK_STAGE=4_place $(PLACE_AND_ROUTE) flow/check_clock.tcl > $(FLOW_DIR)/logs/check_clock_fault.log 2>&1; then \
	    echo "check-clock-fault: the check passed a design without a clock tree"; exit 1; \
	fi
	grep 'check: FAIL' $(FLOW_DIR)/logs/check_clock_fault.log

# Upper clock wire on M5 to M7
clock-layers: finish
	python3 scripts/clock_layers.py $(FLOW_DIR)/final.def

# Show the layer check failing with the clock routes moved down to M4
clock-layers-fault: finish
	sed -e 's/\(ROUTED\|NEW\) M[67] /\1 M4 /g' $(FLOW_DIR)/final.def > $(FLOW_DIR)/lowered.def
	if python3 scripts/clock_layers.py $(FLOW_DIR)/lowered.def; then \
	    echo "clock-layers-fault: the check passed clock routes on M4"; exit 1; \
	fi

# SLVT share of the cells
slvt: finish
	python3 scripts/slvt_share.py $(FLOW_DIR)/final.def

# Show the SLVT check failing with every LVT cell swapped to SLVT
slvt-fault: finish
	sed -e 's/_ASAP7_75t_L /_ASAP7_75t_SL /g' $(FLOW_DIR)/final.def > $(FLOW_DIR)/swapped.def
	if python3 scripts/slvt_share.py $(FLOW_DIR)/swapped.def; then \
	    echo "slvt-fault: the check passed an all-SLVT layout"; exit 1; \
	fi

layout-checks: check-clock check-clock-fault clock-layers clock-layers-fault slvt slvt-fault

# Gate on the finished layout: constraints, unconstrained ends, slack, macros, supplies, wiring, router violations
# Negative slack passes only while signoff/pending lists it as setup_ss, hold_ss, setup_ff or hold_ff.
gate: finish
	$(PLACE_AND_ROUTE) flow/gate.tcl > $(FLOW_DIR)/logs/gate.log 2>&1; status=$$?; \
	grep '^gate:' $(FLOW_DIR)/logs/gate.log; \
	grep -q '^gate: [0-9]* passed' $(FLOW_DIR)/logs/gate.log || tail -20 $(FLOW_DIR)/logs/gate.log; \
	exit $$status

# Run the gate on one damaged input and expect one item to fail: name, settings, item
define gate_fault
	$(2) $(PLACE_AND_ROUTE) flow/gate.tcl > $(FLOW_DIR)/logs/gate_$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q '^gate: FAIL  $(3) (' $(FLOW_DIR)/logs/gate_$(1).log; then \
	    tail -20 $(FLOW_DIR)/logs/gate_$(1).log; echo "gate-fault: $(3) did not fail on the $(1) input"; exit 1; \
	fi; \
	echo "gate-fault: $(1)"; grep '^gate: FAIL' $(FLOW_DIR)/logs/gate_$(1).log
endef

# Damage a copy of the finished layout, run the gate on it and remove it: name, item
define gate_damage
	GATE_DAMAGE=$(1) $(PLACE_AND_ROUTE) tests/gate/damage.tcl > $(FLOW_DIR)/logs/damage_$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/logs/damage_$(1).log; exit 1; }
	$(call gate_fault,$(1),GATE_STAGE=gate_$(1),$(2))
	rm -f $(FLOW_DIR)/gate_$(1).odb $(FLOW_DIR)/gate_$(1)_ss.spef $(FLOW_DIR)/gate_$(1)_ff.spef
endef

# Show the gate failing on damaged constraints and layouts
gate-fault: gate
	sed 's/scan_in\[7\]/scan_in[8]/g' constraints/plb_shift.sdc > $(FLOW_DIR)/gate_unmatched.sdc
	$(call gate_fault,unmatched,GATE_SHIFT_SDC=$(FLOW_DIR)/gate_unmatched.sdc,constraints shift)
	sed '/scan_out\[7\]/d' constraints/plb_func.sdc > $(FLOW_DIR)/gate_unconstrained.sdc
	$(call gate_fault,unconstrained,GATE_FUNC_SDC=$(FLOW_DIR)/gate_unconstrained.sdc,unconstrained endpoints func)
	sed -e 's/-period $$core_period /-period [expr {$$core_period - 130}] /' -e 's/-hold 8 /-hold 40 /' constraints/plb_func.sdc \
	    > $(FLOW_DIR)/gate_slack.sdc
	! cmp -s constraints/plb_func.sdc $(FLOW_DIR)/gate_slack.sdc
	$(call gate_fault,slack,GATE_FUNC_SDC=$(FLOW_DIR)/gate_slack.sdc,setup ss)
	{ cat constraints/plb_func.sdc; echo 'set_max_fanout 2 [current_design]'; } > $(FLOW_DIR)/gate_rules.sdc
	$(call gate_fault,rules,GATE_FUNC_SDC=$(FLOW_DIR)/gate_rules.sdc,design rules)
	$(call gate_damage,macro,macro orientation)
	$(call gate_damage,supply,supply pins)
	$(call gate_damage,open,routed nets)
	$(call gate_damage,short,router violations)

flow: timing check-floorplan check-floorplan-routed check-floorplan-fault spares-fault layout-checks gate gate-fault block-views views-fault pins-fault keepout-fault \
    views-equal-1.0 views-equal-1.0-fault

# Own simulation checks: four-state reset on the RTL, scan shift on the final netlist
# The simulator and the equivalence checker refuse paths through a symbolic link, and build/ may be one.
CHECKS_DIR := $(shell realpath -m build)/checks
SCAN_NETLIST := build/plb_final.v

.PHONY: xcheck xcheck-fault scan-netlist scan-sim scan-sim-fault

# Final netlist for simulation
scan-netlist: finish
	$(STAGE) scan-netlist --in tests/scan/write_netlist.tcl $(FLOW_DIR)/8_finish.odb $(GRADE_DIR)/liberty_ss.txt --out $(SCAN_NETLIST) -- \
	    bash -c 'mkdir -p $(CHECKS_DIR) && SCAN_NETLIST=$(SCAN_NETLIST) $(PLACE_AND_ROUTE) tests/scan/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 || { tail -20 $(CHECKS_DIR)/write_netlist.log; exit 1; }'

# Shift a pattern through every scan chain
scan-sim: scan-netlist
	SIMULATE_SCAN='$(SIMULATE_SCAN)' tests/scan/scan_sim.sh $(CHECKS_DIR)/scan $(SCAN_NETLIST)

# Show the scan check failing with the scan inputs of two flops swapped
scan-sim-fault: scan-netlist
	mkdir -p $(CHECKS_DIR)/scan-fault
	python3 tests/scan/swap_scan_inputs.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan-fault/swapped.v
	SIMULATE_SCAN='$(SIMULATE_SCAN)' tests/scan/scan_sim.sh $(CHECKS_DIR)/scan-fault $(CHECKS_DIR)/scan-fault/swapped.v; status=$$?; \
	if [ $$status -ne 1 ]; then echo "scan-sim-fault: expected a failed check, got status $$status"; exit 1; fi

# Four-state reset check on the RTL
xcheck:
	SIMULATE_XCHECK='$(SIMULATE_XCHECK)' tests/xcheck/xcheck.sh $(CHECKS_DIR)/xcheck

# Show the reset check failing with the reset of rsp_valid removed
xcheck-fault:
	rm -rf $(CHECKS_DIR)/xcheck-fault && mkdir -p $(CHECKS_DIR)/xcheck-fault/source
	cp -r rtl design.json $(CHECKS_DIR)/xcheck-fault/source/
	sed -i "/^ *rsp_valid <= 1'b0;/d" $(CHECKS_DIR)/xcheck-fault/source/rtl/plb_responder.sv
	! cmp -s rtl/plb_responder.sv $(CHECKS_DIR)/xcheck-fault/source/rtl/plb_responder.sv
	SIMULATE_XCHECK='$(SIMULATE_XCHECK)' tests/xcheck/xcheck.sh $(CHECKS_DIR)/xcheck-fault $(CHECKS_DIR)/xcheck-fault/source; status=$$?; \
	if [ $$status -ne 1 ]; then echo "xcheck-fault: expected a failed check, got status $$status"; exit 1; fi

# The clock gate alone elaborates with DRIVE 1 and 8 and with no other (review of 2.1), in Verilator as the sign-off
# command runs it, where warnings stop nothing
.PHONY: clock-gate-drive clock-gate-drive-fault
CLOCK_GATE_DIR := $(CHECKS_DIR)/clock-gate
CLOCK_GATE_ELABORATE := verilator --lint-only -Wno-fatal -Wno-lint -Wno-style -Mdir $(CLOCK_GATE_DIR) \
    --top-module plb_clock_gate sim/kit_cells.sv rtl/plb_clock_gate.sv
clock-gate-drive:
	mkdir -p $(CLOCK_GATE_DIR)
	for drive in 1 8; do \
	    $(CLOCK_GATE_ELABORATE) -GDRIVE=$$drive > $(CLOCK_GATE_DIR)/drive$$drive.log 2>&1 \
	        || { tail -20 $(CLOCK_GATE_DIR)/drive$$drive.log; echo "clock-gate-drive: DRIVE $$drive does not elaborate"; exit 1; }; \
	    echo "clock-gate-drive: DRIVE $$drive elaborates"; \
	done

# Show that an unsupported DRIVE stops the elaboration
clock-gate-drive-fault:
	mkdir -p $(CLOCK_GATE_DIR)
	if $(CLOCK_GATE_ELABORATE) -GDRIVE=2 > $(CLOCK_GATE_DIR)/drive2.log 2>&1; then \
	    echo "clock-gate-drive-fault: DRIVE 2 elaborated"; exit 1; \
	fi
	grep -o 'plb_clock_gate: DRIVE 2 is not supported.*' $(CLOCK_GATE_DIR)/drive2.log
	grep '^%Error-' $(CLOCK_GATE_DIR)/drive2.log
	echo "clock-gate-drive-fault: DRIVE 2 stops the elaboration"

# Installs that land while a lane waits in L3 behind a full L4, on the RTL
.PHONY: install-bench install-bench-fault pools-bench pools-bench-fault
install-bench:
	tests/bench/extra_bench.sh install $(CHECKS_DIR)/install

# Show the install bench failing on the RTL with the L3 hit held while the request waits
install-bench-fault:
	rm -rf $(CHECKS_DIR)/install-fault && mkdir -p $(CHECKS_DIR)/install-fault/source
	cp -r rtl design.json $(CHECKS_DIR)/install-fault/source/
	patch -p1 --quiet -d $(CHECKS_DIR)/install-fault/source < tests/faults/hit_not_refreshed.patch
	tests/bench/extra_bench.sh install $(CHECKS_DIR)/install-fault $(CHECKS_DIR)/install-fault/source; status=$$?; \
	if [ $$status -ne 1 ]; then echo "install-bench-fault: expected a failed run, got status $$status"; exit 1; fi

# Full pool FIFOs, the minimum load gap at its extremes and a request that waits in L4 across a pass, on the RTL
pools-bench:
	tests/bench/extra_bench.sh pools $(CHECKS_DIR)/pools

# Show the pools bench failing on the RTL with pool 22's lane turn blind to a full FIFO
pools-bench-fault:
	rm -rf $(CHECKS_DIR)/pools-fault && mkdir -p $(CHECKS_DIR)/pools-fault/source
	cp -r rtl design.json $(CHECKS_DIR)/pools-fault/source/
	patch -p1 --quiet -d $(CHECKS_DIR)/pools-fault/source < tests/faults/fifo_full_ignored.patch
	tests/bench/extra_bench.sh pools $(CHECKS_DIR)/pools-fault $(CHECKS_DIR)/pools-fault/source; status=$$?; \
	if [ $$status -ne 1 ]; then echo "pools-bench-fault: expected a failed run, got status $$status"; exit 1; fi

# Marker returns that come before their marker has left, and bursts of dropped returns, on the RTL
.PHONY: marker-bench marker-bench-fault
marker-bench:
	tests/bench/extra_bench.sh marker $(CHECKS_DIR)/marker

# Show the marker bench failing on the RTL with a return taken at the marker's grant or in the cycle of its
# transfer, and with drops passed on one a cycle from a backlog that stops at 63
MARKER_FAULTS := marker_return_at_grant marker_return_same_cycle marker_drops_backlog
marker-bench-fault:
	for fault in $(MARKER_FAULTS); do \
	    rm -rf $(CHECKS_DIR)/marker-$$fault && mkdir -p $(CHECKS_DIR)/marker-$$fault/source || exit 1; \
	    cp -r rtl design.json $(CHECKS_DIR)/marker-$$fault/source/ || exit 1; \
	    patch -p1 --quiet -d $(CHECKS_DIR)/marker-$$fault/source < tests/faults/$$fault.patch || exit 1; \
	    tests/bench/extra_bench.sh marker $(CHECKS_DIR)/marker-$$fault $(CHECKS_DIR)/marker-$$fault/source; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "marker-bench-fault: $$fault: expected a failed run, got status $$status"; exit 1; fi; \
	    echo "marker-bench-fault: $$fault fails the bench"; \
	done

# Final netlist proved equal to the RTL
.PHONY: equivalence equivalence-fault
equivalence: finish
	EQUIVALENCE="$(EQUIVALENCE)" EQUIVALENCE_WALL=$(EQUIVALENCE_WALL) THREADS=$(THREADS) $(CHECK_EQUIVALENCE) $(EQUIVALENCE_DIR)

# Show the equivalence check failing on a netlist with one gate changed
equivalence-fault: equivalence
	EQUIVALENCE="$(EQUIVALENCE)" EQUIVALENCE_WALL=$(EQUIVALENCE_WALL) THREADS=$(THREADS) $(CHECK_EQUIVALENCE) --fault $(EQUIVALENCE_DIR)

# Hand-off views of the routed block, each mode and corner in a session of its own
# The later scripts read the netlist and the parasitics that the functional sessions of views.tcl write, and the
# checks read the figures of views_sdc.tcl, so each script runs for every mode and corner before the next starts.
.PHONY: views block-views views-fault
VIEWS_DIR := build/views
VIEWS_WORK := build/views-work
VIEWS_SESSIONS := func_ss func_ff shift_ss shift_ff
VIEWS_ENV = VIEWS_WORK=$(VIEWS_WORK) VIEWS_THREADS=$(THREADS)
views: block-views

block-views: finish pins
	rm -f $(VIEWS_DIR)/README
	mkdir -p $(VIEWS_WORK)/logs
	for script in views views_sdc views_sdc_check views_arcs; do \
	    for session in $(VIEWS_SESSIONS); do \
	        log=$(VIEWS_WORK)/logs/$${script}_$$session.log; \
	        VIEWS_MODE=$${session%_*} VIEWS_CORNER=$${session#*_} $(VIEWS_ENV) $(PLACE_AND_ROUTE) flow/$$script.tcl \
	            > $$log 2>&1 || { grep '^views:' $$log || tail -20 $$log; exit 1; }; \
	        grep '^views:' $$log; \
	    done; \
	done
	$(OPENROAD) flow/views_check.tcl

# Show the view checks failing on a slow model without the pin ring_in_valid, on the closed abstract, on a slow
# shift model with chain 7 on core_clk, on standalone constraints without the late cell derate, and on a slow model
# 2% slower in every table
views-fault: block-views
	rm -rf $(VIEWS_WORK)/fault && mkdir -p $(VIEWS_WORK)/fault
	ln -s $(abspath $(wildcard $(VIEWS_DIR)/plb*)) $(VIEWS_WORK)/fault/
	rm $(VIEWS_WORK)/fault/plb_ss.lib
	sed '/^    pin("ring_in_valid") {$$/,/^    }$$/d' $(VIEWS_DIR)/plb_ss.lib > $(VIEWS_WORK)/fault/plb_ss.lib
	! grep -q 'pin("ring_in_valid")' $(VIEWS_WORK)/fault/plb_ss.lib
	if VIEWS_DIR=$(VIEWS_WORK)/fault $(OPENROAD) flow/views_check.tcl > $(VIEWS_WORK)/fault/check.log 2>&1; then \
	    echo "views-fault: the check passed a model without ring_in_valid"; exit 1; \
	fi
	grep 'views: FAIL' $(VIEWS_WORK)/fault/check.log
	rm $(VIEWS_WORK)/fault/plb_ss.lib $(VIEWS_WORK)/fault/plb.lef
	ln -s $(abspath $(VIEWS_DIR)/plb_ss.lib) $(VIEWS_WORK)/fault/
	ln -s $(abspath $(VIEWS_WORK)/plb_closed.lef) $(VIEWS_WORK)/fault/plb.lef
	if VIEWS_DIR=$(VIEWS_WORK)/fault $(OPENROAD) flow/views_check.tcl > $(VIEWS_WORK)/fault/closed.log 2>&1; then \
	    echo "views-fault: the check passed an abstract closed over the keep-out"; exit 1; \
	fi
	grep 'views: FAIL' $(VIEWS_WORK)/fault/closed.log
	rm $(VIEWS_WORK)/fault/plb.lef $(VIEWS_WORK)/fault/plb_shift_ss.lib
	ln -s $(abspath $(VIEWS_DIR)/plb.lef) $(VIEWS_WORK)/fault/
	sed '/^    pin("scan_in\[7\]") {$$/,/^    }$$/s/related_pin : "ring_clk"/related_pin : "core_clk"/' \
	    $(VIEWS_DIR)/plb_shift_ss.lib > $(VIEWS_WORK)/fault/plb_shift_ss.lib
	! cmp -s $(VIEWS_DIR)/plb_shift_ss.lib $(VIEWS_WORK)/fault/plb_shift_ss.lib
	if VIEWS_DIR=$(VIEWS_WORK)/fault $(OPENROAD) flow/views_check.tcl > $(VIEWS_WORK)/fault/chain.log 2>&1; then \
	    echo "views-fault: the check passed a shift model with chain 7 on core_clk"; exit 1; \
	fi
	grep 'views: FAIL' $(VIEWS_WORK)/fault/chain.log
	sed '/^set_timing_derate -late -cell_delay [0-9.]*$$/d' $(VIEWS_DIR)/plb_func_ss.sdc \
	    > $(VIEWS_WORK)/fault/underated.sdc
	! cmp -s $(VIEWS_DIR)/plb_func_ss.sdc $(VIEWS_WORK)/fault/underated.sdc
	if VIEWS_SDC=$(VIEWS_WORK)/fault/underated.sdc VIEWS_MODE=func VIEWS_CORNER=ss $(VIEWS_ENV) \
	    $(PLACE_AND_ROUTE) flow/views_sdc_check.tcl > $(VIEWS_WORK)/fault/underated.log 2>&1; then \
	    echo "views-fault: the check passed standalone constraints without the late cell derate"; exit 1; \
	fi
	grep 'views: FAIL  underated.sdc setup' $(VIEWS_WORK)/fault/underated.log
	python3 tests/views/scale_model.py 1.02 $(VIEWS_DIR)/plb_ss.lib $(VIEWS_WORK)/fault/slower_ss.lib
	if VIEWS_MODEL=$(VIEWS_WORK)/fault/slower_ss.lib VIEWS_PENDING=/dev/null VIEWS_MODE=func VIEWS_CORNER=ss $(VIEWS_ENV) \
	    $(PLACE_AND_ROUTE) flow/views_arcs.tcl > $(VIEWS_WORK)/fault/slower.log 2>&1; then \
	    echo "views-fault: the arc check passed a model 2% slower"; exit 1; \
	fi
	grep 'views: FAIL  plb_ss.lib .* latest clock-to-output' $(VIEWS_WORK)/fault/slower.log

# Pin order of the final layout, checked against the floorplan rules
.PHONY: pins pins-fault keepout-fault
PINS_CSV := $(VIEWS_DIR)/plb_pins.csv
pins: finish
	mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	PINS_CSV=$(PINS_CSV) $(OPENROAD) flow/pin_order.tcl > $(FLOW_DIR)/logs/pins.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/pins.log; exit 1; }
	grep '^pins:' $(FLOW_DIR)/logs/pins.log
	python3 scripts/check_pin_order.py $(PINS_CSV)

# Show the pin order check failing on a copy of the layout with rx0_desc[3] and rx0_desc[4] swapped
pins-fault: finish
	mkdir -p $(FLOW_DIR)/logs
	sed '/^PINS /,/^END PINS/ { s/ rx0_desc\[3\] / rx0_desc[swap] /g; s/ rx0_desc\[4\] / rx0_desc[3] /g; s/ rx0_desc\[swap\] / rx0_desc[4] /g }' \
	    $(FLOW_DIR)/final.def > $(FLOW_DIR)/pins_swapped.def
	! cmp -s $(FLOW_DIR)/final.def $(FLOW_DIR)/pins_swapped.def
	PINS_DEF=$(FLOW_DIR)/pins_swapped.def PINS_CSV=$(FLOW_DIR)/pins_swapped.csv $(OPENROAD) flow/pin_order.tcl \
	    > $(FLOW_DIR)/logs/pins_swapped.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/pins_swapped.log; exit 1; }
	rm $(FLOW_DIR)/pins_swapped.def
	if python3 scripts/check_pin_order.py $(FLOW_DIR)/pins_swapped.csv > $(FLOW_DIR)/logs/pins_fault.log 2>&1; then \
	    echo "pins-fault: the check passed rx0_desc[3] and rx0_desc[4] swapped"; exit 1; \
	fi
	grep 'pins: FAIL .* west positions out of order' $(FLOW_DIR)/logs/pins_fault.log

# Show the view check failing on an abstract whose keep-out opening is one site wider to the west
KEEPOUT_FAULT_DIR := $(FLOW_DIR)/keepout_fault
keepout-fault: block-views
	rm -rf $(KEEPOUT_FAULT_DIR) && mkdir -p $(KEEPOUT_FAULT_DIR)
	ln -s $(abspath $(wildcard $(VIEWS_DIR)/plb*)) $(KEEPOUT_FAULT_DIR)/
	rm $(KEEPOUT_FAULT_DIR)/plb.lef
	read west wider < <(awk '$$2 == "PLACEMENT" && $$3 == "RECT" { print $$5 / 1000, ($$5 - 54) / 1000 }' $(VIEWS_DIR)/plb.def); \
	test -n "$$wider" || { echo "keepout-fault: plb.def has no keep-out"; exit 1; }; \
	sed "s/^\( *RECT .* \)$$west\( [-0-9.]* ;\)\$$/\1$$wider\2/" $(VIEWS_DIR)/plb.lef > $(KEEPOUT_FAULT_DIR)/plb.lef
	! cmp -s $(VIEWS_DIR)/plb.lef $(KEEPOUT_FAULT_DIR)/plb.lef
	if VIEWS_DIR=$(KEEPOUT_FAULT_DIR) $(OPENROAD) flow/views_check.tcl > $(KEEPOUT_FAULT_DIR)/check.log 2>&1; then \
	    echo "keepout-fault: the check passed an abstract with a widened keep-out opening"; exit 1; \
	fi
	grep 'views: FAIL  plb.lef .* keep-out' $(KEEPOUT_FAULT_DIR)/check.log

# Outline, pins and pin order equal to those of release 1.0, so that the chip's floorplan takes the block unchanged
# The references in tests/cases/release-1.0 were written from the views of release 1.0 by scripts/abstract_pins.py
# and flow/pin_order.tcl. Their first line names the source, and the comparison skips it.
RELEASE_1_0_VIEWS := tests/cases/release-1.0
.PHONY: views-equal-1.0 views-equal-1.0-fault
views-equal-1.0: block-views
	python3 scripts/views_equal.py $(RELEASE_1_0_VIEWS) $(VIEWS_DIR)

# Show the comparison failing on an abstract with the pin rx0_desc[3] moved by one track, and on a pin order with
# two rows swapped
VIEWS_EQUAL_FAULT := $(VIEWS_WORK)/equal-fault
views-equal-1.0-fault: block-views
	rm -rf $(VIEWS_EQUAL_FAULT) && mkdir -p $(VIEWS_EQUAL_FAULT)/moved $(VIEWS_EQUAL_FAULT)/swapped
	cp $(VIEWS_DIR)/plb_pins.csv $(VIEWS_EQUAL_FAULT)/moved/
	awk '/^  PIN rx0_desc\[3\]$$/ { pin = 1 } pin && $$1 == "RECT" && !done { $$3 += 0.144; $$5 += 0.144; done = 1 } { print }' \
	    $(VIEWS_DIR)/plb.lef > $(VIEWS_EQUAL_FAULT)/moved/plb.lef
	! cmp -s $(VIEWS_DIR)/plb.lef $(VIEWS_EQUAL_FAULT)/moved/plb.lef
	if python3 scripts/views_equal.py $(RELEASE_1_0_VIEWS) $(VIEWS_EQUAL_FAULT)/moved > $(VIEWS_EQUAL_FAULT)/moved.log; then \
	    echo "views-equal-1.0-fault: the comparison passed an abstract with rx0_desc[3] moved"; exit 1; fi
	grep 'views: FAIL  plb.lef' $(VIEWS_EQUAL_FAULT)/moved.log
	cp $(VIEWS_DIR)/plb.lef $(VIEWS_EQUAL_FAULT)/swapped/
	sed '3{h;d};4{G}' $(VIEWS_DIR)/plb_pins.csv > $(VIEWS_EQUAL_FAULT)/swapped/plb_pins.csv
	! cmp -s $(VIEWS_DIR)/plb_pins.csv $(VIEWS_EQUAL_FAULT)/swapped/plb_pins.csv
	if python3 scripts/views_equal.py $(RELEASE_1_0_VIEWS) $(VIEWS_EQUAL_FAULT)/swapped > $(VIEWS_EQUAL_FAULT)/swapped.log; then \
	    echo "views-equal-1.0-fault: the comparison passed a pin order with two rows swapped"; exit 1; fi
	grep 'views: FAIL  plb_pins.csv' $(VIEWS_EQUAL_FAULT)/swapped.log

# Sign-off configuration of the mainline
SIGNOFF_CONFIG := plb_1200_lp

# Early sign-off of the constraints and taps on the placed layout
early: place
	signoff run signoff/$(SIGNOFF_CONFIG).toml --early $(FLOW_DIR)/4_place.def -j $(THREADS) --out build/signoff/early

# Protocol models, outside CI
model:
	$(MAKE) -f model/protocol/model.mk model

model-faults:
	$(MAKE) -f model/protocol/model.mk model-faults

# Reference model tests
model-test:
	python3 model/test_plb_model.py

# Testbench on the RTL, with the lock, design and coverage checks
bench:
	signoff run signoff/$(SIGNOFF_CONFIG).toml --only lock,design,bench,coverage -j $(THREADS) --out build/signoff/bench

mutants:
	signoff run signoff/$(SIGNOFF_CONFIG).toml --only mutants -j $(THREADS) --out build/signoff/mutants

# Whole sign-off: the layout to GDS, the own checks and the sign-off command, with a summary of what they found
# The command compares the main figures with runs/signoff.csv. After a change that moves them, make signoff-record
# renews the file, and the commit that lands it says which change moved them. The run's peak memory and time go
# to build/signoff/NAME.memory.
SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_JOBS := 8
define signoff_command
	python3 scripts/peak_memory.py --out build/signoff/$(2).memory -- \
	    signoff run signoff/$(1).toml $(3) -j $(SIGNOFF_JOBS) --out build/signoff/$(2) > build/signoff/$(2).log 2>&1
endef
define signoff_summary
	{ echo "Own checks (build/signoff/own_checks.log)"; \
	  grep -E '^(check|gate|views|pins|clock layers|slvt|xcheck|scan|install|pools|marker|equivalence): ' build/signoff/own_checks.log; \
	  for run in $(1); do \
	    echo; echo "Sign-off command (build/signoff/$$run.log)"; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF|figures)' build/signoff/$$run.log; \
	    cat build/signoff/$$run.memory; \
	  done; } > $(SIGNOFF_SUMMARY); \
	grep -h '^SIGNOFF' $(foreach run,$(1),build/signoff/$(run).log); \
	echo "signoff: summary in $(SIGNOFF_SUMMARY)"
endef
# The own checks read only the finished layout, so they run three at a time beside the sign-off command, with
# their output lines marked.
OWN_CHECKS := flow xcheck xcheck-fault scan-sim scan-sim-fault install-bench install-bench-fault pools-bench \
    pools-bench-fault marker-bench marker-bench-fault equivalence
define signoff_run
	mkdir -p build/signoff
	$(MAKE) --no-print-directory finish
	status=0; \
	( set -o pipefail; $(MAKE) --no-print-directory -j 3 $(OWN_CHECKS) 2>&1 | tee build/signoff/own_checks.log \
	    | sed -u 's/^/own checks: /' ) & own=$$!; \
	$(call signoff_command,$(SIGNOFF_CONFIG),full,$(1)) || status=1; \
	wait $$own || { echo "signoff: an own check failed (build/signoff/own_checks.log)"; status=1; }; \
	$(call signoff_summary,full); \
	exit $$status
endef

# SIGNOFF_ARGS=--release makes the run the release bar.
SIGNOFF_ARGS :=
signoff:
	$(call signoff_run,$(SIGNOFF_ARGS))

# Whole sign-off that renews runs/signoff.csv, for use after a change that moves the figures
signoff-record:
	$(call signoff_run,--record)

# Release bar on the build of make signoff
signoff-release:
	status=0; \
	$(call signoff_command,$(SIGNOFF_CONFIG),release-full,--release) || status=1; \
	grep -h '^SIGNOFF' build/signoff/release-full.log; cat build/signoff/release-full.memory; \
	exit $$status

# Earlier releases, rebuilt from their release commits
# A release is extracted into build/release-NAME/source, whose build/ links to build/release-NAME/build, and its own
# make signoff runs there with an empty home folder, under the limits and scripts that it was released with.
# GIT_CEILING_DIRECTORIES keeps Git from taking the extracted files for part of this checkout when build/ lies inside it.
# Releases 2.0, 2.1 and 2.2 carry their sign-off records, so their make signoff runs as the release bar.
RELEASE_COMMIT_1.0 := 31c97b80eff605943785757efe6f7a23694ceed9
RELEASE_COMMIT_1.1 := 774fefd1aacea26f0033d43cfa95287318912818
RELEASE_COMMIT_2.0 := d3e9c64be544fcfe8631ec5ea0ac6b3713af1b9c
RELEASE_ARGS_2.0 := SIGNOFF_ARGS=--release
RELEASE_COMMIT_2.1 := c2012ddeadc867f9f6039074ffc178b16839f2c5
RELEASE_ARGS_2.1 := SIGNOFF_ARGS=--release
RELEASE_COMMIT_2.2 := a1ac5fdcf9cc22da810c9b167a6b3e0390da3b89
RELEASE_ARGS_2.2 := SIGNOFF_ARGS=--release
RELEASE ?= 1.1
RELEASE_DIR = $(shell realpath -m build)/release-$(RELEASE)
.PHONY: release-rebuild
release-rebuild:
	test -n "$(RELEASE_COMMIT_$(RELEASE))" || { echo "release-rebuild: no release $(RELEASE)"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/source $(RELEASE_DIR)/build $(RELEASE_DIR)/home
	git archive $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_DIR)/source
	ln -s $(RELEASE_DIR)/build $(RELEASE_DIR)/source/build
	cd $(RELEASE_DIR)/source && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL HOME=$(RELEASE_DIR)/home \
	    GIT_CEILING_DIRECTORIES=$(RELEASE_DIR) \
	    make --no-print-directory signoff $(RELEASE_ARGS_$(RELEASE)) > $(RELEASE_DIR)/signoff.log 2>&1; status=$$?; \
	    grep -h '^SIGNOFF' $(RELEASE_DIR)/build/signoff/*.log; echo "release-rebuild: $(RELEASE) ended with status $$status"; \
	    exit $$status

# Continuous integration
# The simulation checks and the layout run side by side, with each output line marked by its side. The layout's
# own checks read only the finished layout, so they run three at a time.
test: model-test bench

.PHONY: ci-simulation ci-layout
ci-simulation: test clock-gate-drive clock-gate-drive-fault install-bench install-bench-fault pools-bench pools-bench-fault \
    marker-bench marker-bench-fault mutants

ci-layout: finish
	$(MAKE) --no-print-directory -j 3 flow equivalence early

ci:
	status=0; \
	( set -o pipefail; $(MAKE) --no-print-directory ci-simulation THREADS=6 2>&1 | sed -u 's/^/simulation: /' ) & simulation=$$!; \
	( set -o pipefail; $(MAKE) --no-print-directory ci-layout 2>&1 | sed -u 's/^/layout: /' ) || status=1; \
	wait $$simulation || status=1; \
	echo "ci: simulation and layout ended with status $$status"; \
	exit $$status

clean:
	rm -rf build/stamps build/grade build/synth build/flow build/signoff
