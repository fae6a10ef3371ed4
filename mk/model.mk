# Murphi models of the link protocol and the transmit pipeline, and the Python reference model

MODEL_BUILD := build/model
MODEL_RUN := model/murphi/run_model.sh
MODEL_LINK := model/murphi/ltl_link.m
MODEL_TXPIPE := model/murphi/ltl_txpipe.m

.PHONY: model refmodel-test

# The runs are sequential because each verifier takes four threads. The
# variants replace one rule with a rejected one and must fail with the
# error named, which shows that the check behind it can fail. The two
# link_no_settle runs drop the settle after an epoch is taken again, by a
# core reset or by a wrap, with one reset in all so that the trace shows
# just that reset.
model:
	@mkdir -p $(MODEL_BUILD)
	@{ \
	$(MODEL_RUN) link_main $(MODEL_LINK) $(MODEL_BUILD) pass; \
	$(MODEL_RUN) link_dead $(MODEL_LINK) $(MODEL_BUILD) pass DEAD_PORT=true SILENCE_RESET=true RESETS=1; \
	$(MODEL_RUN) txpipe_main $(MODEL_TXPIPE) $(MODEL_BUILD) pass; \
	$(MODEL_RUN) txpipe_drain $(MODEL_TXPIPE) $(MODEL_BUILD) pass FIFO_STALLS=false CHECK_DRAIN=true; \
	$(MODEL_RUN) link_credit_zero $(MODEL_LINK) $(MODEL_BUILD) "link comes up and carries data once resets stop" ADVERTISE_AT_INIT=1; \
	$(MODEL_RUN) link_credit_kept $(MODEL_LINK) $(MODEL_BUILD) "slot delivered without a crossbar credit" ADVERTISE_AT_INIT=2; \
	$(MODEL_RUN) link_last_good_zero $(MODEL_LINK) $(MODEL_BUILD) "acknowledge of a flit never sent" LAST_GOOD_START=0; \
	$(MODEL_RUN) link_no_keepalive $(MODEL_LINK) $(MODEL_BUILD) "deadlock" KEEPALIVE=false; \
	$(MODEL_RUN) link_init_always $(MODEL_LINK) $(MODEL_BUILD) "link re-init without a far-end reset" INIT_EPOCH_CHECK=false; \
	$(MODEL_RUN) link_no_echo_reinit $(MODEL_LINK) $(MODEL_BUILD) "link comes up and carries data once resets stop" NO_ECHO_REINIT=false; \
	$(MODEL_RUN) link_no_settle $(MODEL_LINK) $(MODEL_BUILD) "data flit of an old link accepted" SETTLE=false RESETS=1 WRAP_RESET=false; \
	$(MODEL_RUN) link_no_settle_wrap $(MODEL_LINK) $(MODEL_BUILD) "data flit of an old link accepted" SETTLE=false RESETS=1 CORE_RESET=false; \
	$(MODEL_RUN) link_no_abort $(MODEL_LINK) $(MODEL_BUILD) "packets merged at the egress" EGRESS_ABORT=false; \
	$(MODEL_RUN) link_no_discard $(MODEL_LINK) $(MODEL_BUILD) "packet tail out of order" PACKER_DISCARD=false; \
	$(MODEL_RUN) link_dead_replay_only $(MODEL_LINK) $(MODEL_BUILD) "a dead far end takes the link down" DEAD_PORT=true RESETS=1; \
	$(MODEL_RUN) txpipe_no_hold $(MODEL_TXPIPE) $(MODEL_BUILD) "sent a slot of a freed flit" HOLD_READ_FLIT=false; \
	} | tee $(MODEL_BUILD)/summary.txt; \
	! grep -q '^FAIL' $(MODEL_BUILD)/summary.txt

refmodel-test:
	python3 model/test_ltl_ref.py
