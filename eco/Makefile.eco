# Release 1.4 metal ECO: patched copies and their bench

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_CONFIG := signoff/brc_chip_eco.toml
ECO_JOBS ?= 4

# threads of the metal revision's build and sign-off, beside the base's sign-off
ECO_THREADS ?= 7

# The reference model holds no registers, so the change needs no model patch.
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-source eco-bench

# Copy the frozen sources and patch the copies
# Fuzz 0 turns a hunk that no longer matches exactly into a reject, and any
# reject makes patch exit non-zero.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch_file in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch_file"; \
	  patch -d $(ECO_SOURCE) -p1 --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file || exit 1; \
	done
	python3 eco/design_json.py $(ECO_SOURCE) $(ECO_SOURCE)/design.json

# Bench on the patched RTL, every run of the base and the new one
eco-bench: eco-source
	signoff run $(ECO_CONFIG) -D eco_source=$(ECO_SOURCE) -j $(ECO_JOBS) --only lock,design,bench --out $(ECO_BUILD)/signoff/bench

# Metal change on the rebuilt base layout
ECO_FLOW := $(ECO_BUILD)/flow
ECO_REVISION := 0x02

.PHONY: eco-base eco-synth eco-layout

# Stop where the rebuilt base differs from the released base
eco-base: final
	mkdir -p $(ECO_FLOW)
	scripts/fingerprint.sh --compare $(FINGERPRINT) build/flow/final.odb build/flow/final.gds $(ECO_FLOW)/base_fingerprint.txt

# Synthesize the patched RTL again, for equivalence with the changed netlist
eco-synth: eco-source
	mkdir -p $(ECO_FLOW)
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_FLOW) \
	  NUM_CORES=$(ECO_THREADS) BAND_LINES=$(BAND_LINES) \
	  VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*_pkg.sv | tr '\n' ' ')$$(ls $(CURDIR)/$(ECO_SOURCE)/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')" \
	  synth 2>&1 | tee $(ECO_FLOW)/1_synth.log

# Prove the gate-level change against the patched register file's functions
.PHONY: eco-proof
eco-proof:
	eco/band_irq_check.sh eco/band_irq.tcl

# Take the spares nearest the register file, wire the change, route it and stream it
eco-layout: eco-base eco-proof
	CHECK_ODB=build/flow/final.odb ECO_SELECTION=$(ECO_FLOW)/selection.tcl \
	  openroad -exit scripts/eco_fit.tcl 2>&1 | tee $(ECO_FLOW)/eco_fit.log
	FLOW_DIR=build/flow ECO_DIR=$(ECO_FLOW) ECO_REVISION=$(ECO_REVISION) ECO_SELECTION=$(ECO_FLOW)/selection.tcl \
	  openroad -threads $(ECO_THREADS) -exit flow/scripts/metal_eco.tcl 2>&1 | tee $(ECO_FLOW)/metal_eco.log
	mkdir -p $(ECO_FLOW)/results/ihp-sg13g2/brc_chip/base $(ECO_FLOW)/logs/ihp-sg13g2/brc_chip/base
	$(MAKE) -f flow/Makefile FLOW_DIR=$(ECO_FLOW) BAND_LINES=$(BAND_LINES) stream-gds

# Sign off the metal revision: the sign-off command on its configuration and
# the project's own checks on its layout
.PHONY: eco-signoff eco-views eco-release

eco-signoff: eco-layout eco-synth
	status=0; \
	signoff run $(ECO_CONFIG) -D eco_source=$(ECO_SOURCE) -j $(ECO_THREADS) --record --out build/signoff/brc_chip_eco || status=1; \
	LAYOUT=revision SPARE_REVISION=$(ECO_REVISION) FLOW_DIR=$(ECO_FLOW) SIGNOFF_OUT=build/signoff/brc_chip_eco \
	  CHECK_LOGS=build/signoff/checks_eco FINGERPRINT=$(FINGERPRINT) THREADS=$(ECO_THREADS) scripts/signoff_checks.sh || status=1; \
	exit $$status

# Hand-off views of the metal revision
eco-views: eco-layout
	$(MAKE) -f flow/Makefile FLOW_DIR=$(ECO_FLOW) BAND_LINES=$(BAND_LINES) THREADS=$(ECO_THREADS) revision-views

eco-release: eco-views eco-signoff

# Hand-off page of both revisions, from the views that make signoff wrote
.PHONY: eco-handoff
eco-handoff:
	HANDOFF_RUN="$(RUN_NAME)" scripts/handoff.sh base:build/flow revision:$(ECO_FLOW)

# Draw the used spares and the new wires of the metal change for the docs
# A crash while reading the database ends openroad without a FAIL line, so one is added.
.PHONY: eco-picture

eco-picture:
	mkdir -p build/picture
	CHECK_ODB=$(ECO_FLOW)/final.odb PICTURE_DUMP=build/picture/eco_dump.txt openroad -threads 1 -exit scripts/eco_picture.tcl || \
	  { status=$$?; echo "FAIL eco_picture: openroad ended with status $$status"; exit 1; }
	PICTURE_DUMP=build/picture/eco_dump.txt PICTURE_OUTPUT=doc/eco_spares.png "$$PYTHON_EXE" scripts/eco_picture.py
