SHELL := /bin/bash
export TMPDIR := /tmp

CONFIG := signoff/kochab_pwc.toml
PLACED := build/flow/results/asap7/kochab_pwc/base/3_place.odb
GLOBAL_PLACED := build/flow/results/asap7/kochab_pwc/base/3_3_place_gp.odb

.PHONY: all ci ci-function ci-flow ci-placed ci-scan check-lock bench mutants x-after-reset early signoff model clean

all: place

include mk/*.mk

check-lock:
	signoff lock

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

x-after-reset:
	sh tests/x_after_reset.sh

early: place
	signoff run $(CONFIG) --early $(PLACED)

# the whole sign-off from a clean checkout: the flow to GDS with the eco stage and its mend round, then the views, sign-off
# and the project's own checks, each run whatever failed before it; only sign-off's PASS signs off
SIGNOFF_STEPS := views views-check check-kit check-floorplan check-final test-check-final scan-shift x-after-reset
SIGNOFF_ARGS :=
signoff_failed := build/signoff_failed

# the failures are listed in a file, not a shell variable, so that make -n runs the recursive line alone
signoff: finish mend
	mkdir -p build
	rm -f $(signoff_failed)
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) $$step SCAN_SHIFT_ODB=$(abspath $(VIEWS_ODB)) || echo $$step >> $(signoff_failed); \
	done
	judged=$$(sed -n 's/^final *= *"\(.*\)"/\1/p' $(CONFIG)).odb; \
	  [ "$$(realpath -m $$judged)" = "$$(realpath -m $(VIEWS_ODB))" ] || \
	  { echo "signoff: $(CONFIG) judges $$judged, but the views come from $(VIEWS_ODB)"; echo files >> $(signoff_failed); }
	set -o pipefail; signoff run $(CONFIG) $(SIGNOFF_ARGS) | tee build/signoff_run.log || echo signoff-run >> $(signoff_failed)
	tail -n 1 build/signoff_run.log | grep -q '^SIGNOFF PASS' || echo signoff-verdict >> $(signoff_failed)
	! test -s $(signoff_failed) || { echo "signoff: failed: $$(tr '\n' ' ' < $(signoff_failed))"; exit 1; }
	echo "signoff: passed"

# what every landing runs; coverage from RTL freeze on
# ten jobs, not one a core, because the flow's synthesis and floorplan run beside it
ci-function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 10 --out build/signoff/ci

# chains are stitched after global placement, so its database is the first that can shift
ci-scan: global-place
	$(MAKE) scan-shift test-scan-shift SCAN_SHIFT_ODB=$(abspath $(GLOBAL_PLACED))

# the scan shift and its broken copy run beside resizing and detailed placement; the floorplan check and
# early wait for legal rows, because global placement leaves cells off them, in the keep-outs, where early
# judges no tap distance; the kit check comes last, so that it also reads the netlists the scan shift wrote
ci-flow: global-place
	$(MAKE) -j 5 -O --no-print-directory ci-placed
	$(MAKE) check-kit test-check-kit

ci-placed: check-floorplan test-check-floorplan ci-scan early test-eco-mend

# the flow and the function checks share nothing, so they run side by side
ci: check-lock
	mkdir -p build
	( $(MAKE) ci-flow; flow=$$?; echo "ci-flow: $$SECONDS s"; exit $$flow ) > build/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) ci-function x-after-reset; function=$$?; echo "ci-function: $$SECONDS s"; \
	wait $$flow; flow=$$?; cat build/ci-flow.log; \
	echo "ci: function $$function, flow $$flow"; test $$function -eq 0 -a $$flow -eq 0

clean:
	rm -rf build/*
