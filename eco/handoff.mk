# hand-off of the ECO's layout in all three modes, by the rules of release 1.0
# the tables of the integration notes go to doc/handoff-1.1, so those of release 1.0 stay
SDC_FILE_capture := $(CAPTURE_SDC_FILE)
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_SIGNOFF_REPORTS ?= $(wildcard $(ECO_SIGNOFF_DIR)/report.json)

$(eval $(call handoff_rules,eco-,$(ECO_HANDOFF_DIR),$(ECO_RESULTS),$(ECO_RESULTS)/logs,func shift capture,doc/handoff-1.1,$(ECO_SIGNOFF_REPORTS),ECO layout))
