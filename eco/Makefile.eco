# Release 1.4 metal ECO: patched copies and their bench

ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_CONFIG := signoff/brc_chip_eco.toml
ECO_JOBS ?= 4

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
