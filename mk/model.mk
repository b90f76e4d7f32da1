# Murphi models of the ordering and replay protocol (outside CI)

MODEL_DIR := build/model
MODELS := lsu_messages lsu_bank
MODEL_THREADS ?= 2

.PHONY: model
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))

# A stuck state other than the finished one is a deadlock.
$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	$< > $@.tmp; status=$$?; mv $@.tmp $@; tail -n 20 $@; exit $$status
