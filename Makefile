# FMC build: synthesis, floorplan, power grid and placement
#
# Each stage runs again only when the content of one of its inputs has changed: a stamp file
# beside its database holds the hash of those inputs from its last good run.

THREADS ?= 6
BUILD ?= build/fmc
DESIGN_JSON ?= design.json
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export FLOW_THREADS := $(THREADS)
export FMC_BUILD := $(BUILD)
export FMC_RTL := $(RTL)
export QT_QPA_PLATFORM := offscreen

SETUP := flow/fmc/setup.tcl flow/lib/platform.tcl
OPENROAD := openroad -no_init -exit

# $(call stage,NAME,INPUTS,COMMAND,OUTPUT)
define stage
	@mkdir -p $(BUILD)
	@hash=$$( { echo "$(2)"; cat $(2); } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ -f $(BUILD)/$(1).stamp ] && [ "$$(cat $(BUILD)/$(1).stamp)" = "$$hash" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/$(1).stamp; \
		echo "$(1): running, log in $(BUILD)/$(1).log"; \
		start=$$(date +%s); \
		if $(3) > $(BUILD)/$(1).log 2>&1; then \
			echo "$$hash" > $(BUILD)/$(1).stamp; \
			echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
		else \
			grep -v 'STA-1212' $(BUILD)/$(1).log | tail -25; \
			echo "$(1): FAILED"; \
			exit 1; \
		fi; \
	fi
endef

.PHONY: synth floorplan pdn place check check-floorplan early ci cts scan repair groute droute close reroute tune recheck fill final images \
	handoff check-handoff pin-order check-clock-slew check-clock-offset check-cells check-scan check-reset signoff

synth:
	$(call stage,synth,$(RTL) flow/fmc/synth.tcl $(SETUP),yosys -c flow/fmc/synth.tcl,$(BUILD)/synth.v)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth.v flow/fmc/floorplan.tcl $(SETUP),$(OPENROAD) flow/fmc/floorplan.tcl,$(BUILD)/floorplan.odb)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.odb flow/fmc/pdn.tcl $(SETUP),$(OPENROAD) flow/fmc/pdn.tcl,$(BUILD)/pdn.odb)

place: pdn
	$(call stage,place,$(BUILD)/pdn.odb flow/fmc/place.tcl flow/fmc/fmc_func.sdc flow/lib/report.tcl $(SETUP),$(OPENROAD) flow/fmc/place.tcl,$(BUILD)/place.odb)

check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

early: place
	signoff run signoff/fmc.toml --early $(BUILD)/place.odb

check: check-floorplan early

ci: check
	signoff run signoff/fmc.toml --only lock,design,bench,coverage,mutants --out build/signoff/fmc.ci -j $(THREADS)

# Back end: clock trees, scan chains, repair, routing and GDS
cts: place
	$(call stage,cts,$(BUILD)/place.odb flow/fmc/clock.tcl flow/fmc/fmc_func.sdc flow/lib/report.tcl $(SETUP),$(OPENROAD) flow/fmc/clock.tcl,$(BUILD)/cts.odb)

scan: cts
	$(call stage,scan,$(BUILD)/cts.odb flow/fmc/scan.tcl $(SETUP),$(OPENROAD) flow/fmc/scan.tcl,$(BUILD)/scan.odb)

repair: scan
	$(call stage,repair,$(BUILD)/scan.odb flow/fmc/repair.tcl flow/fmc/fmc_func.sdc flow/lib/report.tcl $(SETUP),$(OPENROAD) flow/fmc/repair.tcl,$(BUILD)/repair.odb)

groute: repair
	$(call stage,groute,$(BUILD)/repair.odb flow/fmc/groute.tcl flow/fmc/fmc_func.sdc flow/lib/report.tcl $(SETUP),$(OPENROAD) flow/fmc/groute.tcl,$(BUILD)/groute.odb)

droute: groute
	$(call stage,droute,$(BUILD)/groute.odb flow/fmc/droute.tcl $(SETUP),$(OPENROAD) flow/fmc/droute.tcl,$(BUILD)/droute.odb)

# Closing round on the routed database: repair on the extracted wires, legalization of the new
# and resized cells only, incremental global route, and removal of the signal wires; reroute then
# routes the whole design again on the updated guides, and fill follows it.
close: droute
	$(call stage,close,$(BUILD)/droute.odb flow/fmc/close.tcl flow/lib/long_wires.tcl flow/fmc/fmc_func.sdc flow/lib/report.tcl $(SETUP),$(OPENROAD) flow/fmc/close.tcl,$(BUILD)/close.odb)

reroute: close
	$(call stage,reroute,$(BUILD)/close.odb flow/fmc/reroute.tcl $(SETUP),$(OPENROAD) flow/fmc/reroute.tcl,$(BUILD)/reroute.odb)

# Threshold-voltage swap on the second route: the SLVT twins share outline and pins, so wiring stays.
tune: reroute
	$(call stage,tune,$(BUILD)/reroute.odb flow/fmc/tune.tcl flow/fmc/tune_apply.tcl flow/fmc/fmc_func.sdc $(SETUP),$(OPENROAD) flow/fmc/tune.tcl && $(OPENROAD) flow/fmc/tune_apply.tcl,$(BUILD)/tune.odb)

# The router's checker afresh on the swapped database, and a reroute of the nets at its markers,
# each step in a process of its own (flow/lib/recheck.sh)
recheck: tune
	$(call stage,recheck,$(BUILD)/tune.odb flow/lib/recheck.tcl flow/lib/recheck.sh $(SETUP),env RECHECK_IN=tune RECHECK_OUT=recheck flow/lib/recheck.sh,$(BUILD)/recheck.odb)

fill: recheck
	$(call stage,fill,$(BUILD)/recheck.odb flow/fmc/fill.tcl flow/fmc/fmc_func.sdc flow/lib/report.tcl $(SETUP),$(OPENROAD) flow/fmc/fill.tcl,$(BUILD)/final.odb)

ASAP7 := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS := $(addprefix $(ASAP7)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef fakeram7_128x64.lef fakeram7_64x256.lef)
CELL_GDS := $(addprefix $(ASAP7)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

# The GDS is streamed from a copy of the DEF in which every wire point with its own end extension
# starts a new wire, because KLayout reads such a point as the end of the whole wire before it.
final: fill
	$(call stage,final,$(BUILD)/final.def flow/split_def_wires.py,python3 flow/split_def_wires.py $(BUILD)/final.def $(BUILD)/final_stream.def && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(BUILD)/fmc.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fmc -rd in_def=$(BUILD)/final_stream.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(BUILD)/final.gds -rd tech_file=$(BUILD)/fmc.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Hand-off views for chip integration, in $(BUILD)/handoff
# A later revision passes its own folder and SDCs, and in HANDOFF_AFTER the target that builds its
# final database; with HANDOFF_AFTER empty, the final database already in the folder is taken as it
# is. The next stepping's views are made so by eco-handoff and checked by eco-check-handoff.
FUNC_SDC ?= flow/fmc/fmc_func.sdc
SHIFT_SDC ?= flow/fmc/fmc_shift.sdc
HANDOFF_AFTER ?= final
export FMC_FUNC_SDC := $(FUNC_SDC)
export FMC_SHIFT_SDC := $(SHIFT_SDC)

handoff: $(HANDOFF_AFTER)
	$(call stage,handoff,$(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/final.gds $(BUILD)/scan_chains.txt flow/fmc/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SETUP),( for corner in SS TT FF; do FMC_CORNER=$$corner $(OPENROAD) flow/fmc/handoff.tcl || exit 1; done; $(OPENROAD) flow/fmc/handoff.tcl ),$(BUILD)/handoff/fmc.lef)

# Each view against the layout it came from, and the committed pin order against the layout
check-handoff: handoff
	python3 flow/check_handoff.py --views $(BUILD)/handoff --def $(BUILD)/final.def --pins flow/fmc/fmc_pins.txt \
		--func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC)

# The committed pin order, refreshed from a build's views
pin-order: handoff
	cp $(BUILD)/handoff/fmc_pins.txt flow/fmc/fmc_pins.txt

# The README's layout picture, reduced from the picture that fill writes
images: fill
	convert $(BUILD)/final.png -resize 480x -colors 64 doc/images/fmc_routed.png

# The project's own checks on the final layout
NETLIST ?= $(BUILD)/final.v
CHAINS ?= $(BUILD)/scan_chains.txt

check-clock-slew: fill
	$(OPENROAD) flow/check_clock_slew.tcl

check-clock-offset: fill
	$(OPENROAD) flow/check_clock_offset.tcl

check-cells: fill
	$(OPENROAD) flow/check_cells.tcl

check-scan: fill
	tests/scan/run_scan_flush.sh $(NETLIST) $(CHAINS)

check-reset: fill
	tests/reset_x/run_reset_x.sh $(NETLIST)

# Sign-off from a clean checkout: the command, then the own checks. Either failing fails the target.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8

# Both revisions: the base, then the next stepping's ECO on the base's final database. Each is
# judged by the command and by the own checks on its own layout; any failure fails the target,
# but the second revision is still built and judged after a failure of the first.
signoff: final
	@status=0; \
	signoff run signoff/fmc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	MAKE="$(MAKE)" flow/own_checks.sh || status=1; \
	if $(MAKE) --no-print-directory eco; then \
		signoff run signoff/fmc_eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
		MAKE="$(MAKE)" flow/own_checks.sh eco || status=1; \
	else \
		echo "next stepping: the ECO did not build, so it is not signed off"; \
		status=1; \
	fi; \
	exit $$status

# Next stepping: an ECO on the routed base, built in its own folder
# The base's own stages run first only where the base is this flow's build folder. A copy of a
# routed base (ECO_BASE=...) is taken as it stands.
ECO_BUILD ?= build/fmc_eco
ECO_BASE ?= $(BUILD)
ECO_ENV = env FMC_BUILD=$(ECO_BUILD) FMC_BASE=$(ECO_BASE)
ECO_AFTER := $(if $(filter $(BUILD),$(ECO_BASE)),fill)

# $(call eco_stage,NAME,INPUTS,COMMAND,OUTPUT): the stage macro with its stamp and log in ECO_BUILD
eco_stage = $(let BUILD,$(ECO_BUILD),$(call stage,$(1),$(2),$(3),$(4)))

.PHONY: eco-repair eco-route eco-tune eco-recheck eco-fill eco eco-signoff eco-check-clock-slew eco-check-clock-offset eco-check-cells \
	eco-check-scan eco-check-reset eco-handoff eco-check-handoff eco-images

eco-repair: $(ECO_AFTER)
	$(call eco_stage,eco,$(ECO_BASE)/final.odb eco/repair.tcl flow/lib/long_wires.tcl eco/open_nets.tcl eco/fmc_eco_func.sdc flow/fmc/fmc_func.sdc $(SETUP),$(ECO_ENV) $(OPENROAD) eco/repair.tcl,$(ECO_BUILD)/eco.odb)

eco-route: eco-repair
	$(call eco_stage,route,$(ECO_BUILD)/eco.odb eco/route.tcl eco/open_nets.tcl $(SETUP),$(ECO_ENV) $(OPENROAD) eco/route.tcl,$(ECO_BUILD)/route.odb)

# Threshold-voltage swap on the route: setup under 5 ps and transition over 97 ps, with SLVT twins
# that share outline and pins, so the wiring stays.
eco-tune: eco-route
	$(call eco_stage,tune,$(ECO_BUILD)/route.odb eco/tune.tcl eco/tune_apply.tcl eco/fmc_eco_func.sdc flow/fmc/fmc_func.sdc $(SETUP),$(ECO_ENV) $(OPENROAD) eco/tune.tcl && $(ECO_ENV) $(OPENROAD) eco/tune_apply.tcl,$(ECO_BUILD)/tune.odb)

eco-recheck: eco-tune
	$(call eco_stage,recheck,$(ECO_BUILD)/tune.odb flow/lib/recheck.tcl flow/lib/recheck.sh $(SETUP),$(ECO_ENV) RECHECK_IN=tune RECHECK_OUT=recheck flow/lib/recheck.sh,$(ECO_BUILD)/recheck.odb)

eco-fill: eco-recheck
	$(call eco_stage,fill,$(ECO_BUILD)/recheck.odb eco/fill.tcl eco/fmc_eco_func.sdc flow/fmc/fmc_func.sdc $(SETUP),$(ECO_ENV) $(OPENROAD) eco/fill.tcl,$(ECO_BUILD)/final.odb)

eco: eco-fill
	$(call eco_stage,final,$(ECO_BUILD)/final.def flow/split_def_wires.py,python3 flow/split_def_wires.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final_stream.def && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt --output $(ECO_BUILD)/fmc.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=fmc -rd in_def=$(ECO_BUILD)/final_stream.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(ECO_BUILD)/final.gds -rd tech_file=$(ECO_BUILD)/fmc.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,$(ECO_BUILD)/final.gds)

eco-signoff: eco
	@status=0; \
	signoff run signoff/fmc_eco.toml -D build=$(ECO_BUILD) -D base=$(ECO_BASE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	MAKE="$(MAKE)" flow/own_checks.sh eco || status=1; \
	exit $$status

# Hand-off views of the next stepping, from its final database and SDCs. Its scan chains are the
# base's, since the ECO adds no flop and keeps the chains' order.
ECO_HANDOFF = BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) FUNC_SDC=eco/fmc_eco_func.sdc SHIFT_SDC=eco/fmc_eco_shift.sdc HANDOFF_AFTER=

eco-handoff: eco
	cp $(ECO_BASE)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF)

eco-check-handoff: eco-handoff
	$(MAKE) --no-print-directory check-handoff $(ECO_HANDOFF)

# Picture of the next stepping's final layout, for the README
eco-images: eco
	$(ECO_ENV) $(OPENROAD) eco/image.tcl
	convert $(ECO_BUILD)/final.png -resize 480x -colors 64 doc/images/fmc_eco_routed.png

# The own checks on the next stepping's layout. The clock tree, the clock limit (80 ps) and every
# budget are the base's, so the clock checks read the base's SDC; the scan chains are the base's.
ECO_CHECK_ENV = env FMC_BUILD=$(ECO_BUILD)

eco-check-clock-slew: eco
	$(ECO_CHECK_ENV) $(OPENROAD) flow/check_clock_slew.tcl

eco-check-clock-offset: eco
	$(ECO_CHECK_ENV) $(OPENROAD) flow/check_clock_offset.tcl

eco-check-cells: eco
	$(ECO_CHECK_ENV) $(OPENROAD) flow/check_cells.tcl

eco-check-scan: eco
	tests/scan/run_scan_flush.sh $(ECO_BUILD)/final.v $(ECO_BASE)/scan_chains.txt

eco-check-reset: eco
	tests/reset_x/run_reset_x.sh $(ECO_BUILD)/final.v
