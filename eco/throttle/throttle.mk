# Release 2.1, the dispatch throttle: sources patched from the release 1.1 sources
#
# The in-order patches apply first and the throttle patches after them, to a copy under build/throttle. A patch
# that does not apply exactly (no fuzz, no offset into other lines, no reject) stops the build.

THROTTLE_DIR := build/throttle
THROTTLE_PATCHES := $(wildcard eco/in_order/rtl.patch eco/in_order/model.patch eco/in_order/tb.patch \
  eco/throttle/rtl.patch eco/throttle/model.patch eco/throttle/tb.patch)

.PHONY: throttle-sources

# Copy rtl/, tb/ and model/ and apply each patch in turn
throttle-sources: $(THROTTLE_DIR)/sources.stamp

$(THROTTLE_DIR)/sources.stamp: $(THROTTLE_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(THROTTLE_DIR)/src.new
	mkdir -p $(THROTTLE_DIR)/src.new
	cp -r rtl tb model $(THROTTLE_DIR)/src.new/
	for patch in $(THROTTLE_PATCHES); do \
	  echo "throttle-sources: applying $$patch"; \
	  patch -d $(THROTTLE_DIR)/src.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || \
	    { echo "throttle-sources: FAIL, $$patch does not apply cleanly"; exit 1; }; \
	done
	! find $(THROTTLE_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep . || \
	  { echo "throttle-sources: FAIL, rejected hunks"; exit 1; }
	rm -rf $(THROTTLE_DIR)/rtl $(THROTTLE_DIR)/tb $(THROTTLE_DIR)/model
	mv $(THROTTLE_DIR)/src.new/rtl $(THROTTLE_DIR)/src.new/tb $(THROTTLE_DIR)/src.new/model $(THROTTLE_DIR)/
	rm -rf $(THROTTLE_DIR)/src.new
	touch $@

# Synthesis of the patched sources as the grade's, into its own folder, for the proofs of the edited netlist
THROTTLE_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/throttle/design.json'))['files']))")
THROTTLE_SYNTH_DIR := $(THROTTLE_DIR)/synth
.PHONY: throttle-synth
throttle-synth: $(THROTTLE_DIR)/sources.stamp
	test -f $(GRADE_TECH_DIR)/dont_use.txt || $(MAKE) --no-print-directory grade-938-tech
	$(MAKE) --no-print-directory synth SOURCES="$(THROTTLE_SOURCES)" SYNTH_DIR=$(THROTTLE_SYNTH_DIR) TECH_DIR=$(GRADE_TECH_DIR) \
	  TECH_SDC=$(GRADE_SDC) SS_FLAVORS="$(GRADE_FLAVORS)" \
	  HEATHFIELD_SYNTH_SDC=$(GRADE_SDC) HEATHFIELD_SYNTH_FLAVORS="$(GRADE_FLAVORS)" \
	  HEATHFIELD_SYNTH_DONT_USE="$(GRADE_SYNTH_DONT_USE)"
