BUILD ?= ../build/model
THREADS ?= 2
LIMIT ?= 300
export BUILD THREADS LIMIT

RUN := sh run_model.sh
PROTOCOL := erat_protocol.m
PIPELINE := erat_pipeline.m

DATA := invariant "no valid entry holds a translation removed by an applied invalidation" failed
UNIQUE := invariant "no page installed twice in one set" failed
OWNER := invariant "a miss ID is used by one miss at a time" failed
LIVE_MISS := invariant "one live miss per page" failed
ORDER := no superseded translation is installed after its invalidation
CAUSE := a fill is dropped only for an invalidation that covers it
STARVE := liveness property "fills install under unrelated invalidations" violated
DRAIN := liveness property "every miss ID, the fill, the sweep and the queue drain" violated
SWEEP_ORDER := no result loaded after a sweep's accepting edge hits an entry the sweep removes
PAGE_ORDER := a lookup sampled at or after an invalidation's applying edge never hits an entry it clears
RESULT_ORDER := no result loaded after an invalidation's applying edge hits an entry it clears
CLEAR := an invalidation leaves no valid way in the sets it covers
STALE_FILL := a fill whose miss an invalidation covered never sets a valid bit
BOUND := the sweep is done within SETS + 8 + 2F edges of its acceptance
REPLY := invariant "every configuration read gets exactly one reply" failed
NUMBER := a reply carries the register number of the oldest read
REPLY_FIRST := a reply is sent ahead of the misses waiting when its read was accepted
MISS_ORDER := misses are sent in allocation order
ANSWER := liveness property "every configuration read is answered" violated

# walk_miss and walk_fill alone, so that a stuck channel stops every step
CHANNELS := WITH_CONFIGURATION_READS '!WITH_RESETS' '!WITH_PAGE_INVALIDATIONS' '!WITH_SEGMENT_INVALIDATIONS' '!WITH_PARITY_ERRORS'

.PHONY: model model-faults

model:
	$(RUN) protocol $(PROTOCOL) pass
	$(RUN) protocol-liveness $(PROTOCOL) pass LIVENESS_RUN
	$(RUN) protocol-configuration $(PROTOCOL) pass $(CHANNELS)
	$(RUN) protocol-configuration-resets $(PROTOCOL) pass WITH_CONFIGURATION_READS '!WITH_SEGMENT_INVALIDATIONS'
	$(RUN) protocol-liveness-configuration $(PROTOCOL) pass LIVENESS_RUN WITH_CONFIGURATION_READS
	$(RUN) pipeline-page $(PIPELINE) pass '!WITH_SEGMENT_INVALIDATIONS'
	$(RUN) pipeline-segment $(PIPELINE) pass '!WITH_PAGE_INVALIDATIONS'

# each run must stop on the named property
model-faults:
	$(RUN) protocol-parity-erring-ways-only $(PROTOCOL) '$(UNIQUE)' SPEC_PARITY_ERRING_WAYS_ONLY
	$(RUN) protocol-unique-as-written $(PROTOCOL) '$(UNIQUE)' SPEC_UNIQUE_AS_WRITTEN
	$(RUN) protocol-reset-as-written $(PROTOCOL) '$(DATA)' SPEC_RESET_AS_WRITTEN
	$(RUN) protocol-large-page-one-set $(PROTOCOL) '$(DATA)' FAULT_LARGE_PAGE_ONE_SET
	$(RUN) protocol-fabric-reset-no-inval-all $(PROTOCOL) '$(DATA)' FAULT_FABRIC_RESET_NO_INVAL_ALL
	$(RUN) protocol-sweep-fill-not-dropped $(PROTOCOL) '$(UNIQUE)' FAULT_SWEEP_FILL_NOT_DROPPED
	$(RUN) protocol-walker-keeps-walks $(PROTOCOL) '$(OWNER)' FAULT_WALKER_KEEPS_WALKS
	$(RUN) protocol-no-join $(PROTOCOL) '$(LIVE_MISS)' FAULT_NO_JOIN
	$(RUN) protocol-stale-check-at-accept $(PROTOCOL) '$(ORDER)' FAULT_STALE_CHECK_AT_ACCEPT
	$(RUN) protocol-stale-all $(PROTOCOL) '$(CAUSE)' FAULT_STALE_ALL
	$(RUN) protocol-reset-waits-for-queue $(PROTOCOL) 'deadlock' FAULT_RESET_WAITS_FOR_QUEUE
	$(RUN) protocol-liveness-stale-all $(PROTOCOL) '$(STARVE)' LIVENESS_RUN FAULT_STALE_ALL '!CHECK_DROP_CAUSE'
	$(RUN) protocol-liveness-fault-keeps-id $(PROTOCOL) '$(DRAIN)' LIVENESS_RUN FAULT_FAULT_KEEPS_ID
	$(RUN) protocol-fill-waits-for-reply $(PROTOCOL) 'deadlock' $(CHANNELS) SPEC_FILL_WAITS_FOR_REPLY
	$(RUN) protocol-liveness-fill-waits-for-reply $(PROTOCOL) '$(ANSWER)' LIVENESS_RUN WITH_CONFIGURATION_READS SPEC_FILL_WAITS_FOR_REPLY
	$(RUN) protocol-walker-overlapping-reads $(PROTOCOL) '$(REPLY)' $(CHANNELS) FAULT_WALKER_OVERLAPPING_READS
	$(RUN) protocol-walker-overlapping-reads-number $(PROTOCOL) '$(NUMBER)' $(CHANNELS) FAULT_WALKER_OVERLAPPING_READS '!CHECK_REPLY_COUNT'
	$(RUN) protocol-misses-before-reply $(PROTOCOL) '$(REPLY_FIRST)' $(CHANNELS) FAULT_MISSES_BEFORE_REPLY
	$(RUN) protocol-newest-miss-first $(PROTOCOL) '$(MISS_ORDER)' $(CHANNELS) FAULT_NEWEST_MISS_FIRST
	$(RUN) pipeline-filter-at-stage1 $(PIPELINE) "$(SWEEP_ORDER)" '!WITH_PAGE_INVALIDATIONS' FAULT_FILTER_AT_STAGE1
	$(RUN) pipeline-done-early $(PIPELINE) "$(SWEEP_ORDER)" '!WITH_PAGE_INVALIDATIONS' FAULT_DONE_EARLY
	$(RUN) pipeline-sweep-fill-not-dropped $(PIPELINE) "$(SWEEP_ORDER)" '!WITH_PAGE_INVALIDATIONS' FAULT_SWEEP_FILL_NOT_DROPPED
	$(RUN) pipeline-sweep-waits-fill $(PIPELINE) '$(BOUND)' '!WITH_PAGE_INVALIDATIONS' FAULT_SWEEP_WAITS_FILL
	$(RUN) pipeline-segment-stales-written $(PIPELINE) '$(UNIQUE)' '!WITH_PAGE_INVALIDATIONS' SPEC_SEGMENT_STALES_WRITTEN
	$(RUN) pipeline-no-same-edge-join $(PIPELINE) '$(UNIQUE)' '!WITH_SEGMENT_INVALIDATIONS' FAULT_NO_SAME_EDGE_JOIN
	$(RUN) pipeline-hold-to-a7 $(PIPELINE) '$(UNIQUE)' '!WITH_SEGMENT_INVALIDATIONS' FAULT_HOLD_TO_A7
	$(RUN) pipeline-set-wins-late-stale $(PIPELINE) '$(CLEAR)' '!WITH_SEGMENT_INVALIDATIONS' FAULT_SET_WINS_LATE_STALE
	$(RUN) pipeline-fill-not-staled $(PIPELINE) '$(STALE_FILL)' '!WITH_SEGMENT_INVALIDATIONS' FAULT_FILL_NOT_STALED
	$(RUN) pipeline-valid-read-early $(PIPELINE) "$(PAGE_ORDER)" '!WITH_SEGMENT_INVALIDATIONS' FAULT_VALID_READ_EARLY
	$(RUN) pipeline-result-edge-page-order $(PIPELINE) "$(RESULT_ORDER)" '!WITH_SEGMENT_INVALIDATIONS' PROPERTY_RESULT_EDGE_PAGE_ORDER
