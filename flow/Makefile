# BRC physical flow, run from the project root: make -f flow/Makefile place

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
BAND_LINES ?= 32
THREADS ?= 6

SYNTH_ODB = $(FLOW_DIR)/results/ihp-sg13g2/brc_chip/base/1_synth.odb
OPENROAD = FLOW_DIR=$(FLOW_DIR) SYNTH_ODB=$(SYNTH_ODB) openroad -threads $(THREADS) -exit
COMMON = flow/scripts/load.tcl constraints/brc_func.sdc

# Stop a stage whose log names an object that the constraints do not find
UNMATCHED = ! grep -E 'STA-0(349|351|354|361|363|366)'

.PHONY: synth floorplan macros scan pdn place detail check early clean

synth: $(SYNTH_ODB)
floorplan: $(FLOW_DIR)/2_floorplan.odb
macros: $(FLOW_DIR)/3_macros.odb
scan: $(FLOW_DIR)/4_scan.odb
pdn: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/6_place.odb
detail: $(FLOW_DIR)/7_detail.odb

# synthesis
$(SYNTH_ODB): flow/config.mk constraints/brc_func.sdc $(wildcard rtl/*.sv)
	mkdir -p $(FLOW_DIR)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	  NUM_CORES=$(THREADS) BAND_LINES=$(BAND_LINES) synth 2>&1 | tee $(FLOW_DIR)/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_ODB) flow/scripts/floorplan.tcl $(COMMON)
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log
	$(UNMATCHED) $(FLOW_DIR)/2_floorplan.log

$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_floorplan.odb flow/scripts/macros.tcl $(COMMON)
	$(OPENROAD) flow/scripts/macros.tcl 2>&1 | tee $(FLOW_DIR)/3_macros.log

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_macros.odb flow/scripts/scan_replace.tcl $(COMMON)
	$(OPENROAD) flow/scripts/scan_replace.tcl 2>&1 | tee $(FLOW_DIR)/4_scan.log

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/4_scan.odb flow/scripts/pdn.tcl $(COMMON)
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/5_pdn.log

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/5_pdn.odb flow/scripts/global_place.tcl $(COMMON)
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_DIR)/6_place.log

$(FLOW_DIR)/7_detail.odb: $(FLOW_DIR)/6_place.odb flow/scripts/detail_place.tcl $(COMMON)
	$(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/7_detail.log
	$(UNMATCHED) $(FLOW_DIR)/7_detail.log

# floorplan and scan targets
check: $(FLOW_DIR)/7_detail.odb
	FLOW_DIR=$(FLOW_DIR) openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# constraints on the placed design
early: $(FLOW_DIR)/7_detail.odb
	signoff run signoff/brc_chip.toml --early $(FLOW_DIR)/7_detail.odb --out build/signoff/early

clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.log $(FLOW_DIR)/reports
