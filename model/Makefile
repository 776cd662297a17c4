# ============================================================================
# Makefile  Rumur checks of the link and sequence table models
# ============================================================================

BUILD   ?= $(CURDIR)/../build/model
TIMEOUT ?= 300
THREADS ?= 2
MODELS  := link_lanes seq_pipeline seq_pipeline_queued

.PHONY: all tools mutants $(MODELS)

all: $(MODELS)

tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc)" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout not found" >&2; exit 1; }
	@mkdir -p $(BUILD)

# Second form of the sequence model: P and Q fail and a third copy's lookup
# walks the queued one
seq_pipeline_queued: SOURCE = $(BUILD)/seq_pipeline_queued.m
seq_pipeline_queued: $(BUILD)/seq_pipeline_queued.m

$(BUILD)/seq_pipeline_queued.m: seq_pipeline.m | tools
	sed 's/^  QUEUED   : 0;$$/  QUEUED   : 1;/' seq_pipeline.m > $@
	@if cmp -s seq_pipeline.m $@; then echo "seq_pipeline_queued: FAIL, edit did not apply" >&2; rm -f $@; exit 1; fi

# A run passes only on exit status 0 and a "No error found" line. An error,
# deadlock, liveness failure, uncovered cover or time-out fails the target.
$(MODELS): tools
	rumur --threads $(THREADS) --output $(BUILD)/$@.c $(or $(SOURCE),$@.m)
	cc -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@status=0; \
	timeout $(TIMEOUT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -v 'states explored\|liveness constraints' $(BUILD)/$@.log | tail -n 24; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, time-out after $(TIMEOUT) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$@: FAIL, verifier exit status $$status" >&2; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$@.log || { echo "$@: FAIL, no 'No error found' line" >&2; exit 1; }; \
	echo "$@: PASS"

# Each copy has one rule broken and must be caught.
MUTANTS := link_gap_accepted link_token_twice seq_no_forwarding seq_early_reissue \
           seq_own_restore_overtaken seq_queued_blind seq_register_overtaken

# bridge accepts a frame one ahead of the expected number
link_gap_accepted: MODEL = link_lanes
link_gap_accepted: EDIT  = s/^    if ahead = 0 then$$/    if ahead <= 1 then/

# reissue token returned on every return event
link_token_twice: MODEL = link_lanes
link_token_twice: EDIT  = s/^  if env\[e\].token then$$/  if env[e].token | e = REISSUE then/

# reads in flight ignore the write of an earlier access
seq_no_forwarding: MODEL = seq_pipeline
seq_no_forwarding: EDIT  = s/^        pipe\[s\].data := write_word;$$/        pipe[s].data := pipe[s].data;/

# failed slot closed, and its reissue started, with one restore still to send
seq_early_reissue: MODEL = seq_pipeline
seq_early_reissue: EDIT  = s/= C_UNDOING & checker\[c\].logged = 0 then$$/= C_UNDOING \& checker[c].logged <= 1 then/

# lookup sent past a restore of its own instrument that is still to be sent
seq_own_restore_overtaken: MODEL = seq_pipeline
seq_own_restore_overtaken: EDIT  = s/^  & !lookup_held(lookups\[0\].inst)$$/  \& true/

# lookup walks only the replayed copy, not the one queued behind it
seq_queued_blind: MODEL = seq_pipeline
seq_queued_blind: EDIT  = s/^  QUEUED   : 0;$$/  QUEUED   : 1;/; s/^    if checker\[c\].status = C_UNDOING \& own_has(c, i) then return true; endif;$$/    if checker[c].status = C_UNDOING \& own_has(c, i) \& c = undo_order[0] then return true; endif;/

# lookup eligible while the restore register holds its instrument
seq_register_overtaken: MODEL = seq_pipeline
seq_register_overtaken: EDIT  = s/^              & (isundefined(hold.inst) | hold.inst != fifo\[0\].inst);$$/              \& true;/

.PHONY: $(MUTANTS)
mutants: $(MUTANTS)

$(MUTANTS): tools
	@mkdir -p $(BUILD)/mutants
	sed '$(EDIT)' $(MODEL).m > $(BUILD)/mutants/$@.m
	@if cmp -s $(MODEL).m $(BUILD)/mutants/$@.m; then echo "$@: FAIL, edit did not apply" >&2; exit 1; fi
	rumur --quiet --threads $(THREADS) --output $(BUILD)/mutants/$@.c $(BUILD)/mutants/$@.m
	cc -O2 -mcx16 -o $(BUILD)/mutants/$@ $(BUILD)/mutants/$@.c -lpthread
	@status=0; \
	timeout $(TIMEOUT) $(BUILD)/mutants/$@ > $(BUILD)/mutants/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$@: FAIL, time-out" >&2; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(BUILD)/mutants/$@.log; then \
	  echo "$@: FAIL, broken rule not caught" >&2; exit 1; fi; \
	echo "$@: caught, $$(grep -A2 'error trace for' $(BUILD)/mutants/$@.log | tail -n 1 | sed 's/^[[:space:]]*//')"
