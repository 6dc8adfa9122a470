# BRC physical flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SHELLFLAGS := -o pipefail -c

FLOW_DIR ?= build/flow
BAND_LINES ?= 24
THREADS ?= 8

SYNTH_ODB = $(FLOW_DIR)/results/ihp-sg13g2/brc_chip/base/1_synth.odb
OPENROAD = FLOW_DIR=$(FLOW_DIR) SYNTH_ODB=$(SYNTH_ODB) openroad -threads $(THREADS) -exit
EARLY = flow/scripts/load.tcl constraints/brc_func.sdc
COMMON = $(EARLY) flow/scripts/layer_rc.tcl
HOLD_INPUTS = flow/scripts/check_hold.tcl flow/scripts/corner.tcl constraints/brc_shift.sdc constraints/brc_bist.sdc

# Each stage reruns when the content of its inputs changes, not their dates, so
# a fresh checkout over a kept build folder reruns only what changed. A stage's
# sum file is rewritten only when the checksums of its inputs differ.
SUMS = $(FLOW_DIR)/sums
INPUTS_synth = flow/config.mk constraints/brc_func.sdc $(sort $(wildcard rtl/*.sv))
INPUTS_floorplan = flow/scripts/floorplan.tcl $(EARLY)
INPUTS_macros = flow/scripts/macros.tcl $(EARLY)
INPUTS_scan = flow/scripts/scan_replace.tcl $(EARLY)
INPUTS_pdn = flow/scripts/pdn.tcl $(EARLY)
INPUTS_place = flow/scripts/global_place.tcl flow/scripts/spares.tcl $(COMMON)
INPUTS_detail = flow/scripts/detail_place.tcl $(COMMON)
INPUTS_cts = flow/scripts/clock_tree.tcl flow/scripts/clock_arrival.tcl flow/scripts/clock_regions.tcl $(COMMON)
INPUTS_repair = flow/scripts/repair.tcl $(COMMON)
INPUTS_shift = flow/scripts/repair_shift.tcl $(HOLD_INPUTS) $(COMMON)
INPUTS_groute = flow/scripts/global_route.tcl $(COMMON)
INPUTS_antenna = flow/scripts/antenna_route.tcl $(HOLD_INPUTS) $(COMMON)
INPUTS_decap = flow/scripts/decap.tcl scripts/check_decap.tcl $(COMMON)
INPUTS_droute = flow/scripts/detail_route.tcl $(COMMON)
INPUTS_eco = flow/scripts/eco.tcl flow/scripts/eco_common.tcl $(HOLD_INPUTS) $(COMMON)
INPUTS_eco_electrical = flow/scripts/eco_electrical.tcl flow/scripts/eco_common.tcl $(COMMON)
INPUTS_fill = flow/scripts/fill.tcl flow/scripts/write_final.tcl flow/scripts/metal_fill.tcl flow/scripts/fill_rules.json flow/scripts/port_timing.tcl scripts/check_spares.tcl scripts/check_decap.tcl $(HOLD_INPUTS) $(COMMON)
INPUTS_gds = flow/scripts/gds_fill.py flow/config.mk
INPUTS_views = flow/scripts/views.tcl flow/scripts/corner.tcl constraints/brc_func.sdc constraints/brc_shift.sdc constraints/brc_bist.sdc

.PHONY: FORCE
FORCE:
$(SUMS)/%.sum: FORCE
	@mkdir -p $(SUMS)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# End a repair stage with a hold check in every mode at both corners, on
# placement estimates or on the extracted routes ($(2) is then the SPEF stem)
HOLD_CHECK = for mode in func shift bist; do for corner in slow fast; do echo $$mode $$corner; done; done | \
  xargs -P 6 -n 2 sh -c 'CHECK_ODB=$(1) CHECK_MODE=$$0 CORNER=$$1 $(if $(2),CHECK_SPEF=$(2)_$$(test $$1 = slow && echo max || echo min).spef) \
  openroad -exit flow/scripts/check_hold.tcl > $(basename $(1))_hold_$$0_$$1.log 2>&1; status=$$?; grep -E "^(hold|FAIL)" $(basename $(1))_hold_$$0_$$1.log; exit $$status'

# Stop a stage whose log names an object that the constraints do not find
UNMATCHED = ! grep -E 'STA-0(349|351|354|361|363|366)'

.PHONY: synth floorplan macros scan pdn place detail cts repair groute decap droute eco final views check early clean \
  stream-gds revision-views

synth: $(SYNTH_ODB)
floorplan: $(FLOW_DIR)/2_floorplan.odb
macros: $(FLOW_DIR)/3_macros.odb
scan: $(FLOW_DIR)/4_scan.odb
pdn: $(FLOW_DIR)/5_pdn.odb
place: $(FLOW_DIR)/6_place.odb
detail: $(FLOW_DIR)/7_detail.odb
cts: $(FLOW_DIR)/8_cts.odb
repair: $(FLOW_DIR)/9_repair.odb
groute: $(FLOW_DIR)/11_groute.odb
decap: $(FLOW_DIR)/12_decap.odb
droute: $(FLOW_DIR)/13_droute.odb
eco: $(FLOW_DIR)/13_eco.odb
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_hold.txt $(FLOW_DIR)/final.gds

# synthesis
$(SYNTH_ODB): $(SUMS)/synth.sum
	mkdir -p $(FLOW_DIR)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	  NUM_CORES=$(THREADS) BAND_LINES=$(BAND_LINES) synth 2>&1 | tee $(FLOW_DIR)/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(SYNTH_ODB) $(SUMS)/floorplan.sum
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/2_floorplan.log
	$(UNMATCHED) $(FLOW_DIR)/2_floorplan.log

$(FLOW_DIR)/3_macros.odb: $(FLOW_DIR)/2_floorplan.odb $(SUMS)/macros.sum
	$(OPENROAD) flow/scripts/macros.tcl 2>&1 | tee $(FLOW_DIR)/3_macros.log

$(FLOW_DIR)/4_scan.odb: $(FLOW_DIR)/3_macros.odb $(SUMS)/scan.sum
	$(OPENROAD) flow/scripts/scan_replace.tcl 2>&1 | tee $(FLOW_DIR)/4_scan.log

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/4_scan.odb $(SUMS)/pdn.sum
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(FLOW_DIR)/5_pdn.log

$(FLOW_DIR)/6_place.odb: $(FLOW_DIR)/5_pdn.odb $(SUMS)/place.sum
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(FLOW_DIR)/6_place.log

$(FLOW_DIR)/7_detail.odb: $(FLOW_DIR)/6_place.odb $(SUMS)/detail.sum
	$(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(FLOW_DIR)/7_detail.log
	$(UNMATCHED) $(FLOW_DIR)/7_detail.log

$(FLOW_DIR)/8_cts.odb: $(FLOW_DIR)/7_detail.odb $(SUMS)/cts.sum
	$(OPENROAD) flow/scripts/clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/8_cts.log
	$(UNMATCHED) $(FLOW_DIR)/8_cts.log

$(FLOW_DIR)/9_repair_func.odb: $(FLOW_DIR)/8_cts.odb $(SUMS)/repair.sum
	$(OPENROAD) flow/scripts/repair.tcl 2>&1 | tee $(FLOW_DIR)/9_repair.log

$(FLOW_DIR)/9_repair.odb: $(FLOW_DIR)/9_repair_func.odb $(SUMS)/shift.sum
	$(OPENROAD) flow/scripts/repair_shift.tcl 2>&1 | tee $(FLOW_DIR)/9_repair_shift.log
	$(call HOLD_CHECK,$@) || { rm -f $@; exit 1; }

$(FLOW_DIR)/11_grepair.odb: $(FLOW_DIR)/9_repair.odb $(SUMS)/groute.sum
	$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(FLOW_DIR)/11_grepair.log

$(FLOW_DIR)/11_groute.odb: $(FLOW_DIR)/11_grepair.odb $(SUMS)/antenna.sum
	$(OPENROAD) flow/scripts/antenna_route.tcl 2>&1 | tee $(FLOW_DIR)/11_groute.log
	$(call HOLD_CHECK,$@) || { rm -f $@; exit 1; }

$(FLOW_DIR)/12_decap.odb: $(FLOW_DIR)/11_groute.odb $(SUMS)/decap.sum
	$(OPENROAD) flow/scripts/decap.tcl 2>&1 | tee $(FLOW_DIR)/12_decap.log
	CHECK_ODB=$@ openroad -exit scripts/check_decap.tcl 2>&1 | tee -a $(FLOW_DIR)/12_decap.log

$(FLOW_DIR)/13_droute.odb: $(FLOW_DIR)/12_decap.odb $(SUMS)/droute.sum
	$(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(FLOW_DIR)/13_droute.log

# timing ECO on the routes: func twice, each on a fresh extraction of its input
$(FLOW_DIR)/13_eco_func.odb: $(FLOW_DIR)/13_droute.odb $(SUMS)/eco.sum
	ECO_MODE=func ECO_INPUT=$< ECO_EXTRACT=1 $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/13_eco_func.log
	ECO_MODE=func ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_func.log

$(FLOW_DIR)/13_eco_func2.odb: $(FLOW_DIR)/13_eco_func.odb
	ECO_MODE=func ECO_PASS=2 ECO_INPUT=$< ECO_EXTRACT=1 $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/13_eco_func2.log
	ECO_MODE=func ECO_PASS=2 ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_func2.log

# electrical ECO: each slew and capacitance miss of a fresh extraction read
# with a 15% capacitance margin, repaired by hand (a buffer on the free sites
# nearest an SRAM output, a stronger driver elsewhere, a buffer that splits a
# slow clock net); then the tie cells whose loads lie in one 20 um square are
# shared, up to 8 loads a tie
$(FLOW_DIR)/13_eco_electrical.odb: $(FLOW_DIR)/13_eco_func2.odb $(SUMS)/eco_electrical.sum
	ECO_INPUT=$< ECO_EXTRACT=1 $(OPENROAD) flow/scripts/eco_electrical.tcl 2>&1 | tee $(FLOW_DIR)/13_eco_electrical.log
	ECO_INPUT=$< ECO_LIST_SHIFT=1 $(OPENROAD) flow/scripts/eco_electrical.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_electrical.log
	ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/eco_electrical.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_electrical.log

# hold in shift last, on the clock nets that the electrical ECO split
# With the electrical ECO last, the development build after run 17 split five
# clock leaves after the hold repair and ended 0.296 ns short of hold on scan
# paths into the later leaves.
# The electrical ECO again, on its own routes
# The first pass's legalization and routes can lengthen a net that it did not
# touch: in run 21 the transposer's opening register drove 0.185 pF at slow
# before the pass and 0.328 pF after it, and sign-off read 336.5 fF against
# 300. A second pass lists and repairs the pins over their limits on the
# first pass's routes.
$(FLOW_DIR)/13_eco_electrical2.odb: $(FLOW_DIR)/13_eco_electrical.odb $(SUMS)/eco_electrical.sum
	ECO_STEM=13_eco_electrical2 ECO_INPUT=$< ECO_EXTRACT=1 $(OPENROAD) flow/scripts/eco_electrical.tcl 2>&1 | tee $(FLOW_DIR)/13_eco_electrical2.log
	ECO_STEM=13_eco_electrical2 ECO_INPUT=$< ECO_LIST_SHIFT=1 $(OPENROAD) flow/scripts/eco_electrical.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_electrical2.log
	ECO_STEM=13_eco_electrical2 ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/eco_electrical.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_electrical2.log

$(FLOW_DIR)/13_eco.odb: $(FLOW_DIR)/13_eco_electrical2.odb $(SUMS)/eco.sum
	ECO_MODE=shift ECO_INPUT=$< ECO_EXTRACT=1 $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(FLOW_DIR)/13_eco_shift.log
	ECO_MODE=shift ECO_INPUT=$< ECO_OUTPUT=$@ $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee -a $(FLOW_DIR)/13_eco_shift.log

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/13_eco.odb $(SUMS)/fill.sum
	$(OPENROAD) flow/scripts/fill.tcl 2>&1 | tee $(FLOW_DIR)/14_fill.log
	CHECK_ODB=$@ openroad -exit scripts/check_spares.tcl 2>&1 | tee -a $(FLOW_DIR)/14_fill.log
	CHECK_ODB=$@ openroad -exit scripts/check_decap.tcl 2>&1 | tee -a $(FLOW_DIR)/14_fill.log
	for corner in slow fast; do \
	  CORNER=$$corner FLOW_DIR=$(FLOW_DIR) openroad -exit flow/scripts/port_timing.tcl > $(FLOW_DIR)/reports/14_ports_$$corner.rpt 2>&1; \
	done

# hold in every mode on the final extraction; the database stays for diagnosis
$(FLOW_DIR)/final_hold.txt: $(FLOW_DIR)/final.odb
	$(call HOLD_CHECK,$<,$(FLOW_DIR)/final) > $@.new 2>&1; status=$$?; cat $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

# layout: stream the filled database with the kit's cell layouts, then add the
# seal ring and the Activ and GatPoly fill. The kit's seal ring script lays its
# width along y, so the die's sizes go to it crossed.
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/brc_chip/base
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz

define stream_gds
	cp $(FLOW_DIR)/final.def $(RESULTS)/6_final.def
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	  BAND_LINES=$(BAND_LINES) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged 2>&1 | tee $(FLOW_DIR)/15_gds.log
	read width height < $(FLOW_DIR)/die.txt; \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(FLOW_DIR)/sealed.gds \
	  -rd width=$$height -rd height=$$width 2>&1 | tee -a $(FLOW_DIR)/15_gds.log; \
	$(KLAYOUT_KIT) -r flow/scripts/gds_fill.py -rd input=$(FLOW_DIR)/sealed.gds -rd output=$(FLOW_DIR)/final.gds \
	  -rd width=$$width -rd height=$$height 2>&1 | tee -a $(FLOW_DIR)/15_gds.log
endef

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(SUMS)/gds.sum
	$(stream_gds)

# stream another final database, such as a metal change's, with no rebuild
stream-gds:
	$(stream_gds)

# hand-off views: a timing model at each corner, the abstract, netlist, SDC,
# SPEF and GDS
views: $(FLOW_DIR)/views/brc_chip.lef

define write_views
	for view in $(1); do \
	  CORNER=$${view%:*} MODE=$${view#*:} FLOW_DIR=$(FLOW_DIR) openroad -threads $(THREADS) -exit flow/scripts/views.tcl || exit 1; \
	done 2>&1 | tee $(FLOW_DIR)/16_views.log
endef

$(FLOW_DIR)/views/brc_chip.lef: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(SUMS)/views.sum
	$(call write_views,slow:func fast:func typ:func typ:shift typ:bist typ:scan)

# views of another final database, such as a metal change's, with no rebuild
# A metal revision has no placement stage of its own, so its views leave out
# the scan-inserted netlist.
revision-views:
	$(call write_views,slow:func fast:func typ:func typ:shift typ:bist)

# floorplan and scan targets
check: $(FLOW_DIR)/7_detail.odb
	FLOW_DIR=$(FLOW_DIR) openroad -exit scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# constraints on the placed design
early: $(FLOW_DIR)/7_detail.odb
	signoff run signoff/brc_chip.toml --early $(FLOW_DIR)/7_detail.odb --out build/signoff/early

clean:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.log $(FLOW_DIR)/reports $(FLOW_DIR)/final.* $(FLOW_DIR)/sealed.gds $(FLOW_DIR)/die.txt
