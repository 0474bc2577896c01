# 938 MHz grade release build

# Folder of the grade's final views, after the ECO stage, which the views and checks read
GRADE_FINAL_RESULTS ?= $(GRADE_ECO_RESULTS)
GRADE_VIEWS_DIR ?= $(CURDIR)/build/grade_938/views
GRADE_SIGNOFF_OUT ?= build/signoff/grade_938

.PHONY: grade-938 grade-938-views grade-938-liberty-check

# A clock-target miss passes the release target only where its one miss is the latency below the common point and
# signoff/pending lists it; any other miss fails it
GRADE_CLOCK_LOG = $(GRADE_938_CHECKS_DIR)/clock_targets/check.log
GRADE_CLOCK_MISS_PENDING = { grep -q '^grade_938_clock_latency_below_common ' signoff/pending && \
  test "$$(grep -c '^clock_targets: MISS' $(GRADE_CLOCK_LOG))" -eq 1 && \
  grep -q '^clock_targets: MISS latency below the common pin' $(GRADE_CLOCK_LOG) && \
  echo "grade-938: the clock-target miss is the pending latency below the common point"; }

# Hand-off views of the final grade database, from the grade's constraints and with SLVT in every corner's libraries
# The target hands its values to the release 1.0 views target, so it must run in a make of its own.
grade-938-views: VIEWS_DATABASE = $(GRADE_FINAL_RESULTS)/6_final.odb
grade-938-views: VIEWS_GDS = $(GRADE_FINAL_RESULTS)/6_final.gds
grade-938-views: VIEWS_DIR = $(GRADE_VIEWS_DIR)
grade-938-views: VIEWS_SDC_DIR = constraints/grade_938
grade-938-views: VIEWS_FLAVORS = $(GRADE_FLAVORS)
grade-938-views: views

# Each grade timing view against the final grade layout's own timing
grade-938-liberty-check: LIBERTY_CHECK_VIEWS = $(GRADE_VIEWS_DIR)
grade-938-liberty-check: LIBERTY_CHECK_DIR = build/grade_938/checks/liberty
grade-938-liberty-check: VIEWS_FLAVORS = $(GRADE_FLAVORS)
grade-938-liberty-check: liberty-check

# Release 2.0: the release 1.1 sources, release 1.0's final layout for the footprint check, the grade from synthesis to
# GDS with its ECO stage, then its views, checks and sign-off, with release 1.0's views for the abstract comparison
# Every step after the layout runs even when one before it fails, and the target fails at the end if any did.
grade-938:
	$(MAKE) in-order-sources
	test -f $(ECO_RESULTS)/6_final.def || $(MAKE) tech synth layout eco
	$(MAKE) grade-938-tech
	$(MAKE) grade-938-synth
	$(MAKE) grade-938-eco
	status=0; \
	$(MAKE) grade-938-views || status=1; \
	$(MAKE) grade-938-liberty-check || status=1; \
	$(MAKE) grade-938-checks || status=1; \
	$(MAKE) grade-938-clock-targets || $(GRADE_CLOCK_MISS_PENDING) || status=1; \
	$(MAKE) grade-938-spare-spacing || status=1; \
	test -f $(VIEWS_DIR)/$(VIEWS_NAME).lef || $(MAKE) views || status=1; \
	$(MAKE) grade-938-abstract || status=1; \
	signoff run signoff/heathfield_938.toml $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF_OUT) || status=1; \
	exit $$status
