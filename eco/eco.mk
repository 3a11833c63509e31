# Late-change revision: a patched copy of the sources and its bench sign-off

ECO_SRC ?= build/eco/src
ECO_PATCH := eco/late_change.patch
ECO_SIGNOFF_OUT ?= build/signoff/eco_bench
THREADS ?= 4

ECO_COPIED := design.json doc/spec.rst doc/units.rst $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py)) \
              $(sort $(shell find tests/cases -type f))

.PHONY: eco-src eco-bench
eco-src: $(ECO_SRC)/design.json

.FORCE:

# Content stamp of the base files and the patch, rewritten only when they change
$(ECO_SRC).hash: .FORCE
	@mkdir -p $(@D)
	@{ echo $(ECO_COPIED); cat $(ECO_COPIED) $(ECO_PATCH) eco/relocate_design.py; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the late-change copy changed"; fi

# The copy is built beside the old one and swapped in whole, so that a failed patch leaves no half-made copy
$(ECO_SRC)/design.json: $(ECO_SRC).hash
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp --parents $(ECO_COPIED) $(ECO_SRC).new/
	patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC).new < $(ECO_PATCH)
	rm -rf $(ECO_SRC)
	mv $(ECO_SRC).new $(ECO_SRC)
	python3 eco/relocate_design.py $(ECO_SRC) || { rm -rf $(ECO_SRC); exit 1; }

# Lock, design and bench checks of the copy
eco-bench: eco-src
	signoff run signoff/oropesa_isp_eco.toml -D eco_src=$(ECO_SRC) --only lock,design,bench -j $(THREADS) \
	  --out $(ECO_SIGNOFF_OUT)

# The bench's noref run with seeds 1 to 24 on both revisions, with the strip buffer's band release as it is (every
# run must pass) and without its handshake term (every run must fail with a wrong IR beat)
.PHONY: slot-release-seeds
slot-release-seeds: eco-src
	JOBS=$(THREADS) bash tests/slot_release/run.sh 1 24
