# murphi models of the ordering protocol and the list-table pipeline, run outside ci

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_CFLAGS := -std=c11 -O2 -mcx16
MURPHI_THREADS := 4

# run name, model, constant to clear (or none), expected result (pass, or the failing property).
# an expected failure runs on one thread, so that its trace is the shortest and repeatable
MURPHI_RUNS := \
  ordering:ordering:none:pass \
  pipeline:pipeline:none:pass \
  pipeline_no_bypass:pipeline:BYPASS_GRANTED_OUTSTANDING:strong_write_issued_with_an_earlier_write_of_its_list_outstanding \
  pipeline_count_at_e2:pipeline:EPOCH_COUNT_AT_E1:work_remains_but_nothing_can_move

.PHONY: model

model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v $(MURPHI_CC) >/dev/null 2>&1 || { echo "model: C compiler $(MURPHI_CC) not found" >&2; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@failed=0; \
	printf '%-22s %-10s %10s %8s  %s\n' run expected states seconds result; \
	for spec in $(MURPHI_RUNS); do \
	  run=$${spec%%:*}; rest=$${spec#*:}; \
	  source=$${rest%%:*}; rest=$${rest#*:}; \
	  constant=$${rest%%:*}; expected=$${rest#*:}; \
	  copy=$(MURPHI_BUILD)/$$run.m; \
	  if [ "$$constant" = none ]; then \
	    cp $(MURPHI_DIR)/$$source.m $$copy; \
	  else \
	    sed "s/^\(  $$constant: \)true;/\1false;/" $(MURPHI_DIR)/$$source.m > $$copy; \
	    grep -q "^  $$constant: false;" $$copy || { echo "model: $$constant not found in $$source.m" >&2; exit 1; }; \
	  fi; \
	  threads=$(MURPHI_THREADS); [ "$$expected" = pass ] || threads=1; \
	  $(RUMUR) --quiet --threads $$threads --output $(MURPHI_BUILD)/$$run.c $$copy || exit 1; \
	  $(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$$run $(MURPHI_BUILD)/$$run.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  ./$(MURPHI_BUILD)/$$run > $(MURPHI_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MURPHI_BUILD)/$$run.log | tail -n 1); \
	  message=$$(echo "$$expected" | tr _ ' '); \
	  if [ "$$expected" = pass ]; then \
	    if [ $$status -eq 0 ]; then result=passed; else result="FAILED, see $(MURPHI_BUILD)/$$run.log"; failed=1; fi; \
	  elif [ $$status -ne 0 ] && grep -q "$$message" $(MURPHI_BUILD)/$$run.log; then \
	    result="counterexample found as expected"; \
	  else \
	    result="expected counterexample not found, see $(MURPHI_BUILD)/$$run.log"; failed=1; \
	  fi; \
	  printf '%-22s %-10s %10s %8s  %s\n' $$run $$( [ "$$expected" = pass ] && echo pass || echo fail ) "$$states" $$seconds "$$result"; \
	done; \
	exit $$failed
