# ECO revisions: the frozen sources with the patches of eco/ applied, in a tree of their own

ECO_SRC := $(patsubst $(CURDIR)/%,%,$(abspath $(BUILD_DIR)/../eco/src))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS = $(shell find rtl tb tests model -type f -not -path '*/__pycache__/*' | LC_ALL=C sort)

.PHONY: eco-src eco-bench

# The tree is rebuilt whole, so a patch never meets an earlier copy.
eco-src: cases-big
	@mkdir -p $(dir $(ECO_SRC))
	@$(STAGE) $(ECO_SRC) $(ECO_INPUTS) design.json eco/eco_design.py $(ECO_PATCHES) -- "$(ECO_PATCHES)" -- \
	    sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	    tar -cf - --exclude=__pycache__ rtl tb tests model design.json | tar -xf - -C $(ECO_SRC) && \
	    for file in $(ECO_PATCHES); do \
	        echo "applying $$file"; \
	        patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$file || exit 1; \
	    done && \
	    $(PYTHON) eco/eco_design.py $(ECO_SRC)'

eco-bench: eco-src
	$(SIGNOFF) run signoff/dbf_eco.toml --only lock,design,bench --out build/signoff/eco-bench

# The revision's netlist, synthesized from the patched copy by the base's own script
ECO_BUILD := $(patsubst %/src,%/dbf,$(ECO_SRC))

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) synth BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_SRC)/design.json
