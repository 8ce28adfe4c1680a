# Protocol models

MODEL_RUN := MODEL_BUILD=build/model MODEL_THREADS=2 MODEL_TIME_LIMIT=300 bash model/run_model.sh

.PHONY: model model-variants

model:
	$(MODEL_RUN) queue_manager queue_manager pass
	$(MODEL_RUN) queue_manager_early queue_manager pass LINK_DELAY=0 RELEASE_DELAY=0
	$(MODEL_RUN) request_credit request_credit pass

# Readings of the plan that fail, and faults that each check must catch
model-variants:
	$(MODEL_RUN) second_from_prefetch queue_manager "queue tables agree" SECOND_RULE=1
	$(MODEL_RUN) late_prefetch queue_manager "pop before its prefetch" PREFETCH_START=1
	$(MODEL_RUN) release_at_pop queue_manager "every cell is free" MUTANT=1
	$(MODEL_RUN) data_other_group queue_manager "read returns another cell" MUTANT=2
	$(MODEL_RUN) append_in_front queue_manager "out of arrival order" MUTANT=3
	$(MODEL_RUN) write_needs_read queue_manager "every queue and port drains" MUTANT=4
	$(MODEL_RUN) write_ignores_read queue_manager "read and write in one bank group" MUTANT=5
	$(MODEL_RUN) receiver_kept request_credit "beyond the receiver's space" RECEIVER_RESET=false
	$(MODEL_RUN) snapshot_before_edge request_credit "grant to an empty VOQ" SNAPSHOT_AFTER_EDGE=false
	$(MODEL_RUN) credit_unmasked request_credit "grant without credit" MUTANT=1
	$(MODEL_RUN) small_receiver request_credit "full receiver" MUTANT=2
	$(MODEL_RUN) credit_dropped request_credit "every VOQ drains" MUTANT=3
