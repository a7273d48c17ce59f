BUILD := ../build/model
THREADS := 4
LIMIT := 300

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

# the message model proves progress with its liveness property; the pipeline
# model drains instead, and a draining state that does not change is a deadlock
messages_DEADLOCK := stuck
pipeline_DEADLOCK := stuttering

VARIANT_NAMES :=

.PHONY: all messages pipeline variants clean

all: messages pipeline variants

messages: $(BUILD)/dsb_messages.pass
pipeline: $(BUILD)/dsb_pipeline.pass

$(BUILD):
	mkdir -p $@

# the fixed design: the run must finish in time and find nothing
$(BUILD)/dsb_%.pass: dsb_%.m Makefile | $(BUILD)
	$(RUMUR) --threads $(THREADS) --pack-state off --deadlock-detection $($*_DEADLOCK) --output $(BUILD)/dsb_$*.c $<
	$(CC) $(CFLAGS) -o $(BUILD)/dsb_$* $(BUILD)/dsb_$*.c -lpthread
	rm -f $@
	timeout $(LIMIT) $(BUILD)/dsb_$* > $(BUILD)/dsb_$*.log; \
	  status=$$?; \
	  tail -n 4 $(BUILD)/dsb_$*.log; \
	  if [ $$status -eq 124 ]; then echo "dsb_$*: time-out after $(LIMIT) s"; exit 1; fi; \
	  [ $$status -eq 0 ] && grep -q "No error found" $(BUILD)/dsb_$*.log
	touch $@

# a rejected variant: one thread gives the shortest counterexample, and the run
# passes only if that counterexample is the expected one
define variant_rule
VARIANT_NAMES += $(1)
.PHONY: $(1)
$(1): $(BUILD)/$(1).cex

$(BUILD)/$(1).cex: dsb_$(2).m Makefile | $(BUILD)
	sed $(foreach o,$(3),-e 's/^  $(firstword $(subst =, ,$(o))): [^;]*;/  $(firstword $(subst =, ,$(o))): $(lastword $(subst =, ,$(o)));/') $$< > $(BUILD)/$(1).m
	$(RUMUR) --threads 1 --pack-state off --deadlock-detection $($(2)_DEADLOCK) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	rm -f $$@
	timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log; \
	  status=$$$$?; \
	  tail -n 4 $(BUILD)/$(1).log; \
	  if [ $$$$status -eq 124 ]; then echo "$(1): time-out after $(LIMIT) s"; exit 1; fi; \
	  [ $$$$status -eq 1 ] && grep -qF "$(4)" $(BUILD)/$(1).log
	touch $$@
endef

# name, model, constant overrides, text the counterexample must report
$(eval $(call variant_rule,merge_youngest,messages,MERGE_OLDEST=false CLUSTERS=1,snoop answered without the latest data))
$(eval $(call variant_rule,no_fencing,messages,FENCING=false,reply cut by a disable is taken by a reused tracker))
$(eval $(call variant_rule,second_reply_ahead,messages,SECOND_REPLY_TAIL=false CLUSTERS=1,snoop answered without the latest data))
$(eval $(call variant_rule,disable_with_writeback,messages,DISABLE_WITH_WRITEBACK=true,snoop answered without the latest data))
$(eval $(call variant_rule,level_links,pipeline,PENDING_LINKS=false TRACKERS=2 WB_ENTRIES=1,deadlock))
$(eval $(call variant_rule,reuse_when_freeing,pipeline,NO_REUSE_WHEN_FREEING=false TRACKERS=2 WB_ENTRIES=1,deadlock))
$(eval $(call variant_rule,merge_into_ready,pipeline,MERGE_NOT_READY_ONLY=false TRACKERS=2 WB_ENTRIES=1,lookup merged into the entry the scheduler picked))
$(eval $(call variant_rule,mask_clear_at_write,pipeline,MASK_CLEAR_AT_LOAD=false TRACKERS=2 WB_ENTRIES=1,snoop answered without the latest data))

variants: $(VARIANT_NAMES)

clean:
	rm -rf $(BUILD)
