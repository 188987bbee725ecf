# ============================================================================
# murphi.mk  --  protocol and pipeline models, outside CI
# ============================================================================
MURPHI_RUN := formal/murphi/run.sh
MURPHI_DIR := formal/murphi

# ---------------------------------------------------------------- runs
MURPHI_RUNS := murphi-seam-corner murphi-seam-chain \
               murphi-seam-no-edge-list murphi-seam-late-down murphi-seam-raised-return \
               murphi-seam-loss murphi-seam-loss-no-blackout \
               murphi-engine murphi-engine-no-forward murphi-engine-write-forward \
               murphi-engine-early-mark \
               murphi-ring murphi-ring-wrap murphi-ring-origin murphi-ring-region-close murphi-ring-relabel-matched \
               murphi-ring-full-drop murphi-ring-row-drop murphi-ring-free-push \
               murphi-ring-no-forward \
               murphi-ring3 murphi-ring3-lanes murphi-ring3-group murphi-ring3-finish murphi-ring3-retry \
               murphi-ring3-held-row murphi-ring3-issue-wait murphi-ring3-two-cycle \
               murphi-ring3-close-direct

# ---------------------------------------------------------------- seam protocol
murphi-seam-corner:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-corner pass

murphi-seam-chain:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-chain pass \
	    HITS_A=4 HITS_B=1 EPOCH_TICK=7 LINK_LOSS=0

murphi-seam-no-edge-list:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-no-edge-list "record beside a dropped hit" \
	    HITS_A=4 HITS_B=1 EPOCH_TICK=7 LINK_LOSS=0 VARIANT=1

murphi-seam-late-down:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-late-down "not flagged" VARIANT=2 LINK_BACK=0

murphi-seam-raised-return:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-raised-return "split" VARIANT=3

# One message lost to a full engine queue, reported by a BLACKOUT.
murphi-seam-loss:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-loss pass \
	    HITS_A=2 HITS_B=1 HITS=3 CHARGE_MAX=6 LINK_LOSS=0 LOSSES=1

murphi-seam-loss-no-blackout:
	@$(MURPHI_RUN) $(MURPHI_DIR)/seam.m seam-loss-no-blackout "beside a dropped hit" \
	    HITS_A=2 HITS_B=1 HITS=3 CHARGE_MAX=6 LINK_LOSS=0 LOSSES=1 VARIANT=4

# ---------------------------------------------------------------- engine pipeline
murphi-engine:
	@$(MURPHI_RUN) $(MURPHI_DIR)/engine.m engine pass

murphi-engine-no-forward:
	@$(MURPHI_RUN) $(MURPHI_DIR)/engine.m engine-no-forward "stale read" VARIANT=2

murphi-engine-write-forward:
	@$(MURPHI_RUN) $(MURPHI_DIR)/engine.m engine-write-forward "stale read" VARIANT=1

murphi-engine-early-mark:
	@$(MURPHI_RUN) $(MURPHI_DIR)/engine.m engine-early-mark "behind the watermark" VARIANT=3

# ---------------------------------------------------------------- ring-store engine
murphi-ring:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring pass

murphi-ring-wrap:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-wrap pass STORE=3

murphi-ring-origin:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-origin pass VARIANT=7

murphi-ring-region-close:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-region-close "close of a row that is not open" \
	    HITS=5 STORE=3 VARIANT=1

murphi-ring-relabel-matched:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-relabel-matched "every live entry names an open row" \
	    HITS=4 ROWS=2 VARIANT=2

murphi-ring-full-drop:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-full-drop "hit dropped while the store holds an expired entry" \
	    HITS=4 ROWS=2 STORE=3 VARIANT=3

murphi-ring-row-drop:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-row-drop "hit dropped for a row while a row is held" \
	    HITS=4 ROWS=2 STORE=3 VARIANT=6

murphi-ring-free-push:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-free-push "two rows pushed into the free FIFO" \
	    HITS=5 STORE=3 VARIANT=4

murphi-ring-no-forward:
	@$(MURPHI_RUN) $(MURPHI_DIR)/ring.m ring-no-forward "stale read" HITS=4 ROWS=2 STORE=3 VARIANT=5

# ---------------------------------------------------------------- four-lane ring engine
# A finished run starts again, so stuttering detection finds a pipeline that
# only repeats its state.
RING3_RUN := MURPHI_DEADLOCK=stuttering $(MURPHI_RUN) $(MURPHI_DIR)/ring3.m

murphi-ring3:
	@$(RING3_RUN) ring3 pass HITS=5 ROWS=2 STORE=3 BANKS=1 HELD_CHECK=0 FINISH=0

murphi-ring3-lanes:
	@$(RING3_RUN) ring3-lanes pass HITS=5 ROWS=3 STORE=4 BANKS=2 HELD_CHECK=0 FINISH=0

murphi-ring3-group:
	@$(RING3_RUN) ring3-group pass HITS=5 ROWS=2 STORE=3 BANKS=3 HELD_CHECK=0 FINISH=0

murphi-ring3-finish:
	@$(RING3_RUN) ring3-finish pass HITS=4 ROWS=2 STORE=3 BANKS=1 HELD_CHECK=0

murphi-ring3-retry:
	@$(RING3_RUN) ring3-retry pass HITS=4 ROWS=2 STORE=3 BANKS=1 VARIANT=3

murphi-ring3-held-row:
	@$(RING3_RUN) ring3-held-row "hit dropped for a row while a row is held" \
	    HITS=3 ROWS=2 STORE=3 BANKS=1

murphi-ring3-issue-wait:
	@$(RING3_RUN) ring3-issue-wait "deadlock" HITS=3 ROWS=2 STORE=3 BANKS=1 VARIANT=4 FINISH=0

murphi-ring3-two-cycle:
	@$(RING3_RUN) ring3-two-cycle "stale read" HITS=3 ROWS=2 STORE=3 BANKS=1 HELD_CHECK=0 VARIANT=1

murphi-ring3-close-direct:
	@$(RING3_RUN) ring3-close-direct "stale read" HITS=3 ROWS=2 STORE=3 BANKS=1 HELD_CHECK=0 VARIANT=2

# ---------------------------------------------------------------- all
.PHONY: model $(MURPHI_RUNS)

model:
	@failed=0; \
	for run in $(MURPHI_RUNS); do \
	    $(MAKE) --no-print-directory $$run || failed=1; \
	done; \
	exit $$failed
