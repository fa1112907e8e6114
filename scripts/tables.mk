# Timing tables for the hand-off

TIMING_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/full
TIMING_RUN    ?=
TIMING_TABLES := python3 $(PROJECT_ROOT)/scripts/timing_tables.py
TIMING_BROKEN := $(PROJECT_ROOT)/build/timing_tables_fails

.PHONY: timing-tables timing-tables-fails

# Tables of the sign-off run, written into the documents
timing-tables:
	$(TIMING_TABLES) --signoff $(TIMING_SIGNOFF) --run "$(TIMING_RUN)" --out $(PROJECT_ROOT)/doc/timing.rst

# Tables of broken copies of the run: one corner's sta.tsv missing, a row of
# an unknown kind, and a sta.tsv cut short. The copies link to the run's
# files and replace only the file that they break.
timing-tables-fails:
	rm -rf $(TIMING_BROKEN)
	mkdir -p $(TIMING_BROKEN)/missing $(TIMING_BROKEN)/unknown $(TIMING_BROKEN)/truncated
	for name in missing unknown truncated; do cp -rs $(abspath $(TIMING_SIGNOFF))/timing $(TIMING_BROKEN)/$$name/ || exit 1; done
	rm $(TIMING_BROKEN)/missing/timing/shift/TT/sta.tsv
	rm $(TIMING_BROKEN)/unknown/timing/func/TT/sta.tsv
	{ head -n 1 $(TIMING_SIGNOFF)/timing/func/TT/sta.tsv; printf 'probe\tfunc\tTT\n'; \
	  tail -n +2 $(TIMING_SIGNOFF)/timing/func/TT/sta.tsv; } > $(TIMING_BROKEN)/unknown/timing/func/TT/sta.tsv
	rm $(TIMING_BROKEN)/truncated/timing/shift/FF/sta.tsv
	head -n 1000 $(TIMING_SIGNOFF)/timing/shift/FF/sta.tsv > $(TIMING_BROKEN)/truncated/timing/shift/FF/sta.tsv
	@status=0; \
	for case in "missing|missing file .*/shift/TT/sta.tsv" "unknown|func/TT/sta.tsv:2: unknown row kind 'probe'" \
		"truncated|shift/FF/sta.tsv: no end row"; do \
		name=$${case%%|*}; expected=$${case#*|}; log=$(TIMING_BROKEN)/$$name/timing_tables.log; \
		echo "timing-tables-fails: $$name copy"; \
		if $(TIMING_TABLES) --signoff $(TIMING_BROKEN)/$$name --run "broken copy" \
			--out $(TIMING_BROKEN)/$$name/timing.rst > $$log 2>&1; then \
			echo "timing-tables-fails: the $$name copy passed"; status=1; \
		elif ! grep -q "FAIL .*$$expected" $$log; then \
			echo "timing-tables-fails: the $$name copy did not fail with: $$expected"; cat $$log; status=1; \
		else \
			grep "FAIL" $$log; \
		fi; \
	done; \
	exit $$status
