MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_RUN = BUILD=$(MODEL_BUILD) sh $(MODEL_DIR)/run.sh

LINK_MODEL = $(MODEL_DIR)/llr_link.m
CYCLE_MODEL = $(MODEL_DIR)/llr_replay_cycle.m

.PHONY: model model-link model-cycle model-mutants

model: model-link model-cycle model-mutants

# message model, one configuration per run to stay inside five minutes
model-link:
	$(MODEL_RUN) $(LINK_MODEL) link_steady pass MAXDROPS=0 MAXRESETS=0
	$(MODEL_RUN) $(LINK_MODEL) link_drop pass MAXRESETS=0
	$(MODEL_RUN) $(LINK_MODEL) link_reset pass MAXDROPS=0
	$(MODEL_RUN) $(LINK_MODEL) link_drop_reset pass
	$(MODEL_RUN) $(LINK_MODEL) link_both_ways pass NPKT1=2 MAXDROPS=0 MAXRESETS=0 -safety
	$(MODEL_RUN) $(LINK_MODEL) link_wire2_drop pass NPKT=1 QMAX=2 MAXRESETS=0 -safety
	$(MODEL_RUN) $(LINK_MODEL) link_wire2_reset pass NPKT=1 QMAX=2 MAXDROPS=0 -safety

# cycle model, and the bound shown tight at 10 cycles
model-cycle:
	$(MODEL_RUN) $(CYCLE_MODEL) cycle pass
	$(MODEL_RUN) $(CYCLE_MODEL) cycle_bound10 pass BOUND=10
	$(MODEL_RUN) $(CYCLE_MODEL) cycle_bound9 "first replayed word later than the bound" BOUND=9

# each invariant seen to fail once on a deliberately wrong rule
model-mutants:
	$(MODEL_RUN) $(LINK_MODEL) mutant_fc_seq "receiver VL buffer overflow" BROKEN_FC=1 MAXDROPS=0 MAXRESETS=0 -safety
	$(MODEL_RUN) $(LINK_MODEL) mutant_deferred "table entry freed before its packet was delivered" BROKEN_KEPT=1 -safety
	$(MODEL_RUN) $(LINK_MODEL) mutant_latest "table entry freed before its packet was delivered" BROKEN_KEPT=2 MAXDROPS=0 -safety
	$(MODEL_RUN) $(LINK_MODEL) mutant_quiet "table entry freed before its packet was delivered" QUIET_REENABLE=0 MAXDROPS=0
	$(MODEL_RUN) $(LINK_MODEL) mutant_reack "every packet settles" BROKEN_REACK=1 MAXDROPS=0 MAXRESETS=0
	$(MODEL_RUN) $(CYCLE_MODEL) mutant_hit "replay read returned a stale word" BROKEN_HIT=1
	$(MODEL_RUN) $(CYCLE_MODEL) mutant_order "replay read waits past its bank group slot" BROKEN_ORDER=1
	$(MODEL_RUN) $(CYCLE_MODEL) mutant_merge "replay ended with a NAKed packet not resent" BROKEN_MERGE=1
