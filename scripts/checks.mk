# Scan shift and reset X checks

CHECK_DATABASE ?= $(BUILD)/6_final.odb
CHECK_JOBS     ?= 4

.PHONY: scan-shift scan-shift-fails reset-xcheck reset-xcheck-fails reset-xcheck-rtl

# Chains traced and shifted on the netlist, and on a broken copy
scan-shift: $(CHECK_DATABASE)
	CHECK_JOBS=$(CHECK_JOBS) $(PROJECT_ROOT)/scripts/scan_shift.sh $(CHECK_DATABASE)

scan-shift-fails: $(CHECK_DATABASE)
	CHECK_JOBS=$(CHECK_JOBS) $(PROJECT_ROOT)/scripts/scan_shift.sh --expect-failure $(CHECK_DATABASE)

# Control outputs known after reset, on the netlist, on a broken copy and on the RTL
reset-xcheck: $(CHECK_DATABASE)
	$(PROJECT_ROOT)/scripts/reset_xcheck.sh $(CHECK_DATABASE)

reset-xcheck-fails: $(CHECK_DATABASE)
	$(PROJECT_ROOT)/scripts/reset_xcheck.sh --expect-failure $(CHECK_DATABASE)

reset-xcheck-rtl:
	$(PROJECT_ROOT)/scripts/reset_xcheck.sh --rtl
