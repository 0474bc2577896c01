# Release 1.1, the in-order debug mode: sources patched from the locked release 1.0 sources
#
# The patches apply to a copy under build/in_order; the checkout is never touched. A patch that does not apply
# exactly (no fuzz, no offset into other lines, no reject) stops the build.

IN_ORDER_DIR := build/in_order
IN_ORDER_PATCHES := $(wildcard eco/in_order/rtl.patch eco/in_order/model.patch eco/in_order/tb.patch)

.PHONY: in-order-sources

# Copy rtl/, tb/ and model/ and apply each patch in turn
in-order-sources: $(IN_ORDER_DIR)/sources.stamp

$(IN_ORDER_DIR)/sources.stamp: $(IN_ORDER_PATCHES) $(wildcard rtl/*.sv tb/*.sv model/*.sv)
	rm -rf $(IN_ORDER_DIR)/src.new
	mkdir -p $(IN_ORDER_DIR)/src.new
	cp -r rtl tb model $(IN_ORDER_DIR)/src.new/
	for patch in $(IN_ORDER_PATCHES); do \
	  echo "in-order-sources: applying $$patch"; \
	  patch -d $(IN_ORDER_DIR)/src.new -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch || \
	    { echo "in-order-sources: FAIL, $$patch does not apply cleanly"; exit 1; }; \
	done
	! find $(IN_ORDER_DIR)/src.new -name '*.rej' -o -name '*.orig' | grep . || \
	  { echo "in-order-sources: FAIL, rejected hunks"; exit 1; }
	rm -rf $(IN_ORDER_DIR)/rtl $(IN_ORDER_DIR)/tb $(IN_ORDER_DIR)/model
	mv $(IN_ORDER_DIR)/src.new/rtl $(IN_ORDER_DIR)/src.new/tb $(IN_ORDER_DIR)/src.new/model $(IN_ORDER_DIR)/
	rm -rf $(IN_ORDER_DIR)/src.new
	touch $@

# Synthesis of the patched RTL, as release 1.0's, into its own folder
IN_ORDER_SOURCES = $(shell python3 -c "import json; print(' '.join(json.load(open('eco/in_order/design.json'))['files']))")
IN_ORDER_SYNTH_DIR := $(IN_ORDER_DIR)/synth
.PHONY: in-order-synth
in-order-synth: $(IN_ORDER_DIR)/sources.stamp
	$(MAKE) synth SOURCES="$(IN_ORDER_SOURCES)" SYNTH_DIR=$(IN_ORDER_SYNTH_DIR)

# Each new bench check must fail on a bad edit of the patched RTL, listed in tests/in_order/bad_inputs.txt
.PHONY: in-order-bench-selftest
in-order-bench-selftest: $(IN_ORDER_DIR)/sources.stamp
	SIMULATOR="$(BENCH_SIMULATE)" tests/in_order/bench_selftest.sh $(IN_ORDER_DIR)/bench_selftest $(IN_ORDER_DIR)
