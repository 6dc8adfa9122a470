# Band rotation codec

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BAND_LINES ?= 24
THREADS ?= 8
SIGNOFF_CONFIG := signoff/brc_chip.toml
FLOW := $(MAKE) -f flow/Makefile BAND_LINES=$(BAND_LINES) THREADS=$(THREADS)

.PHONY: ci model-test cases unit bench coverage mutants xcheck synth place check-floorplan early final views pinout \
  check-crossings check-pinout frozen-start handoff picture spares-picture clock-picture clock-inventory signoff base-signoff clean \
  fingerprint check-fingerprint

# checks run on every landing
ci: model-test unit bench coverage xcheck eco-proof place check-floorplan check-crossings early

# reference model
model-test:
	python3 -m pytest -q tests/model

cases:
	python3 tests/gen_cases.py --band-lines $(BAND_LINES)

# unit benches
unit:
	$(MAKE) -f tests/unit/Makefile.infra infra-unit
	$(MAKE) -f tests/unit/Makefile.top top-unit
	$(MAKE) -f tests/unit/Makefile.bandbuf all
	for lines in 24 32 48; do $(MAKE) -f tests/unit/Makefile.decoder run BAND_LINES=$$lines || exit 1; done
	$(MAKE) -f tests/unit/Makefile.encoder all

# top-level bench through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# release 1.4 ECO: patched copies and their bench (eco-source, eco-bench)
include eco/Makefile.eco

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# four-state check of the control outputs
xcheck:
	$(MAKE) -f tests/xcheck/Makefile.xcheck xcheck

# physical flow through detailed placement
synth:
	$(FLOW) synth

place:
	$(FLOW) detail

check-floorplan:
	$(FLOW) check

# Gray pointer bounds in the functional constraints, on the placed design
check-crossings: place
	FLOW_DIR=build/flow openroad -threads 1 -exit scripts/check_crossings.tcl

early:
	$(FLOW) early

# layout to the filled, sealed GDS, and the hand-off views
final:
	$(FLOW) final

views:
	$(FLOW) views

# pinout page and hand-off list from the final database
# RUN_NAME names the run in the pinout and hand-off pages
RUN_NAME ?= run 22, the base with the table-write repair and the electrical ECO's second pass, and its metal revision
pinout:
	CHECK_ODB=build/flow/final.odb PINOUT_RUN="$(RUN_NAME)" openroad -exit scripts/pinout.tcl

check-pinout:
	scripts/check_pinout.sh build/flow/final.odb

# start file of the frozen check, from the floorplan stage
FROZEN_ODB ?= build/flow/2_floorplan.odb
FROZEN_DEF ?= signoff/frozen/brc_chip_release_1_0.def
frozen-start:
	mkdir -p $(dir $(FROZEN_DEF))
	FROZEN_ODB=$(FROZEN_ODB) FROZEN_DEF=$(FROZEN_DEF) openroad -exit scripts/frozen_start.tcl

# layout picture for the README from the final database
picture:
	mkdir -p build/picture
	CHECK_ODB=build/flow/final.odb PICTURE_DUMP=build/picture/dump.txt openroad -exit scripts/layout_picture.tcl
	PICTURE_DUMP=build/picture/dump.txt PICTURE_OUTPUT=doc/layout.png "$$PYTHON_EXE" scripts/layout_picture.py

# spare groups and revision tie cells for the docs from the final database
# A crash while reading the database ends openroad without a FAIL line, so one is added.
spares-picture:
	mkdir -p build/picture
	CHECK_ODB=build/flow/final.odb PICTURE_DUMP=build/picture/spares_dump.txt openroad -exit scripts/spares_picture.tcl || \
	  { status=$$?; echo "FAIL spares_picture: openroad ended with status $$status"; exit 1; }
	PICTURE_DUMP=build/picture/spares_dump.txt PICTURE_OUTPUT=doc/spares.png "$$PYTHON_EXE" scripts/spares_picture.py

# clock tree picture from the final database
clock-picture:
	mkdir -p build/picture
	CHECK_ODB=build/flow/final.odb PICTURE_DUMP=build/picture/clock_dump.txt openroad -exit scripts/clock_picture.tcl
	PICTURE_DUMP=build/picture/clock_dump.txt PICTURE_OUTPUT=doc/clock_tree.png "$$PYTHON_EXE" scripts/clock_picture.py

# clock tree levels, cells and wire of the final database
# A crash while reading the database ends openroad without a FAIL line, so one
# is added on any failure.
clock-inventory:
	CHECK_ODB=build/flow/final.odb openroad -exit scripts/clock_inventory.tcl || \
	  { status=$$?; echo "FAIL clock_inventory: openroad ended with status $$status"; exit 1; }

# base fingerprint of the final layout, and its comparison with the released one
FINGERPRINT ?= signoff/fingerprint/brc_chip_base.txt
fingerprint:
	scripts/fingerprint.sh build/flow/final.odb build/flow/final.gds build/fingerprint/base.txt

check-fingerprint:
	scripts/fingerprint.sh --compare $(FINGERPRINT) build/flow/final.odb build/flow/final.gds

handoff: views
	HANDOFF_RUN="$(RUN_NAME)" scripts/handoff.sh base:build/flow

# whole sign-off run on the base's final layout, then the project's own checks
# The sign-off command exits 0 when every miss is listed in signoff/pending, and
# the own checks fail here on any miss.
BASE_JOBS ?= 8
base-signoff:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(BASE_JOBS) --record --out build/signoff/brc_chip || status=1; \
	THREADS=$(BASE_JOBS) scripts/signoff_checks.sh || status=1; \
	exit $$status

# both revisions from a clean checkout: the base's sign-off runs beside the
# metal revision's build and sign-off, which share the cores between them
# Output is grouped by target, so each run's lines stay together in the log.
signoff: final views
	$(MAKE) -j2 --output-sync=target base-signoff eco-release

clean:
	rm -rf build/*
