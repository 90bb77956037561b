# Murphi models of the slot protocol and the station scoreboard, run by hand and never in CI

MODEL_DIR := build/model
MODEL_NAMES := rsf_slots rsf_scoreboard
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_DIR)/%.c)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run every model even when one fails, then fail if any reported an error, a deadlock or a time-out.
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  if timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$name > $$log 2>&1; then result=pass; else result=FAIL; status=1; fi; \
	  echo "model $$name: $$result in $$(( $$(date +%s) - start )) s"; \
	  grep -E 'error\(s\) found|No error found|states, .* rules fired' $$log | sed 's/^[[:space:]]*/  /'; \
	  if [ $$result = FAIL ]; then grep -E -m 3 'failed|deadlock|not hit|assertion' $$log | sed 's/^[[:space:]]*/  /'; fi; \
	done; \
	exit $$status
