# Antenna ratios on the final GDS, with the cells' and SRAM macros' own layout

GDS ?= $(BUILD_DIR)/final.gds
ANTENNA_CASES = $(BUILD_DIR)/gds_antenna_cases

# The worst pieces are named from the database only when it belongs to the GDS.
ANTENNA_ODB ?= $(if $(filter $(BUILD_DIR)/final.gds,$(GDS)),$(wildcard $(BUILD_DIR)/final.odb))

.PHONY: gds-antenna gds-antenna-selftest

gds-antenna:
	@mkdir -p $(BUILD_DIR)
	$(PYTHON_EXE) scripts/gds_antenna.py $(GDS) --report $(BUILD_DIR)/gds_antenna.rpt \
	    $(if $(ANTENNA_ODB),--odb $(ANTENNA_ODB))

# Each case must give its verdict, its worst judged piece and its count of kit pieces
# over the limit. The exit code must match the verdict, so that a crash never reads as
# a result.
gds-antenna-selftest:
	@rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/antenna/make_cases.py $(ANTENNA_CASES)
	@passed=0; failed=0; \
	while read -r name verdict layer ratio limit kit_over; do \
	    report=$(ANTENNA_CASES)/$$name.rpt; \
	    $(PYTHON_EXE) scripts/gds_antenna.py $(ANTENNA_CASES)/$$name.gds --report $$report \
	        > $(ANTENNA_CASES)/$$name.log 2>&1; \
	    status=$$?; \
	    case $$verdict in PASS) wanted=0;; FAIL) wanted=1;; *) wanted=2;; esac; \
	    got=$$(tail -n 1 $$report 2>/dev/null | sed -n 's/^gds_antenna: \([A-Z]*\).*/\1/p'); \
	    worst=$$(awk '/^rank/ {getline; print $$2, $$3, $$4; exit}' $$report 2>/dev/null); \
	    kit=$$(awk '/^layer/ {table = 1; next} table && NF == 0 {exit} table {sum += $$7} END {print table ? sum : "-"}' \
	        $$report 2>/dev/null); \
	    if [ "$$verdict" = ERROR ]; then want_worst=""; else want_worst="$$layer $$ratio $$limit"; fi; \
	    if [ $$status -eq $$wanted ] && [ "$$got" = "$$verdict" ] && [ "$$worst" = "$$want_worst" ] \
	        && { [ "$$verdict" = ERROR ] || [ "$$kit" = "$$kit_over" ]; }; then \
	        echo "gds-antenna-selftest: $$name gives $$verdict as expected ($${worst:-$$(tail -n 1 $$report)})"; \
	        passed=$$((passed + 1)); \
	    else \
	        echo "gds-antenna-selftest: $$name gives $${got:-nothing} with exit $$status, worst '$$worst'," \
	            "kit over '$$kit', where $$verdict, '$$want_worst' and '$$kit_over' are expected; see $$report"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < <(grep -v '^#' tests/cases/antenna/expected.txt); \
	echo "gds-antenna-selftest: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
