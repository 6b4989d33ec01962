BUILD ?= ../build/models
THREADS ?= 4
export BUILD THREADS

CHECK = ./check.sh

.PHONY: all check claims lane faults clean

all: check faults

check: claims lane

claims:
	$(CHECK) claims claims_concurrent pass POSTS=0
	$(CHECK) claims claims_post pass ANYS=1
	$(CHECK) claims claims_one_number pass POSTS=0 NUMBERS=1

lane:
	$(CHECK) lane lane pass

# each run breaks one rule and must be caught by the named check
faults:
	$(CHECK) claims claims_fault_hit_on_register "deadlock" POSTS=0 COVERS=0 HIT_FROM_CONTEXT=0
	$(CHECK) claims claims_fault_report_at_accept "data:" POSTS=0 COVERS=0 REPORT_UNTIL_SEEN=0
	$(CHECK) claims claims_fault_search_skips_held "data:" POSTS=0 COVERS=0 SEARCH_WAITS_ON_HELD=0
	$(CHECK) claims claims_fault_cancel_strict "data:" POSTS=0 COVERS=0 CANCEL_COVERS_POSITION=0
	$(CHECK) claims claims_fault_search_before_refusal "data: any-source post refused" POSTS=0 NUMBERS=1 COVERS=0 REFUSE_BEFORE_SEARCH=0
	$(CHECK) claims claims_fault_free_at_decision "unexpected header hit" POSTS=0 COVERS=0 FREE_AFTER_ACKS=0
	$(CHECK) claims claims_fault_no_wait_for_older "data:" POSTS=0 COVERS=0 WAIT_FOR_OLDER=0
	$(CHECK) claims claims_fault_post_takes_held "data:" ANYS=1 COVERS=0 HELD_WAIT=0
	$(CHECK) claims claims_fault_two_search_winners "ownership: receive matched twice" POSTS=0 ANYS=1 COVERS=0 CHECK_DATA=0 ONE_WINNER=0
	$(CHECK) claims claims_fault_header_order "order:" ANYS=1 COVERS=0 CHECK_DATA=0 LANE_ORDER=0
	$(CHECK) claims claims_fault_key_ignored "data:" POSTS=0 COVERS=0 KEY_WAIT=0
	$(CHECK) claims claims_fault_record_no_shadow "data:" POSTS=0 COVERS=0 RECORD_SHADOW=0
	$(CHECK) claims claims_fault_block_after_pick "deadlock" POSTS=0 COVERS=0 BLOCK_BEFORE_PICK=0
	$(CHECK) claims claims_fault_block_from_oldest "data:" POSTS=0 COVERS=0 BLOCK_FROM_CANDIDATE=0
	$(CHECK) lane lane_fault_search_find_hidden "data:" CONFIG=3 COVERS=0 SEARCH_FIND_VISIBLE=0
	$(CHECK) lane lane_fault_older_requeued "order: a find given up" CONFIG=2 COVERS=0 REQUEUE_YOUNGER=0
	$(CHECK) lane lane_fault_no_restart "ownership:" CONFIG=3 COVERS=0 RESTART_ON_REMOVAL=0
	$(CHECK) lane lane_fault_no_generation "data:" CONFIG=0 COVERS=0 GENERATION_CHECK=0
	$(CHECK) lane lane_fault_no_append_bypass "data:" CONFIG=0 COVERS=0 APPEND_BYPASS=0
	$(CHECK) lane lane_fault_post_takes_held "data:" CONFIG=3 COVERS=0 HELD_WAIT=0
	$(CHECK) lane lane_fault_read_stays "data:" CONFIG=2 COVERS=0 READ_FOLLOWS_MOVE=0
	$(CHECK) lane lane_fault_no_hit_reserve "liveness property" CONFIG=4 COVERS=0 HIT_RESERVE=0
	$(CHECK) lane lane_fault_no_tail_packing "liveness property" CONFIG=2 COVERS=0 PACK_TAIL=0

clean:
	rm -rf $(BUILD)
