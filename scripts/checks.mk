BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad -no_init -no_splash -exit
CHECK_DIR ?= build/checks
export FLOW_HOME

.PHONY: check-scan check-scan-fault check-reset check-reset-fault check-implementation check-implementation-fault

# scan shift through every chain of the final netlist
SCAN_NETLIST ?= $(BUILD)/final.v

check-scan: $(SCAN_NETLIST)
	scripts/check_scan.sh $(SCAN_NETLIST) $(CHECK_DIR)/scan

# The check must fail on a copy of the netlist with one flop's scan input moved to its data net, and both the
# trace and the shift must name the broken chain.
check-scan-fault: $(SCAN_NETLIST)
	mkdir -p $(CHECK_DIR)/scan_fault
	FAULT_NETLIST=$(SCAN_NETLIST) FAULT_OUT=$(CHECK_DIR)/scan_fault/fault.v $(OPENROAD) scripts/plant_scan_fault.tcl \
	  > $(CHECK_DIR)/scan_fault/plant.log 2>&1
	grep '^fault:' $(CHECK_DIR)/scan_fault/plant.log
	if scripts/check_scan.sh $(CHECK_DIR)/scan_fault/fault.v $(CHECK_DIR)/scan_fault > $(CHECK_DIR)/scan_fault/check.log 2>&1; then \
	  echo "check_scan passed a broken chain"; exit 1; \
	fi
	chain=$$(sed -n 's/^FAIL chain \([0-9]*\): after [0-9]* flops the chain reaches 0 scan inputs.*/\1/p' \
	  $(CHECK_DIR)/scan_fault/check.log); \
	  test -n "$$chain" && grep "^FAIL chain $$chain:" $(CHECK_DIR)/scan_fault/shift.log
	echo "check_scan caught the broken chain"

# no control output unknown after reset and one snoop, on the RTL
check-reset:
	scripts/check_reset.sh $(CHECK_DIR)/reset

# The check must fail, on unknown outputs, when rst_n is never asserted.
check-reset-fault:
	mkdir -p $(CHECK_DIR)
	if scripts/check_reset.sh $(CHECK_DIR)/reset_fault +omit_reset=core > $(CHECK_DIR)/reset_fault.log 2>&1; then \
	  echo "check_reset passed without a core reset"; exit 1; \
	fi
	grep -m 3 "^FAIL .* unknown at" $(CHECK_DIR)/reset_fault.log
	echo "check_reset caught the missing reset"

# utilization, Vt mix, clock skew and insertion delay of a database
IMPL_DB ?= $(BUILD)/final.odb
IMPL_STAGE ?= final
IMPL_SPEF ?= $(if $(filter final,$(IMPL_STAGE)),$(BUILD)/final.spef)
IMPL_LIMITS = SLVT_LIMIT=$(SLVT_LIMIT) SKEW_LIMIT_PS=$(SKEW_LIMIT_PS) LATENCY_LIMIT_PS=$(LATENCY_LIMIT_PS)

check-implementation: $(IMPL_DB) $(BUILD)/lib/done
	IMPL_DB=$(IMPL_DB) IMPL_STAGE=$(IMPL_STAGE) IMPL_SPEF=$(IMPL_SPEF) LIB_DIR=$(BUILD)/lib/slow IMPL_SDC=constraints/dsb_func.sdc $(IMPL_LIMITS) \
	  $(OPENROAD) scripts/check_implementation.tcl

# The check must fail on a copy of the database in which 40% of the cells are SLVT.
check-implementation-fault: $(IMPL_DB) $(BUILD)/lib/done
	mkdir -p $(CHECK_DIR)
	FAULT_DB=$(IMPL_DB) FAULT_OUT=$(CHECK_DIR)/vt_fault.odb $(OPENROAD) scripts/plant_vt_fault.tcl
	if IMPL_DB=$(CHECK_DIR)/vt_fault.odb IMPL_STAGE=$(IMPL_STAGE) LIB_DIR=$(BUILD)/lib/slow \
	  IMPL_SDC=constraints/dsb_func.sdc $(OPENROAD) scripts/check_implementation.tcl > $(CHECK_DIR)/vt_fault.log 2>&1; then \
	  echo "check_implementation passed a database with 40% SLVT"; exit 1; \
	fi
	grep "^FAIL SLVT" $(CHECK_DIR)/vt_fault.log
	echo "check_implementation caught the SLVT share"
