HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../..)
OUT ?= $(ROOT)/build/model/murphi
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

tpr_protocol_FLAGS := --deadlock-detection stuck
tpr_pick_loop_FLAGS := --deadlock-detection stuttering
tpr_wb_reload_FLAGS := --deadlock-detection stuttering

.PHONY: all check protocol pick-loop wb-reload mutants clean
.SECONDARY:

all: check

check: protocol pick-loop wb-reload

protocol: $(OUT)/tpr_protocol.pass

pick-loop: $(OUT)/tpr_pick_loop.pass

wb-reload: $(OUT)/tpr_wb_reload.pass

$(OUT):
	mkdir -p $@

$(OUT)/%.c: $(HERE)/%.m | $(OUT)
	$(RUMUR) --threads $(THREADS) $($*_FLAGS) --output $@ $<

$(OUT)/%.verifier: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a run cut at the limit, an error, a deadlock or a missing summary all fail
$(OUT)/%.pass: $(OUT)/%.verifier
	rm -f $@
	timeout $(LIMIT) $< > $(OUT)/$*.log 2>&1 \
	  || { tail -n 30 $(OUT)/$*.log; echo "$*: error, deadlock or cut at $(LIMIT) s"; exit 1; }
	grep -q "No error found" $(OUT)/$*.log
	grep -A2 "State Space Explored" $(OUT)/$*.log | tail -n 1 | sed 's/^[[:space:]]*/$*: /' > $@
	cat $@

# each known-bad variant must be rejected with its own message; one thread keeps
# the search order, and so the first error found, the same from run to run
define mutant
	sed 's/^  $(2): .*;/  $(2): $(3);/' $(HERE)/$(1).m > $(OUT)/$(1)-$(2).m
	grep -q '^  $(2): $(3);' $(OUT)/$(1)-$(2).m
	$(RUMUR) --threads 1 $($(1)_FLAGS) --output $(OUT)/$(1)-$(2).c $(OUT)/$(1)-$(2).m
	$(CC) -O2 -mcx16 -o $(OUT)/$(1)-$(2) $(OUT)/$(1)-$(2).c -lpthread
	! timeout $(LIMIT) $(OUT)/$(1)-$(2) > $(OUT)/$(1)-$(2).log 2>&1
	grep -q '$(4)' $(OUT)/$(1)-$(2).log
	@echo "$(1) with $(2) = $(3) rejected: $(4)"
endef

mutants: | $(OUT)
	$(call mutant,tpr_protocol,REUSE_ACROSS_BATCHES,true,invariant "credit conserved" failed)
	$(call mutant,tpr_protocol,PICK_IGNORES_ORDER_ROOM,true,order table overrun)
	$(call mutant,tpr_protocol,RESET_BLOCK_ONLY,true,invariant "credit conserved" failed)
	$(call mutant,tpr_protocol,INIT_CREDIT,2,deadlock)
	$(call mutant,tpr_pick_loop,ELIGIBILITY_FROM_C6,true,credit below zero)
	$(call mutant,tpr_pick_loop,STAGING_SLACK,2,staging overrun)
	$(call mutant,tpr_pick_loop,ORDER_MARGIN,1,order table overrun)
	$(call mutant,tpr_pick_loop,PROBE_TABLE_FULL,true,invariant "order table never fills" failed)
	$(call mutant,tpr_wb_reload,RELOAD,false,invariant "drained loop has zero scaled load" failed)
	$(call mutant,tpr_wb_reload,RESCALE_WAITING,false,scaled load below zero)
	$(call mutant,tpr_wb_reload,RELOAD_AFTER_DONE,false,invariant "drained loop has zero scaled load" failed)
	$(call mutant,tpr_wb_reload,ZERO_WEIGHT_MASKED,false,batch given to a cluster at weight zero)

clean:
	rm -rf $(OUT)
