# Murphi models of the link protocol and the retire pipeline

BUILD ?= ../build/model
CHECK := sh ./check.sh $(BUILD)

DEEP_RUN := CHANNELS=1 RING=2 MODULUS=6 CORRUPT_SOP=1

.PHONY: model link link-deep retire retire-deep faults selftest

model: link link-deep retire retire-deep faults

link:
	$(CHECK) link link.m pass

link-deep:
	$(CHECK) link_deep link.m pass $(DEEP_RUN)

retire:
	$(CHECK) retire retire.m pass

retire-deep:
	$(CHECK) retire_deep retire.m pass RING=3

# Each rule removed in turn must give a counterexample
faults:
	$(CHECK) link_no_open_crc_check link.m fail OPEN_CRC_CHECK=0
	$(CHECK) link_no_resync link.m fail RESYNC_AFTER_DISCARD=0
	$(CHECK) link_no_resp_sent_totals link.m fail RESP_SENT_TOTALS=0
	$(CHECK) link_no_quiet_time link.m fail QUIET_TIME=0
	$(CHECK) link_no_resync_after_flush link.m fail RESYNC_AFTER_FLUSH=0
	$(CHECK) link_no_disabled_drain link.m fail DRAIN_DISABLED=0
	$(CHECK) link_no_flagged_total_skip link.m fail SKIP_FLAGGED_TOTALS=0
	$(CHECK) link_deep_no_full_discard link.m fail $(DEEP_RUN) DISCARD_ON_FULL=0
	$(CHECK) retire_no_bypass retire.m fail BYPASS=0
	$(CHECK) retire_late_done retire.m fail LATE_DONE=1

selftest:
	cd .. && python3 -m model.selftest
