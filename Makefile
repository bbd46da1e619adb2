# FMC build: synthesis, floorplan, power grid and placement
#
# Each stage runs again only when the content of one of its inputs has changed: a stamp file
# beside its database holds the hash of those inputs from its last good run.

THREADS ?= 4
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

.PHONY: synth floorplan pdn place check check-floorplan early ci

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
	signoff run signoff/fmc.toml --only lock,design,bench,mutants --out build/signoff/fmc.ci -j $(THREADS)
