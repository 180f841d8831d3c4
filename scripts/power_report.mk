# power of a sign-off run by unit, register group and clock tree
POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: power-report
power-report:
	@test -n "$(POWER_SIGNOFF_DIR)" -a -n "$(POWER_NETLIST)" -a -n "$(POWER_OUT)" || \
	  { echo "FAIL power report: set POWER_SIGNOFF_DIR, POWER_NETLIST and POWER_OUT" >&2; exit 1; }
	@mkdir -p $(POWER_OUT)
	$(POWER_PYTHON) scripts/power_report.py --signoff $(POWER_SIGNOFF_DIR) --netlist $(POWER_NETLIST) \
	  --out $(POWER_OUT)
