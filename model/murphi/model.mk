# ----------------------------------------------------------------------
# model.mk
# Protocol model checking of the slot lifecycle and the map
# ----------------------------------------------------------------------

MODEL_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_LIMIT   ?= 300

export MODEL_THREADS MODEL_LIMIT

# ----------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------

# Each run gives its model, the expected result and the constants it sets.
# A run that must pass says pass; a known-bad variant names the error that
# it must stop on.
MODEL_LIFECYCLE := MAP_CACHE=false READS=1 BREQ_DEPTH=2
MODEL_MAPCACHE  := SHAPES=1 DROPS=false
MODEL_ALLOCATOR := FREELIST=true WB_DEPTH=1

MODEL_RUNS ?= lifecycle mapcache pipeline counts allocator \
              bad-r1 bad-r2 bad-r3 bad-other bad-short bad-r4 bad-r7 bad-order bad-lookup \
              bad-abort bad-victim bad-drop bad-retry bad-miss bad-dirty bad-spare \
              queue queue-full bad-entry bad-search bad-evict bad-park bad-take \
              bad-reread bad-copy bad-refill

model_lifecycle  := cpk_messages      pass $(MODEL_LIFECYCLE)
model_mapcache   := cpk_messages      pass $(MODEL_MAPCACHE)
model_pipeline   := cpk_bank_pipeline pass
model_counts     := cpk_bank_pipeline pass MAX_LIVE=2 SLOTS=2 CR_DEPTH=2
model_allocator  := cpk_bank_pipeline pass $(MODEL_ALLOCATOR)
model_bad-r1     := cpk_messages      "free slot still held"                 $(MODEL_LIFECYCLE) MUTANT=9
model_bad-r2     := cpk_messages      "body slot not held by exactly one"    $(MODEL_LIFECYCLE) MUTANT=2
model_bad-r3     := cpk_messages      "a read keeps its version"             $(MODEL_LIFECYCLE) MUTANT=8
model_bad-other  := cpk_messages      "a read keeps its version"             $(MODEL_LIFECYCLE) MUTANT=11
model_bad-short  := cpk_messages      "a read keeps its version"             $(MODEL_LIFECYCLE) MUTANT=12
model_bad-r4     := cpk_messages      "map holds the newest committed"       $(MODEL_MAPCACHE) MUTANT=5
model_bad-r7     := cpk_messages      "read finds its body slot"             $(MODEL_LIFECYCLE) MUTANT=7
model_bad-order  := cpk_messages      "out of acceptance order"              $(MODEL_LIFECYCLE) MUTANT=1
model_bad-lookup := cpk_messages      "read looked up while a newer version" $(MODEL_LIFECYCLE) MUTANT=4
model_bad-abort  := cpk_messages      "free slot still held"                 $(MODEL_LIFECYCLE) MUTANT=3
model_bad-victim := cpk_messages      "map holds the newest committed"       $(MODEL_MAPCACHE) MUTANT=6
model_bad-drop   := cpk_messages      "a closed tail slot with no live tail" $(MODEL_LIFECYCLE) MUTANT=10
model_bad-retry  := cpk_bank_pipeline "live count seen by the bank"          MUTANT=1
model_bad-miss   := cpk_bank_pipeline "live count seen by the bank"          MUTANT=2
model_bad-dirty  := cpk_bank_pipeline "live count seen by the bank"          MAX_LIVE=2 SLOTS=2 CR_DEPTH=2 MUTANT=3
model_bad-spare  := cpk_bank_pipeline "every slot in exactly one place"      $(MODEL_ALLOCATOR) MUTANT=4

model_queue       := cpk_map_queue pass
model_queue-full  := cpk_map_queue pass ENTRIES=1
model_bad-entry   := cpk_map_queue "two queue entries hold one page"            MUTANT=1
model_bad-search  := cpk_map_queue "a page is held in at most one place"        MUTANT=2
model_bad-evict   := cpk_map_queue "map holds the newest committed"             MUTANT=3
model_bad-park    := cpk_map_queue "map holds the newest committed"             MUTANT=4
model_bad-take    := cpk_map_queue "write-back response for an entry not in"    MUTANT=5
model_bad-reread  := cpk_map_queue "read looked up a version that is not the"   MUTANT=6
model_bad-copy    := cpk_map_queue "read that the map does not hold"            MUTANT=7
model_bad-refill  := cpk_map_queue "fill response for an entry that is not"     MUTANT=8

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: model

# Every configuration runs even after a failure, and the target fails at the end
model:
	@status=0; \
	$(foreach run,$(MODEL_RUNS),sh $(MODEL_DIR)/check.sh $(run) $(MODEL_DIR)/$(word 1,$(model_$(run))).m $(MODEL_BUILD) $(wordlist 2,99,$(model_$(run))) || status=1;) \
	exit $$status
