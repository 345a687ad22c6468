# the power of a sign-off run by kind and by unit, from its power table and activity with the final netlist
POWER_RUN ?= $(SIGNOFF_DIR)
POWER_NETLIST ?= $(RESULTS_DIR)/final.v
POWER_BAD_DIR := $(CHECKS_DIR)/power_breakdown_bad

# table, report
define power_inputs
POWER_TABLE=$(1) POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl POWER_NETLIST=$(POWER_NETLIST) BREAKDOWN=$(2)
endef

.PHONY: power-breakdown test-power-breakdown

# The run's files are read without being prerequisites, so that a missing one fails in the script.
power-breakdown: $(REPORTS_DIR)/power_breakdown.txt
$(REPORTS_DIR)/power_breakdown.txt: scripts/power_breakdown.tcl FORCE
	@rm -f $@ && mkdir -p $(@D) $(LOG_DIR)
	$(call own_check,$(call power_inputs,$(POWER_RUN)/power/instances.tsv,$@),-no_init -threads 2 scripts/power_breakdown.tcl,power_breakdown)
	@grep '^POWER BREAKDOWN PASS' $(LOG_DIR)/power_breakdown.log

# a copy of the table with a row for an instance that the netlist does not hold
test-power-breakdown:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	@tclsh tests/cases/power_breakdown_unknown.tcl $(POWER_RUN)/power/instances.tsv $(POWER_BAD_DIR)/instances.tsv
	@$(call power_inputs,$(POWER_BAD_DIR)/instances.tsv,$(POWER_BAD_DIR)/power_breakdown.txt) \
	    openroad -exit -no_init -threads 2 scripts/power_breakdown.tcl > $(POWER_BAD_DIR)/check.log 2>&1; \
	$(call expect_failure,tests/cases/power_breakdown_unknown.expected,$(POWER_BAD_DIR)/check.log)
